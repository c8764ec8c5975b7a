.. ============================================================================
.. signoff_clean_35.rst : release 1.2's make signoff from a clean clone
.. ============================================================================

Run signoff_clean_35: release 1.2 from a clean clone
====================================================

Each try ran, in a fresh clone of main beside the project's lock, with an
empty ``build/`` folder:

.. code-block:: text

  make -k -j4 signoff SIGNOFF_FLAGS=--release

(``-k`` lets the levels that do not depend on a failed step go on; a
passing run is the same without it.) Tries a to c ran from about 06:00 and
d to f from 13:27 by the machine's clock, all on 22 December 2026. Records were renewed in runs of their own
(``signoff run ... --only ... --record``) on the layouts of the same try
and pulled into the clone before the release run's record check of that
configuration, as for release 1.1.

Tries
-----

=====  ========  ==================================================================
Try    Commit    Result
=====  ========  ==================================================================
a      0844242   slice: sign-off's slack check read -0.8 ps on ``call_ready``'s
                 feedthrough (synthesis had mapped the decode one gate deeper under
                 the new return budget); the top stopped in detailed placement on a
                 spare with no free site within 30 um (FLW-0306). Stopped.
b      0f1587f   slice: every check passed but the record (wire length 4.1% over);
                 the top stopped on FLW-0306 again
c      eb68aad   csu_slice SIGNOFF PASS (release, 29 checks); revision 2's slice
                 failed its record only (figures of the new base not yet
                 recorded); revision 3's finishing session stopped on an open tie
                 net (RCX-0577, ``spare_low_alloc2``), which the route's own
                 wiring check had not seen (Design Review, R52). The tops were not
                 signed off.
d      7972769   the route fixed (every pin of an unanchored group a port, the
                 spliced DEF's wiring checked): csu_slice PASS; revision 2's slice
                 failed its record only; revision 3's slice failed slack (-35.2 ps
                 at SS on the refusal path) and its record. Stopped to change the
                 patch step (run csu_slice_reserve8_36).
e      93f249e   csu_slice, csu_slice_reserve, csu_slice_reserve8 and
                 csu_top_reserve SIGNOFF PASS (release); csu_top_reserve8 failed
                 sign-off's min_period check on the slice's clock pin by 30.7 ps
                 (the slice's views carry the layout tool's timing, -30.5 ps on the
                 refusal path) and its record (no rows yet); csu_top's run was
                 killed by the machine's out-of-memory killer while record runs
                 went beside it
f      801638f   SIGNOFF PASS at all six configurations (release); revision 3's
                 targets check failed on the spares its patch took (see below)
=====  ========  ==================================================================

On try d's routed revision 3 slice the route's new wiring check was seen
to fail on a bad input: with ``tests/faults/def_drc_open.sed`` applied (a
spare's open output listed on touched net ``reserve8_eco_net_01``),
``flow/scripts/def_drc.tcl`` with the hook reported 0 rule markers, 0
antenna violations and ``Open on reserve8_eco_net_01, M1 at (148.588,
47.907)`` besides the 12 dead ends of that route, and stopped with
FLW-0433; on the route itself it passed with 12 dead ends and no other
fault.

Try e's own checks of revision 2 passed: the targets check (drop of slice
and top together 1.438%), flat timing at SS, TT and FF, the four-state
reset check and the scan shift simulation of the slice (4 chains).

Try f
-----

Try f started at 16:55 by the machine's clock on commit 801638f, the patch
step of try h of run csu_slice_reserve8_36. At 17:38 a command meant to
stop try e's leftover steps matched try f's make as well and stopped it
during revision 3's route; the same clone was started again at 17:38 with
the same command, and its make redid the stages that had not finished.
The clone carries record and document commits pulled after 801638f; no
file that the build reads changed.

.. code-block:: text

  SIGNOFF PASS csu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS csu_slice_reserve: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS csu_slice_reserve8: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS csu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS csu_top_reserve: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS csu_top_reserve8: 31 passed; not applicable: antenna, rebuilt, faults

=====================  ==============  ==============  ==============  ==============  ==============  ==============
Figure                 Slice, base     Top, base       Slice, rev. 2   Top, rev. 2     Slice, rev. 3   Top, rev. 3
=====================  ==============  ==============  ==============  ==============  ==============  ==============
Setup SS               +3.1 ps         +70.6 ps        +3.1 ps         +70.6 ps        +3.1 ps         +70.6 ps
Hold FF                +4.3 ps         +9.3 ps         +4.1 ps         +9.1 ps         +4.1 ps         +9.1 ps
Drop VDD / VSS         0.29% / 0.29%   1.15% / 1.13%   0.29% / 0.29%   1.15% / 1.13%   0.29% / 0.29%   1.15% / 1.13%
Placed cells           45,609          15,712          45,706          15,712          45,706          15,712
Power                  41.09 mW        196.51 mW       41.09 mW        196.52 mW       41.09 mW        196.52 mW
=====================  ==============  ==============  ==============  ==============  ==============  ==============

Excerpts:

.. code-block:: text

  frozen (csu_slice_reserve8): base_layers, clock_tree, pins, pin_order, outline, layer/V3 to layer/M6: 0 changes
  figures: cells_added=0 cells_moved=0 cells_removed=0 cells_resized=0 nets_rerouted=19
  min_period/func/SS (csu_top_reserve8): u_slice0/clk 1.250000 1.246349 0.003651 (MET)
  drop/VDD 1.145 % (at most 2.2), 8.01 mV at u_slice1 (303.762, 286.183)   (csu_top)
  PASS  ir_drop/total                1.438% (slice and top added; at most 3.0%)
  flat timing, worst setup at SS: +13.1 ps base, +13.5 ps revisions 2 and 3 (call_data_q3 -> call_ready_q3)
  SCAN PASS: 4 chains, 3749 shift cycles     (slice)
  SCAN PASS: 20 chains, 3749 shift cycles    (top)
  XPROP PASS: no unknown control output in 200 cycles after reset

Revision 2's ECO added 112 cells and removed 15, moved and resized none.
Revision 3's patch took 8 spares and rerouted 19 nets; its route left 0
rule markers and 52 dead ends, and changed V1, M2, V2 and M3 only (GDS
XOR). Every record check passed on the records pulled in.

The own checks passed in all three revisions but one: revision 3's
targets check failed its floorplan item ``spare_kinds`` on the spares that
revision 3's patch took, because the check held every spare's inputs to
its tie and its output open:

.. code-block:: text

  FAIL  csu_slice/spare_kinds        51 clusters, 984 cells, ties, pins and kinds: 24 faults {spare_alloc2_nand2x1_2/A not on its tie} ...
  check_targets: 1 failed

The check now reads the spares that the patch took from the patch step's
report (commit e4157eb) and checks the rest as before; it fails where the
report names a spare missing from the layout (seen on the top's check,
before the report was limited to the slice). Run again on this run's
build with ``make targets-reserve8``, outside the release run:

.. code-block:: text

  PASS  csu_slice/spare_kinds        51 clusters, 984 cells (8 used by a metal-only change), ties, pins and kinds: 0 faults
  PASS  csu_top/spare_kinds          37 clusters, 763 cells (0 used by a metal-only change), ties, pins and kinds: 0 faults
  check_targets: all passed

The make's last target, the three channel tables, did not run, since
revision 3's own checks had failed. They were run from the same build
with ``make channel-table channel-table-reserve channel-table-reserve8``
after it, and pass (base revision; revisions 2 and 3 differ by at most
0.6 ps and read ``call/through`` as over by 10.4 ps):

.. code-block:: text

  OVER call/reg      +46.4     +95.1  +48.7  call_data_q3[54] -> u_slice3/u_intake.ready_q$_SDFF_PP0_/D
  PASS call/through      +3.1     +13.1  +10.0  call_data_q3[3] -> call_ready_q3
  OVER ret/in       +222.2    +272.2  +50.0  ret_valid_q0 -> u_slice0/u_stack.ret_hot_q[2]$_SDFF_PP0_/D
  OVER ret/out      +326.0    +340.8  +14.8
  OVER issue/in     +129.3    +144.9  +15.6
  OVER issue/out    +248.8    +277.4  +28.6
  OVER frame/in     +141.3    +173.0  +31.7
  OVER frame/out    +120.9    +141.9  +21.0
  channel_table: 0 rows where the slice reads over 10 ps better than the top, 7 where its budget covers over 10 ps more than the top takes

The make ended with status 2, from revision 3's targets alone; every
other target that it ran passed, the scan shift simulation of all three
tops (20 chains each) among them. ``make handoff`` then wrote the views of
the three revisions from the same build (exit 0), revision 3's with its
ECO scripts, patches, patch report, net compare and list of changed
masks.
