.. ============================================================================
.. csu_top_place_02.rst : top placed on the routed slice's abstract
.. ============================================================================

====================================================
Run csu_top_place_02: top placed on the routed slice
====================================================

The synthesized top (the same netlist as run csu_top_place_01) was placed
again with ``make -f tools/pnr_top.mk top-place``, now on the abstract of
the routed slice: its LEF and one timing view a corner, written from the
extracted slice. Timing was read by ``make -f tools/pnr_top.mk top-timing
STAGE=3_place`` at SS and FF with ideal clocks and placement parasitics.
The record banks have a typical view only, so every figure through them is
an estimate. The picture is ``csu_top_place_02.png`` (``top-picture``).

1. Floorplan
============

The routed slice has the outline of the placed one, 193.05 x 129.06 um, so
the die stays 398.1 x 348.12 um and the floorplan of run csu_top_place_01
holds: slices 1 and 3 stand 0.012 um in from the east edge to put their M5
pins on track, which leaves channels of 11.988 um, and the keep-out is
centred at (265.4, 174.06). The project's floorplan check was run on the
placed DEF as
``LEVEL=csu_top CHAINS=1 DEF=.../3_place.def openroad -no_init -exit
scripts/check_floorplan.tcl``, with the technology, cell, bank and slice
LEFs, and passed every line:

::

  PASS  utilization            76.9% (at most 90)
  PASS  macro_orientation      SRAMs upright (R0 or MY); wrong:
  PASS  slice_orientation      scheduler edge toward the die edge; wrong:
  PASS  slice_channels         north 11.99 um, south 11.99 um (at most 12)
  PASS  monitor_keepout        25 x 25 um at (265.4, 174.1): present, 0 instances inside
  PASS  pin_sides              0 pins on the wrong edge
  PASS  scan_chains            lengths 362 362 360 85, 1169 of 1169 scan flops on a chain, broken:

The flow's own stage checks passed as well: 2,916 scheduler pins over their
slice pins, 264 ports on the west edge of the band, banks upright, slice
pins on track, the keep-out blocked and empty, supplies and legal placement.

2. Cause and fix
================

The first pass stopped at the pin check after detailed placement, with
``issue_arg_q*[25]``, ``issue_pc_q*[21]`` and ``issue_pc_q*[9]`` no longer
over their slice pins. Repair had put a buffer on each of these nets, in the
channel 70 um from the die edge. A scheduler port lies over its slice pin,
so the net has no length, but the placement estimate leads a wire round the
routed slice's obstructions and read up to 445 ps of slew at the port. The
2,916 scheduler nets are now kept from repair when the floorplan is made,
and the pins stay over their slice pins.

3. Results
==========

The table below sets the last pass of run csu_top_place_01 (scratch
abstract, SS only) beside this run.

=============================  ==================  ==================
Figure                         place_01 (scratch)  place_02 (routed)
=============================  ==================  ==================
Die (um)                       398.1 x 348.12      398.1 x 348.12
Cells with taps                14,736              13,944
Cell and tap area (um2)        \-                  1,255
Utilization                    76.9%               76.9%
SLVT share of cells            6.2%                2.7%
WNS / TNS at SS (ps)           +3.1 / 0            -215.1 / -6,326
Worst hold SS / FF (ps)        -26.5 / \-          +34.9 / -7.8
=============================  ==================  ==================

The worst setup path at placement runs from the fill address register
``u_fill.addr_q[0][0]`` through 27 gates to the register bus's read counter
``u_csr_bus.read_count_q[14]`` (-215 ps). The flow repairs setup only from
the clock tree on, where this path closed (run csu_top_route_03).

4. Not checked
==============

Timing across the slice boundary rests on the slice's views, which were
written from its extracted layout. Nothing inside the slices was timed
here.
