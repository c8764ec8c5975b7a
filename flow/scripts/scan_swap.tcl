# =============================================================================
# scan_swap.tcl : flops to SDFH/SDFL scan flops
# =============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# A flop with QN keeps its polarity on the scan twin. DFFHQx4 and DFFLQx4
# have Q only, so their twin's QN gets an inverter to rebuild Q.
set twins {
  DFFHQNx1 SDFHx1  DFFHQNx2 SDFHx2  DFFHQNx3 SDFHx3  DFFHQx4 SDFHx4
  DFFLQNx1 SDFLx1  DFFLQNx2 SDFLx2  DFFLQNx3 SDFLx3  DFFLQx4 SDFLx4
}

set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL"} {
  utl::error FLW 121 "port scan_en not found"
}
set scan_en [$scan_en_port getNet]
if {$scan_en eq "NULL"} {
  set scan_en [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en
}

set swapped  0
set inverted 0
set refused  {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFF[A-Z]*x[0-9]+)_ASAP7_75t_[A-Z]+$} $master_name -> base]} {
    continue
  }
  if {![dict exists $twins $base]} {
    lappend refused "[$inst getName] ($master_name)"
    continue
  }
  # Floorplan repair may have moved a flop to RVT or SLVT before this swap.
  # Every flop is LVT, so the twin is taken from LVT whatever it was.
  set twin [$db findMaster "[dict get $twins $base]_ASAP7_75t_L"]
  set q_term [$inst findITerm Q]
  set q_net  [expr {$q_term eq "NULL" ? "NULL" : [$q_term getNet]}]
  set name   [$inst getName]
  set nets {}
  foreach term {CLK D QN} {
    set iterm [$inst findITerm $term]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      dict set nets $term [$iterm getNet]
    }
  }

  # Masters with different pins can't be swapped in place: the flop is
  # rebuilt under its own name with the same connections.
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  dict for {term net} $nets {
    [$flop findITerm $term] connect $net
  }
  [$flop findITerm SE] connect $scan_en
  if {$q_net ne "NULL"} {
    set qn_net [odb::dbNet_create $block "${name}_qn"]
    [$flop findITerm QN] connect $qn_net
    set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_L] "${name}_q_inv"]
    [$inverter findITerm A] connect $qn_net
    [$inverter findITerm Y] connect $q_net
    incr inverted
  }
  incr swapped
}

if {[llength $refused] > 0} {
  utl::error FLW 122 "[llength $refused] flops have no scan twin: [lrange $refused 0 9]"
}
utl::info FLW 123 "$swapped flops swapped to scan flops, $inverted with a Q inverter"
