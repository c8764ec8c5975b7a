.. ============================================================================
.. csu_slice_route_20.rst : the slice closed against budgets that count the strip
.. ============================================================================

Run csu_slice_route_20: the slice closed against release 1.1's budgets
======================================================================

The slice was laid out again with the budgets of the CSU Specification,
section 9.3 (the top's budget, the port strip and a clock allowance from
both clock paths), the output buffers under the pins and the sized call
input buffers of run csu_slice_place_19, and the don't-use list in the
repair on routed wires. The RTL is unchanged; the netlist was synthesized
again because the constraints changed. It took four tries (a to d).

Tries
-----

Try a gave every scheduler input a minimum of -24 ps. Hold repair then put
5,096 and 1,984 hold cells in at the tree and at global routing, most of
them on the return mask's paths into the 1,536 depth counters. Their gated
clock branches routed 110.6 ps after the mean, against 61 ps on placement
estimates, and the closure stage's leaf lifting overshot:

.. code-block:: text

  fix before: port registers at slow: mean 264.9 ps, worst 110.6 ps ..., 139 over 62.5 ps
  fix after: setup SS -53.6 ps, hold SS -28.9 ps, hold FF -45.1 ps
  [ERROR FLW-0195] closure fixes leave misses: setup at SS, hold, port register clock arrival

Only the call inputs, which feed the beat registers directly, keep the
-24 ps minimum now. Try b stopped on two faults of its own constraints and
stage: ``call_ready``'s minimum output delay was written as -46 ps instead
of +46 ps (hold at FF -62.0 ps on the decode), and the closure stage judged
the call inputs' path through ``call_ready``'s decode by the layout tool's
timer, which takes the reference register's clock late for the launch and
early for the capture (-13.2 ps; sign-off read +30.5 ps on the same path
later). The sign was corrected and the stages now judge setup without that
one path, which sign-off and the flat check time whole (commit 88ce059).

Try c closed (setup SS +5.7 ps, hold FF +8.4 ps in the stage's timing), but
revision 2's ECO then missed on the reset's path into ``refuse_q`` (run
csu_slice_reserve_21). The reset's budget was taken from the flat check,
400 ps instead of 750 ps (CSU Specification, section 9.3), and try d is the
slice of release 1.1.

Try d
-----

.. code-block:: text

  5_route_drc.rpt: 0 violations
  fix before: setup SS 20.1 ps, hold SS 23.2 ps, hold FF 9.7 ps, call_ready feedthrough SS -5.0 ps
  fix before: port registers at slow: mean 273.0 ps, worst 72.1 ps ..., 55 over 62.5 ps
  fix after: setup SS 9.3 ps, hold SS 23.2 ps, hold FF 8.5 ps, call_ready feedthrough SS -5.0 ps
  fix after: port registers at slow: mean 272.6 ps, worst 60.4 ps ..., 0 over 62.5 ps
  [INFO FLW-0196] closure fixes done

The slice holds no HB cell (2 in run csu_slice_route_11).

Not checked here
----------------

Timing above is the layout tool's; sign-off's figures are in the slice's
sign-off records. The depth counters' clock branches stand 60.4 ps from
the mean against sign-off's 62.5 ps limit on port registers, a thin
margin.
