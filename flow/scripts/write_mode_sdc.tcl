# =============================================================================
# write_mode_sdc.tcl : effective constraints of one mode
# =============================================================================

# SIGNOFF_MODE picks the mode in the constraint file. All three corners are
# loaded, so that the port delays count from the register nearest the mean
# clock arrival at every corner. Sign-off times each corner alone and may
# take another register at each.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corners {slow SS typical TT fast FF}

define_corners {*}[dict values $corners]
dict for {corner tag} $corners {
  foreach vt {LVT RVT SLVT} {
    foreach lib [glob $lib_dir/asap7sc7p5t_*_${vt}_${tag}_nldm_*] {
      if {![string match *FAKE* $lib]} {
        read_liberty -corner $tag $lib
      }
    }
  }
  foreach macro $::env(SDC_MACROS) {
    read_liberty -corner $tag $lib_dir/$macro.lib
  }
  if {[info exists ::env(SLICE_VIEW_DIR)]} {
    read_liberty -corner $tag $::env(SLICE_VIEW_DIR)/csu_slice_$corner.lib
  }
}

read_db $::env(SDC_LAYOUT)/final.odb
foreach tag [dict values $corners] {
  read_spef -corner $tag $::env(SDC_SPEF_DIR)/$::env(SDC_LEVEL)_$tag.spef
}

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
write_sdc -digits 6 $::env(SDC_OUT)

# The writer names the first corner's library in every set_driving_cell,
# which a session at another corner does not have. The name is taken out,
# so that each session finds the cell in its own library.
set file [open $::env(SDC_OUT)]
set text [read $file]
close $file
set file [open $::env(SDC_OUT) w]
puts -nonewline $file [regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 }]
close $file
