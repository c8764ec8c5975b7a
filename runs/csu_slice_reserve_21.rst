.. ============================================================================
.. csu_slice_reserve_21.rst : revision 2's ECO on release 1.1's slice
.. ============================================================================

Run csu_slice_reserve_21: the frame reserve ECO on the re-closed slice
======================================================================

Revision 2's ECO stage (``make slice-reserve-eco``) ran again on the routed
base slice of release 1.1, with its method unchanged: exactly the twelve
``refuse_q`` flops changed, clock tree, pins, pin order and outline frozen,
new cells placed by query and routed incrementally. Its call sizing aims at
6 ps now (62 ps in release 1.0), because the slice's budgets count the port
strip and both clock paths. It took four tries (a to d).

Tries a and b
-------------

On the slice of run csu_slice_route_20, try c, the reset's path into
``refuse_q`` kept 25.8 ps before the edit. The edit's two gates sit on that
path, and the repair, kept off the base cells and without room to widen the
new ones, could not mend it:

.. code-block:: text

  eco before: changed registers 12, worst setup 25.8 ps, worst hold 46.4 ps
  eco routed: changed registers 12, worst setup -99.3 ps, worst hold 50.3 ps
  eco after: changed registers 12, worst setup -19.7 ps, worst hold 44.2 ps
  [ERROR FLW-0286] frame reserve ECO leaves misses: setup

Try b ran the stage's in-place sizing on the changed registers' inputs as
well (commit f922265). It swapped two base cells of the reset's buffer tree
and reached -16.8 ps. The path runs from the reset pin, at its 750 ps budget,
through ten buffers of the reset's tree:

.. code-block:: text

  750.0 1062.7 v input external delay
   ...  1365.3 v _46468_/Y (AND2x2_ASAP7_75t_SL)
  42.5  1407.8 v reserve_eco_36/Y (OR4x1_ASAP7_75t_SL)
  25.0  1432.8 ^ reserve_eco_35/Y (AOI21x1_ASAP7_75t_SL)
                 -19.6 slack (VIOLATED)

The flat check showed the reset at the slice pins at most 181 ps after the
top's mean, so the reset's budget was set to 400 ps (CSU Specification,
section 9.3) and the base slice closed again (run csu_slice_route_20, try d).

Try c, on that slice, passed; the slice was then closed once more for its
utilization (try e), and try d is the ECO of release 1.1:

.. code-block:: text

  eco cells: 165 added, 25 removed, 42 resized, 0 moved          (try c)
  eco after: setup SS 0.7 ps, setup FF 187.6 ps, hold SS 22.0 ps, hold FF 8.6 ps

Try d
-----

.. code-block:: text

  eco after: setup SS 2.3 ps, setup FF 197.9 ps, hold SS 21.3 ps, hold FF 9.2 ps, call_ready feedthrough SS -7.4 ps
  eco after: changed registers 12, worst setup 2.3 ps, worst hold 80.5 ps
  eco after: worst call path into a register 49.2 ps at SS, 0 base cells swapped on call paths
  eco cells: 168 added, 25 removed, 36 resized, 0 moved
  eco base cells: 0 resized, 0 moved, 305 fillers and decaps given way
  [INFO FLW-0287] frame reserve ECO done

================================  ========================  ==================
Figure                            Run csu_slice_reserve_15  This run (try d)
================================  ========================  ==================
Cells added + moved (limit 250)   129 + 0                   168 + 0
Base cells resized                1                         0
Stage setup SS / hold FF          +9.9 / +8.6 ps            +2.3 / +9.2 ps
================================  ========================  ==================

The stage's worst setup at SS, +2.3 ps on a changed register, is a thin
margin in the stage's own timing; sign-off's figures are those of the
release run.
