.. ============================================================================
.. csu_top_drop_28.rst : drop at the monitor's hole on the routed top
.. ============================================================================

Run csu_top_drop_28: the drop at the monitor's hole on the routed top
=====================================================================

The monitor draws its current from the top's M8 straps over the hole, and
sign-off's drop analysis does not include it. Until this run the drop at
the hole had been read only on a placed test top (run csu_top_keepout_18),
with a stand-in block and a wrapper that were kept outside the repository.
The drop script now places its own stand-in, and ``make monitor-drop``
reads the routed top with it, once without the monitor's current and once
with it. This run read release 1.1's routed top (run signoff_clean_27).

1. What was run
===============

The target was run on commit 3e37091, on CPU 12 with one thread, with the
layout files of release 1.1's build:

.. code-block:: text

  make monitor-drop MONITOR_DROP_DEF=<release build>/layout/csu_top/final.def \
    MONITOR_DROP_TOP_LEF=<release build>/layout/csu_top/csu_top.lef \
    MONITOR_DROP_SLICE_LEF=<release build>/layout/csu_slice/csu_slice.lef \
    MONITOR_DROP_BUMPS=<release build>/pnr/csu_top/results/asap7/csu_top/base

It ran ``scripts/grid_drop.tcl`` in OpenROAD for a monitor of 0 and 2 mW
(``MONITOR_MWS``), 18 min 52 s for both, and wrote its voltage files, logs
and ``summary.txt`` to ``build/checks/monitor_drop/`` of the work tree
``/var/cache/csu/s6/wt_drop``. The script takes the hole as the DEF's one
routing obstruction on M1 and the monitor's pins as the top LEF's M8
shapes of ``VDD`` and ``VSS`` that lie inside it. It fails unless each
rail has at least one such shape and every shape lies on an M8 strap of
the DEF. The stand-in ``u_monitor`` covers the hole and
draws ``MONITOR_MW`` through those shapes:

.. code-block:: text

  monitor u_monitor 25.000 x 25.000 um at (254.844, 164.890), 2.000 mW, M8 pin shapes VDD 3, VSS 3 from csu_top.lef

The stand-in's master is written as a LEF beside the results and read
back. A master made with the database's own calls is unknown to the
timer, and the solver crashed on it (signal 11 in its power lookup).

The slices and the record banks draw the power that sign-off read on
release 1.1, 41.084 and 7.30 mW, and the top's own cells draw nothing
(193.5 mW in all). Sheet and via resistances are sign-off's (those of run
csu_top_grid_06). Each bump of the grid step's ``bumps_VDD.vsrc`` and
``bumps_VSS.vsrc`` is fed as three 1.6 um points 6 um apart on its M9
strap, the 168 points of the sign-off configuration. Cells at the hole's
edge are the 904 cells that come within 1 um of it, 188 of them the end
caps of the rows that the hole cuts.

2. Figures
==========

The target's summary reads:

.. code-block:: text

  0 mW  drop  VDD  worst        8.09 mV   1.156%  u_slice1 at (303.7620, 286.1830), worst of 129064 cell pins
  0 mW  drop  VDD  hole_m8      0.97 mV   0.138%  u_monitor on the M8 straps over the hole, 0.000 mW
  0 mW  drop  VDD  hole_edge    1.32 mV   0.189%  FILLER_706_5182 at (280.4220, 190.8900), worst of 904 cells within 1 um of the hole
  0 mW  drop  VSS  worst        7.97 mV   1.138%  u_slice0 at (97.2540, 285.5430), worst of 129064 cell pins
  0 mW  drop  VSS  hole_m8      1.37 mV   0.195%  u_monitor on the M8 straps over the hole, 0.000 mW
  0 mW  drop  VSS  hole_edge    2.67 mV   0.382%  FILLER_693_5185 at (280.5840, 187.3800), worst of 904 cells within 1 um of the hole
  2 mW  drop  VDD  worst        8.10 mV   1.157%  u_slice1 at (303.7620, 286.1830), worst of 129064 cell pins
  2 mW  drop  VDD  hole_m8      2.07 mV   0.296%  u_monitor on the M8 straps over the hole, 2.000 mW
  2 mW  drop  VDD  hole_edge    1.67 mV   0.238%  FILLER_706_5004 at (270.8100, 190.8900), worst of 904 cells within 1 um of the hole
  2 mW  drop  VSS  worst        7.97 mV   1.138%  u_slice0 at (97.2540, 285.5430), worst of 129064 cell pins
  2 mW  drop  VSS  hole_m8      2.23 mV   0.319%  u_monitor on the M8 straps over the hole, 2.000 mW
  2 mW  drop  VSS  hole_edge    2.96 mV   0.423%  FILLER_674_5196 at (281.1780, 181.9800), worst of 904 cells within 1 um of the hole

The table below sets these against run csu_top_keepout_18, whose placed
test top had the same cut grid, 41.034 mW a slice and 5 mW a bank. The
routed top was also read at 5 mW a bank, by the target as commit 6a99382
has it, on a script that differed from 3e37091's in its opening comment
only, and once more at 7.30 mW without the monitor, which repeated this
run's figures exactly. Their summaries and logs are in
``/var/cache/csu/s6/wt_drop/build/checks/monitor_drop_5mW`` and
``monitor_drop_bank7``. The figures are in mV below 0.7 V, VDD / VSS. Run
csu_top_keepout_18 gave the worst of the 20 cells nearest the hole at its
edge, where this run gives the worst of all 904.

===========================  =======  =======  ===========  ===========  ===========
Top                          Bank     Monitor  M8 over      Cells at     Worst
                                               the hole     the edge     (slices)
===========================  =======  =======  ===========  ===========  ===========
Placed test top (run 18)     5 mW     none     0.76 / 1.10  0.75 / 1.34  7.99 / 7.96
Placed test top (run 18)     5 mW     2 mW     1.87 / 1.96  1.16 / 1.54  8.00 / 7.96
Routed, release 1.1          5 mW     none     0.77 / 1.10  1.08 / 2.19  8.00 / 7.97
Routed, release 1.1          5 mW     2 mW     1.87 / 1.96  1.44 / 2.47  8.01 / 7.97
Routed, release 1.1          7.30 mW  none     0.97 / 1.37  1.32 / 2.67  8.09 / 7.97
Routed, release 1.1          7.30 mW  2 mW     2.07 / 2.23  1.67 / 2.96  8.10 / 7.97
===========================  =======  =======  ===========  ===========  ===========

On the M8 straps the routed top reads what the placed test top read at the
same loads, and a 2 mW monitor adds 1.10 mV (VDD) and 0.86 mV (VSS) there.
At the hole's edge it adds 0.35 and 0.29 mV. Without the monitor the
worst cells at the edge are on its east side, at the end caps of the cut
rows (VSS 2.55 to 2.67 mV on the east, 1.66 to 1.90 mV on the west) and
the fillers beside them. With it, a filler 1 um above the hole (x 270.8
um) is the worst on VDD. The banks' power moves the edge about as much as
the monitor's does: from 5 to 7.30 mW a bank it rose by 0.24 (VDD) and
0.48 mV (VSS). The worst drop of the top stays at the slices' pins and
moves by at most 0.01 mV. With the monitor the hole's worst is 2.96 mV
(0.42%), a fifth of the top's share of 15.4 mV (CSU Specification,
section 8).

3. Against sign-off
===================

Sign-off's ir check on the same top (run signoff_clean_27) reads:

.. code-block:: text

  drop/VDD: 1.1449 % (at most 2.2), 8.01 mV at u_slice1 (303.762, 286.183)
  drop/VSS: 1.1307 % (at most 2.2), 7.92 mV at u_slice0 (97.254, 285.543)

The target's figure without the monitor is at the same pin of the same
slice on each rail, 0.08 mV (VDD) and 0.05 mV (VSS) above sign-off's. Two
differences of the analysis account for it. Sign-off, as its ir folder
records it, feeds each of the 168 points as a 2 um square and loads every
cell with its workload power, 196.4 mW with the top's own cells (2.87 mW).
A copy of the script with 2 um points, run once by hand with banks at
7.30 mW and no monitor
(``/var/cache/csu/s6/wt_drop/build/probe/points2um.log``), read 8.00 mV and
7.91 mV, 0.01 mV below sign-off on each rail, which is the size of the
rounding and of the top's own cells left out. At 5 mW a bank the target
read 8.00 mV on VDD, where the smaller load and the smaller points offset
each other. The table below gives the four readings of the worst drop.

==========  =================  =================  =================  =================
Rail        Sign-off           Target, no         Target at 5 mW     2 um points,
                               monitor            a bank             7.30 mW a bank
==========  =================  =================  =================  =================
VDD         8.01 mV, 1.145%    8.09 mV, 1.156%    8.00 mV, 1.142%    8.00 mV, 1.143%
VSS         7.92 mV, 1.131%    7.97 mV, 1.138%    7.97 mV, 1.138%    7.91 mV, 1.129%
==========  =================  =================  =================  =================

4. Bad inputs
=============

The target was run with two inputs on which the monitor's pins cannot be
found over the hole, and stopped with make's exit code 2 after the
script's:

.. code-block:: text

  [ERROR FLW-0503] no M8 pin shape of VDD over the hole in .../build/probe/bad/csu_top.lef
  [ERROR FLW-0501] expected one routing obstruction on M1, the monitor's hole, in .../base/6_final.def; found 0

The first LEF is release 1.1's with its six M8 pin shapes moved 100 um
west, off the hole (``tests/faults/monitor_drop_pins_moved.sed``). The
second DEF is the layout flow's own final DEF, which has its routing
obstructions deleted (Implementation tools, section 5). Neither run wrote
a figure.

5. Not checked
==============

* The top's own cells draw nothing in the script (2.87 mW at sign-off),
  and some of them, buffers among them, stand within 1 um of the hole.
* The stand-in feeds the monitor's current straight into the M8 straps
  over the whole hole. The V7 vias, the monitor's M7 pins and its own grid
  are the chip's, and their drop is not included. How the solver shares
  the current among the six pin shapes was not examined, and the M8 figure
  is the one value a rail that it reports for the stand-in's pin.
* The script's bump points are 1.6 um, sign-off's 2 um, which raised its
  worst by 0.06 to 0.09 mV on release 1.1. The script was left as it is,
  so that the figures of runs csu_top_grid_06 and csu_top_keepout_18 stay
  comparable.
* The script's other uses (``IDEAL``, ``GRID``) were not run again.
  Without ``MONITOR_MW`` it ran once, as the 2 um copy of section 3, and
  printed the two worst lines alone.
* Sheet resistances and the slices' and banks' power are written in the
  Makefile from sign-off's run on release 1.1 and must be renewed when
  those change.
* Revision 2's top was not read. Its top layout is the base revision's.
* The monitor's 2 mW and its pins are the assumptions of the CSU
  Specification, section 7.2. Sign-off's own analysis still has no
  current for the monitor, so these figures are the target's, not
  sign-off's.
