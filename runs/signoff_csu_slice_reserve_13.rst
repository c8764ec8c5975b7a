.. ============================================================================
.. signoff_csu_slice_reserve_13.rst : release sign-off of revision 2's slice
.. ============================================================================

Run signoff_csu_slice_reserve_13: the frame reserve slice, released
===================================================================

The slice of run csu_slice_reserve_13 (the frame reserve ECO on the routed
base slice) was signed off with its own configuration,
``signoff/csu_slice_reserve.toml``: the same locked limits, the patched
netlist as ``files.synth``, the patched RTL and bench as its design, a
``[frozen]`` table whose start is the base revision's routed slice, and the
goal of at most 250 cells added and moved.

The configuration had no record, so its figures were written by a run of
the checks that give them, and a release run compared them. The first
release run (13a) passed every check but the record, which lacked the
goal's figure ``eco_cells_added_moved``; it was written by ``--only
frozen,goals --record``, and the second release run (13b) passed:

.. code-block:: text

  signoff run signoff/csu_slice_reserve.toml -j 8 --release

  PASS  frozen       4 of 4 items passed
  PASS  equiv        6 of 6 items passed
  PASS  goals        5 of 5 items passed
        note: cells_removed = 26, with no bound
        note: nets_rerouted = 1308, with no bound
  PASS  record       17 of 17 items passed
  SIGNOFF PASS csu_slice_reserve: 30 passed; not applicable: antenna, rebuilt, levels, faults
  figures: bench_call_interval_cycles=7 bench_first_issue_cycles=9 synth_cells=33649
    die_area_um2=25261 cell_area_um2=6367.4 power_mw=40.951 setup_slack_ns=0.003356
    hold_slack_ns=0.007513 eco_cells_added_moved=129

The frozen check kept the clock tree, the pins, their order and the
outline of the base slice. Equivalence was proved against the patched
netlist, and the bench ran its 12 runs, the three reserve runs among them,
on the patched RTL and on the netlists.

Figures
-------

=============================  ==================  ==================
Figure                         Base (run 12)       Revision 2
=============================  ==================  ==================
Cells added and moved          \-                  129 (at most 250)
Cells removed                  \-                  26
Setup SS                       +6.4 ps             +3.4 ps
Hold FF                        +7.6 ps             +7.5 ps
Static drop VDD / VSS          0.36% / 0.37%       0.36% / 0.38%
Cell area                      6,357 um2           6,367 um2
Utilization                    53.7%               53.7%
=============================  ==================  ==================

The own checks on revision 2: scan shift passed on the slice's 4 chains and
the top's 20, and the four-state reset check passed on the patched RTL.
Flat timing across both levels missed setup at SS on two items:

.. code-block:: text

  FAIL  setup/q0/call/in   -2.6 ps  call_data_q0[60] -> u_slice0/u_alloc.free_count_q[6]$_SDFF_PP1_/D
  FAIL  setup/q2/call/in   -1.7 ps  call_data_q2[60] -> u_slice2/u_alloc.free_count_q[6]$_SDFF_PP1_/D

The same paths had +0.2 and +1.1 ps in the base revision. The ECO joined
new loads to nets of the allocator's count, and the strip's input delay
(40 to 44 ps at SS) takes more than the 40 ps that the slice's budgets
keep for the top. Sign-off of the slice alone, at its port budgets, passes;
the flat check, which times the slice's own parasitics behind the strip,
sees the miss. It stays listed as a miss of revision 2.
The fix would be a sizing step in the ECO stage on the nets it loads, timed
with the strip's delay, and a new sign-off of both levels of revision 2,
which this release does not include.
