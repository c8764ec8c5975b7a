.. ============================================================================
.. checks_flat_timing.rst : first runs of the flat timing check
.. ============================================================================

=====================================
Flat timing check: first runs
=====================================

The flat timing check times the scheduler ports and the slice boundaries
across both levels at once. It reads the final netlists of the top and the
slice, links the top with the slice's netlist, reads the slice's parasitics
once for each of ``u_slice0`` to ``u_slice3`` and the top's own, then the
top's constraints in ``func`` mode with propagated clocks. Each corner runs
in a session of its own. The check answers item R11 of the design review.
It was first run on the routed slice of run csu_slice_route_07 alone, then
on the synthesized top, and last on the routed top.

1. Items
========

Every item below is reported for setup and for hold at the slow, typical
and fast corners, and fails on negative slack or when no constrained path
is found.

=====================  =======================================================
Item                   Paths
=====================  =======================================================
``qN/call/in``         from ``call_valid_qN`` and ``call_data_qN``, including
                       the combinational path to ``call_ready_qN``
``qN/call/out``        to ``call_ready_qN``
``qN/ret/in``, out     from the return inputs, to ``ret_ready_qN``
``qN/issue/in``, out   from ``issue_ready_qN``, to the issue outputs
``qN/frame/in``, out   from ``frame_ready_qN``, to the frame outputs
``u_sliceN/from_top``  from the top's registers and macros to slice N's
                       registers (record response, register bus, reset)
``u_sliceN/to_top``    from slice N's registers to the top's registers and
                       macros (record request, register read data)
``parasitics``         every driver that has a load is annotated
=====================  =======================================================

On a slice alone the channels carry no quadrant suffix, and ``top/in`` and
``top/out`` take the slice's record, register bus and reset ports.

2. Slice alone, run csu_slice_route_07
======================================

The check was run on the slice's final netlist and parasitics, with the
slice's own constraints:

::

  make -f tools/checks.mk flat-timing-slice

All 63 items passed at the three corners, in 21 s. The table below gives
the worst slack of each group in ps.

==============  =========  =========  =========  ========  ========  ========
Group           Setup SS   Setup TT   Setup FF   Hold SS   Hold TT   Hold FF
==============  =========  =========  =========  ========  ========  ========
call/in         +17.8      +77.0      +105.4     +21.8     +19.3     +14.8
call/out        +17.8      +77.0      +105.4     +21.8     +19.3     +14.8
ret/in          +225.9     +393.7     +477.4     +71.3     +41.9     +25.7
ret/out         +382.3     +503.4     +568.1     +238.6    +163.9    +113.8
issue/in        +111.2     +271.3     +355.7     +101.1    +71.4     +54.8
issue/out       +324.1     +434.8     +477.4     +80.5     +53.8     +36.0
frame/in        +164.2     +288.5     +347.6     +90.3     +67.8     +55.5
frame/out       +144.2     +306.3     +397.8     +122.4    +85.4     +63.4
top/in          +44.8      +156.9     +214.1     +44.3     +30.4     +21.9
top/out         +139.2     +244.1     +287.1     +93.1     +62.9     +43.1
==============  =========  =========  =========  ========  ========  ========

The worst path is the call refusal, ``call_data[1]`` to ``call_ready`` at
+17.8 ps. The stage report of run csu_slice_route_07 read +20.1 ps on the
same path from ``call_data[0]``. The 312 drivers without parasitics are
outputs that drive nothing (unused carry outputs and the stack macros'
read bits past bit 101), which the check counts apart.

3. Top on the synthesized netlist
=================================

Before the top was routed, the check was run at the slow corner on the
synthesized top, linked with the four routed slices:

::

  make -f tools/checks.mk flat-timing-top FLAT_CORNERS=slow \
    TOP_ROUTED=build/synth/csu_top/csu_top.v

It found a path for each of the 80 slack items (40 groups, setup and hold)
and failed as it must, on the missing parasitics of the top and on the
slack of a top without a clock tree. It also showed a fault of the script.
The design was linked flat, which drops the slice's module ports, and the
timer reported 2,366 loads on 956 nets of the slice's parasitics that were
not joined to their drivers (STA-3192). 956 is the slice's port bit count,
so the wire behind every slice pin stood apart from the top's net. The
``parasitics`` item did not see it, because each driver was annotated.
The script now links with the hierarchy where the tool allows it, and the
warning is gone on the routed top (section 4).

4. Routed top
=============

The check was run on the routed top of run csu_top_route_03 (the pass on
the new slice views), with the slice of the run that followed
csu_slice_route_07 (7,443 scan flops), which has no record yet:

::

  make -f tools/checks.mk flat-timing-top

Every driver with a load was annotated, and all 81 items passed at each
corner, in 108 s for the three. The table below gives the worst slack in
ps over the four quadrants, or over the four slices, for each group.

==============  =========  =========  =========  ========  ========  ========
Group           Setup SS   Setup TT   Setup FF   Hold SS   Hold TT   Hold FF
==============  =========  =========  =========  ========  ========  ========
call/in         +44.5      +105.4     +135.2     +12.6     +5.5      +1.0
call/out        +49.6      +105.4     +135.2     +12.6     +5.5      +1.0
ret/in          +158.5     +349.4     +451.0     +98.7     +55.8     +29.2
ret/out         +328.4     +471.3     +551.0     +283.2    +190.9    +135.0
issue/in        +50.6      +233.4     +338.7     +95.4     +55.8     +34.0
issue/out       +367.8     +466.9     +519.7     +75.8     +47.2     +30.2
frame/in        +156.7     +294.0     +360.1     +48.2     +35.5     +29.4
frame/out       +301.4     +416.7     +474.3     +83.0     +50.0     +30.8
from the top    +442.9     +688.8     +811.4     +203.7    +126.7    +84.2
to the top      +241.7     +550.4     +719.2     +193.8    +128.0    +89.9
==============  =========  =========  =========  ========  ========  ========

The worst setup is ``call_data_q0[46]`` to ``u_slice0`` intake's
``ready_q`` at SS (+44.5 ps). The worst hold is the refusal path,
``call_data_q0[3]`` to ``call_ready_q0``, at FF (+1.0 ps). That path is
combinational through the slice and meets no register, so its hold margin
rests on the external delays alone and is the thinnest figure of the
check.

A later run of the check, on the top's final files as its flow wrote them
after run csu_top_route_04 and on a later slice, passed all 240 slack
items (worst setup +22.1 ps at SS, ``call_data_q1[60]`` into
``u_slice1``'s ``ready_q``, worst hold +4.0 ps at FF on the refusal
path), and failed the ``parasitics`` item at every corner:

::

  FAIL  parasitics                     34 loaded drivers without parasitics, 1095 outputs that drive nothing

In that netlist the top's outputs (``fill_ready``, ``reg_ack``,
``reg_rdata``, ``scan_out``) are driven through ``assign`` statements from
new port buffers, while its parasitics file still gives each port's net
the pins that the netlist puts on the net before the buffer (STA-1647 and
STA-1654 on every one of them). The top's netlist and parasitics of that
run do not describe the same connections, and the top's flow must write
them from one database.

5. Seen to fail
===============

The check was run on a copy of the slice's constraints with the return
channel's input budget raised from 480 to 800 ps
(``tests/faults/flat_timing_return_budget.patch``):

::

  make -f tools/checks.mk flat-timing-slice FLAT_CORNERS=slow \
    FLAT_FAULT=tests/faults/flat_timing_return_budget.patch

It failed with exit code 2 on one item, as expected:

::

  FAIL  setup/ret/in                      -94.1 ps  ret_warp[4] -> u_stack.ret_bad_q$_SDFF_PP0_/D
  flat_timing: csu_slice slow, 1 failed

6. Final layouts
================

The check was run again on the final layouts: the slice signed off in run
signoff_csu_slice_10 (after the ECO of run csu_slice_fix_09) and the top
laid out on its views on commit 6ddb099 (the top's run of the register
request flop and the renamed clock buffers):

::

  make -f tools/checks.mk flat-timing-top

All 81 items passed at each corner. The table below gives the worst slack of
each kind in ps.

=========  ==============================  ===============================
Corner     Worst setup                     Worst hold
=========  ==============================  ===============================
slow       +24.1 (``call_data_q1[60]``)    +11.2 (``call_data_q0[3]`` to
                                           ``call_ready_q0``)
typical    +107.3 (``call_data_q0[1]``)    +7.5 (the same path)
fast       +138.2 (``call_data_q0[1]``)    +4.1 (the same path)
=========  ==============================  ===============================

The thin hold on the combinational refusal path is real: the path from the
call inputs to ``call_ready`` has no register, and its hold check takes the
5% derate on both whole clock paths of the budgets' reference.

7. Both revisions at release
============================

The check now has 243 items (81 a corner: each quadrant's channels in and
out, and each slice's paths from and to the top). On the base revision
(slice of run csu_slice_route_11, top of run csu_top_route_10) it passed
all of them; its thinnest is setup at SS from ``call_data_q0[60]`` to
``u_slice0/u_alloc.free_count_q[6]``, +0.2 ps.

On revision 2 with the slice of run csu_slice_reserve_13 it missed two:

::

  make flat-timing-reserve
  FAIL  setup/q0/call/in                   -2.6 ps  call_data_q0[60] -> u_slice0/u_alloc.free_count_q[6]$_SDFF_PP1_/D
  FAIL  setup/q2/call/in                   -1.7 ps  call_data_q2[60] -> u_slice2/u_alloc.free_count_q[6]$_SDFF_PP1_/D
  flat_timing: csu_top slow, 2 failed

With the slice of run csu_slice_reserve_15 (the ECO stage with its call
sizing, commit d6ee01e) it passed all 243 items at SS, TT and FF:

::

  PASS  setup/q0/call/in                   +0.2 ps  call_data_q0[55] -> u_slice0/u_alloc.free_count_q[6]$_SDFF_PP1_/D
  PASS  setup/q1/call/in                   +2.1 ps  call_data_q1[41] -> u_slice1/u_alloc.free_count_q[6]$_SDFF_PP1_/D
  PASS  setup/q0/call/out                  +7.7 ps  call_data_q0[2] -> call_ready_q0
  PASS  hold/q0/call/in                   +60.3 ps  call_data_q0[1] -> u_slice0/u_intake.g_buffer[1].index_q[257]$_DFF_P_/D
  flat_timing: csu_top slow, all passed
  flat_timing: csu_top typical, all passed
  flat_timing: csu_top fast, all passed

A trial of the stage with a higher aim (72 ps) missed ``call_ready_q0`` by
0.6 ps here, because the constraints' reference register moved (record of
run csu_slice_reserve_15).

8. Not run
==========

* The ``shift`` mode. Only ``func`` carries the port budgets.
* A comparison with the open ``sta``, which keeps the hierarchy too. A run
  of the synthesized case there was stopped after its annotation report,
  since the unplaced top gives no slack worth comparing.
* At the top, the constraints' mean clock arrival counts the slices'
  registers as well as the top's, while sign-off of the top sees the
  slices through their timing views. Port slack can therefore differ from
  the top's sign-off figures by the difference of the two means.
* Both levels were rebuilt while the checks ran, so the slice inside the
  top of section 4 is not the slice of section 2. Section 6 is the run on
  the final layouts.
