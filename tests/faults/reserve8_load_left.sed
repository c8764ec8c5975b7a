# deliberate test bug: one load of the rectified net is left on its old
# driver, so one refusal flop keeps revision 2's reserve; the function check
# after the patch must fail.
s/^foreach iterm \$rectified_loads {$/foreach iterm [lrange $rectified_loads 1 end] {/
