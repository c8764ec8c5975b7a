.. ============================================================================
.. csu_slice_redrive_34.rst : revision 3 patch driving its net in place
.. ============================================================================

Run csu_slice_redrive_34: revision 3's patch drives its net in place
===================================================================

The patch step moved the 5 loads of ``reserve_eco_net_5_Y`` to a new net
and took out the wire of every net that lost pins. That wire had an M4
segment and VIA34s, so the routed result could not keep V3 and above as
they were (CSU Specification, section 11.5). The step now takes the old
driver's output off the net and puts the patch's output on it, so that the
net keeps its loads and its wiring. No wire is taken out. Each touched net
is written to ``patched.nets`` with the pins that it lost and gained, which
the router needs to cut at lost pins and branch to gained ones. A new check
compares every shape of the touched nets' wiring before and after the edit.

The run was made in the work tree of branch s6-b2 (commit 762d8a6 for the
step) on CPUs 8 to 11 with four threads, on copies of release 1.2's routed
revision 2 slice with spares and revision 3's netlist::

  make slice-reserve8-eco RESERVE8_INPUT=build/layout/csu_slice_reserve/final.odb \
    RESERVE8_NETLIST=build/reserve8/synth/csu_slice/csu_slice.v

The inputs' sums (``inputs.sha256``) match those of the main build. The
log (``build/pnr/csu_slice_reserve8/reports/asap7/csu_slice/base/6_patch.log``)
gives:

.. code-block:: text

  [INFO FLW-0324] rectified net reserve_eco_net_5_Y (6 pins, fanout cone of 26 nets) re-driven by _20828_ of the new netlist
  [INFO FLW-0326] patch cone: 3 cells of the new netlist over 8 base nets
  [INFO FLW-0281] function after the patch: 9173 points simulated, 0 differ from the new netlist
  [INFO FLW-0338] wiring of 12 touched nets unchanged, 1055 shapes
  [INFO FLW-0334] metal-only patch done: 5 spare gates used, 16 nets touched

The report (``build/layout/csu_slice_reserve8/patched.rpt``) opens with:

.. code-block:: text

  Rectified net     reserve_eco_net_5_Y (5 loads, driven in place)
  Old driver        reserve_eco_5/Y (AND5x2_ASAP7_75t_R), output left open
  New driver        spare_g4_2_nor2x1_1/Y

The gates and spares are those of the earlier edit, as listed below.

======  ======  ======================  ===================  ========
Gate    Kind    Spare                   Spare place, um      Distance
======  ======  ======================  ===================  ========
_05_    NAND3   spare_g4_1_nand3x1_1    (109.107, 31.725)    13.70 um
_06_    NAND3   spare_g5_2_nand3x1_1    (132.705, 59.265)    15.10 um
_07_    INV     spare_g4_1_invx1_1      (109.647, 31.725)    12.97 um
_08_    AOI21   spare_g5_2_aoi21x1_1    (133.380, 59.265)    24.83 um
_09_    NOR2    spare_g4_2_nor2x1_1     (108.972, 65.475)    14.27 um
======  ======  ======================  ===================  ========

The touched nets before and after the change are compared below.

========================  ============================  ==========================
Item                      Loads moved (main build)      Driven in place
========================  ============================  ==========================
Touched nets              17                            16
New nets                  5 (with ``_net_out``)         4
Rectified net             lost, wire taken out          changed, wire kept
Tie nets ``spare_low_*``  3 lost, wires taken out       3 lost, wires kept
Gained base nets          8, wires kept                 8, wires kept
Pins in ``patched.nets``  none                          lost and gained, per net
========================  ============================  ==========================

In ``patched.def`` the rectified net keeps its ROUTED entry, M4 and M5
included, where the main build's file has the net with only its old
driver and no wiring.

``make slice-reserve8-fault`` was run with each fault
(``build/pnr/csu_slice_reserve8/fault_reserve8_load_left/6_patch.log`` and
``fault_reserve8_wire_taken/6_patch.log``). Both stopped the step as they
must:

.. code-block:: text

  [ERROR FLW-0282] the changed database differs from the new netlist at {u_stack.refuse_q[2]$_SDFF_PP0_/D} ...
  reserve8_eco.mk: FLW-0282 failed on tests/faults/reserve8_load_left.sed, as it must
  [ERROR FLW-0337] wiring changed on touched nets: reserve_eco_net_5_Y
  reserve8_eco.mk: FLW-0337 failed on tests/faults/reserve8_wire_taken.sed, as it must

Not checked
-----------

* The touched nets were not routed. The metal-only route still reads a
  plain list of names and takes out each touched net's wire, so it can't
  read this ``patched.nets`` or keep the held masks yet.
* The patched slice was not checked for equivalence and was not timed or
  signed off.
* The rectified net now runs from the NOR2 spare at (108.97, 65.48) um
  through wiring laid out for the old driver, and its delay was not read.
* The wiring check covers the touched nets only. Other nets are not edited
  by the step, but their wiring was not compared.
* The case where the patch maps to no gate (loads moved to a base net) was
  not exercised.
