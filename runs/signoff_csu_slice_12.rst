.. ============================================================================
.. signoff_csu_slice_12.rst : sign-off of the slice at its 54% outline
.. ============================================================================

Run signoff_csu_slice_12: the slice signed off at its 54% outline
=================================================================

The slice of run csu_slice_route_11 (the frozen netlist laid out in the
194.508 x 129.87 um outline, closed by the closure stage and handed off
with views written without the port load) was signed off whole on commit
40aa581's layout:

.. code-block:: text

  signoff run signoff/csu_slice.toml -j 7 --out build/signoff/csu_slice

  SIGNOFF PASS csu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  figures: bench_call_interval_cycles=7 bench_first_issue_cycles=9 synth_cells=33441
    die_area_um2=25261 core_area_um2=24912 cell_area_um2=6356.8 wire_length_um=6.7734e+05
    power_mw=40.948 period_ns=1.25 setup_slack_ns=0.006433 hold_slack_ns=0.007567

The first full run on this layout (run 11's sign-off) passed every check
but one:

.. code-block:: text

  FAIL  record       15 of 16 items passed
        fail cell_area_um2: 6356.8, recorded as 6507.4 (within 130)

The record held the figures of run signoff_csu_slice_10, in the old
outline. They were renewed for the new one with ``signoff run
signoff/csu_slice.toml --only placement,size --record`` (cell, core and
die area), and this run compared every figure within its bounds.

Figures
-------

==============================  =================  ==================
Figure                          Run 10             Run 12
==============================  =================  ==================
Die                             24,915 um2         25,261 um2
                                                   (limit 25,030 to
                                                   25,500)
Cell area (sign-off)            6,507 um2          6,357 um2
Setup SS                        +6.0 ps            +6.4 ps
Hold FF                         +2.9 ps            +7.6 ps
Static drop VDD / VSS           0.48%              0.36% / 0.37%
Power (workload)                41.0 mW            40.9 mW
==============================  =================  ==================

The wider M6 supply pins took the slice's own drop from 0.48% to 0.37%.
Setup at SS keeps +6.4 ps, the thinnest margin of the slice, on the
record request path into the error counters (``rec_req_ready`` to
``u_csr.err_count_q``).

Not covered by this run: the slice inside the top, which the top's
sign-off (run signoff_csu_top_11) and the flat timing check judge.
