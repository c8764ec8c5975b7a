.. ============================================================================
.. csu_slice_route_04.rst : first clock tree and route of the slice
.. ============================================================================

===================================================
Run csu_slice_route_04: clock tree and first route
===================================================

This run took the placement of run csu_slice_place_03 on through the clock
tree, the repair after the tree, global routing and detailed routing, with
``make -f tools/pnr.mk slice-cts``, ``slice-grt`` and ``slice-route``. It
found three faults of the flow, each mended before the next run.

1. Clock tree
=============

The tree is built from LVT buffers (BUFx4, BUFx8, BUFx12) with its skew
bounded. The SRAM clock pins are taken off the clock net before the tree is
built and joined to the nearest ungated leaf net afterwards, so that the
SRAMs are clocked by the register tree and not by a macro tree of their
own. The constraints are then read again with ``::clock_tree_built`` set,
which ties the port delays to the mean clock arrival of the registers, and
setup and hold are repaired with margins of 10 and 12 ps.

The first try of the tree showed the faults below.

========================================  ==================================================
Fault                                     Fix
========================================  ==================================================
Stack macros' clocks joined gated leaves  leaves searched through buffers and inverters only
Repair moved the 26 clock gates to SLVT   ICG cells of RVT and SLVT barred
No macro pin had an access point          macros placed without ``-exact``, pins on tracks
========================================  ==================================================

The stack macros' clocks had joined leaves behind the clock gates of a
warp's stack entry, which would have clocked them only while that warp
was enabled. Global routing stopped because ``-exact`` had left the
macros' M4 pins off the tracks.

2. Results
==========

After these fixes the run was repeated from the floorplan. The tree had
328 buffers (304 leaves), latencies from 246.8 to 299.9 ps and 53.1 ps of
skew on placement estimates. A bound of 30 ps built the same tree as one of
50 ps. Repair after the tree added 4,002 hold buffers, most of them on scan
inputs, and global routing another 1,539.

The table below gives the figures after global routing, read on placement
estimates.

===============================  ============
Figure                           Value
===============================  ============
WNS / TNS at SS (ps)             +23.9 / 0
Worst hold SS / FF (ps)          +24.3 / +6.8
Cells (with taps)                45,933
Cell area (um2)                  6,314
Utilization                      54.0%
SLVT share                       4.5%
RVT or SLVT flops, clock cells   0
Overflow over adjusted capacity  2,621 tracks on 2,140 gcell edges
Overflow over real tracks        0
===============================  ============

Global routing reported every crowded gcell edge with free tracks left,
so detailed routing was started. It ended with 9 markers after 7 rounds.
Six lay at the top corner of the lower frame banks (x 33.7 and 159.3 um,
y 47.4 um), where the lower bank's clock pin sits just below the abutted
upper bank and the router found no room between the pin, the upper bank
and the VSS rail. Two shorts on M4 lay at the east edge of the centre
guide (x 130.5 um, y 74 to 76 um). Extraction refused the shorted layout,
so no routed timing was read.

3. Fix for the next run
=======================

The upper frame bank of each corner now stands 2.16 um (eight rows) above
the lower one.
