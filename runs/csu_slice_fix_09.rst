.. ============================================================================
.. csu_slice_fix_09.rst : closure fixes on the routed slice after its first sign-off
.. ============================================================================

============================================================
Run csu_slice_fix_09: closure fixes on the routed call slice
============================================================

The call slice of run 08 is the flow of run csu_slice_route_07 on the RTL
with one more register stage at the register-bus pins. Its stage report
read +31.1 ps of setup slack at SS, +18.5 ps of hold slack at SS and
+2.1 ps at FF, no router marker and 54.7% utilization. The first full
sign-off of the slice passed slack, routing, DRC, LVS, placement, macros,
grid, equivalence, RTL, crossings and constrained, and failed on the
layout in the electrical and clocks checks. This run closes those misses
by a closure stage on run 08's routed database, and moves the fixes into the flow.

The closure stage was run with ``make -f tools/pnr.mk slice-fix``, which keeps the
flow's final layout as ``6_final_route.*``, writes ``6_final_fix.*`` and
streams its GDS afresh. ``make -f tools/pnr.mk slice-handoff`` then put
the closure stage's files in place of the flow's final ones, wrote the views one
corner a session and copied the hand-off files. Sign-off was run on them
with:

::

  signoff run signoff/csu_slice.toml -j 8 \
    --only slack,electrical,clocks,routing,placement --out build/signoff/csu_slice.fix

1. Misses of run 08
===================

The table below lists the items that failed on run 08's layout.

=====================  =========================================  ==========================
Item                   Worst                                      Count
=====================  =========================================  ==========================
slew/func/SS           rebuffer1292/A, 483 ps (at most 320)       10 pins
slew/shift/SS          rebuffer1292/A, 483 ps (at most 320)       10 pins
port_buffers           call_data[41] meets logic                  1 port
port_skew/func/SS      78.2 ps from the mean (at most 62.5)       56 of 5,734 registers
port_skew/func/TT      71.3 ps                                    44 of 5,734 registers
port_skew/func/FF      66.7 ps                                    44 of 5,734 registers
=====================  =========================================  ==========================

The worst port register at every corner was
``u_stack.u_lane_depth.g_warp[8].counter_q[35]``, clocked at 342.7 ps at
SS against a mean of 264.5 ps.

2. Causes
=========

The slew miss lies on the scan enable's buffer tree. Its net ``net1285``
is driven by ``rebuffer1285`` (INVx1_ASAP7_75t_R) and loads ten inverters
of x1 to x4, and has done so since the placement repair. The scan enable
is held constant by case analysis in both modes, and the repairs' timer
leaves out the limits of nets that case analysis holds constant. No
repair of the flow saw the miss, and the stage report counts none.
Sign-off judges those nets too. With the case analysis lifted, the closure stage's
own count on run 08 found 19 pins over the limit.

The port buffer of ``call_data[41]`` (``input281``) was placed by the
flow's port buffering. Hold repair after the tree put ``hold9931`` ahead
of it, and the setup repair after global routing then removed both and
rebuffered the path with a pair of INVx1, which left ``_36434_``
(an OR4) on the port. The closure stage found three more inputs whose net does not
end on a single buffer (``call_data[229]``, ``rec_req_ready`` and
``scan_en``). Sign-off did not flag these, and they were buffered all the
same.

The late port registers sit on the gated branches of the depth counters
(``_08614_`` and ``_08615_``, the gates of ``g_warp[10]`` and
``g_warp[8]``). The tree builder balances gated branches coarsely, and
these two ended one buffer level deeper than the rest. Their gates are
clocked near 160 ps like the others, but their leaves reached the
registers 60 to 100 ps after the mean. Run 07 passed with about 61 ps, so
the one more register stage of run 08 was enough to tip it over.

3. Fixes
========

The table below gives the closure stage's fix and the flow's fix for each miss.

==============  ===================================================  =====================================================
Miss            Closure stage (flow/scripts/slice_fix.tcl)           Flow
==============  ===================================================  =====================================================
Slew            Design repair with the scan enable's case            The same after the placement repair (post_resize
                analysis lifted, and counted so before and after     hook), and a last routed repair round on design
                                                                     rules alone with the case analysis lifted (routed
                                                                     repair hook)
Port buffer     A BUFx2_ASAP7_75t_L on each input whose net does     Every port buffer is set dont_touch after the
                not end on one buffer, all port buffers dont_touch   placement repair (post_resize hook)
Port skew       Each leaf that clocks a port register within 20 ps   The same leaf lifting on placement estimates after
                of the limit is hung one level higher in its own     the tree and ahead of its repair (post_cts hook)
                branch, up to three passes, each one rerouted
==============  ===================================================  =====================================================

The leaf lifting never moves a register to another gate. A leaf right
under a clock gate moves the gate's clock pin instead. The tree builder's
own repair on the routed tree was tried first with a skew bound of 40 ps,
and its round was undone (hold slack -8.7 ps, skew 124 ps against 118.8 ps
before).

After the edits the closure stage repairs setup and hold on exact extracted wires
with the flow's margins (5 ps setup, 8 ps hold), mends the route, places
fill, checks the wiring and writes the database and DEF before the final
extraction. It stops with an error if setup or hold fails at SS or FF,
if a slew or capacitance limit is broken with the scan enable free, or if
a port register lies more than 62.5 ps from the mean at SS or FF.

4. Results
==========

The closure stage's own report gave these lines on the final extraction
(the stage was named the slice ECO then, and its lines began with ``eco``):

::

  eco after: setup SS 26.9 ps, hold SS 10.7 ps, hold FF 8.7 ps
  eco after: slew violations 0, capacitance violations 0
  eco after: port registers at slow: mean 265.1 ps, worst 46.0 ps at u_stack.depth_q[18]$_SDFF_PP0_/CLK, 0 over 62.5 ps
  eco after: port registers at fast: mean 155.8 ps, worst 35.1 ps at u_stack.ret_good_q$_SDFF_PP0_/CLK, 0 over 62.5 ps

The first pass moved 11 leaves of the two late branches, and the port
registers were then within 56.6 ps at SS. The second and third passes
moved nine more leaves and the gate of ``g_warp[10]``, which still stood
within 20 ps of the limit. The lifted leaves cost hold, which read -10.0 ps after the
moves, and the repair on extracted wires put in 969 hold buffers and
resized 219 cells. The route was mended to no marker and the wiring check
found no fault.

The table below compares run 08 with the closure stage. Slack and utilization of
run 08 are its stage report's, and those of run 09 the closure stage's own report.
Slew and port skew are sign-off's for run 08 and the closure stage's own for
run 09.

==================================  ===============  ===============
Figure                              Run 08           Run 09 (fix)
==================================  ===============  ===============
WNS at SS (ps)                      +31.1            +26.9
Worst hold SS / FF (ps)             +18.5 / +2.1     +10.7 / +8.7
Pins over the slew limit            10               0
Inputs without a buffer             1                0
Port registers over 62.5 ps, SS     56               0
Worst port register offset, SS      78.2 ps          46.0 ps
Worst port register offset, FF      66.7 ps          35.1 ps
Utilization                         54.7%            55.2%
Router markers                      0                0
==================================  ===============  ===============

5. Sign-off
===========

Sign-off reported these lines on the closure stage's DEF and GDS:

::

  PASS  placement    4 of 4 items passed, 25 s
  PASS  electrical   13 of 13 items passed, 378 s
          note: neither Liberty nor the SDC limits fanout
  PASS  slack        36 of 36 items passed, 379 s
          note: paths that touch fakeram7_128x64, fakeram7_64x256 are estimates: the timing views are typical only
  PASS  routing      6 of 6 items passed, 388 s
          note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
  PASS  clocks       10 of 10 items passed, 993 s
  figures: die_area_um2=24915 core_area_um2=24568 cell_area_um2=6507.4 wire_length_um=6.7155e+05 period_ns=1.25 setup_slack_ns=0.005987 hold_slack_ns=0.002884
  SIGNOFF PARTIAL csu_slice (not signed off): 5 passed; not run: lock, design, bench, ...

The table below gives sign-off's figures for the two layouts.

==================================  ===============  ===============
Figure (sign-off)                   Run 08           Run 09 (fix)
==================================  ===============  ===============
Setup slack, func SS (ps)           +24.9            +6.0
Hold slack, func SS / TT / FF (ps)  +25.9 / +16.1 /  +11.8 / +8.1 /
                                    +7.6             +2.9
Port skew (ps)                      78.2             46.7
Clock skew (ps)                     105.4            88.5
Clock slew, TT (ps)                 55.2             56.6
Placed cells                        46,076           47,051
Cell area (um2)                     6,429            6,507
Utilization                         54.7%            55.0%
==================================  ===============  ===============

The five checks pass. Setup at SS lost 18.9 ps at sign-off, where the
closure stage's own report read a loss of 4.2 ps. The worst end is now the reset
from ``rst_n`` into ``u_stack.u_lane_depth.g_warp[8].counter_q[74]``, a
register of a lifted branch, which is clocked earlier and so leaves its
input path less time. Hold at FF is 2.9 ps, against 7.6 ps before.

6. Not checked
==============

* Only placement, electrical, slack, routing and clocks were run on the
  closure stage. DRC, LVS, equivalence, power, IR drop and the other checks were not
  run again, although the GDS and the netlist changed.
* Sign-off's setup slack at SS (+6.0 ps) is 21 ps below the closure stage's own
  report (+26.9 ps), and hold at FF is 2.9 ps. The margin is thin, and the
  gap between the two timers on the reset path is not explained.
* The closure stage's own port skew check reads SS and FF only. Sign-off's TT item
  is covered by the clocks check alone.
* The flow's fixes were not tried in a full run of the flow. The leaf
  lifting after the tree works on placement estimates, where the routed
  branches came out later, so a full run may still need the closure stage.
* The sign-off configuration reads the final DEF and GDS from the flow's
  results folder, so the hand-off puts the closure stage's files there, and the
  flow's own are kept as ``6_final_route.*``. A new run of the flow
  replaces them and needs the closure stage again.
* The views were written again from the closure stage, but were not read back into
  a run of the top.
* The sdc check of the full run failed on the output delay of
  ``call_ready``, and bench, gate-level simulation, mutants, power and IR
  drop could not build the bench. These belong to the constraints and the
  sign-off configuration and were not taken up here.
