.. ============================================================================
.. csu_slice_route_25.rst : rail ends, input budgets with the top's lateness
.. ============================================================================

Run csu_slice_route_25: the slice's rail ends and budgets that count the top's hold cells
=========================================================================================

Release 1.1's release run (run signoff_clean_23) failed both slices on the
static drop (VSS 1.00% against 0.8%), and its channel table failed four
input rows, where the top reached the slice pins later than the slice's
budgets said. This run laid the slice, the top and revision 2's slice out
again twice (tries a and b) with fixes for both, and then made revision 2's
ECO stage work on the new base. The RTL is unchanged; the slice was
synthesized again each time because its constraints changed.

Rail ends
---------

The drop of run signoff_clean_23 sat on a cluster of clock buffers at the
start of the rows beside the upper stack macro, where the rails ran 4.8 um
to the first M5 strap. Measured on that run's floorplan, five row ends had
rails 2.2 to 4.8 um long before their first via:

.. code-block:: text

  rail end (side)      VDD stub  VSS stub   (um)
  115.074 (left)       4.76      4.57       east of the upper stack macro
  34.884  (left)       3.95      3.76       east of the west banks
  193.968 (right)      3.94      -          the core's east edge
  79.434  (right)      2.80      2.99       west of the lower stack macro
  159.624 (right)      1.99      2.18       west of the east banks

The grid script now adds a strap pair 0.3 um inside each row end that the
regular pattern leaves more than 1.5 um from a strap (commit 42442a5):

.. code-block:: text

  [INFO FLW-0140] rail end at x = 34.884 um (left): 3.95 um to the regular straps, strap pair at 35.184 um
  [INFO FLW-0140] rail end at x = 159.624 um (right): 2.18 um to the regular straps, strap pair at 159.132 um
  [INFO FLW-0140] rail end at x = 79.434 um (right): 2.99 um to the regular straps, strap pair at 78.942 um
  [INFO FLW-0140] rail end at x = 193.968 um (right): 4.13 um to the regular straps, strap pair at 193.476 um
  [INFO FLW-0140] rail end at x = 115.074 um (left): 4.76 um to the regular straps, strap pair at 115.374 um

after which no rail runs more than 0.5 um to a via. Both tries routed with
0 violations. Sign-off's drop fell from 0.72% / 1.00% (VDD / VSS) to
0.29% (the larger rail) in try a and 0.29% / 0.40% in try b:

.. code-block:: text

  PASS  drop/VDD: 0.28957 % (at most 0.8), 2.03 mV at u_stack.u_stack_hi.u_macro (88.894, 48.096)
  PASS  drop/VSS: 0.39843 % (at most 0.8), 2.79 mV at clkbuf_leaf_0_clk (72.252, 59.4)

Input budgets
-------------

Try a (commit a17354f) gave each input budget the lateness of the top's
worst path into the channel that run signoff_clean_23's channel table
measured, rounded up: call 75 ps, return 15, issue 32, frame 20, and
``call_ready``'s output 450 ps (CSU Specification, section 9.3). The slice
closed in its own stage, but sign-off missed the feedthrough:

.. code-block:: text

  fix after: setup SS 9.9 ps, hold SS 21.2 ps, hold FF 8.2 ps, call_ready feedthrough SS -47.7 ps
  FAIL  slack  fail output_setup/func/SS: -0.001945 ns (at least 0), call_data[0] to call_ready

On the top laid out on try a, the top put no hold cell on any input strip
(slowest input strips at SS: call 40.6 ps, return 36.0, issue 49.2, frame
31.9, against 135.7, 103.9, 71.3 and 61.5 ps in run csu_top_route_22), so
every channel table row was over-covered and none failed:

.. code-block:: text

  OVER call/reg      +23.2    +123.5 +100.3
  OVER call/through   -1.9     +19.0  +20.9
  OVER ret/in       +232.9    +257.2  +24.3
  OVER issue/in      +55.4    +112.6  +57.2
  OVER frame/in      +70.8    +107.8  +37.0

Which strips the top pads depends on the slice's layout, so the budgets
keep the padded lateness, which errs on the safe side (Design Review, row
R41). Try b (commit 73681f8) set ``call_ready``'s output to 440 ps, between
the top's measured need on the two layouts and what the decode leaves.

Try b
-----

.. code-block:: text

  fix before: setup SS -53.5 ps, hold SS 1.4 ps, hold FF -19.6 ps
  fix before: port registers at slow: mean 250.4 ps, worst 69.9 ps ..., 30 over 62.5 ps
  fix after: setup SS 21.3 ps, hold SS 17.5 ps, hold FF 8.0 ps, call_ready feedthrough SS -20.6 ps
  fix after: port registers at slow: mean 251.0 ps, worst 48.8 ps ..., 0 over 62.5 ps
  SIGNOFF PASS csu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Sign-off's setup at SS is +12.1 ps (``rec_req_ready`` into the grouper),
hold at FF +6.3 ps, the feedthrough +13.7 ps; 33,035 cells synthesized,
44,843 placed, 53.85% of the core. The top laid out on it (stage timing
+10.6 ps setup, +6.8 ps hold) passed flat timing at SS, TT and FF, worst
setup +4.0 ps on the feedthrough of slice 3, whose ``call_data_q3[1]``
strip carries one 30 ps hold cell, worst hold +19.6 ps at FF. Channel
table:

.. code-block:: text

  OVER call/reg      +18.6     +89.3  +70.7  call_data_q1[46] -> u_slice1/u_intake.ready_q
  PASS call/through  +13.7      +4.0   -9.7  call_data_q3[1] -> call_ready_q3
  OVER ret/in       +170.9    +188.5  +17.6
  OVER ret/out      +350.2    +385.8  +35.6
  OVER issue/in     +139.7    +183.4  +43.7
  OVER issue/out    +240.2    +267.4  +27.2
  OVER frame/in      +89.5    +120.3  +30.8
  OVER frame/out    +144.7    +174.7  +30.0
  channel_table: 0 rows where the slice reads over 10 ps better than the top, 7 where its budget covers over 10 ps more than the top takes

Revision 2's ECO stage on try b
-------------------------------

The stage, unchanged since run csu_slice_reserve_21, failed on the new
base three ways:

.. code-block:: text

  eco before: setup SS 28.0 ps, setup FF 218.8 ps, hold SS 9.3 ps, hold FF -0.7 ps, call_ready feedthrough SS -23.9 ps
  eco after: setup SS -13.6 ps, ..., hold FF -0.8 ps
  [ERROR FLW-0286] frame reserve ECO leaves misses: setup, hold

* Hold at FF of -0.7 ps on ``u_issue.response_q[21]`` was there before the
  edit. The stage read its constraints before extracting the wires, and
  their port budgets count from a reference register picked by its clock
  arrival when they are read. Read after the parasitics, the same layout
  gives +8.2 ps (sign-off +6.3 ps). The stage now reads them after its
  first extraction.
* The edit's path into ``refuse_q[4]`` ended 13.4 ps short. The repair
  weighs each step by its gain on the worst path, and the worst path was
  ``call_ready``'s feedthrough (-23.9 ps in the layout tool's timer), which
  holds base cells alone that the stage may not change. The setup repair
  now leaves that one path out and it is timed whole right after.
* With both, a base path, ``rec_req_ready`` into the grouper, ended at
  -0.4 ps (+2.5 ps before the edit in this timer). The stage now sizes the
  worst base paths in place with the call sizing's rules.

Commit a7853b1:

.. code-block:: text

  eco before: setup SS 2.5 ps, setup FF 202.1 ps, hold SS 17.5 ps, hold FF 8.2 ps, call_ready feedthrough SS -26.8 ps
  [INFO FLW-0291] call sizing: fix_input16435 BUFx2_ASAP7_75t_L -> BUFx12f_ASAP7_75t_SL, call paths -1.2 -> 21.0 ps
  [INFO FLW-0299] base path into u_grouper.remaining_q[55]$_SDFFE_PP0P_/D: 1 cells swapped
  eco after: setup SS 13.3 ps, setup FF 209.5 ps, hold SS 17.4 ps, hold FF 8.2 ps, call_ready feedthrough SS -26.9 ps
  eco after: changed registers 12, worst setup 20.1 ps, worst hold 25.0 ps
  eco cells: 159 added, 43 removed, 28 resized, 0 moved
  eco base cells: 1 resized, 0 moved, 261 fillers and decaps given way
  [INFO FLW-0287] frame reserve ECO done

Pictures
--------

``runs/csu_slice_route_25.png`` is the routed slice of try b.
``runs/csu_slice_reserve_25.png`` is revision 2's slice made from it, with
the 160 cells that its DEF holds and the base's does not (the stage's own
cells and its repair's) drawn alone.
