.. ============================================================================
.. csu_slice_reserve_15.rst : frame reserve ECO with the call paths sped up
.. ============================================================================

Run csu_slice_reserve_15: the frame reserve ECO, call paths sped up
===================================================================

Flat timing across both levels missed revision 2 of run
csu_slice_reserve_13 by 2.6 ps at SS, from ``call_data_q0[60]`` through the
slice's header decode and the free count's carry chain to
``u_alloc.free_count_q[6]`` (slice 2: -1.7 ps). The same path kept +0.2 ps
in the base revision. The call channel's budget leaves out the top's port
strip and the hold buffer that the top puts behind it (CSU Specification,
section 9.3), and the ECO's new loads on the decode took another 2.8 ps:
the net of ``rebuffer3075`` gained 1 fF and the carry chain's slews rose.
The stage's repair, which only touches new cells, could not see it.

This run is the same stage (``make slice-reserve-eco``, commits 5363214 and
d6ee01e) with one step added after the repair of the new cells:
``flow/scripts/call_sizing.tcl`` swaps cells of the worst call path into a
register for a faster size or threshold of the same function, one at a time,
until the path keeps the aim at SS in the stage's own timing or no swap
gains. A swap is kept only where it gains at least 0.3 ps, adds no slew or
capacitance violation and keeps the slice's worst setup at or above the
lower of its value before and 0 ps, and its worst hold at or above the
lower of its value before and 8 ps. The cell stays where it is; a wider one takes the fill on its right.

Aim
---

The aim is 62 ps. On the worst call path the flat check read 56.0 ps less
than the stage's own timing (-2.6 ps against 53.4 ps), and 6 ps are kept in
hand:

.. code-block:: text

  eco before: worst call path into a register 56.4 ps at SS
  [INFO FLW-0291] call sizing: hold14061 BUFx2_ASAP7_75t_R -> BUFx6f_ASAP7_75t_SL, call paths 53.4 -> 66.0 ps
  [INFO FLW-0292] call sizing: 1 cells swapped, worst call path into a register 66.0 ps (aim 62.0 ps)
  eco after: setup SS 9.9 ps, setup FF 108.1 ps, hold SS 10.3 ps, hold FF 8.6 ps
  eco after: worst call path into a register 66.3 ps at SS, 1 base cells swapped on call paths
  eco cells: 129 added, 26 removed, 31 resized, 0 moved
  eco base cells: 1 resized, 0 moved, 222 fillers and decaps given way

One cell changed: the slice's own hold buffer on ``call_data[60]``, whose
hold slack allowed a faster buffer. Hold at FF stayed +8.6 ps in the stage.
The new cells and their placement are those of run 13; the stage ran twice
with this aim and wrote the same DEF byte for byte.

An aim of 72 ps was tried as well. It also took the first full adder of the
free count's carry chain from LVT to SLVT (66.0 to 74.3 ps), and the call
paths into the slice then passed flat timing with more in hand, but the
flat check took another slice register as its clock reference (the port
budgets are set against the register nearest the mean clock arrival) and
``call_ready_q0`` missed setup by 0.6 ps, with its hold 8.3 ps lower. The
aim of 62 ps was kept.

Flat timing
-----------

``make flat-timing-reserve`` on this slice and the base top passed all 243
items at SS, TT and FF:

.. code-block:: text

  PASS  setup/q0/call/in                   +0.2 ps  call_data_q0[55] -> u_slice0/u_alloc.free_count_q[6]$_SDFF_PP1_/D
  PASS  setup/q1/call/in                   +2.1 ps  call_data_q1[41] -> u_slice1/u_alloc.free_count_q[6]$_SDFF_PP1_/D
  PASS  setup/q2/call/in                   +7.3 ps  call_data_q2[53] -> u_slice2/u_alloc.free_count_q[6]$_SDFF_PP1_/D
  PASS  setup/q3/call/in                   +3.7 ps  call_data_q3[41] -> u_slice3/u_alloc.free_count_q[6]$_SDFF_PP1_/D
  PASS  setup/q0/call/out                  +7.7 ps  call_data_q0[2] -> call_ready_q0
  PASS  hold/q0/call/in                   +60.3 ps  call_data_q0[1] -> u_slice0/u_intake.g_buffer[1].index_q[257]$_DFF_P_/D
  flat_timing: csu_top slow, all passed
  flat_timing: csu_top typical, all passed
  flat_timing: csu_top fast, all passed

The worst call path of slice 0 now comes from ``call_data[55]`` at +0.2 ps,
as thin as the base revision's; the stage's single aim cannot see the
top's wires and hold buffers, which differ from port to port.
