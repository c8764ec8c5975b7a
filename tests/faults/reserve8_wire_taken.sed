# deliberate test bug: the rectified net's wire is taken out after the
# re-drive, as the step did before; the wiring check must fail.
/^  set out_net \$rectified_net$/a\
  eco_strip_wires [list $rectified]
