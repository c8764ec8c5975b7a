# =============================================================================
# post_floorplan.tcl : scan swap and constraint checks
# =============================================================================

source $::env(SLICE_SCRIPTS)/scan_swap.tcl
source $::env(SLICE_SCRIPTS)/checks.tcl

check_constraint_matches $::env(TOP_SDC_FILE)
check_endpoints $::env(REPORTS_DIR)/2_floorplan_endpoints.rpt 1

# =============================================================================
# Scheduler nets
# =============================================================================

# Each scheduler port lies over its slice pin, so its net has no length.
# The placement estimates lead such a net round the slice's obstructions,
# and repair then buffered it from the band, so these nets are kept as
# they are.
set kept 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[regexp {^(call|ret|issue|frame)_.*_q[0-3](\[[0-9]+\])?$} [$bterm getName]]} {
    [$bterm getNet] setDoNotTouch 1
    incr kept
  }
}
utl::info FLW 226 "$kept scheduler nets kept from repair"

# =============================================================================
# Port buffers
# =============================================================================

# Every fill, register, reset and scan port on the west edge gets a buffer
# of its own, so that no port meets logic. Repair gives only some ports one,
# so the buffers are made here and kept from repair. The clock ports are
# left to the tree, and the ports of the top's own chains (16 to 19), still
# unread or tied low, to the chain stitching. A port keeps its own net and
# the logic moves to the new one. Moved onto the new net itself, an output
# port was written to the netlist behind an assign, under another net name
# than in the parasitics.
set block  [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set count  0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net  [$bterm getNet]
  if {[$bterm getSigType] in {POWER GROUND} || $name in {clk reg_clk} || $net eq "NULL" ||
      [regexp {^(call|ret|issue|frame)_.*_q[0-3](\[[0-9]+\])?$} $name] ||
      [regexp {^scan_(in|out)\[1[6-9]\]$} $name] || [llength [$net getITerms]] == 0} {
    continue
  }
  set safe [regsub -all {[^A-Za-z0-9]+} $name _]
  set inst [odb::dbInst_create $block $buffer port_buffer_$safe]
  set side [odb::dbNet_create $block port_net_$safe]
  foreach iterm [$net getITerms] {
    $iterm connect $side
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $side
  } else {
    [$inst findITerm A] connect $side
    [$inst findITerm Y] connect $net
  }
  $inst setDoNotTouch 1
  incr count
}
utl::info FLW 227 "$count west-edge ports buffered"
