.. ============================================================================
.. csu_slice_reserve8_36.rst : revision 3's refusal path on release 1.2's base
.. ============================================================================

Run csu_slice_reserve8_36: revision 3's refusal path on the new revision 2
===========================================================================

Release 1.2's slice was laid out again with the return inputs' new budget
(CSU Specification, section 9.3), and revision 2's ECO stage made a new
revision 2 slice from it. In the fourth try of the release run
(signoff_clean_35) revision 3's patch step, routed and signed off on that
slice, missed setup on the refusal path, while every other check of the
slice passed. This run found the cause on that layout and changed the patch
step. Each try below reran ``make slice-reserve8-eco``,
``slice-reserve8-route`` and ``slice-reserve8-finish`` on a copy of the
release build's revision 2 slice, about 4 minutes a try. Commit 93f249e
holds the step as the last try ran it.

Cause
-----

The release run's patch took eight spares. Synthesis of the cone put the
free decode (``net6428``, input ``in_7``, the latest at 746.5 ps on
placement estimates) through a patch INV, and the gates, placed by the mean
of their pins, stood in cluster ``alloc2`` and by the old driver, 56 to 72
um from the decode at (102.4, 35.1) um. The finishing session's worst path
(sign-off read it 37.6 ps better, -35.2 ps):

.. code-block:: text

    12   10.7   58.8   61.8  963.6 v _34823_/Y (OR4x2_ASAP7_75t_SL)
     2    2.5   50.2   46.0 1009.7 ^ rebuffer5155/Y (INVx1_ASAP7_75t_R)
     5   19.0   86.1   42.5 1052.2 v rebuffer6428/Y (INVx2_ASAP7_75t_SL)
     1    5.7   88.9   75.4 1127.6 ^ spare_alloc2_invx1_2/Y (INVx1_ASAP7_75t_L)
     1    5.0   61.0   40.8 1168.3 v spare_g6_2_aoi21x1_1/Y (AOI21x1_ASAP7_75t_L)
     5   23.5   66.5   60.7 1229.0 v spare_g5_2_bufx4_1/Y (BUFx4_ASAP7_75t_L)
     8   10.9  145.7  130.4 1359.4 ^ reserve_eco_4/Y (INVx1_ASAP7_75t_SL)
                             -71.2   slack (VIOLATED)

``rebuffer5155`` and ``rebuffer6428`` are an inverter pair of revision 2's
repair, so the base holds the decode's complement one gate earlier, and the
patch's INV undid the pair's second inverter.

Tries
-----

=====  ===========================================================  =====================================
Try    Change                                                       Result
=====  ===========================================================  =====================================
a      none (the release run's patch)                               -71.2 ps; sign-off -35.2 ps
b      both inputs that enter through a patch INV taken from the    the router stopped: no access point
       base inverter's input (``in_0`` and ``in_7``)                for ``spare_g5_2_nand2x1_1/A``
                                                                    (DRT-0073)
c      the latest input alone so taken                              the same DRT-0073
d      c, with a tie net's M2 cut within two M2 pitches of a pin    246 router violations left, 63 rule
       to reach                                                     markers (shorts at cluster ``g5_2``)
e      c, with ``spare_g5_2_nand2x1_1`` barred                      20 rule markers around
                                                                    ``spare_g5_2_aoi21x1_1``
f      e, with ``spare_g5_2_aoi21x1_1`` barred too                  clean route; -51.1 ps
g      c, with the gates from the latest input to the output        clean route; -30.5 ps; sign-off slack
       buffer placed at the latest input                            check +3.1 ps (the base's own worst)
h      g, with the latest input taken from in front of the base     clean route; +3.8 ps
       inverter pair and the patch's inverter kept
=====  ===========================================================  =====================================

In try b the first pin that the router could not reach lay under five other
nets' held M2 wires, one on each track over it, and the tie net's own M2
on the last track. Tries d to f show that cluster ``g5_2`` by the old
driver is crowded on M2 and M3; try f routed, but the decode's x1 AOI21
stood 21 um from ``rebuffer5155``, which then drove 10.7 fF at 168 ps of
slew. Try g keeps the decode's last two gates, the AOI21 and the BUFx4 of
cluster ``alloc3``, beside ``rebuffer5155``, so that the BUFx4 drives the
way to the rectified net. Try g was signed off in the release run's fifth
try: the slice passed, and the top of revision 3 failed sign-off's
min_period check on the slice's clock pin by 30.7 ps, because the slice's
timing views are written from the layout tool's timer, which read the
refusal path at -30.5 ps. Try h takes the decode from the OR4 in front of
the pair (``_08721_``) and keeps the patch's INVx1 (low threshold) beside
the AOI21 and the BUFx4, in place of the pair's INVx1 of regular threshold,
which had driven the patch's wire. Only c, g and h are in the committed
step (commit 801638f); the barring (e, f) and the wider cut (d) were tries
and were taken out.

Try g
-----

Commit 93f249e.

.. code-block:: text

  [INFO FLW-0343] patch input in_7 taken as net5155, the complement of net6428 in front of base inverter rebuffer6428, without patch inverter _11_
  [INFO FLW-0346] gates placed at the latest input in_7: _13_ _out_buffer_
  patch _07_     NAND2x1_ASAP7_75t_L    spare_alloc2_nand2x1_2       NAND2x1_ASAP7_75t_L      148.500    47.925      9.98
  patch _08_     NAND3x1_ASAP7_75t_L    spare_alloc2_nand3x1_1       NAND3x1_ASAP7_75t_L      147.771    47.655      6.84
  patch _09_     INVx1_ASAP7_75t_L      spare_g5_1_invx1_1           INVx1_ASAP7_75t_L        132.921    37.395      9.56
  patch _10_     AOI21x1_ASAP7_75t_L    spare_g5_1_aoi21x1_1         AOI21x1_ASAP7_75t_L      131.976    37.395      7.75
  patch _12_     NAND2x1_ASAP7_75t_L    spare_g5_1_nand2x1_1         NAND2x1_ASAP7_75t_L      132.732    37.665     14.26
  patch _13_     AOI21x1_ASAP7_75t_L    spare_alloc3_aoi21x1_1       AOI21x1_ASAP7_75t_L      100.224    27.945      9.56
  patch _out_buffer_ BUFx4_ASAP7_75t_L      spare_alloc3_bufx4_1         BUFx4_ASAP7_75t_L         98.955    29.025      9.75
  [INFO FLW-0334] metal-only patch done: 7 spare gates used, 18 nets touched
  metal_route: 18 nets written, 73 statements cut, 630 added, 0 vias added, 36.0 s
  def_drc: 0 markers in .../route/M2-M3/routed.def, 1.8 s
  def_drc: 0 antenna violations
  def_drc: 53 wiring faults, 53 of them dead ends
  def_compare: PASS
  gds_layer_xor: PASS
  finish routed: setup SS -30.5 ps, setup FF 228.1 ps, hold SS 19.5 ps, hold FF 8.2 ps

.. code-block:: text

       3    4.9   83.1   63.8 1027.5 ^ rebuffer5155/Y (INVx1_ASAP7_75t_R)
       1    1.0   46.8   17.8 1045.3 v spare_alloc3_aoi21x1_1/Y (AOI21x1_ASAP7_75t_L)
       5   36.3   87.1   54.8 1100.1 v spare_alloc3_bufx4_1/Y (BUFx4_ASAP7_75t_L)
       8   10.9  190.1  214.1 1314.2 ^ reserve_eco_4/Y (INVx1_ASAP7_75t_SL)
                               -30.5   slack (VIOLATED)

The buffer's output now runs about 66 um to the rectified net's kept wire
and on along it, so ``reserve_eco_4`` sees 190 ps of slew; that is what is
left of the miss in the layout tool's timer. Sign-off's slack check on
this layout (``signoff run signoff/csu_slice_reserve8.toml --only slack``):

.. code-block:: text

  PASS  slack        36 of 36 items passed, 380 s
  figures: period_ns=1.25 setup_slack_ns=0.003148 hold_slack_ns=0.004126

Both figures are the base slice's own worst paths (the same as revision 2),
so the refusal path has at least +3.1 ps at sign-off. The masks that
changed are V1, M2, V2 and M3 (M1's XOR is empty), as before. The wiring
check's 53 dead ends are 47 on the rectified net, whose old wire from the
old driver stays on its held masks, and two on each of the tie nets of
clusters ``alloc2``, ``alloc3`` and ``g5_1``.

Try h
-----

Commit 801638f, on the release build of the fifth try of run
signoff_clean_35.

.. code-block:: text

  [INFO FLW-0347] patch input in_7 taken as _08721_, in front of base inverters rebuffer5155 and rebuffer6428 that drive net6428
  [INFO FLW-0346] gates placed at the latest input in_7: _11_ _13_ _out_buffer_
  patch _11_     INVx1_ASAP7_75t_L      spare_alloc3_invx1_1         INVx1_ASAP7_75t_L         98.361    29.025      5.72
  patch _13_     AOI21x1_ASAP7_75t_L    spare_alloc3_aoi21x1_1       AOI21x1_ASAP7_75t_L      100.224    27.945      7.48
  patch _out_buffer_ BUFx4_ASAP7_75t_L      spare_alloc3_bufx4_1         BUFx4_ASAP7_75t_L         98.955    29.025      5.13
  [INFO FLW-0334] metal-only patch done: 8 spare gates used, 19 nets touched
  metal_route: 19 nets written, 76 statements cut, 631 added, 0 vias added, 68.3 s
  def_drc: 0 markers, 0 antenna violations, 52 wiring faults, 52 of them dead ends
  def_compare: PASS
  gds_layer_xor: PASS

       13   11.5   60.7   63.5  965.3 v _34823_/Y (OR4x2_ASAP7_75t_SL)
        1    1.6   35.1   31.1  996.4 ^ spare_alloc3_invx1_1/Y (INVx1_ASAP7_75t_L)
        1    1.0   47.8   14.3 1010.7 v spare_alloc3_aoi21x1_1/Y (AOI21x1_ASAP7_75t_L)
        5   36.3   87.1   55.1 1065.8 v spare_alloc3_bufx4_1/Y (BUFx4_ASAP7_75t_L)
        8   10.9  190.1  214.1 1279.9 ^ reserve_eco_4/Y (INVx1_ASAP7_75t_SL)
                                 3.8   slack (MET)

The decode reaches the BUFx4 34.3 ps sooner than in try g. Revision 3's
sign-off at both levels is in the release run's sixth try.

Open
----

The refusal path's own sign-off slack was not printed by the slack check,
which reports the worst path only. The rectified net's old wire is kept as
dead wire, which no check fails. The slice's views carry the layout tool's
timing, about 36 ps worse than sign-off on this path, so the finishing
session's figure, not sign-off's, is what the top reads.
