# =============================================================================
# patch_synth.tcl : gatesyn mapping of a metal-only patch onto spares
# =============================================================================

# The patch is mapped from the spare cells' Liberty subset alone, on one
# thread, so that the same patch gives the same gates. Given constraints
# with its inputs' arrivals, it is mapped for speed, else for least area.
proc patch_synthesize {verilog top libraries netlist log {sdc ""}} {
  set goal [expr {$sdc eq "" ? "area" : "speed"}]
  set command [list gatesyn --top $top --goal $goal --effort max --threads 1]
  foreach library $libraries {
    lappend command --lib $library
  }
  if {$sdc ne ""} {
    lappend command --sdc $sdc
  }
  lappend command -o $netlist $verilog
  if {[catch {exec {*}$command >& $log}]} {
    utl::error FLW 319 "patch synthesis failed, see $log"
  }
  if {![file exists $netlist]} {
    utl::error FLW 318 "patch synthesis wrote no netlist, see $log"
  }
}
