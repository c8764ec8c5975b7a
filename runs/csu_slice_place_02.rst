.. ============================================================================
.. csu_slice_place_02.rst : slice placed on the 12-warp netlist
.. ============================================================================

==================================================
Run csu_slice_place_02: new outline, slice placed
==================================================

The slice was synthesized again with WARPS = 12, which gave 33,299 cells and
7,429 registers against the 49,355 cells of run csu_slice_place_01. The run
took the new netlist through floorplan, macro and pin placement, power grid,
scan swap, global placement, scan stitching and detailed placement with
``make -f tools/pnr.mk slice-place``. Timing was read by ``make -f
tools/pnr.mk slice-timing`` (SS for setup, SS and FF for hold, ideal clocks,
placement parasitics). The picture is ``csu_slice_place_02.png``.

1. Outline
==========

The outline is set for 54% utilization after routing, counting cells, taps
and macros over the core. The growth from the synthesized netlist to the
routed layout is estimated below, in um2.

===========================================================  =========
Item                                                          Area
===========================================================  =========
Synthesized cells (33,299 cells, 7,429 flops)                 4,762
Scan swap, DFFHQNx1 to SDFHx1 (0.073 each)                    542
Taps and end caps (about 2,000)                               60
Port buffers and repair at placement (about 4%)               200
Clock tree (about 400 buffers)                                60
Hold cells at the 1,202 SRAM inputs (three BUFx2 each)        263
Setup and hold repair elsewhere (about 8%)                    400
Cells after routing                                           6,287
Macros (4 x 1,556, 2 x 361)                                   6,947
Total                                                         13,234
===========================================================  =========

At 54% the core needs 24,507 um2, which as a 3:2 rectangle is 191.7 x 127.8
um. Rounded to whole sites and rows, the core is 3,555 sites by 474 rows,
191.97 x 127.98 um (24,569 um2), for 53.9% at the end. With two rows of
margin on each side the die is 193.05 x 129.06 um. The pin spans keep their
share of each edge, and the frame banks and stack macros are placed by the
same rules as before.

2. The outline at the top
=========================

The top's plan gives each slice a 180 um slot beside a 12 um channel in a
372 um die. The new slice does not fit that slot. Kept in the slot at 180 x
120 um, the same cells would reach 62% and break the 54% target. With the
new outline the top changes as follows.

=================================  ===============  ================
Figure                             Plan             New outline
=================================  ===============  ================
Slice die (um)                     180 x 120        193.05 x 129.06
Top die width (2 slices + 12 um)   372              398.1
Top die height (2 rows + 90 um)    330              348.1
Monitor keep-out centre (um)       (248, 165)       (265.4, 174.1)
=================================  ===============  ================

The keep-out stays a third of the width in from the east edge on the
horizontal centreline, so it moves with the die. The pin order along the
north and south edges is unchanged, and the slice's pins lie at the same
fraction of its edge as before. The outline rests on estimated growth. It
is to be set again from the routed area at RTL freeze.

3. Results
==========

The table below gives the placed figures of the first run on the new
netlist, with the first placement for comparison.

=======================  ==================  =======================
Figure                   csu_slice_place_01  csu_slice_place_02
=======================  ==================  =======================
Cells (with taps)        49,355 (netlist)    39,147
Core (um)                178.85 x 118.8      191.97 x 127.98
Utilization              70%                 51.3%
Cell area (um2)          7,982               5,664
WNS at SS (ps)           -102.0              -85.2
TNS at SS (ps)           -5,404.7            -1,985.5
Worst hold SS / FF (ps)  -6.0 / n/a          -7.2 / -9.0
LVT / RVT / SLVT cells   not counted         13,784 / 24,271 / 1,092
RVT or SLVT flops        0                   0
=======================  ==================  =======================

Every stage check passed: constraint queries, endpoints, macros, supplies
and legal placement. The 7,429 flops are LVT SDFH scan flops in four chains
of 1,858, 1,858, 1,858 and 1,855, and SLVT is 2.8% of the cells. The
project's floorplan check (``scripts/check_floorplan.tcl`` on the placed
DEF) passed every item, utilization included.

4. Findings
===========

The worst paths run from the return's one-hot warp register
(``u_stack.ret_hot_q``) through the lane check to the lane depth counters.
The grouper's loop meets timing with 31.7 ps to spare.

::

  u_stack.u_lane_depth.g_warp[3].counter_q[79]/D    1188.05 1273.24  -85.18
  u_stack.u_lane_depth.g_warp[7].counter_q[119]/D   1174.60 1256.63  -82.03
  u_grouper.remaining_q[7]/D                        1186.78 1155.06   31.72

Along the worst path, ``ret_hot_q[3]`` (SDFHx2) drives 19 fF at 134 ps of
slew, and a BUFx2 left by synthesis drives 14.7 fF in 128 ps. The path has
22 stages and ends in an FAx1 sum output with 166 ps of slew. No repair had
run yet, since the flow repairs setup only from the clock tree on.

A global route of the placement (no layer adjustment) found 18% of the die
over its routing capacity, at most 163% near (86.6, 54.7) um over the stack
macros, and 9,480 congested gcells. The routability check predicts that
the design does not route. The picture shows the cause: at a target
density of 0.62, the placer packs the logic into the middle 80 um of the
core and leaves the corners above the frame banks empty. The centre guide
(58.3 x 38.9 um, 3,135 registers at half density) adds to the crowding at
its edges.

5. Not checked
==============

* The clock tree, hold repair, routing and sign-off were not run.
* The early sign-off run was not made on this placement.
