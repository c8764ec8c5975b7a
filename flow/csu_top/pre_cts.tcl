# =============================================================================
# pre_cts.tcl : macro clock pins off the default tree
# =============================================================================

set block [ord::get_db_block]

# The tree builder would put the record banks and the slices on one macro
# tree, clocked well apart from the top's flops. Their clock pins are taken
# off the clock net here and joined again after the tree is built.
set clock_net [[$block findBTerm clk] getNet]
set ::macro_clock_pins {}
set ::core_flops {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
  } elseif {[string match SDF* [[$inst getMaster] getName]]} {
    lappend ::core_flops [$inst getName]
  }
}
foreach pin $::macro_clock_pins {
  lassign $pin inst_name term
  [[$block findInst $inst_name] findITerm $term] disconnect
}
utl::info FLW 251 "[llength $::macro_clock_pins] macro clock pins held off the tree"

# Clock wires are estimated on M5, where the tree is routed, in place of the
# platform's default clock resistance.
set_wire_rc -clock -layer M5

# =============================================================================
# Spare flops
# =============================================================================

# The tree builder stops on a dont_touch sink, so the spare flops are freed
# for it.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 0
  }
}
