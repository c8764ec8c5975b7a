# =============================================================================
# synth.tcl : gatesyn synthesis of csu_slice or csu_top
# =============================================================================
#
# gatesyn tools/synth.tcl LEVEL OUT_DIR THREADS

lassign $argv level out_dir threads
if {$level ni {csu_slice csu_top}} { error "synth.tcl: level must be csu_slice or csu_top, not '$level'" }
if {$threads eq ""} { set threads 4 }

set root [file normalize [file join [file dirname [info script]] ..]]
file mkdir $out_dir
set_thread_count $threads

# =============================================================================
# Libraries
# =============================================================================

# The sequential library comes first because it sets the time unit (ps).
# Flops, latches and clock gates are read in LVT only.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}

# SRAMs last: their Liberty is in ns.
set macros(csu_slice) {fakeram7_64x256 fakeram7_128x64}
set macros(csu_top)   {fakeram_256x128}
foreach macro $macros($level) {
  read_liberty $lib_dir/$macro.lib
}

# =============================================================================
# Cell choice
# =============================================================================

# The platform's list, plus the flops that the scan swap can't replace.
# DFFHQx4 has no scan twin, and the flow swaps every flop to SDFH by script,
# so synthesis maps flops to DFFHQN only. No scan flop has an asynchronous
# reset, and the design needs no latch or falling-edge flop.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
  DFFHQx4_ASAP7* DFFL* DFFASRHQNx1_ASAP7* DHL* DLL*
}

# SLVT leaks several times more than LVT. A higher leakage price keeps it on
# the critical paths, below a quarter of the cells.
set_layout_estimate -figures {leak_price 0.5}

# =============================================================================
# Registers
# =============================================================================

# Registers keep their names and polarity, and constant or equal ones stay,
# so that sign-off's register-by-register comparison with the RTL holds.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# =============================================================================
# Design
# =============================================================================

set sources [glob -directory $root/rtl *.sv]
set sources [concat [list $root/rtl/csu_pkg.sv] [lsearch -all -inline -not $sources */csu_pkg.sv]]

# At the top the slice is a hardened block, built and signed off on its own.
if {$level eq "csu_top"} {
  read_rtl -top csu_top -blackbox csu_slice $sources
} else {
  read_rtl -top csu_slice $sources
}
link_design $level

set ::env(SIGNOFF_MODE) func
read_sdc -read_dir /opt/signoff $root/constraints/$level.sdc

# =============================================================================
# Build
# =============================================================================

synthesize -effort medium -stages $out_dir/stages

write_netlist $out_dir/$level.v

report_results                       > $out_dir/results.rpt
report_checks -path_count 20         > $out_dir/paths.rpt
report_cell_usage                    > $out_dir/cells.rpt
report_design_area                   > $out_dir/area.rpt
