# deliberate test bug: the old driver keeps one load of the rectified net on
# a net of its own, so one refusal flop keeps revision 2's reserve; the
# function check after the patch must fail.
/^  eco_reconnect \$old_output NULL$/a\
  set fault_net [odb::dbNet_create $block reserve8_fault_left]\
  eco_reconnect $old_output $fault_net\
  eco_reconnect [lindex $rectified_loads 0] $fault_net
