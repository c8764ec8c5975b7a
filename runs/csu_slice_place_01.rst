.. ============================================================================
.. csu_slice_place_01.rst : first placement of the call slice
.. ============================================================================

=====================================
Run csu_slice_place_01: slice placed
=====================================

The synthesized slice (49,355 cells, 8,364 registers) was taken through
floorplan, macro and pin placement, power grid, scan swap, global placement,
scan stitching and detailed placement with ``make -f tools/pnr.mk
slice-place``. Timing was read at SS with ideal clocks and placement
parasitics by ``slice-timing``. The picture is ``csu_slice_place_01.png``.

1. Results
==========

The table below compares the first run with the rerun after the flop fix of
section 2.

=========================  ==============  ==============
Figure                     First run       After the fix
=========================  ==============  ==============
Core (um)                  178.85 x 118.8  178.85 x 118.8
Utilization                70.3%           70%
Scan flops, chains         8,364, 4        8,364, 4
Chain lengths              2,091 each      2,091 each
RVT scan flops             5,270           0
WNS at SS (ps)             -27.3           -102.0
TNS at SS (ps)             -39.9           -5,404.7
Worst hold at SS (ps)      -7.0            -6.0
Max slew violations        1               1
=========================  ==============  ==============

Every stage check passed in both runs: constraint queries, endpoints, macros,
supplies and legal placement. The floorplan target check of the project
passes every item except utilization.

2. Cause and fix
================

The flow's floorplan repair runs before the scan swap and without the
slice's don't-use list, and it moved 5,270 flops to RVT. The swap kept their
Vt, so the first run had RVT scan flops against the LVT rule. The swap now
takes the LVT twin of every flop. The rerun met the Vt rule, but its global
placement came out differently and setup got worse.

The worst paths now run from the return merge's hot flags
(``u_stack.ret_hot_q``) to the lane depth counters
(``u_stack.u_lane_depth``) and to the refusal flags (``u_stack.refuse_q``):

::

  u_stack.u_lane_depth.g_warp[10].counter_q[59]/D   1187.92 1289.96 -102.04
  u_stack.refuse_q[9]/D                             1168.06 1264.60  -96.54
  u_stack.spill_level_q[13]/D                       1173.98 1257.90  -83.92

Along the worst path, two single-drive gates (``INVx1``, ``AND4x1``) drive
14 fF with slews near 200 ps, so the loss is in wire. The centre guide holds
the registers of ``u_grouper`` and ``u_stack`` (4,079, 1,476 um2) in a 66.5
x 44.4 um region, and the logic between them is spread around it.

3. Open items
=============

* Utilization is 70% against the plan's 54%. The netlist has 49,355 cells
  against the planned 27,000, so the outline or WARPS must be set again.
* Setup misses by 102 ps at SS before any timing repair. The flow repairs
  timing only from the clock tree on, which was not run.
* Hold and the SRAM inputs' 50 ps hold need were not judged. They are
  repaired after the clock tree.
* The picture was drawn without display settings, because the open
  OpenROAD takes none outside its GUI. The power grid covers the cells.
* The early sign-off run was not made on this DEF.
