.. ============================================================================
.. signoff_csu_top_09.rst : first whole sign-off of the top with port strips
.. ============================================================================

Run signoff_csu_top_09: the top of run csu_top_route_08
=======================================================

The top of run csu_top_route_08 (port strips, the new grid, hold repair on
the strip's slice-side nets) was signed off whole:

.. code-block:: text

  signoff run signoff/csu_top.toml -j 7 --out build/signoff/csu_top

  SIGNOFF FAIL csu_top (not signed off): 28 passed; failed: levels, record
  fail csu_slice: no run of its own has judged this GDS; see 'signoff help levels'
  fail cell_area_um2: 1752.5, recorded as 1225 (within 24.5)
  fail power_mw: 32.129, recorded as 195.68 (within 3.91)
  ...
  figures: ... setup_slack_ns=0.008594 hold_slack_ns=0.004708

Every check of the design passed, the old open items among them:
``port_buffers``, ``parasitics``, slew at SS, slack (setup +8.6 ps at SS,
hold +4.7 ps at FF) and DRC and LVS on the merged GDS. Two checks failed for
reasons outside the layout:

* levels: the run started while the slice's own sign-off (run
  signoff_csu_slice_12's first attempt) was still running, so no passing
  run of the slice had judged its GDS yet.
* record: the figures moved with the new outline and strips, and the power
  check found no slice power, because the slice's report was being
  rewritten; the top's drop (0.48% and 0.50%) was therefore read without
  the slices' load and is not used.

A separate run of the power and drop checks after the slice's report was
complete (``--only power,ir``) loaded each slice with its 40.95 mW and read
1.14% on VDD and 1.13% on VSS against the top's 2.2% share.

The flat timing check on this layout missed setup at SS by 1.4 ps
(``call_data_q2[41]`` to the allocator's free count in slice 2), where two
HB delay cells from the repair on routed wires cost 70 ps; the next run,
csu_top_route_10, keeps the don't-use list in that repair. Its sign-off,
run after the slice's, is run signoff_csu_top_11.
