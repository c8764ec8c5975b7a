.. ============================================================================
.. csu_top_keepout_18.rst : monitor hole and corridor made usable by the chip
.. ============================================================================

====================================================================
Run csu_top_keepout_18: the monitor hole and its corridor on M6
====================================================================

The monitor keep-out barred cells only. The top's routing could cross it,
its M1 to M7 straps ran over it, and the top's LEF blocked M1 to M9 over the
whole die, so the chip could neither place the process and thermal monitor
there nor reach it. This run makes the keep-out a hole that is free of the
top's wires on M1 to M7, adds a corridor on M6 from the hole to the east die
edge for the monitor's signals, cuts the LEF's obstructions around both,
and gives the M8 straps over the hole as supply pins. The derivation is in
the CSU Specification, section 7.2.

1. What was run
===============

No routed slice was at hand, so the top was laid out on a test abstract of
the placed slice in the main build folder (``3_place.odb`` of the slice
flow, on the scripts of commit 38287bd). Its LEF was written with
``write_abstract_lef -bloat_occupied_layers`` and its slow and fast views with
``write_timing_model``, one corner a session, from placement estimates with
ideal clocks. The top's latency file was written by hand to match: slice
insertion delay 0 ps at every corner and 21.03 mW of slice logic (41.034 mW
less 20 mW of SRAMs). The top's netlist was the main build's synthesized
netlist. Every run used its own work folder under ``/var/cache/csu/ko``,
``TOP_CPUS=11-14`` and ``TOP_THREADS=4``, with ``-o`` on the latency file
for the stages after placement:

.. code-block:: text

  make -f tools/pnr_top.mk BUILD_DIR=/var/cache/csu/ko TOP_WORK=/var/cache/csu/ko/pnr/csu_top \
    SLICE_ABSTRACT_DIR=/var/cache/csu/ko/abstract TOP_NETLIST=<synthesized top> \
    TOP_CPUS=11-14 TOP_THREADS=4 -o /var/cache/csu/ko/pnr/csu_top/slice_latency.tcl top-route

The layout before the change (``before``) was run on the scripts of commit
38287bd to global route, and the layout with it (``after``) to detailed
route, with the repair on routed wires (floorplan 25 s, placement 46 s,
tree and global route 1 min 44 s, detailed route and repair 26 min 36 s).
The floorplan was run once more on commit f0d6fbf, which ends the rows west
of the hole a site earlier, for the rails' clearance below. The timing of
these layouts means nothing, because the test views have no clock tree.

2. Hole and corridor
====================

The floorplan makes routing obstructions on M1 to M7 over the hole and on
M6 over the corridor, before the grid. The grid generator leaves its straps
out of them and trims each cut strap back to its last via. The layout's
check after the grid and after placement reads:

.. code-block:: text

  [INFO FLW-0209] keep-out obstructed on M1, M2, M3, M4, M5, M6, M7, corridor on M6 at y 175.024 to 177.392
  [INFO FLW-0215] no special wire in the keep-out or corridor, 74 straps end at them on a via
  [INFO FLW-0216] special wires clear of the keep-out by (um): M1 0.038, M2 0.038, M3 0.173, M4 0.167, M5 0.167, M6 0.122, M7 0.072

On the floorplan of commit 38287bd the same line read 0.018 um on M1 and
M2, where the rails of the rows west of the hole ended. The corridor is
centred between two M6 strap pairs, so no M6 strap crosses it and none is
cut there. The 74 pieces are 8 M5, 10 M6 and 19 M7 straps cut in two.

The routed layout was written to DEF and held to the targets check's
floorplan items with its LEF:

.. code-block:: text

  PASS  monitor_keepout        25 x 25 um at (267.3, 177.4): present, 0 instances inside
  PASS  keepout_corridor       37 tracks on M6 about y = 176.208 um (at least 37 on M6, within the keep-out's y span)
  PASS  keepout_wires          shapes in the keep-out on M1-M7: 0; in the corridor on M6: 0; unobstructed: none (372176 signal shapes read)
  PASS  keepout_lef            csu_top.lef: M8 pins over the keep-out VDD 3, VSS 3; faults 0

The repair on routed wires added 247 hold buffers and routed again to no
violation, and the DEF after it is the one checked above. The top's signal
wires stay 0.023 um (M2, M3) to 0.139 um (M1) clear of the hole and 0.069 um
clear of the corridor. At global route no guide lay wholly in either
opening, and the guides of the gcells on the hole's edge reached at most
0.41 um into it. Revision 2 keeps the base revision's routed top, so
no routing ECO touches it.

The table below compares the two layouts.

==============================================  =====================  ======================
Item                                            Before                 After
==============================================  =====================  ======================
Special shapes in the hole on M1 to M7          364                    0
Routing obstructions                            none                   M1 to M7 over the hole,
                                                                       M6 over the corridor
Nets with guides wholly inside the hole         200 (M2 to M7)         0
Nets with M6 guides wholly inside the corridor  17                     0
Global route resource, M2 to M7                 6,024,121              5,926,734 (-1.6%)
Edges over adjusted capacity after repair       18 (free tracks left)  1 (free tracks left)
Detailed route violations after repair          not run                0
LEF over the hole                               M1 to M9 blocked       open up to M8
LEF over the corridor                           M6 blocked             M6 open
M8 supply pins over the hole                    none                   3 VDD, 3 VSS
==============================================  =====================  ======================

3. LEF
======

The abstract writer has no way to cut its bloated obstructions, and the
abstract written without bloating lists every shape of the layout. The
bloated LEF is therefore written first, and ``flow/csu_top/keepout_lef.tcl``
writes its OBS section again as each layer's outline less the openings,
and adds the M8 strap parts over the hole to the ``VDD`` and ``VSS`` pins.
The openings are taken from the layout's routing obstructions, and every
layer up to M8 is also open over the hole. The second comment line of the
LEF names the script. The M6 obstruction reads:

.. code-block:: text

    LAYER M6 ;
     RECT  0.000 -0.023 401.016 164.890 ;
     RECT  0.000 164.890 254.844 189.890 ;
     RECT  279.844 164.890 401.016 175.024 ;
     RECT  279.844 177.392 401.016 189.890 ;
     RECT  0.000 189.890 401.016 354.803 ;

``write_views.tcl`` sources the script for the slow corner in the
hand-off, and ``top-handoff`` in ``tools/pnr_top.mk`` has one new line that
writes ``build/layout/csu_top/csu_top.lef`` with it, where the targets check
reads the LEF. Both were run on the routed layout of this run and wrote the
same LEF.

4. The check on bad inputs
==========================

The floorplan and scan target check was run on inputs that break the hole.
A wire added to one net in the hole on M4, another on M6 in the corridor,
the layout of commit 38287bd with its bloated LEF, and a LEF path that does
not exist each failed:

.. code-block:: text

  FAIL  keepout_wires          shapes in the keep-out on M1-M7: 1 (_00001_:M4); in the corridor on M6: 0; unobstructed: none (1 signal shapes read)
  FAIL  keepout_wires          shapes in the keep-out on M1-M7: 0; in the corridor on M6: 1 (_00002_:M6); unobstructed: none (1 signal shapes read)
  FAIL  keepout_wires          shapes in the keep-out on M1-M7: 364 (VDD:M5, VDD:M6, VDD:M7, VSS:M5); in the corridor on M6: 0; unobstructed: M1 M2 M3 M4 M5 M6 M7 corridor (0 signal shapes read)
  FAIL  keepout_lef            top_bloat.lef: M8 pins over the keep-out VDD 0, VSS 0; faults 19 (M1 blocked in the keep-out, M1 blocks 142272.5 um2, not the die less the openings (141647.5 um2), ...)
  FAIL  keepout_lef            nonexistent.lef: M8 pins over the keep-out none; faults 1 (no LEF (/var/cache/csu/ko/probe//nonexistent.lef))

Through ``scripts/check_targets.py`` the same items appear as
``csu_top/keepout_wires`` and ``csu_top/keepout_lef``. The layout's own check
stopped the grid of commit 38287bd with the obstructions added after it,
and a strap piece added without a via:

.. code-block:: text

  [ERROR FLW-0214] 364 keep-out wire faults: {VDD M5 in the keep-out} {VDD M6 in the keep-out} {VDD M7 in the keep-out} {VSS M5 in the keep-out} {VSS M6 in the keep-out} {VSS M7 in the keep-out}
  [ERROR FLW-0214] 2 keep-out wire faults: {VSS M6 strap at (250.000 170.500) meets no via} {VSS M6 strap at (254.160 167.769) meets no via}

5. Drop at the hole
===================

The drop was read with ``scripts/grid_drop.tcl`` on the placed DEF of each
layout, with sign-off's sheet and via resistances, 41.034 mW a slice, 5 mW
a bank and the bumps of the grid step. The top's own cells draw nothing in
that analysis. The monitor was stood in for by a 25 x 25 um block
``u_monitor`` at the hole, whose ``VDD`` and ``VSS`` pins are the LEF's M8
pin shapes. Its macro was appended to the LEF given as ``SLICE_LEF``, its
component added to the DEF, and the analysis run from a wrapper that sets
``set_pdnsim_inst_power -inst u_monitor`` ahead of each
``analyze_power_grid`` and then sources ``scripts/grid_drop.tcl``. The
stand-in and the wrapper are kept with this run's results in
``/var/cache/csu/ko/drop``. The end caps' figure is the worst of the 20
cells nearest the hole, all of them end caps of the cut rows. The figures
are in mV below 0.7 V.

==============  =======  ======================  ======================  ===========
Grid            Monitor  End caps at the hole,   M8 over the hole,       Worst
                         VDD / VSS               VDD / VSS               (slices)
==============  =======  ======================  ======================  ===========
Whole (before)  none     0.74 / 1.17             0.77 / 1.02             7.99 / 7.96
Whole (before)  2 mW     1.12 / 1.34             1.80 / 1.73             7.99 / 7.96
Cut (after)     none     0.75 / 1.34             0.76 / 1.10             7.99 / 7.96
Cut (after)     2 mW     1.16 / 1.54             1.87 / 1.96             8.00 / 7.96
==============  =======  ======================  ======================  ===========

The routed top of the main build is read with the same call, on its
``final.def``, the slice's LEF and the grid step's bumps:

.. code-block:: text

  DEF=build/layout/csu_top/final.def SLICE_LEF=build/layout/csu_slice/csu_slice.lef \
  BUMPS=build/pnr/csu_top/results/asap7/csu_top/base SLICE_MW=41.034 NETS="VDD VSS" \
  OUT=/tmp/drop IDEAL="" OHMS="<as in run csu_top_grid_06>" openroad -exit scripts/grid_drop.tcl

With ``u_monitor`` and ``MONITOR_MW=2`` the stand-in's DEF and LEF are
given instead, and the wrapper is run in place of ``scripts/grid_drop.tcl``.
The voltage files name every cell, so the end caps at the hole's edge and
``u_monitor`` are read from them.

6. Open points
==============

* The routed top of the main build was not at hand. Its DEF, its LEF and
  its drop are to be checked as above. Sign-off was not run on any layout
  of this run, and its design rule check has not seen the cut grid. The
  router read no violation, which covers the cut straps' ends only as far
  as its own rules go.
* The port strip item failed on the routed test layout (298 scheduler
  ports not across from their slice pins), because hold repair against the
  test views put chains of hold buffers on the strip's inputs. The item
  passed on the placed layout. It is not related to the hole.
* The grid analysis has no load of its own for the monitor, so the
  stand-in and the wrapper are not part of the project's scripts.
* The monitor's size, layers, pins, signal count and load are assumptions
  for chip integration to confirm. The kit's technology LEF has no overlap
  layer, so the LEF's outline still covers the hole.
* The rails of the rows east of the hole start 0.038 um from it, inside the
  grid's clearance but closer than the west side's 0.072 um.
