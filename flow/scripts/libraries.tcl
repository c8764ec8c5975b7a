# =============================================================================
# libraries.tcl : slice cell and macro timing libraries
# =============================================================================

# CORNERS pairs corner names with library tags ({slow SS fast FF}). With
# more than one pair the corners are defined and each library is read into
# its own; a single pair is read without corners.
proc read_slice_libraries {corners} {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set several [expr {[dict size $corners] > 1}]
  if {$several} {
    define_corners {*}[dict keys $corners]
  }
  dict for {corner tag} $corners {
    set option [expr {$several ? [list -corner $corner] : {}}]
    foreach vt {LVT RVT SLVT} {
      foreach lib [glob $lib_dir/asap7sc7p5t_*_${vt}_${tag}_nldm_*] {
        if {![string match *FAKE* $lib]} {
          read_liberty {*}$option $lib
        }
      }
    }
    foreach macro {fakeram7_64x256 fakeram7_128x64} {
      read_liberty {*}$option $lib_dir/$macro.lib
    }
  }
}
