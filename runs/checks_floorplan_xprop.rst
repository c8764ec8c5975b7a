.. ============================================================================
.. checks_floorplan_xprop.rst : floorplan check and four-state reset check
.. ============================================================================

=================================================
Floorplan target check and four-state reset check
=================================================

Both checks run in continuous integration. The floorplan check holds a
placed DEF and the flow's settings to the floorplan and scan targets, and the
four-state reset check simulates the RTL from unknown flops with every data
input unknown while its valid is low.

1. Floorplan target check
=========================

``make floorplan-check`` ran on the slice's placed DEF of the layout flow on
commit 306d7b9 (run 08's placement, 33,447 synthesized cells). Every item
passed:

::

  PASS  outline_aspect         core 191.97 x 127.98 um, aspect 1.500 (1.35 to 1.65)
  PASS  utilization            51.7% (cells 5757 um2, macros 6947 um2; target 54%, 49 to 59)
  PASS  frame_banks            two in each south corner, flush with the core edge, pins toward the centre (west 2, east 2)
  PASS  pin_order              call and frame west, issue and return east; 0 out of place
  PASS  routing_layer          flow setting M6, target M6
  PASS  scan_chains            lengths 1861 1861 1861 1860, 7443 of 7443 scan flops on a chain, broken:

The placed utilization of 51.7% grows to 54.7% with the clock tree and hold
cells of the routed slice. On the top's placed DEF of run csu_top_place_01
all thirteen items passed, after the check was corrected for the top's own
chains 16 to 19, the quadrant suffix of bus bits and the top's utilization
(commit 306d7b9).

The check was then run on the same DEF with frame bank 2 turned by 180
degrees (``tests/faults/floorplan_bank_turned.sed``) and failed as it must:

::

  FAIL  macro_orientation      SRAMs upright (R0 or MY); wrong: u_frame_store.g_bank\[2\].u_bank.u_macro:R180
  FAIL  frame_banks            two in each south corner, flush with the core edge, pins toward the centre (west 2, east 2)
  check_floorplan: 2 failed

2. Four-state reset check
=========================

``make xprop`` first failed on the RTL itself. The refusal term of
``call_ready`` decoded ``call_data``'s warp bits while no call was
presented, so an unknown ``call_data`` made ``call_ready`` unknown on every
slice:

::

  XPROP unknown control output in cycle ...: call_ready xxxx ret_ready 1111 issue_valid 0000 frame_valid 0000 fill_ready 1 reg_ack 0
  ERROR: tb/csu_xprop_tb.sv:208: XPROP FAIL: 200 cycles with an unknown control output

``call_valid`` now gates the term (commit 9ac4a46), and the check passes:
``XPROP PASS: no unknown control output in 200 cycles after reset``. The
patch ``tests/faults/xprop_refusal_ungated.patch`` puts the ungated term
back, and the check fails on it again in the same way.

3. Not checked
==============

The four-state check runs on the RTL only. A four-state run of the routed
netlists was not made.
