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
again because the constraints changed. It took five tries (a to e), and a
sixth (f) tried a denser grid after the release run.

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
400 ps instead of 750 ps (CSU Specification, section 9.3).

Try d
-----

.. code-block:: text

  5_route_drc.rpt: 0 violations
  fix before: setup SS 20.1 ps, hold SS 23.2 ps, hold FF 9.7 ps, call_ready feedthrough SS -5.0 ps
  fix after: setup SS 9.3 ps, hold SS 23.2 ps, hold FF 8.5 ps, call_ready feedthrough SS -5.0 ps
  FAIL  utilization            55.5% (cells 6881 um2, macros 6947 um2; target 54%, 53.5 to 54.5)

The slice closed, sign-off's timing passed (setup +9.6 ps at SS, hold +7.3
ps at FF), and on the top laid out on it the strips needed no hold cell and
the flat check read +38.7 ps on the worst call input into a register. But
it held 11,484 hold cells (966 um2), and filled 55.5% of its core against
54% within half a point. Most of the cells came from the call inputs'
minimum of -24 ps, under which every beat register fed straight from a call
pin took some 24 ps more at FF, and the hold margin of 12 ps at the tree.

Try e
-----

The call inputs' minimum is -8 ps, which covers the slices' lateness at FF
measured on the top of try d beyond the strip, and the hold margin at the
tree is 8 ps, as on routed wires (commit bda5baa):

.. code-block:: text

  fix before: setup SS 49.9 ps, hold SS 21.3 ps, hold FF 9.2 ps, call_ready feedthrough SS -7.2 ps
  fix before: port registers at slow: mean 274.0 ps, worst 77.3 ps ..., 12 over 62.5 ps
  fix after: setup SS 13.7 ps, hold SS 21.3 ps, hold FF 9.0 ps, call_ready feedthrough SS -7.2 ps
  fix after: port registers at slow: mean 273.7 ps, worst 40.3 ps ..., 0 over 62.5 ps
  [INFO FLW-0196] closure fixes done

==========================  ====================  ======================  ==========
Figure                      Release 1.0 (run 11)  Try d                   Try e
==========================  ====================  ======================  ==========
Utilization (53.5 to 54.5)  53.7%                 55.5%                   53.9%
Hold cells                  \-                    11,484                  6,819
Stage setup SS / hold FF    +12.7 / +8.5 ps       +9.3 / +8.5 ps          +13.7 /
                                                                          +9.0 ps
HB delay cells              2                     0                       0
==========================  ====================  ======================  ==========

Try e is the slice of release 1.1. The top laid out on it (run
csu_top_route_22) again pads the strips' call nets for hold, which costs
the call paths the margin that try d had (CSU Specification, section 9.3).

Try f
-----

Release 1.1's release run (run signoff_clean_23) failed try e's static
drop on VSS (1.00% against 0.8%) at a cluster of clock buffers beside the
stack macros. Try f set the M5 straps every 2.7 um instead of 5.4 um:

.. code-block:: text

  Total  2412176  1163919  48.25%  10 / 7 / 9094      (try e: 5146)
  Tightest area (115.1, 58.1) (117.4, 60.4) um: 137% of what detailed routing can fill
  Number of violations = 113, 125, 98, 71, 57, 57, 52, 87, 52, 95, 50, 103, 93, 95, 46, 46, 35, 35, 33, 137

Detailed routing and the repair's reroutes did not converge in 30 minutes,
so the run was stopped and the grid change reverted.

Not checked here
----------------

Timing above is the layout tool's; sign-off's figures are in the slice's
sign-off records. The depth counters' clock branches stand 40.3 ps from
the mean against sign-off's 62.5 ps limit on port registers in try e
(60.4 ps in try d).
