.. ============================================================================
.. csu_slice_route_07.rst : final routed slice, views and timing sign-off
.. ============================================================================

==========================================================
Run csu_slice_route_07: routed slice and hand-off views
==========================================================

This run carries the fixes of run csu_slice_route_06: a buffer at every
scan output, and a clock tree with leaves of at most 20 sinks aimed at
30 ps of slew. It was made from the placement on with ``make -f
tools/pnr.mk slice-final`` (after ``slice-clear-place``), and a second time
from the tree on once the tree settings had changed. The views and the
hand-off files were written with ``make -f tools/pnr.mk slice-handoff``.
Timing was read with ``make -f tools/pnr.mk slice-timing STAGE=6_final``
and by sign-off:

::

  signoff run signoff/csu_slice.toml --only slack,electrical,clocks \
    --out build/signoff/csu_slice.timing -j 8

The picture is ``csu_slice_route_07.png``. It shows the cells, the macros,
the centre guide and the clock tree's wires, without supply and signal
wires.

1. Results by stage
===================

The table below follows the run through the stages. The figures of
placement, the tree and global routing are the flow's own after each
repair, on estimated wires (with ideal clocks at placement). The final
ones are the stage report's on extracted wires.

=========================  ============  ============  ============  ============
Figure                     Placement     Tree          Global route  Final
=========================  ============  ============  ============  ============
WNS at SS (ps)             +56.3         +21.4         +17.8         +20.1
Worst hold, FF (ps)        \-            +12.0         +12.0         +12.4
Hold buffers added         \-            4,025         1,364         405
Utilization                51.7%         \-            \-            54.2%
Router markers             \-            \-            \-            0
=========================  ============  ============  ============  ============

Global routing left no gcell edge over its real capacity. Against the
capacity reduced by the flow's layer adjustment, 2,027 edges were over by
2,502 tracks in all, and 6.4% of the die was above 100% of what detailed
routing fills with ease, the most (123%) at (114, 58) um, just north of the
stack macros. Detailed routing and its reroute after the repair ended with
no marker.

2. Final layout
===============

The final layout has the figures below.

==================================  ==============================
Figure                              Value
==================================  ==============================
Core                                191.97 x 127.98 um
Cells (with taps)                   46,739
Cell area                           6,376 um2
Utilization                         54.2%
LVT / RVT / SLVT cells              13,935 / 28,322 / 4,482
SLVT share                          9.6%
RVT or SLVT flops and clock gates   0
Clock tree                          531 LVT buffers, 469 leaves
Tree on estimates, SS               247.8 to 295.7 ps, 47.9 ps skew
Mean register clock arrival         257.5 (SS), 189.3 (TT), 150.5 (FF) ps
Worst hold at SRAM inputs, FF       +18.6 ps beyond the 50 ps they ask
Signal wire                         661,765 um
==================================  ==============================

The project's floorplan check passed every item on the final DEF:
outline, utilization (54.2%), macro orientation, frame banks, pin sides,
layers and order, routing layer, and the four scan chains (1,858, 1,858,
1,858 and 1,855 flops).

3. Loops
========

The worst ends of the two loops on the final layout, at SS, are listed
below. The return merge is read from the one-hot warp register of the
return, and its worst end now lies at the stack macros' address pins. The
worst path of the slice is the call channel's refusal, from
``call_data[0]`` to ``call_ready``, against its combinational budget.

::

  u_grouper.remaining_q[52]/D                       1412.90 1330.11   82.79
  u_stack.u_stack_hi.u_macro/addr_in[2]             1420.23 1284.15  136.08
  u_stack.ret_hot_q[6]/D                            1440.38 1405.97   34.41
  call_ready (output)                                992.37  972.29   20.08

The table below compares the loops' worst slack at SS through the runs.

===========================  =========  =========  ==========
Loop                         Run 02     Run 03     Run 07
===========================  =========  =========  ==========
Grouper, remaining mask      +31.7      +89.1      +82.8
Return merge, from ret_hot   -85.2      +116.1     +136.1
===========================  =========  =========  ==========

4. Sign-off
===========

Sign-off reported these lines on the final DEF:

::

  PASS  electrical   13 of 13 items passed, 296 s
          note: neither Liberty nor the SDC limits fanout
  PASS  slack        36 of 36 items passed, 296 s
          note: paths that touch fakeram7_128x64, fakeram7_64x256 are estimates: the timing views are typical only
  PASS  clocks       10 of 10 items passed, 1052 s
  figures: period_ns=1.25 setup_slack_ns=0.052929 hold_slack_ns=0.011696
  SIGNOFF PARTIAL csu_slice (not signed off): 3 passed; not run: lock, design, ...

Setup and hold pass in both modes at SS, TT and FF, with 52.9 ps of setup
slack and 11.7 ps of hold slack at worst. The clock check passes the slew
limit of 60 ps at the typical corner and the port registers' arrival
against the mean. The slice is not signed off: the other checks were not
run here.

5. Views for the top
====================

The hand-off files are written to ``build/layout/csu_slice/``:
``final.def``, ``final.gds``, ``final.odb``, ``final.v``, ``final.spef``,
``csu_slice.lef`` and ``csu_slice_slow.lib``, ``csu_slice_typical.lib``
and ``csu_slice_fast.lib``. The sign-off configurations and the top's
layout flow read the LEF and the Liberty views from the flow's
``abstract`` folder, so ``slice-handoff`` copies them there too, and the
sign-off configuration of the slice reads the DEF and GDS from the flow's
results.

Each Liberty view was written in a session of its own with one corner
loaded, from the slice's constraint file without the port driver. The
views keep the tree's insertion delay and no source latency, so the
clock-to-output of ``issue_valid`` at the smallest load is 488.5 ps slow,
346.9 ps typical and 264.8 ps fast. The top's tree is to drive each
slice's ``clk`` pin early by the slice's mean register arrival above. The
LEF is 193.05 x 129.06 um, with 958 pins. The new outline and what it
means for the top are given in run csu_slice_place_02, section 2.

6. Not checked
==============

* Only the slack, electrical and clocks checks of sign-off were run. DRC,
  LVS, antennas, power, IR drop, equivalence of the routed netlist and the
  rest were not run.
* Timing through the SRAMs rests on their typical-only views and is an
  estimate.
* The views were not read back into a top-level run, and flat timing
  across the two levels was not run.
* The outline rests on estimated growth. At 54.2% after routing it meets
  the target, but the top has not yet been laid out around it.
