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
in a session of its own. The check answers item R11 of the design review
once the top is routed. The top's layout has not reached routing, so the
script was tested on the routed slice of run csu_slice_route_07, read
alone, and its top-level part on the synthesized top.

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

To test the top-level part before the top is routed, the check was run at
the slow corner on the synthesized top, linked with the four routed slices:

::

  make -f tools/checks.mk flat-timing-top FLAT_CORNERS=slow \
    TOP_ROUTED=build/synth/csu_top/csu_top.v

The run linked the four slices, read the slice parasitics under each
instance, and reported a path for each of the 80 slack items (40 groups,
setup and hold). It failed as it must: the top's parasitics file is
missing, 5,864 loaded drivers of the top have no parasitics, and the
unplaced top has no clock tree, so 56 of the slack items miss. Those slacks say nothing about the design. The
link took under 30 s a corner.

The same run reported that 2,366 loads on 956 nets of the slice's
parasitics are not joined to their drivers (STA-3192). 956 is the slice's
port bit count. The flat link drops the slice's module ports, so the wire
from each slice pin to its first cells stands apart from the top's net
that drives it. The ``parasitics`` item does not see this, because the
driver itself is annotated. The same case run in the open ``sta``, which
keeps the hierarchy, counted 8,254 loaded drivers without full parasitics,
2,390 more than here and close to the count of unjoined loads. That run
was stopped after its annotation report, since the unplaced top gives no
slack worth comparing.

4. Seen to fail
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

5. Not run
==========

* ``make -f tools/checks.mk flat-timing`` on the routed top, which needs
  the top's final netlist and parasitics. R11 stays open until it passes.
* The ``shift`` mode. Only ``func`` carries the port budgets.
* Whether the unjoined boundary wires of section 3 change the slack at
  the slice pins. On the routed top, one corner must be compared with the
  open ``sta`` before R11 is closed, and the check must then count the
  unjoined loads as a failure if they matter.
* At the top, the constraints' mean clock arrival counts the slices'
  registers as well as the top's, while sign-off of the top sees the
  slices through their timing views. Port slack can therefore differ from
  the top's sign-off figures by the difference of the two means.
