.. ============================================================================
.. signoff_csu_slice_reserve_15.rst : release sign-off of revision 2's slice
.. ============================================================================

Run signoff_csu_slice_reserve_15: the frame reserve slice, released again
=========================================================================

The slice of run csu_slice_reserve_15 (the frame reserve ECO with the call
paths sped up, commit d6ee01e) was signed off with
``signoff/csu_slice_reserve.toml`` as a release run, which the record of run
signoff_csu_slice_reserve_13 compared:

.. code-block:: text

  signoff run signoff/csu_slice_reserve.toml -j 6 --release

  PASS  frozen       4 of 4 items passed
  PASS  equiv        6 of 6 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  goals        5 of 5 items passed
        note: cells_removed = 26, with no bound
        note: cells_resized = 1, with no bound
        note: nets_rerouted = 1306, with no bound
  PASS  record       17 of 17 items passed
  SIGNOFF PASS csu_slice_reserve: 30 passed; not applicable: antenna, rebuilt, levels, faults
  figures: bench_call_interval_cycles=7 bench_first_issue_cycles=9 synth_cells=33649
    die_area_um2=25261 cell_area_um2=6367.5 power_mw=40.952 setup_slack_ns=0.003379
    hold_slack_ns=0.00768 eco_cells_added_moved=129

The frozen table counts the one base cell that the call sizing swapped
(``cells_resized = 1``); it kept the clock tree, the pins, their order and
the outline. A run of the checks that give figures (``--only
bench,placement,size,routing,power,slack,exceptions,constrained,frozen,goals
--record``, its own folder) wrote this run's figures to ``runs/signoff.csv``.

Figures
-------

=============================  ==================  ==================
Figure                         Run 13              Run 15
=============================  ==================  ==================
Cells added and moved          129 (at most 250)   129 (at most 250)
Cells removed / base resized   26 / 0              26 / 1
Setup SS                       +3.4 ps             +3.4 ps
Hold FF                        +7.5 ps             +7.7 ps
Static drop VDD / VSS          0.36% / 0.38%       0.36% / 0.38%
Cell area                      6,367 um2           6,367.5 um2
Utilization                    53.7%               53.7%
Mutants, lines, branches       100%                100%
=============================  ==================  ==================

Setup at SS is still bound by the path from ``rec_req_ready`` to
``u_csr.err_count_q[9]`` that the ECO slowed by 3 ps in run 13. Flat timing
of revision 2 passes on this slice (run csu_slice_reserve_15).
