# =============================================================================
# pre_cts.tcl : SRAM clock pins off the tree builder
# =============================================================================

# The tree builder puts macros on a tree of their own, which clocks them far
# from the flops that feed them and costs hold cells at every SRAM input.
# Their clock pins are taken off the clock net here and hung on leaves of
# the register tree after it is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeram7_* [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm clk]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 181 "[$inst getName] has no clock pin on a net"
  }
  lappend ::sram_clock_pins [list [$inst getName] [[$iterm getNet] getName]]
  $iterm disconnect
}
utl::info FLW 182 "[llength $::sram_clock_pins] SRAM clock pins taken off the clock net"
