.. ============================================================================
.. csu_top_grid_06.rst : where the top's static drop builds, and the new grid
.. ============================================================================

Run csu_top_grid_06: the top's drop by layer and the grid that replaced it
==========================================================================

Sign-off of the top (run signoff_csu_top_05) read a static drop of 3.76% on
the supply and 3.13% on the ground against the top's share of 2.2%:

.. code-block:: text

  fail drop/VDD: 3.76% (at most 2.2), 26.3 mV at u_slice3
  fail drop/VSS: 3.13% (at most 2.2), 21.9 mV at u_slice2

Cause
-----

Sign-off's ``ir/VDD.current.csv`` shows how the analysis loads a slice. Its
41.0 mW (58.6 mA at 0.7 V) enter the grid at one node a pin shape, at the
middle of each of the slice's 24 M6 supply pins (x = 96.525 um in slice 0).
From there each of those currents runs along its 0.288 um pin to the nearest
M7 straps (1.6 um and 3.8 um away, up to 3.0 mA on one segment), up and down
M7 to the M8 straps every 25 um, and sideways on M8 (up to 7.1 mA) to the M9
straps and bumps every 50 um.

The analysis was repeated outside sign-off with ``scripts/grid_drop.tcl``
(OpenROAD's static solver, sign-off's sheet and via resistances, 41.034 mW a
slice and 5 mW a bank, each bump as three points on its strap) on the DEF of
run signoff_csu_top_05. It read 25.8 mV (3.69%) at slice 3 against
sign-off's 26.3 mV, so it stands in for sign-off in judging a grid. One
call, for the first line of the table below:

.. code-block:: text

  DEF=build/pnr/csu_top/results/asap7/csu_top/base/6_final.def \
  SLICE_LEF=build/layout/csu_slice/csu_slice.lef BUMPS=<results folder> \
  SLICE_MW=41.034 NETS=VDD OUT=/tmp/drop IDEAL="" \
  OHMS="M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 \
        M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 \
        M9 0.401 V9 6.3" \
  openroad -exit scripts/grid_drop.tcl

Setting one layer's resistance near zero at a time (``IDEAL``) gave the
drop at slice 3 below. The parts overlap and do not add up.

=======================  ==================
Layer made ideal         Drop at slice 3
=======================  ==================
none                     25.8 mV (3.69%)
M6                       4.0 mV
M7                       18.9 mV
M8                       11.0 mV
M9                       19.6 mV
V6, V7 or V8 alone       24.9 to 25.6 mV
=======================  ==================

The drop builds along the slice's M6 pins and on M8. The vias are not the
limit. The kit allows at most 0.544 um on M6 and M7 and 2 um on M8 and M9,
so the grid can only be denser there, not wider.

Grid
----

Each step below rebuilt the grid on the same DEF (``GRID`` set to a copy
of ``flow/csu_top/pdn.tcl`` with the step's straps, and for the slice's
pins a copy of the slice's LEF with the pin shapes redrawn).

==============================================  ==============
Step                                            Supply drop
==============================================  ==============
Grid of run signoff_csu_top_05                  3.69%
M8 and M9 2.0 um every 10 um                    1.69%
and M7 pairs every 2.7 um                       1.44%
and the slice's M6 pins 0.544 um wide           1.13%
and the slice's M6 pins every 2.7 um as well    0.85%
==============================================  ==============

The fourth step is taken. The last one would block half of the slice's M6,
its top signal layer, and is not. M9's pattern (2 um every 5 um, rails
alternating) keeps a ground strap under the ground bump columns (x = 11 um
+ 50 um steps) and a supply strap under the supply columns (x = 36 um + 50
um steps), so the bumps keep their pitch and size.

After
-----

On the top laid out with this grid (run csu_top_route_07) and the slice of
run csu_slice_route_11, the same analysis read 1.14% on both rails. The
sign-off figure of the laid-out grid is in the record of the top's sign-off
(run signoff_csu_top_11). A partial sign-off of run csu_top_route_07 that
left out the power check read 0.45% and 0.50%, because without that check
the slices drew no power in the analysis. That figure is not used.
