.. ============================================================================
.. csu_slice_place_03.rst : slice placed with spread cells and early repair
.. ============================================================================

==========================================================
Run csu_slice_place_03: spread placement and early repair
==========================================================

Run csu_slice_place_02 placed the 12-warp slice in its new outline, missed
setup by 85 ps at SS and left a placement that global routing could not
finish. This run keeps the outline, the macros and the pins, and changes
the placement density, the centre guide and the repair after global
placement. It was made with ``make -f tools/pnr.mk slice-place`` from the
floorplan on, and read with ``slice-timing`` and ``slice-picture``. The
picture is ``csu_slice_place_03.png``.

1. Causes
=========

The worst path of run 02 ran from ``u_stack.ret_hot_q[3]`` through the lane
check and the pop decision into the lane depth counters, in 22 stages. About
65 ps of its 85 ps miss lay in drivers that were too weak for their wires:
the one-hot warp flop drove 19 fF at 134 ps of slew, a BUFx2 drove 14.7 fF in
128 ps, and an FAx1 sum output ended the path at 166 ps of slew. The
synthesized netlist alone missed by 19 ps by the synthesis estimate. The
flow sizes and buffers only from the clock tree on, so the placer and the
legalizer worked on the synthesis sizes throughout.

The congestion came from the density. At a target density of 0.62 the
placer packed the cells into the middle 80 um of the core and left the
corners above the frame banks empty, while the cells fill only about a
third of the room beside the macros. The centre guide held the 3,135
registers of ``u_grouper`` and ``u_stack`` at half density, and their logic
crowded its edges. The worst gcells lay over the stack macros, where only
M5 and M6 are free.

2. Fixes
========

Each fix below follows from one of the causes.

==========================================  ===================================================
Change                                      Reason
==========================================  ===================================================
Target density 0.62 to 0.45                 spreads the logic over the free core
Centre guide at 35% register density        room for the loops' logic inside the guide
Setup repair after global placement         sizes drivers before legalization and the tree
(``post_resize.tcl``, 20 ps margin)
==========================================  ===================================================

The macros and pins were left in place. The stack macros stay under the
guide, because the merge loop reads their data in the cycle after a pop,
and the pin order is fixed by the top. The repair may swap Vt on logic
only, since the don't-use list bars RVT and SLVT flops.

3. Results
==========

The table below compares the two runs after detailed placement. The
global route was run on a copy of each placement without layer adjustment,
to compare congestion, and is not part of the flow.

=============================  ====================  ====================
Figure                         csu_slice_place_02    csu_slice_place_03
=============================  ====================  ====================
WNS at SS (ps)                 -85.2                 +54.6
TNS at SS (ps)                 -1,985.5              0
Grouper loop, worst (ps)       +31.7                 +89.1
Return merge, worst (ps)       -85.2                 +116.1
Worst hold SS / FF (ps)        -7.2 / -9.0           -7.8 / -9.4
Cells (with taps)              39,147                40,021
Cell area (um2)                5,664                 5,744
Utilization                    51.3%                 51.7%
LVT / RVT / SLVT cells         13,784/24,271/1,092   14,753/22,637/2,631
SLVT share                     2.8%                  6.6%
RVT or SLVT flops              0                     0
Congested gcells               9,480                 1,784
Worst gcell                    163%                  at most 2 tracks over
Routability check              fails                 passes
=============================  ====================  ====================

The worst path now is the call channel's refusal, from ``call_data[0]`` to
``call_ready``, with 54.6 ps to spare against its 475 ps budget. The loops'
worst ends are now:

::

  u_grouper.remaining_q[12]/D                       1175.55 1086.49   89.06
  u_stack.u_lane_depth.g_warp[1].counter_q[95]/D    1173.88 1057.77  116.12
  call_ready (output)                                737.00  682.38   54.62

The stage target of -62 ps at SS after placement is met. The project's
floorplan check passed every item on this placement, with utilization at
51.7% against the 49 to 59% band. The remaining congestion lies along the
east edge of the centre guide (x 120 to 140 um, y 60 to 100 um), one or two
tracks over in each gcell.

4. Not checked
==============

* The clock tree, hold repair and routing were not run. Hold figures are
  with ideal clocks.
* The placement was made once with one seed. Other seeds were not tried.
* The early sign-off run was not made on this placement.
