.. ============================================================================
.. checks_targets.rst : first runs of the targets check
.. ============================================================================

=============================
Targets check: first runs
=============================

The targets check holds both levels to the requirements that sign-off does
not measure. It runs the floorplan check on each level's final layout and
relays its items (outline and utilization, SRAM orientation, frame banks,
channels, monitor keep-out, pin edges and layers, routing layer, chains),
counts the cells of the synthesized and final netlists, and adds the
static IR drop of the slice and the top from their sign-off reports. A
missing layout, netlist, report or figure fails its item.

1. Limits
=========

The check uses the limits below.

=======================  ===========================================  ==============================
Item                     Limit                                        Source
=======================  ===========================================  ==============================
Slice utilization        54%, 49% to 59% after routing                CSU Specification, 6.1
Slice aspect             1.35 to 1.65 (3:2)                           CSU Specification, 6.1
Channels at the top      more than 0 and at most 12 um                CSU Specification, 7.2
Keep-out                 25 x 25 um, centred within 1 um of the       CSU Specification, 6.2
                         centreline a third in from the east edge
Synthesized cells        planned size within 10% (33,000 a slice,     CSU Specification, 2
                         5,700 at the top, 137,700 in all)
Final cells              the ceiling of the sign-off limits (54,000   sign-off limits, ``cells``
                         a slice, 26,000 at the top, 242,000 in all)
SLVT share               at most 25% of the cells, each level, in     CSU Specification, 9.1
                         both netlists
Static IR drop           slice and top added, at most 3% a rail       CSU Specification, 8
=======================  ===========================================  ==============================

The tolerances of utilization, aspect and keep-out position are those of
the floorplan check. Cells count the standard cells and SRAMs of the
level's own module. Taps, fill and decaps are not counted, and at the top
the slices are counted apart.

2. Runs on what exists
======================

The check was first run with the routed slice of run csu_slice_route_07
and no routed top, then with the routed top of run csu_top_route_03 (the
pass on the new slice views) and the slice of the run that followed
csu_slice_route_07, which has no record yet:

::

  make -f tools/checks.mk targets

The second run took 22 s. It passed every floorplan, cell and SLVT item of
both levels and failed the three IR-drop items, because no full sign-off
of either level has written ``ir_drop_pct`` yet. The table below gives
both runs.

===============================  ===========================  ===========================
Item                             Slice of run 07, no top      Top of run 03, next slice
===============================  ===========================  ===========================
csu_slice/outline_aspect         1.500                        1.500
csu_slice/utilization            54.2%                        54.7%
csu_slice other floorplan (8)    PASS                         PASS
csu_slice/scan_chains            1,858, 1,858, 1,858, 1,855   1,861, 1,861, 1,861, 1,860
csu_top/slice_channels           FAIL, no layout              11.99 um north and south
csu_top/monitor_keepout          FAIL, no layout              at (265.4, 174.1), empty
csu_top/pin_sides, pin_layers,   FAIL, no layout              PASS
routing_layer
csu_top/outline_aspect           not reported                 398.09 x 348.03 um, 1.144
csu_top other floorplan (7)      not reported                 PASS
cells/csu_slice/synth            33,299                       33,447
cells/csu_top/synth              5,741                        5,741
cells/total/synth                138,937                      139,529
slvt, synthesized, each level    0.1%                         0.1%
cells/csu_slice/final            44,575                       46,082
cells/csu_top/final              FAIL, no netlist             10,469
cells/total/final                FAIL, no netlist             194,797
slvt/csu_slice/final             10.1%                        8.5%
slvt/csu_top/final               FAIL, no netlist             5.9%
ir_drop, each level and total    FAIL, no figure              FAIL, no figure
===============================  ===========================  ===========================

The slice's SLVT share of 10.1% in the first run differs from the 9.6% in
the record of run csu_slice_route_07, which counts the 2,170 taps among
the cells.

3. Seen to fail
===============

The IR-drop sum was checked on two reports written by hand, with 0.8% for
the slice and 2.3% for the top (``tests/cases/targets_ir_over``):

::

  make -f tools/checks.mk targets TARGETS_SIGNOFF=tests/cases/targets_ir_over

Both levels' figures were read, and the sum failed:

::

  PASS  ir_drop/csu_slice            0.800% (tests/cases/targets_ir_over/csu_slice/report.json)
  PASS  ir_drop/csu_top              2.300% (tests/cases/targets_ir_over/csu_top/report.json)
  FAIL  ir_drop/total                3.100% (slice and top added; at most 3.0%)

The runs of section 2 also show a missing report failing.

4. Not run
==========

* The IR-drop sum waits for a full sign-off run of each level, since the
  partial runs so far left out ``ir``.
* The per-level IR shares (0.8% and 2.2%) are sign-off's own limits and are
  not checked here.
* Both levels were rebuilt while the checks ran. The check must be run
  again on the layouts that are signed off.
