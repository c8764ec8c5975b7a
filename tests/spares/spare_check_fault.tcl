# =============================================================================
# spare_check_fault.tcl : the spare check must fail on a moved spare
# =============================================================================

# One spare gate of the test slice is moved by one site and one tie input
# is opened. The engine's spare check must refuse each.

read_db $::env(SCRATCH_OUTPUT)
set block [ord::get_db_block]
source $::env(SLICE_SCRIPTS)/eco_engine.tcl
set spare_start [eco_spare_state]
if {[dict size $spare_start] == 0} {
  utl::error FLW 311 "no spare cells in $::env(SCRATCH_OUTPUT)"
}

set faults 0
set spare [lindex [lsearch -inline -all -glob [lmap inst [eco_spare_cells] {$inst getName}] spare_*_nand2_1] 0]
set inst [$block findInst $spare]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + [[[lindex [$block getRows] 0] getSite] getWidth]}] $y
if {[catch {eco_check_spares} message]} {
  puts "spare check, moved spare: failed as it must: $message"
  incr faults
}
$inst setLocation $x $y
$inst setPlacementStatus FIRM

set iterm [$inst findITerm A]
$inst setDoNotTouch 0
$iterm disconnect
if {[catch {eco_check_spares} message]} {
  puts "spare check, opened tie input: failed as it must: $message"
  incr faults
}
if {$faults != 2} {
  utl::error FLW 312 "the spare check passed a bad input"
}
puts "spare check: both bad inputs refused"
