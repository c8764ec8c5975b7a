# =============================================================================
# write_views.tcl : slice LEF and one corner's timing view
# =============================================================================

# One corner is loaded a session, because with several loaded the fast view
# took the slow corner's clock-to-output and hid hold misses at the top.
# VIEW_CORNER is slow, typical or fast. The constraint file is read with
# CSU_SDC_VIEW=1, which leaves out the port driver, since the model would
# count its delay into every arc.
set corner $::env(VIEW_CORNER)
source [file dirname [info script]]/libraries.tcl
read_slice_libraries [list $corner [dict get {slow SS typical TT fast FF} $corner]]

read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(RESULTS_DIR)/6_final.spef

# The top's tree drives the slice's clock pin early by the slice's own
# insertion delay, so the model keeps that delay and no source latency.
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

file mkdir $::env(VIEW_DIR)
write_timing_model -library_name csu_slice_$corner $::env(VIEW_DIR)/csu_slice_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/csu_slice.lef
}
