# =============================================================================
# grid_drop.tcl : top grid drop experiments on a routed layout
# =============================================================================

# Runs in OpenROAD on the top's DEF, with its inputs in the environment
# (runs/csu_top_grid_06.rst shows a call). IDEAL lists layers whose
# resistance is set near zero, to find where the drop builds. GRID, when
# set, names a grid script from which the grid is built again, so that a
# grid can be judged before it is laid out.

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

foreach inst [$block getInsts] {
  switch -- [[$inst getMaster] getName] {
    fakeram_256x128 {
      set_pdnsim_inst_power -inst [$inst getName] -power 0.005
    }
    csu_slice {
      set_pdnsim_inst_power -inst [$inst getName] -power [expr {$::env(SLICE_MW) / 1000.0}]
    }
  }
}

# =============================================================================
# Drop
# =============================================================================

# Each 16 um bump of the flow's list is fed as three 1.6 um points 6 um
# apart on its strap, as in the sign-off configuration.
foreach net_name $::env(NETS) {
  set bumps [open $::env(BUMPS)/bumps_$net_name.vsrc]
  set points [open $::env(OUT)_$net_name.vsrc w]
  foreach line [split [read $bumps] \n] {
    if {[scan $line "%f, %f, %f, %f" x y size volts] == 4} {
      foreach dy {-6.0 0.0 6.0} {
        puts $points [format "%.3f, %.3f, 1.6, 0.7" $x [expr {$y + $dy}]]
      }
    }
  }
  close $bumps
  close $points
  set_pdnsim_net_voltage -net $net_name -voltage [expr {$net_name eq "VDD" ? 0.7 : 0.0}]
  analyze_power_grid -net $net_name -vsrc $::env(OUT)_$net_name.vsrc \
    -voltage_file $::env(OUT)_$net_name.csv
}
