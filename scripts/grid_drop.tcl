# =============================================================================
# grid_drop.tcl : static drop of the top's grid, monitor included
# =============================================================================

# Runs in OpenROAD on the top's DEF, with its inputs in the environment
# (the records of runs csu_top_grid_06 and csu_top_drop_28 show calls).
# IDEAL lists layers whose resistance is set near zero, to find where the
# drop builds. GRID, when set, names a grid script from which the grid is
# built again, so that a grid can be judged before it is laid out. BANK_MW
# sets a record bank's power, 5 mW unless given. MONITOR_MW, when set,
# places a stand-in for the monitor in the hole, fed from the M8 pin shapes
# of the top's LEF (TOP_LEF), and adds the drop at the hole to the lines
# that begin with "drop".

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $::env(SLICE_LEF)
read_def $::env(DEF)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# =============================================================================
# Grid
# =============================================================================

# The layout's own supply pins include edge stubs that a rebuilt grid leaves
# unconnected, so all pins go with the old grid.
if {[info exists ::env(GRID)] && $::env(GRID) ne ""} {
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      odb::dbSWire_destroy $swire
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
  source $::env(GRID)
  pdngen
}

# =============================================================================
# Resistance and loads
# =============================================================================

set ideal {}
if {[info exists ::env(IDEAL)]} {
  set ideal $::env(IDEAL)
}
foreach {layer ohms} $::env(OHMS) {
  if {$layer in $ideal} {
    set ohms 1e-5
  }
  [$tech findLayer $layer] setResistance $ohms
}

set bank_mw 5.0
if {[info exists ::env(BANK_MW)] && $::env(BANK_MW) ne ""} {
  set bank_mw $::env(BANK_MW)
}
foreach inst [$block getInsts] {
  switch -- [[$inst getMaster] getName] {
    fakeram_256x128 {
      set_pdnsim_inst_power -inst [$inst getName] -power [expr {$bank_mw / 1000.0}]
    }
    csu_slice {
      set_pdnsim_inst_power -inst [$inst getName] -power [expr {$::env(SLICE_MW) / 1000.0}]
    }
  }
}

# =============================================================================
# Monitor
# =============================================================================

set monitor [expr {[info exists ::env(MONITOR_MW)] && $::env(MONITOR_MW) ne ""}]
if {$monitor} {

  # Hole
  set holes {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M1"} {
      lappend holes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[llength $holes] != 1} {
    utl::error FLW 501 "expected one routing obstruction on M1, the monitor's hole, in $::env(DEF); found [llength $holes]"
  }
  lassign [lindex $holes 0] hx0 hy0 hx1 hy1

  # Pin shapes of the top's LEF over the hole
  read_lef $::env(TOP_LEF)
  set top_master [[ord::get_db] findMaster [$block getName]]
  if {$top_master eq "NULL"} {
    utl::error FLW 502 "no macro [$block getName] in $::env(TOP_LEF)"
  }
  set m8 [$tech findLayer M8]
  set pin_boxes {}
  foreach net_name {VDD VSS} {
    set mterm [$top_master findMTerm $net_name]
    set boxes {}
    if {$mterm ne "NULL"} {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] ne $m8} {
            continue
          }
          if {[$box xMin] >= $hx0 && [$box yMin] >= $hy0 && [$box xMax] <= $hx1 && [$box yMax] <= $hy1} {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
    }
    if {[llength $boxes] == 0} {
      utl::error FLW 503 "no M8 pin shape of $net_name over the hole in $::env(TOP_LEF)"
    }

    # A pin shape that lies on no strap of the layout would feed the
    # monitor from nowhere, or the solver would drop it silently.
    set straps {}
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [$wire getTechLayer] eq $m8} {
          lappend straps [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
        }
      }
    }
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      set on_strap 0
      foreach strap $straps {
        lassign $strap sx0 sy0 sx1 sy1
        if {$bx0 >= $sx0 && $by0 >= $sy0 && $bx1 <= $sx1 && $by1 <= $sy1} {
          set on_strap 1
          break
        }
      }
      if {!$on_strap} {
        utl::error FLW 504 [format "%s pin shape (%.3f %.3f %.3f %.3f) of %s lies on no M8 strap of %s" \
          $net_name {*}[lmap value $box {expr {$value / double($dbu)}}] $::env(TOP_LEF) $::env(DEF)]
      }
    }
    dict set pin_boxes $net_name $boxes
  }

  # The stand-in's master is written as a LEF and read back, because a
  # master made with the database's own calls is unknown to the timer, and
  # the solver then crashes when it asks the timer for the cell's power.
  set monitor_lef $::env(OUT)_monitor.lef
  set handle [open $monitor_lef w]
  puts $handle "# Stand-in for the monitor, written by scripts/grid_drop.tcl from [file tail $::env(TOP_LEF)]"
  puts $handle "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
  puts $handle "MACRO csu_monitor_standin"
  puts $handle "  CLASS BLOCK ;"
  puts $handle "  ORIGIN 0 0 ;"
  puts $handle [format "  SIZE %.3f BY %.3f ;" [expr {($hx1 - $hx0) / double($dbu)}] [expr {($hy1 - $hy0) / double($dbu)}]]
  foreach {net_name use} {VDD POWER VSS GROUND} {
    puts $handle "  PIN $net_name\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M8 ;"
    foreach box [dict get $pin_boxes $net_name] {
      lassign $box bx0 by0 bx1 by1
      puts $handle [format "        RECT %.3f %.3f %.3f %.3f ;" \
        [expr {($bx0 - $hx0) / double($dbu)}] [expr {($by0 - $hy0) / double($dbu)}] \
        [expr {($bx1 - $hx0) / double($dbu)}] [expr {($by1 - $hy0) / double($dbu)}]]
    }
    puts $handle "    END\n  END $net_name"
  }
  puts $handle "END csu_monitor_standin\n\nEND LIBRARY"
  close $handle
  read_lef $monitor_lef
  set monitor_master [[ord::get_db] findMaster csu_monitor_standin]

  set monitor_inst [odb::dbInst_create $block $monitor_master u_monitor]
  $monitor_inst setLocation $hx0 $hy0
  $monitor_inst setPlacementStatus FIRM
  foreach net_name {VDD VSS} {
    [$monitor_inst findITerm $net_name] connect [$block findNet $net_name]
  }
  set_pdnsim_inst_power -inst u_monitor -power [expr {$::env(MONITOR_MW) / 1000.0}]
  puts [format "monitor u_monitor %.3f x %.3f um at (%.3f, %.3f), %.3f mW, M8 pin shapes VDD %d, VSS %d from %s" \
    [expr {($hx1 - $hx0) / double($dbu)}] [expr {($hy1 - $hy0) / double($dbu)}] \
    [expr {$hx0 / double($dbu)}] [expr {$hy0 / double($dbu)}] $::env(MONITOR_MW) \
    [llength [dict get $pin_boxes VDD]] [llength [dict get $pin_boxes VSS]] [file tail $::env(TOP_LEF)]]

  # Cells at the hole's edge, up to a micron outside it
  set edge [expr {round(1.0 * $dbu)}]
  set edge_cells {}
  foreach inst [$block getInsts] {
    if {$inst eq $monitor_inst} {
      continue
    }
    set box [$inst getBBox]
    set dx [expr {max($hx0 - [$box xMax], [$box xMin] - $hx1, 0)}]
    set dy [expr {max($hy0 - [$box yMax], [$box yMin] - $hy1, 0)}]
    if {max($dx, $dy) <= $edge} {
      lappend edge_cells [string map {\\ {}} [$inst getName]]
    }
  }
  if {[llength $edge_cells] == 0} {
    utl::error FLW 505 "no cell within 1 um of the hole"
  }
}

# =============================================================================
# Drop
# =============================================================================

# One plain line a figure, in mV and % of the supply
set supply 0.7
proc drop_line {net_name item volts where} {
  set drop [expr {$::supply - $volts}]
  puts [format "drop  %-3s  %-9s  %6.2f mV  %6.3f%%  %s" $net_name $item \
    [expr {$drop * 1000.0}] [expr {$drop / $::supply * 100.0}] $where]
}

# Each 16 um bump of the flow's list is fed as three 1.6 um points 6 um
# apart on its strap, as in the sign-off configuration. The solver takes a
# rail's voltage from its points and reads 0 V as none given, so the ground
# is solved like the supply, from 0.7 V, and its drop is the fall below it.
foreach net_name $::env(NETS) {
  set bumps [open $::env(BUMPS)/bumps_$net_name.vsrc]
  set points [open $::env(OUT)_$net_name.vsrc w]
  foreach line [split [read $bumps] \n] {
    if {[scan $line "%f, %f, %f, %f" x y size volts] == 4} {
      foreach dy {-6.0 0.0 6.0} {
        puts $points [format "%.3f, %.3f, 1.6, %.1f" $x [expr {$y + $dy}] $supply]
      }
    }
  }
  close $bumps
  close $points
  set_pdnsim_net_voltage -net $net_name -voltage $supply
  analyze_power_grid -net $net_name -vsrc $::env(OUT)_$net_name.vsrc \
    -voltage_file $::env(OUT)_$net_name.csv

  # Voltage file, one row a cell pin
  set handle [open $::env(OUT)_$net_name.csv]
  gets $handle header
  if {![string match "Instance,Terminal,Layer,X location,Y location,Voltage*" $header]} {
    utl::error FLW 506 "unexpected header in $::env(OUT)_$net_name.csv: $header"
  }
  set volts {}
  set worst ""
  set rows 0
  while {[gets $handle line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] < 6 || ![string is double -strict [lindex $fields end]]} {
      utl::error FLW 507 "unparsed line in $::env(OUT)_$net_name.csv: $line"
    }
    set name [string map {\\ {}} [join [lrange $fields 0 end-5] ,]]
    lassign [lrange $fields end-2 end] x y voltage
    set drop [expr {$supply - $voltage}]
    if {$drop < -1e-6 || $drop > $supply / 2} {
      utl::error FLW 511 "$net_name voltage $voltage of [lindex $fields 0] is not near the points' $supply V"
    }
    if {![dict exists $volts $name] || $drop > [dict get $volts $name drop]} {
      dict set volts $name [dict create drop $drop voltage $voltage x $x y $y]
    }
    if {$worst eq "" || $drop > [dict get $worst drop]} {
      set worst [dict create drop $drop voltage $voltage x $x y $y name $name]
    }
    incr rows
  }
  close $handle
  if {$rows == 0} {
    utl::error FLW 508 "no cell pin in $::env(OUT)_$net_name.csv"
  }

  drop_line $net_name worst [dict get $worst voltage] \
    [format "%s at (%s, %s), worst of %d cell pins" [dict get $worst name] [dict get $worst x] [dict get $worst y] $rows]
  if {!$monitor} {
    continue
  }

  if {![dict exists $volts u_monitor]} {
    utl::error FLW 509 "u_monitor has no $net_name voltage in $::env(OUT)_$net_name.csv"
  }
  drop_line $net_name hole_m8 [dict get $volts u_monitor voltage] \
    [format "u_monitor on the M8 straps over the hole, %.3f mW" $::env(MONITOR_MW)]

  set edge_worst ""
  foreach name $edge_cells {
    if {![dict exists $volts $name]} {
      utl::error FLW 510 "$name at the hole's edge has no $net_name voltage in $::env(OUT)_$net_name.csv"
    }
    set entry [dict get $volts $name]
    if {$edge_worst eq "" || [dict get $entry drop] > [dict get $edge_worst drop]} {
      set edge_worst [dict merge $entry [dict create name $name]]
    }
  }
  drop_line $net_name hole_edge [dict get $edge_worst voltage] \
    [format "%s at (%s, %s), worst of %d cells within 1 um of the hole" \
      [dict get $edge_worst name] [dict get $edge_worst x] [dict get $edge_worst y] [llength $edge_cells]]
}
