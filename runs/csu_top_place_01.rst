.. ============================================================================
.. csu_top_place_01.rst : first placement of the invocation unit top
.. ============================================================================

=================================
Run csu_top_place_01: top placed
=================================

The synthesized top (5,373 cells, 1,169 registers, the four slices as black
boxes) was taken through floorplan, slice and bank placement, power grid,
scan swap, pin placement, global placement, scan stitching and detailed
placement with ``make -f tools/pnr_top.mk top-place``. The slice is not
placed yet, so a scratch abstract of the slice's outline and pin plan
stood in for it. Its Liberty gives each scheduler port the share
that the slice's budget leaves inside (1,172 ps less the top's budget), each
record and register port 100 ps of setup or 150 ps of output delay, and
every input 20 ps of hold. Every timing figure below rests on that abstract
and on the banks' typical-only view, and is an estimate. Timing was read at
SS with ideal clocks and placement parasitics by ``top-timing``. The picture
is ``csu_top_place_01.png`` (``top-picture``).

1. Floorplan
============

The die is sized from the slice's outline: two slices and the 12 um channel
across, two slices and the 90 um band up. The run began on the plan's
180 x 120 um slice (a 372 x 330 um die). The slice then grew to 193.05 x
129.06 um, and the last pass of this run used that outline, which gives a
398.1 x 348.12 um die with the keep-out centred at (265.4, 174.06). The core
is the whole die. The table below gives the placed macros of the last pass,
with lower-left and upper-right corners in um.

=============================  ======  ======================================
Instance                       Orient  Box
=============================  ======  ======================================
``u_slice0``                   R0      (0, 219.06) (193.05, 348.12)
``u_slice1``                   MY      (205.038, 219.06) (398.088, 348.12)
``u_slice2``                   MX      (0, 0) (193.05, 129.06)
``u_slice3``                   R180    (205.038, 0) (398.088, 129.06)
record bank 0                  R0      (207.460, 132.096) (224.180, 216.096)
record bank 1                  MY      (224.180, 132.096) (240.900, 216.096)
record bank 2                  R0      (289.900, 132.096) (306.620, 216.096)
record bank 3                  MY      (306.620, 132.096) (323.340, 216.096)
=============================  ======  ======================================

Slices 1 and 3 stand 0.012 um in from the east edge, which leaves channels
of 11.988 um. Mirrored about the vertical axis, a slice's M5 pins fall off
the top's tracks, and the shift puts them on. The banks stand back to back,
12 um from each side of the keep-out, with the outer bank of each pair
facing its pins toward the slices' record ports and the inner one toward
the keep-out. The keep-out is a hard placement blockage, the rows are cut
at its edges, and it holds no cell. Only the band's rows are kept.

2. Results
==========

The table below gives the three passes: the first, the rerun after the flop
fix of section 3, and the rerun on the grown slice outline.

=============================  ==============  ==============  ==============
Figure                         First pass      LVT flops       Grown slice
=============================  ==============  ==============  ==============
Die (um)                       372 x 330       372 x 330       398.1 x 348.12
Placed cells (no taps)         8,394           8,726           8,919
Cell area (um2)                1,033           1,051           1,066
Taps and end caps              3,739           3,739           5,817
Utilization                    75.9%           75.9%           76.9%
Band rows filled by cells      4.5%            4.5%            4.0%
SLVT share of cells            2.9%            4.7%            6.2%
Scan flops not in LVT          727             0               0
Chain lengths (16 to 19)       362 362 360 85  362 362 360 85  362 362 360 85
WNS at SS (ps)                 +3.1            +3.1            +3.1
TNS at SS (ps)                 0               0               0
Worst register path (ps)       +5.5            +61.5           +63.7
Worst hold at SS (ps)          -26.5           -26.5           -26.5
=============================  ==============  ==============  ==============

Utilization counts cells, taps and the eight macros over the core (138,587
um2 in the last pass). The slices alone take 72% of it. The first two
passes kept only the band's rows. The last keeps the channels' rows too,
under soft placement blockages, so that the core read from the rows is the
whole die, and repair put 72 inverters and buffers into the channels within
21 um of the band.

The worst setup paths of the last pass are the slices' ready outputs, which
reach their ports through the abstract's arcs alone:

::

  ret_ready_q0 (output)                      772.00  768.88    3.12
  call_ready_q0 (output)                     737.00  732.13    4.87
  u_csr_bus.read_count_q[27]/D              1183.62 1119.91   63.71

The worst register path runs from a bank arbiter's pointer through 20 gates
to the read counter of the register bus. The banks' address inputs keep
218 ps and the register-port crossings 304 ps of their one-period bound.

Every stage check passed: constraint queries, endpoints, the slice outline,
slice and bank placement and orientation, slice pins on track, the
keep-out, supplies, pins, the four chains, flop Vt and legal placement.
Each check was also run once on a database or setting spoiled on purpose (a
bank turned R90, a slice moved off track, a flop in the keep-out, a
scheduler pin on the west edge, a broken chain, an RVT flop, an open supply
pin, an unmatched constraint, an unclocked flop and a die sized for the old
outline), and each stopped with its error. The early sign-off run on the
placed DEF of the last pass gave SIGNOFF PARTIAL with lock, placement,
exceptions, constrained and sdc passed. It judged no path through the
slices, because their Liberty is not yet at the path that the sign-off
configuration names.

3. Cause and fix
================

Repair at placement moved 727 of the 1,169 scan flops to RVT or SLVT,
against the rule that flops are LVT. The RVT and SLVT scan flops are now
barred, and a check after detailed placement stops the flow on any flop
outside LVT. With LVT flops the read counter's path gained 56 ps.

4. Clock tree trial
===================

The clock tree step (``top-cts``) was run once, on the first pass's die
and flops, to try its hooks. The tree on ``clk`` reached the top's 1,084
flops at 273 to 281 ps. With the slices' clock pins on the root net and the banks' on their nearest leaf, the scheduler
ports missed setup by 291 ps and hold repair stopped at its buffer limit
(2,418 buffers). The scratch abstract has no insertion delay, so a slice
clocked from the root loses the whole latency of the top's tree. Slice 2's
clock pin was reached at 207 ps over the unbuffered root net, and bank 2's
at 616 ps. These figures try the hooks only, and no placement figure above
rests on them.

5. Open items
=============

* The die no longer matches the plan's 372 x 330 um, because the slice
  grew. The plan's floorplan section should take the derived size.
* The slice's abstract is a scratch one. The placed slice's LEF and views
  (``build/pnr/csu_slice/abstract``) replace it once written.
* Hold at the scheduler inputs of the slices is -26.5 ps, set by the
  abstract's 20 ps of hold behind a wire of no length. Hold is repaired
  after the tree.
* The slices' clock pins are not yet clocked early by their insertion
  delay. The tree step needs each slice's insertion delay and a branch that
  reaches its pin that much before the top's flops, at every corner.
* Static IR drop was not analysed. The bump points are written after the
  grid (``bumps_VDD.vsrc``, ``bumps_VSS.vsrc`` and ``power_sources.toml``)
  but are not yet in the sign-off configuration, and M8 and M9 have no
  resistance in the platform.
* The top's own logic is 5,373 cells against the plan's 13,000, so the band
  is 4.1% full. The band's height is set by the banks, not by the cells.
* The picture leaves the supply nets out and does not show the keep-out's
  blockage.
* The project's floorplan target check, run by hand on the last pass's DEF
  at the top level, passes outline, orientation, channels, keep-out, pin
  layers and routing layer. It fails utilization (76.9% against its 70%,
  where the slices alone take 72%), pin sides (its pattern for the
  scheduler ports misses bus bits) and scan chains (it follows chains 0 to
  3, which run through the slices, not the top's chains 16 to 19).
