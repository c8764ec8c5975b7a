.. ============================================================================
.. csu_slice_engine_30.rst : shared late-stage engine, revision 3's patch step
.. ============================================================================

Run csu_slice_engine_30: one engine for the late stages, revision 3 on spares
=============================================================================

The ECO stage and the slice's closure stage repeated their write-out and
route hook, and the ECO stage repeated the feedthrough filter of
``setup_slack.tcl`` (CSU Specification, section 12.3). Their procedures now
live in ``flow/scripts/eco_engine.tcl``, the libraries are read by
``flow/scripts/libraries.tcl``, and both stages use one route hook. The
closure stage reads its constraints after its first extraction, and every
stage holds the spare cells and checks them at its end. Revision 3's
metal-only patch step was written on the same engine (section 11.4). All
runs were made in the work tree of commit 095f4a0 on CPUs 8 to 11 with four
threads.

1. Revision 2's ECO stage with the engine
-----------------------------------------

The stage was run by make on release 1.1's routed slice and revision 2's
netlist, both copied from release 1.1's build::

  make slice-reserve-eco RESERVE_INPUT=build/input/csu_slice_base.odb \
    RESERVE_NETLIST=build/input/csu_slice_reserve.v RESERVE_CPUS=8-11

Its log gives the release's figures line for line:

.. code-block:: text

  [INFO FLW-0276] 89 cells added, 43 removed, 153 base nets joined
  [INFO FLW-0279] 257 fillers and decaps give way to the new cells, 69 base nets buffered for far loads
  eco after: setup SS 13.3 ps, setup FF 209.5 ps, hold SS 17.4 ps, hold FF 8.2 ps, call_ready feedthrough SS -26.9 ps
  eco cells: 159 added, 43 removed, 28 resized, 0 moved
  eco base cells: 1 resized, 0 moved, 261 fillers and decaps given way

The files of ``build/layout/csu_slice_reserve/`` were compared with those of
release 1.1 as listed below.

=========================  =====================================================
File                       Against release 1.1
=========================  =====================================================
``final.def``              the same, byte for byte
``final.odb``, ``.v``,     the same, byte for byte
``.spef``
LEF and Liberty views      the same, byte for byte (written with the shared
                           library procedure)
``final.gds``              the same layout in KLayout's compare; the bytes
                           differ in the records' time stamps only
=========================  =====================================================

The unchanged script of release 1.1 was run once on the same inputs first,
and also wrote the release's DEF byte for byte.

2. Closure stage with constraints after extraction
--------------------------------------------------

``make slice-fix`` ran the stage on release 1.1's routed slice
(``6_final_route``, copied in). The reference register of the port budgets
is now picked on extracted clock arrivals, which moved the stage's starting
figures by tens of ps and its repair with them. The stage's own figures are
set against the release's log below.

===========================  ===============  ==========
Figure (stage's own timing)  Release 1.1      This run
===========================  ===============  ==========
Setup SS before              -53.5 ps         +20.4 ps
Hold FF before               -19.6 ps         +6.4 ps
Setup SS after               +21.3 ps         +7.4 ps
Hold FF after                +8.0 ps          +8.1 ps
Feedthrough SS after         -20.6 ps         -22.0 ps
Port registers over 62.5 ps  0                0
===========================  ===============  ==========

The stage passed its own verdict. Its layout was not signed off, so
whether the lower setup figure is the timer's or the layout's is not known.

3. Spare cells
--------------

A test slice was made from revision 2's slice by
``tests/spares/scratch_spares.tcl`` (``make slice-reserve8-scratch``): three
clusters of 19 spare gates and one spare scan flop, each spare tied to a
TIELO of its own, at the refusal flops, at the free count and midway between
them, 120 cells in all, not routed. The same was done to release 1.1's base slice, and revision 2's
ECO stage was run on that one. It held the 120 cells, compared the same
9,173 points (the spare flops are not points), found the same 12 changed,
and ended with every spare as it found it:

.. code-block:: text

  [INFO FLW-0300] 120 spare and tie cells held
  [INFO FLW-0272] 9173 points compared on 8 rounds of 2040 patterns, 12 changed
  eco after: setup SS 1.2 ps, setup FF 201.4 ps, hold SS 17.0 ps, hold FF 6.7 ps, call_ready feedthrough SS -26.9 ps
  eco cells: 160 added, 43 removed, 29 resized, 0 moved

Its setup and hold are lower than on the slice without spares, because the
spares took fill near the refusal logic and their own nets were routed with
the change. The engine's spare check refused the test slice twice
(``make spare-check-fault``):

.. code-block:: text

  [ERROR FLW-0302] spare cells changed: {spare_stack_nand2_1 changed from NAND2x1_ASAP7_75t_L at 84942 78570 to NAND2x1_ASAP7_75t_L at 84996 78570}
  [ERROR FLW-0302] spare cells changed: {spare_stack_nand2_1/A moved from net 'spare_tie_stack_nand2_1_net' to ''}
  spare check: both bad inputs refused

4. Revision 3's patch step on the test slice
--------------------------------------------

A revision 3 netlist was synthesized from a copy of revision 2's patched RTL
with ``RESERVE`` set to 8 in ``csu_frame_alloc.sv`` (33,031 cells), and the
step was run on the test slice::

  make slice-reserve8-eco RESERVE8_INPUT=build/spares/csu_slice_reserve_spares.odb

.. code-block:: text

  [INFO FLW-0272] 9173 points compared on 8 rounds of 2040 patterns, 12 changed
  [INFO FLW-0320] 4584 base nets feed every changed point, 4609 nets in the new cones
  [INFO FLW-0321] 4 rectifications found
  [INFO FLW-0324] rectified net net15398 (6 pins, fanout cone of 26 nets) re-driven by _20828_ of the new netlist
  [INFO FLW-0326] patch cone: 3 cells of the new netlist over 8 base nets
  [INFO FLW-0281] function after the patch: 9173 points simulated, 0 differ from the new netlist

The gates and the spares that they were given are listed below, from
``patched.rpt``.

======  ======  ======================  ===================  ========
Gate    Kind    Spare                   Spare place, um      Distance
======  ======  ======================  ===================  ========
_05_    NAND3   spare_mid_nand3_1       (115.101, 61.965)    17.83 um
_06_    NAND3   spare_alloc_nand3_1     (145.557, 46.845)    23.25 um
_07_    INV     spare_mid_inv_2         (116.829, 62.775)    14.05 um
_08_    AOI21   spare_mid_aoi21_2       (114.966, 61.425)    12.52 um
_09_    NOR2    spare_mid_nor2_1        (115.074, 63.585)    10.95 um
======  ======  ======================  ===================  ========

The step touched 19 nets: the rectified net and the five tie nets lost
pins and had their wires taken out, the 8 joined base nets gained pins,
and 5 nets are new. No cell was added, moved, removed or resized, and the
fill is unchanged.

The step ran twice on the same inputs and wrote the same files byte for
byte. With only the two clusters at the flops, the first try stopped on the
reach, as it must:

.. code-block:: text

  [ERROR FLW-0330] the nearest free spare spare_stack_nand3_1 for patch gate _05_ NAND3x1_ASAP7_75t_L lies 64.87 um from its place (117.88, 44.15) um, beyond the reach of 30.0 um

``make slice-reserve8-fault`` ran the step with one load of the rectified
net left on its old driver (``tests/faults/reserve8_load_left.sed``), and
the function check stopped it:

.. code-block:: text

  [INFO FLW-0281] function after the patch: 9173 points simulated, 8 differ from the new netlist
  [ERROR FLW-0282] the changed database differs from the new netlist at {u_stack.refuse_q[0]$_SDFF_PP0_/D} ...
  reserve8_eco.mk: the function check failed on tests/faults/reserve8_load_left.sed, as it must

``make eq-reserve8`` proved the patched slice equal to revision 3's RTL
with ``scan_en`` held at 0 (exit 0), and found the test slice before the
patch not equal (exit 1).

5. Not checked
--------------

* No patched slice was routed, timed, or signed off, and the test slice's
  spares are not routed.
* The closure stage's new layout (section 2) was not signed off.
* The step has not seen the official revision 3 netlist or a layout whose
  spares came from the layout flow.
