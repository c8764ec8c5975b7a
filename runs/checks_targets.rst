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

2. Run on what exists
=====================

The check was run with the routed slice of run csu_slice_route_07 and no
routed top:

::

  make -f tools/checks.mk targets

It took 13 s and failed, as it must while the top is not routed and no
full sign-off has run. The table below gives every item.

===============================  ======  ==============================================
Item                             Result  Figure
===============================  ======  ==============================================
csu_slice/outline_aspect         PASS    191.97 x 127.98 um, 1.500
csu_slice/utilization            PASS    54.2% (cells 6,376 um2, macros 6,947 um2)
csu_slice/macro_orientation      PASS    all upright
csu_slice/frame_banks            PASS    two in each south corner
csu_slice/pin_sides, layers,     PASS    none out of place, M5, M6 top layer
pin_order, routing_layer
csu_slice/scan_chains            PASS    1,858, 1,858, 1,858, 1,855, 7,429 of 7,429
csu_top floorplan items (5)      FAIL    the top's final DEF is missing
cells/csu_slice/synth            PASS    33,299 (33,293 cells, 6 macros)
cells/csu_top/synth              PASS    5,741 (5,737 cells, 4 macros)
cells/total/synth                PASS    138,937
slvt/csu_slice/synth             PASS    0.1%
slvt/csu_top/synth               PASS    0.1%
cells/csu_slice/final            PASS    44,575 (44,569 cells, 6 macros)
slvt/csu_slice/final             PASS    10.1% (4,482 cells)
cells/csu_top/final, total       FAIL    the top's final netlist is missing
slvt/csu_top/final               FAIL    the top's final netlist is missing
ir_drop/csu_slice                FAIL    no sign-off report under build/signoff/csu_slice
ir_drop/csu_top                  FAIL    the top's report has no ir_drop_pct
ir_drop/total                    FAIL    a level's figure is missing
===============================  ======  ==============================================

The slice's SLVT share of 10.1% differs from the 9.6% in the record of run
csu_slice_route_07, which counts the 2,170 taps among the cells.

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

The run on what exists (section 2) also shows a missing report failing.

4. Not run
==========

* Every item of the top, and the totals of the final netlists, wait for
  the top's routed layout.
* The IR-drop sum waits for a full sign-off run of each level, since the
  partial runs so far left out ``ir``.
* The per-level IR shares (0.8% and 2.2%) are sign-off's own limits and are
  not checked here.
