# =============================================================================
# write_views.tcl : top LEF and one corner's timing view
# =============================================================================

# One corner is loaded a session, because with several loaded the fast view
# takes the slow corner's clock-to-output and hides hold misses. The
# constraint file is read with CSU_SDC_VIEW=1, which leaves out the port
# driver and load, since the model would count them into every arc.
set corner $::env(VIEW_CORNER)
set tag [dict get {slow SS typical TT fast FF} $corner]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

foreach vt {LVT RVT SLVT} {
  foreach lib [glob $lib_dir/asap7sc7p5t_*_${vt}_${tag}_nldm_*] {
    if {![string match *FAKE* $lib]} {
      read_liberty $lib
    }
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $::env(SLICE_VIEW_DIR)/csu_slice_$corner.lib

# The parasitics go in ahead of the constraints, as in sign-off, so that the
# port delays count from the same reference register.
read_db $::env(TOP_LAYOUT)/final.odb
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# The chip's tree drives the top's clock pins early by the top's own
# insertion delay, so the model keeps that delay and no source latency.
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

foreach clock {clk reg_clk} {
  puts [format "top latency %s: %s mean %.1f ps" $tag $clock [mean_clock_arrival $clock]]
}

file mkdir $::env(VIEW_DIR)
write_timing_model -library_name csu_top_$corner $::env(VIEW_DIR)/csu_top_$tag.lib
if {$corner eq "slow"} {
  set lef_file $::env(VIEW_DIR)/csu_top.lef
  source [file join [file dirname [info script]] keepout_lef.tcl]
}
