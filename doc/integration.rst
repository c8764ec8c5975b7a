.. =============================================================================
.. integration.rst : views, clocks, power and test of the CSU
.. =============================================================================

#############################
CSU Integration Datasheet
#############################

---------
1. Design
---------

The callable-shader invocation unit (CSU) is handed off as one hard block,
``csu_top``, built in ASAP7 for 800 MHz at SS (0.63 V, 100 C). It contains
four call slices (``csu_slice``, instances ``u_slice0`` to ``u_slice3``), the
1,024-record shader table in four SRAM banks, the fill channel, the register
port on its own clock and the reset synchronizers. The slice is hardened once
and placed four times inside the top. The chip places ``csu_top`` only. The
slice's own views are handed off beside the top's, so that the chip's timing
and simulation can be run through the slices.

Three revisions are delivered. The base revision is the frozen design.
Revision 2 (frame reserve) holds four frames of each slice back for nested
calls, and differs from the base revision only in when a call header is
refused (CSU Interface Specification, section 9). It is made by a scripted
ECO on the base revision's routed slice. Revision 3 holds eight frames back.
It is made on revision 2's routed slice from spare cells alone and changes
four masks (V1, M2, V2 and M3), so that a chip built with revision 2 can
take it in metal. All three revisions have the same ports, clocks and
budgets.

Both levels carry spare cells in clusters: gates of the common functions,
buffers of two strengths and scan flops, with their inputs tied low and
their outputs open (CSU Specification, section 7.3). The slice holds 51
clusters (933 gates and 51 flops) and the top 35 (693 gates and 38 flops). Every spare flop is on a clock leaf and in a scan
chain, so one taken later is clocked and testable.

The design, its floorplan and the derivation of its sizes and budgets are
given in the CSU Specification, and every port, register and cycle rule in
the CSU Interface Specification.

--------------------
2. Views and corners
--------------------

2.1 Files
~~~~~~~~~

``make handoff`` builds one folder for each revision and level,
``build/handoff/REVISION/LEVEL/``, where REVISION is ``base``, ``reserve``
or ``reserve8`` and LEVEL is ``csu_top`` or ``csu_slice``. Every folder holds the
files below, with LEVEL as the stem of each name.

=======================  ==========================================================
File                     Content
=======================  ==========================================================
``LEVEL.gds``            final layout; the top's holds the four slices' layout
``LEVEL.lef``            abstract for placement
``LEVEL_SS.lib``         timing view at SS, and ``_TT.lib``, ``_FF.lib`` likewise
``LEVEL.v``              routed netlist
``LEVEL_SS.spef``        parasitics extracted by sign-off, and ``_TT``, ``_FF``
``LEVEL_func.sdc``       constraints in functional mode
``LEVEL_shift.sdc``      constraints in scan shift mode
``LEVEL_spares.csv``      every spare cell: instance, kind, cell, place, orientation,
                         cluster
``eco/``                 revisions 2 and 3, slice only: the stage's scripts and
                         the RTL and bench patches; revision 3's also holds the
                         patch report, the net compare and the list of changed
                         masks (``masks.log``, the GDS compared with revision
                         2's mask by mask)
``SHA256SUMS``           hash of every file in the folder
=======================  ==========================================================

The views are built from the layouts and sign-off results and are never
committed. A run first removes the level's earlier folder and then writes
the new one in full or not at all, so that no folder outlives a failed run.

2.2 Corners
~~~~~~~~~~~

The views are given at the three corners below, those of sign-off.

======  =======  ===========  =====================================
Corner  Supply   Temperature  Use
======  =======  ===========  =====================================
SS      0.63 V   100 C        setup, the 800 MHz target
TT      0.70 V   25 C         power and typical timing
FF      0.77 V   0 C          hold
======  =======  ===========  =====================================

The SRAM macros have a typical view only, so every path through them takes a
10% derate at each corner, which the constraints carry.

2.3 Timing views
~~~~~~~~~~~~~~~~

Each timing view is written in a session with its own corner alone, because
with several corners loaded the fast view took the slow clock-to-output and
hid hold misses. The views are written in functional mode, from the
constraints without the port driver and the port load, since a view that
carries them counts the driver into every arc and the load twice. They keep
the block's clock insertion delay (``min_clock_tree_path`` and
``max_clock_tree_path`` on each clock pin) and no source latency.
The top's views are written on the slice views of the same revision. Time is
in ps and capacitance in fF.

The timer writes no exception that has a ``-to`` into a model, so the top's
model leaves out the bounds between its two clocks (section 4.1), and the
timer warns that the model may then be stricter than the block. The netlist
with its parasitics and constraints gives the exact timing.

2.4 Constraints
~~~~~~~~~~~~~~~

The constraint file of each mode is written out by the timer from the
project's own constraints in that mode, in a session with all three corners
and the extracted parasitics loaded. Every port delay is therefore explicit
and counts from one reference register (``-reference_pin``), the register
whose clock arrival lies nearest the mean at every corner. Sign-off times
each corner alone and may take a different reference register at each, so a
port's timing from these files can differ from sign-off's by the spread of
the chosen register's arrival from the mean. The files keep the port driver
(``BUFx4_ASAP7_75t_L``, named without its library, so that each corner takes
its own) and the 10 fF port load, and their values are in ps and fF.

2.5 Parasitics
~~~~~~~~~~~~~~

The SPEF files are those of sign-off's extraction on the handed-off layout.
The hand-off checks that sign-off read that layout. Extraction uses the
kit's one rule set, so the three files hold the same parasitics, and they are
named by corner so that each corner's timing reads its own. For timing
through the slices, the slice's SPEF is read once for each of ``u_slice0`` to
``u_slice3`` (``read_spef -path``).

---------------------
3. Floorplan and pins
---------------------

3.1 Outline
~~~~~~~~~~~

The slice is 194.508 x 129.87 um, a core of 193.428 x 128.79 um with two rows
of margin on each side (CSU Specification, section 6). The top's die is two
slices and a 12 um channel across, and up the die a port strip, the north
slice row, the 90 um band of record banks, the south slice row and a second
port strip. The top is 401.016 x 354.78 um (run csu_top_route_10). Each port
strip is 2.52 um high, five rows of which four hold buffers, and holds one
buffer for every scheduler port between the die edge and the slice row
(CSU Specification, section 7.2).

A 25 x 25 um hole for the core's process and thermal monitor is centred on
the top's horizontal centreline, a third of the width in from the east edge,
at the place that the CSU Specification, section 6.2, derives. The monitor's
signals leave by a corridor on M6 to the east die edge. The top has no cell
in the hole and no wire of its own in either opening on the layers below.

==========  ====================  =====================  ==================
Opening     x (um)                y (um)                 Layers left free
==========  ====================  =====================  ==================
Hole        254.844 to 279.844    164.89 to 189.89       M1 to M7
Corridor    279.844 to 401.016    175.024 to 177.392     M6
==========  ====================  =====================  ==================

The corridor is 37 M6 tracks wide, centred on the track at y = 176.208 um.
It holds 16 signals and a ground shield on each side at twice the minimum
M6 pitch (CSU Specification, section 7.2).

3.2 Pins of the top
~~~~~~~~~~~~~~~~~~~

The top has 3,180 signal pins. Their sides and layers are given below.

=============================  ======  =======  ================================
Ports                          Edge    Layers   Place
=============================  ======  =======  ================================
Scheduler channels q0, q1      north   M5       q0 west, q1 east
Scheduler channels q2, q3      south   M5       q2 west, q3 east
Fill channel                   west    M4, M6   2 to 46 um above the band's
                                                south edge
Clocks, resets, ``scan_en``    west    M4, M6   46 to 52 um
``scan_in``, ``scan_out``      west    M4, M6   52 to 62 um
Register port                  west    M4, M6   62 to 88 um
=============================  ======  =======  ================================

Each quadrant has 729 scheduler pins, 1,458 on each of the north and south
edges. Along each quadrant's span the channels run frame, call, return and
issue from the die's west or east edge toward the vertical centreline, and
each pin stands straight across the port strip from its slice pin. The exact pin
shapes are those of ``csu_top.lef``.

3.3 Pins of the slice
~~~~~~~~~~~~~~~~~~~~~

The slice's 729 scheduler pins lie on its north edge on M5, and its 227 record,
register bus, clock, reset and scan pins on its south edge on M5. In the top,
slices 2 and 3 are mirrored about the horizontal axis and slices 1 and 3 about
the vertical axis, so that every slice's scheduler edge faces the die edge.

3.4 Layers and blockages
~~~~~~~~~~~~~~~~~~~~~~~~

The slice routes signals on M2 to M6. The top routes signals up to M7, and M8
and M9 carry its power grid only. The top's LEF blocks every layer over the
die except at the two openings of section 3.1. The hole is open on every
layer up to M8, and the corridor on M6. M9 stays blocked over the hole,
where the top's M9 straps and their vias to M8 pass. The chip routes no
other signal over the block.

The top's M8 straps cross the hole whole, and their parts inside it are
pin shapes of ``VDD`` and ``VSS`` in the LEF, from which the chip drops V7
vias onto the monitor's supply pins. The pin shapes are given below.

=====  ==================  ==============================================
Pin    x (um)              y (um)
=====  ==================  ==============================================
VDD    254.844 to 279.844  169 to 171, 179 to 181, 189 to 189.89
VSS    254.844 to 279.844  164.89 to 166, 174 to 176, 184 to 186
=====  ==================  ==============================================

The top's own shapes stay clear of the hole's edge by the amounts that the
CSU Specification, section 7.2, lists by layer, 0.023 um at the least. The
LEF's obstructions and M8 pin shapes are rewritten from the layout's routing
obstructions after the abstract is written (``flow/csu_top/keepout_lef.tcl``),
and the LEF's comment says so. The top's layout DEF, which sign-off and the
targets check read (``build/layout/csu_top/final.def``; the hand-off set
itself holds GDS, LEF, Liberty, netlist, SPEF and SDC), carries the same
eight routing obstructions (M1 to M7 over the hole, M6 over the corridor);
it is written again from the final database (``flow/csu_top/final_def.tcl``),
since the layout flow's own final DEF, from which the GDS is merged, has
them deleted.

The hole and corridor rest on assumptions that chip integration is to
confirm:

* The monitor is a hard macro of at most 25 x 25 um that uses M1 to M7
  inside its outline and keeps its shapes far enough inside it to meet the
  spacing rules against the top's clearances.
* Its 16 signal pins are on M6 on its east edge, within the corridor's span
  (y 175.024 to 177.392 um), and the chip routes them on M6 at 0.128 um
  pitch with a ground shield on each side.
* Its supply pins are on M7, under the top's M8 straps, and it draws about
  2 mW. The drop at the hole is given in section 3.5.
* The LEF's outline is the die's full rectangle, because the kit's
  technology LEF defines no overlap layer, so the chip's placer must allow
  the monitor to stand inside the top's outline.

The SRAM macros are the platform's abstract SRAMs (CSU Specification, section
5). Their cells in both GDS files are empty, so the merged layout is not
complete for manufacture.

3.5 Drop at the monitor's hole
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The monitor draws its current through the M8 pin shapes of section 3.4,
and the top's sign-off analysis carries no current for it. The drop at the
hole is therefore read on the routed top with ``make monitor-drop``, first
on release 1.1's (run csu_top_drop_28), then on release 1.2's (runs
csu_top_route_31 and signoff_clean_35), and last on the routed top of this
release's release run (run signoff_clean_40), whose figures are given
below. A stand-in for the monitor fills the
hole and draws its power through those pin shapes, the slices and record
banks draw the power that sign-off read (41.084 and 7.30 mW), and the
top's own cells draw nothing. The figures below are in mV below 0.7 V
(VDD / VSS), for the M8 straps over the hole, the worst of the 947 cells
within 1 um of it, and the worst of the top, which lies at the slices.

=======  =====================  =====================  =====================
Monitor  M8 over the hole       Cells at the edge      Worst of the top
=======  =====================  =====================  =====================
none     0.97 / 1.37            1.34 / 2.67            8.09 / 7.97
2 mW     2.07 / 2.23            1.67 / 2.96            8.10 / 7.97
=======  =====================  =====================  =====================

Release 1.2's top (run signoff_clean_35, 915 cells) read the same figures,
the top of run csu_top_route_31 the same but 1.34 mV at the edge on VDD
without the monitor (891 cells), and release 1.1's top within 0.02 mV
(1.32 mV, 904 cells).

A 2 mW monitor adds about 1 mV on the straps over the hole and 0.3 mV at
its edge, and leaves the top's worst drop where it was. That worst lies
0.08 mV (VDD) and 0.05 mV (VSS) above sign-off's on release 1.1's top, mostly
because the target feeds each bump over smaller points. The hole's worst,
2.96 mV (0.42%), is a fifth of the top's share of 15.4 mV (section 6.2).
The drop from the M8 straps through the V7 vias into the monitor's own
grid is not included and must be added by the chip.

---------
4. Clocks
---------

4.1 Clocks
~~~~~~~~~~

The top has two clock pins, which are asynchronous to each other, so the
chip need not balance one against the other. Every crossing between them is
inside the block.

===========  ======================  ===================  =================
Clock        Period                  Uncertainty          Reaches
===========  ======================  ===================  =================
``clk``      1.25 ns (``func``),     38 ps setup,         top registers,
             10 ns (``shift``)       8 ps hold            record banks,
                                                          slices
``reg_clk``  10 ns                   38 ps setup,         register port
                                     8 ps hold
===========  ======================  ===================  =================

The register port's crossings between ``reg_clk`` and ``clk`` are bounded to
one core period (1.25 ns) in each direction, and hold is not checked across
them.

4.2 Insertion delay
~~~~~~~~~~~~~~~~~~~

The insertion delay is the mean clock arrival at the top's own registers,
measured from the clock pin, as sign-off counts it. The port budgets of
section 5 count from that arrival, so a chip register that talks to the CSU
is clocked with it when the chip's tree reaches the top's clock pin early by
the insertion delay.

=======  ===========================  ===========================
Corner   ``clk``                      ``reg_clk``
=======  ===========================  ===========================
SS       427.8 ps                     109.3 ps
TT       322.5 ps                     79.9 ps
FF       262.7 ps                     63.5 ps
=======  ===========================  ===========================

The figures are sign-off's, from run signoff_csu_top_11. Revision 2 has
the same top and clock tree.

4.3 Slices' clock lead
~~~~~~~~~~~~~~~~~~~~~~

Inside the top, ``clk`` splits in the band into a buffer beside each slice's
clock pin and a chain of delay buffers ahead of the top's register tree. Each
slice's clock pin is thus reached early by the slice's own insertion delay,
which is measured on the routed slice one corner at a time. The chain is
set at the tree, on placement estimates, so that the slices' registers are
clocked 10 to 20 ps ahead of the top's at SS (``SLICE_CLOCK_LEAD_SS`` in the
top's layout settings is the 10 ps end), and of those tries the one that
puts them earliest at FF is taken. The table below gives the arrival at the
slices' registers less that at the top's, so that a lead is negative, at the
tree and after routing (run csu_top_route_39, a BUFx8 and a BUFx16f;
release 1.3's top read -15.7 / +7.2 ps at SS and -4.0 / +11.2 ps at FF).

=======  ====================  ==============
Corner   At the tree           After routing
=======  ====================  ==============
SS       -20.0 ps              -3.5 ps
FF       -4.7 ps               +5.7 ps
=======  ====================  ==============

Routing puts the slices about 16 ps later at SS than the estimate, and a
stage of the chain is about 50 ps, so the clock lead is kept as set. The slice's port
budgets allow for the routed figure (CSU Specification, sections 9.2 and
9.3), and sign-off times the routed clocks. The slices' clock pins are
inside the block, and the chip sees only the top's ``clk`` pin.

---------------
5. Port budgets
---------------

5.1 Top
~~~~~~~

A budget is the external delay on a port, counted from the clock arrival of
section 4.2. An input arrives at most the budget after the edge, and an
output must be stable the budget before the next edge. The minimum external
delay is 0 on every port. The budgets assume that every input is driven by
a ``BUFx4_ASAP7_75t_L`` and that every output drives 10 fF. The budgets of the
top are given below.

======================================  ===========  ==========  ===========
Ports                                   Clock        ``func``    ``shift``
======================================  ===========  ==========  ===========
``call_*_qN``                           ``clk``      475 ps      4.0 ns
``ret_*_qN``                            ``clk``      440 ps      4.0 ns
``issue_*_qN``                          ``clk``      500 ps      4.0 ns
``frame_*_qN``                          ``clk``      560 ps      4.0 ns
``fill_*``                              ``clk``      680 ps      4.0 ns
``scan_in[18:0]``, ``scan_out[18:0]``   ``clk``      625 ps      4.0 ns
``scan_in[19]``, ``scan_out[19]``       ``reg_clk``  625 ps      4.0 ns
``scan_en``                             none         held at 0   held at 1
``reg_*``                               ``reg_clk``  4.0 ns      4.0 ns
``rst_n``, ``reg_rst_n``                none         1.25 ns     held high
======================================  ===========  ==========  ===========

The two reset pins are asynchronous. Their paths to their synchronizers are
bounded to 1.25 ns, and hold is not checked on them.

5.2 Slice
~~~~~~~~~

The slice's budgets apply where the chip times through the slices. A
scheduler channel takes the top's budget, the port strip's delay at SS (42
ps in, 50 ps out), a clock allowance for the reference register's derate
and the slices' clock arrival (26 ps in, 37 ps out) and, on inputs, the
measured lateness of the top's worst path into the channel with its hold
cells (call 75 ps, return 32, issue 32, frame 20), as the CSU
Specification, section 9.3, derives. ``call_ready``'s decode is
combinational from its inputs, so its output gives the inputs' allowance
and lateness back, less 16 ps. The call inputs' minimum is -8 ps, ``call_ready``'s minimum is 30 ps,
and every other minimum is 0. The slice's record and register ports have 750 ps outside, and its
reset, which comes from the top's reset register, 400 ps.

==========================================  ===============  ===========
Ports                                       ``func``         ``shift``
==========================================  ===============  ===========
``call_valid``, ``call_data``               618 ps, -8 ps    4.0 ns
``call_ready``                              440 ps, 30 ps    4.0 ns
``ret_valid``, ``ret_warp``, ``ret_mask``   540 ps           4.0 ns
``ret_ready``                               527 ps           4.0 ns
``issue_ready``                             600 ps           4.0 ns
other ``issue_*``                           587 ps           4.0 ns
``frame_ready``                             648 ps           4.0 ns
other ``frame_*``                           647 ps           4.0 ns
``rec_*``, ``csr_*``                        750 ps           4.0 ns
``rst_n``                                   400 ps           held high
``scan_in``, ``scan_out``                   625 ps           4.0 ns
``scan_en``                                 held at 0        held at 1
==========================================  ===============  ===========

--------
6. Power
--------

6.1 Supply pins
~~~~~~~~~~~~~~~

The block has one supply, ``VDD``, and one ground, ``VSS``, with no power
domains. The top's supply pins are its M9 straps, which run the full height
of the die with the two rails alternating (CSU Specification, section 8.3),
and the parts of its M8 straps that cross the monitor's hole, which the
chip uses to supply the monitor (section 3.4).
Sign-off feeds each rail from the bumps of the CSU Specification, section 8.1,
which the top's sign-off configuration lists as points on those straps. The
drop figures of section 6.2 hold for bumps at those places. The slice's
supply pins are M6 straps, a VDD and a VSS strap every 5.4 um, which the top's
M7 straps cross. The exact pin shapes are those of each level's LEF.

6.2 Static drop
~~~~~~~~~~~~~~~

The static drop limit is 3% of the supply on each rail. It is shared out as
0.8% inside the slice and 2.2% at the top, because the drops of the two levels
add (CSU Specification, section 8). Sign-off analyses the drop at TT
(0.7 V), where the shares are 5.6 mV and 15.4 mV. The drops are counted from
the bumps of section 6.1, and those read by sign-off at each slice's workload
power are given below.

=======  ======  ==============================  ==============================
Level    Share   VDD                             VSS
=======  ======  ==============================  ==============================
Slice    0.8%    0.36% (signoff_csu_slice_12)    0.37% (signoff_csu_slice_12)
Top      2.2%    1.14% (signoff_csu_top_11)      1.13% (signoff_csu_top_11)
Sum      3.0%    1.51%                           1.50%
=======  ======  ==============================  ==============================

---------------------
7. Scan and test mode
---------------------

Every flop is a scan flop (SDFH, which has only an inverted output), and
every clock gate takes ``scan_en`` as its test enable. ``scan_en`` is active
high. The chains are listed below.

========  ===========  ============  =================  ===================
Chain     Clock        Contents      Flops              Polarity
========  ===========  ============  =================  ===================
0 to 15   ``clk``      slice s,      1,861 (c = 0 to    inverting (c = 0
                       chain c at    2), 1,860 (c = 3)  to 2), not
                       4s + c                           inverting (c = 3)
16 to 18  ``clk``      top           362, 362, 361      inverting
19        ``reg_clk``  top           85                 inverting
========  ===========  ============  =================  ===================

In shift mode ``scan_en`` is 1, ``rst_n`` and ``reg_rst_n`` are held high,
and both clocks run at 10 ns. The shift constraints (``LEVEL_shift.sdc``) give
every port 4.0 ns. In functional mode ``scan_en`` must be held at 0. No chain
ends on a synchronizer's first stage.

Only shifting has been simulated (``make scan-sim``), on each level's routed
netlist, and on the base revision's layouts all 20 chains passed (run
checks_scan_sim). The capture cycle is not checked, and no test patterns are
handed off.

---------
8. Resets
---------

The top has two reset pins. Each is active low and asynchronous at the pin,
and is sampled as data by its own two-flop synchronizer, so every flop has a
synchronous reset. Each can be asserted alone, and both can be asserted
together, in which case each acts as it does alone. The pins are listed
below.

=============  ====================  ==========================  ============================
Pin            Low for at least      Synchronized on             Resets
=============  ====================  ==========================  ============================
``rst_n``      3 ``clk`` cycles      ``clk``                     the top's ``clk`` logic,
                                                                 and every slice one cycle
                                                                 later
``reg_rst_n``  3 ``reg_clk`` cycles  ``reg_clk``, then ``clk``;  the register port only
                                     and ``clk``
=============  ====================  ==========================  ============================

A shorter pulse may not reach every flop of its domain. The core reset never
resets the register port, and the register port reset leaves the slices,
the record store and the fill path running. The register port reset is
synchronized on ``reg_clk`` for the port's ``reg_clk`` side, and that
synchronized reset, not the pin, is synchronized again on ``clk`` for the
port's core side. The pin is also synchronized on ``clk`` alone, and while
that copy is low the port presents no access to the core, from the first
``clk`` edges after power-up and whether or not ``reg_clk`` runs. The port
is reset once ``reg_clk`` has run for three cycles with ``reg_rst_n`` low,
so the pin must not rise before that. The outcome of each reset, also
in the middle of a register access, is given in the CSU Interface
Specification, section 7.

---------------------------
9. Revisions and rebuilding
---------------------------

9.1 Make targets
~~~~~~~~~~~~~~~~

Each revision is rebuilt from the repository with the targets below. A
revision's hand-off reads its layout folders and its sign-off results.

==============================  ==================================================
Target                          Result
==============================  ==================================================
``make layout-top``             base revision, both levels through routing, the
                                slice's closure stage (``slice-fix``) and GDS,
                                in ``build/layout/csu_slice`` and ``csu_top``
``make signoff``                both revisions laid out and signed off, each
                                level after its slice, with the project's own
                                checks
``make reserve-copy``           revision 2's patched RTL and testbench in
                                ``build/reserve``
``make layout-top-reserve``     revision 2's slice ECO and top, in
                                ``build/layout/csu_slice_reserve`` and
                                ``csu_top_reserve``
``make signoff-reserve``        revision 2's sign-off of both levels and its
                                own checks
``make handoff``                both revisions' hand-off folders
``make handoff-base``           the base revision's folders
``make handoff-reserve``        revision 2's folders
``make handoff-REV-LEVEL``      one folder, for example ``handoff-base-csu_top``
==============================  ==================================================

The layout and sign-off folders of each level are set by
``HANDOFF_LAYOUT_REV_LEVEL`` and ``HANDOFF_SIGNOFF_REV_LEVEL``, so both
revisions use the same rules. Revision 2's ECO files are set by
``HANDOFF_ECO_SCRIPTS_reserve`` and ``HANDOFF_ECO_PATCHES_reserve``, by
default the scripts and patches in ``eco/``.

9.2 Inputs and failures
~~~~~~~~~~~~~~~~~~~~~~~

A hand-off fails, and writes nothing, when any input is missing. It names
every missing file in one run. The inputs of a level are its layout folder
(``final.gds``, ``final.v``, ``final.def``, ``final.odb``), its sign-off
folder after a full ``signoff run`` (``report.json`` and
``parasitics/SS.spef``, ``TT.spef``, ``FF.spef``), the slice's LEF and timing
views, and for revision 2 the ECO's script and patch. The inputs are copied
before use, because a layout or sign-off run may rewrite its folder while the
views are made. The hand-off also fails when sign-off's record does not hold
the hash of the copied DEF, or at the top of the copied slice views and slice
GDS, because the parasitics would then belong to another layout.

9.3 Sign-off state
~~~~~~~~~~~~~~~~~~

The hand-off folders carry no verdict of their own. The sign-off run behind
each is given below.

=========  =============  ==============================================
Revision   Level          Sign-off run and verdict
=========  =============  ==============================================
base       ``csu_slice``  signoff_csu_slice_12, PASS (release run too)
base       ``csu_top``    signoff_csu_top_11, PASS (release)
reserve    ``csu_slice``  signoff_csu_slice_reserve_15, PASS (release)
reserve    ``csu_top``    signoff_csu_top_reserve_16, PASS (release)
=========  =============  ==============================================

Only a SIGNOFF PASS signs a level off. Open items of a level are listed with
their reasons in the project's pending list.
