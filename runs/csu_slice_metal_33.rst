.. ============================================================================
.. csu_slice_metal_33.rst : metal-only route with every other wire held
.. ============================================================================

Run csu_slice_metal_33: metal-only route of touched nets
========================================================

A metal-only change must route its touched nets and leave every other
wire, and every mask above the routing range, as it was. The router loads
the wires of a routed design but may move them, and its layer limit binds
every regular net, so ``flow/scripts/metal_route.tcl`` routes in a scratch
session where every other net is special, with its exact shapes as special
wires, and writes the touched nets' new entries into a copy of the input
DEF. Every other line of the output is the input's. The run below tried it
on revision 2's slice of release 1.1 (run signoff_clean_27).

1. Test case
============

Four input pins, each of a buffer or inverter with fill beside it, were
moved to another net (``tests/cases/metal_route/edits.txt``, by
``scripts/def_reconnect.py``). No cell moved, and the old wiring stayed in
the patched DEF for the route to remove. The table below gives the moves.

=========  ===========  ========  ========  ==============  ==============
Cell       Master       Old net   New net   Nearest cell    Wire added
                                            of new net      (M2-M3)
=========  ===========  ========  ========  ==============  ==============
_58180_    INVxp33 RVT  _32581_   _00001_   26.1 um         31.3 um
_53631_    INVx1 RVT    _27814_   _00277_   16.6 um         21.4 um
hold14025  BUFx2 RVT    _01398_   _00526_   16.1 um         24.1 um
hold10683  BUFx2 RVT    _06495_   _00428_   27.2 um         29.5 um
=========  ===========  ========  ========  ==============  ==============

All eight touched nets had their old wiring on M1 to M3 only. The route
stops (``FLW-0405``) on a touched net with old wiring above the routing
range, since removing it would change a held mask.

2. Results
==========

The route was run with M2-M3 and, though that passed, with M2-M4 as well.
Each output DEF was streamed to GDS as the flow does, checked by the
router's rule and antenna checks, compared with the start DEF and
streamed GDS, and given to sign-off's frozen check. The results are given
below.

==============================  =======================  =======================
Figure                          M2-M3                    M2-M4
==============================  =======================  =======================
Nets held, shapes               46,872, 1,172,877        the same
Script time (one thread)        22.2 s, of it 14.4 s     21.4 s, of it 14.8 s
                                detail route             detail route
New wire, M2 / M3 / M4          65 / 69 / 0 um           2 / 67 / 63 um
Vias (router's count)           129                      118
Router's rule check             0 markers                0 markers
Antenna check                   0 violations             0 violations
DEF compare, held layers        V3 to M6: 0 findings     V4 to M6: 0 findings
Masks changed (GDS XOR)         V1, M2, V2, M3           V1, M2, V2, M3, V3, M4
Sign-off frozen                 PASS, 11 of 11 items     PASS, 9 of 9 items
Cells added, removed, moved     0, 0, 0                  0, 0, 0
nets_rerouted                   8                        8
==============================  =======================  =======================

M1 is unchanged in the GDS in both routes, since the new V1 vias' M1
shapes lie inside the cell pins. A first run of the M2-M3 route took
16.8 s. Both outputs repeated byte for byte in a second run, and the
frozen check of the M2-M4 route read the first run's output. The
router's stricter reading of line ends counted 3,041 against the start's
3,040 after either route, which it reports but does not mark.

.. code-block:: text

  metal_route: 46872 nets held with 1172877 shapes, 8 nets to route on M2-M3
  metal_route: 8 nets routed and spliced, 0 vias added, 22.2 s
  def_drc: 0 markers in .../metal_route/M2-M3/routed.def, 4.3 s
  def_compare: layers changed by touched nets: M1 (8 nets) M2 (8 nets) M3 (8 nets) V1 (8 nets) V2 (8 nets)
  def_compare: 0 findings
  gds_layer_xor: PASS
  PASS  frozen       11 of 11 items passed, 333 s
  figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=8

Sign-off's frozen check was run with ``--only frozen`` on a scratch
configuration that includes the slice's limits, with ``start`` the patched
DEF, ``keep`` base_layers, clock_tree, pins, pin_order and outline, and
``layers`` the held masks. It names layers as the LEF does (M1 to M6, V1
to V5) and reports an item ``layer/NAME`` for each. With the original DEF
as start the M2-M3 route passed as well. With every layer listed it failed
M1, V1, M2, V2 and M3 and named the touched nets alone, by via or wire and
place (``_27814_ (VIA12 gone from 96.741 122.265)``). It listed four nets
on M1 and V1, where the own DEF compare, which compares each net's own
shapes, counts eight.

3. Own checks on bad inputs
===========================

Each own check was seen to fail on the M2-M3 output with a fault in it.
``tests/faults/def_compare_held_wire.sed`` lengthens a held net's M4 wire,
shortens another's M2 wire, lifts a via of touched net _00001_ to V3 and
moves a filler by one site. ``tests/faults/def_drc_short.sed`` copies a
held net's M3 wire into a touched net. The table below gives what each
check reported.

==========================  ====================  ===============================================
Fault                       Check                 Report
==========================  ====================  ===============================================
held wire, via, filler      ``def_compare.py``    FAIL, 5 findings: filler changed, _00001_ held
                                                  M4 and V3, _00002_ held M4, _00003_ M2
held wire, via, filler      ``gds_layer_xor.py``  FAIL: V3 and M4 held and changed, base layers
                                                  changed under the filler
short                       ``def_drc.tcl``       exit 1: one short and four line-end keep-outs
                                                  on M3 between _00001_ and _00002_
_00002_ listed as touched   ``metal_route.tcl``   ``FLW-0405 touched net _00002_ has old wiring
                                                  on M4, outside M2-M3``, before routing
technology LEF missing      GDS merge             exit 0 with 573,934 "Invalid via name"
                                                  warnings, on which the make target's filter
                                                  fails
==========================  ====================  ===============================================

4. Without the hold
===================

With the other nets left regular, global routing under M2-M3 stopped on
the macros' M4 pins (GRT-0029), and under M2-M4 the detail router had not
ended its first routing after 30 minutes and was stopped. Under M2-M6 it
routed the touched nets in 27 s, moved no other net and put two of them
on M5.

5. Use
======

The route, its stream and its checks run from the repository's root::

  make metal-route METAL_ROUTE_INPUT=patched.def METAL_ROUTE_NETS=touched.txt \
    METAL_ROUTE_LAYERS=M2-M3 METAL_ROUTE_START=start.def
  make metal-route-xor METAL_ROUTE_INPUT=patched.def METAL_ROUTE_NETS=touched.txt \
    METAL_ROUTE_LAYERS=M2-M3 METAL_ROUTE_START=start.def

The touched nets are listed one a line, named as the DEF writes them. The
start, which the checks compare with, is the input unless
``METAL_ROUTE_START`` names another DEF, and the held layers are every
layer above the top routing layer unless ``METAL_ROUTE_HELD`` names them. Results go to
``build/metal_route/LAYERS/`` (``routed.def``, ``routed.gds``, logs and
reports). The GDS merge needs the slice flow's KLayout technology
(``METAL_ROUTE_OBJECTS``, by default the slice flow's objects folder).
``make metal-route-case METAL_ROUTE_CASE_DEF=...`` makes this test case.
This run took the layout and flow objects of release 1.1's build.

6. Not checked
==============

The route carries no timing, and the touched nets were neither extracted
nor timed. The four moves change the logic and are a routing case only,
so no sign-off check but frozen was run on the outputs. Antenna cures are
left out of the route, and only the router's own antenna check judged the
result. The M2-M3 routes climb in steps across crowded M2 (up to 34 vias
on a net), against 21 to 30 with M4. A touched net is routed whole, so
one whose old wiring reaches a held layer can't be routed by this script
at all. The script reads the slice's LEFs and macros only and has not
been tried on the top.
