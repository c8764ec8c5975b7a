.. ============================================================================
.. signoff_csu_top_reserve_16.rst : release sign-off of revision 2's top
.. ============================================================================

Run signoff_csu_top_reserve_16: the top with the frame reserve slice, released
==============================================================================

Revision 2's top is the base revision's routed top of run csu_top_route_10
with the ECO slice of run csu_slice_reserve_15 merged into its GDS (``make
top-reserve``, commit d6ee01e), timed on that slice's views. Its
``[frozen]`` table starts from the base revision's netlist and keeps the
ports, the netlist and the clock tree (corrected after run
signoff_csu_top_reserve_14). The slice's own release run,
signoff_csu_slice_reserve_15, passed first, and this run was a release run
against the record of run 14:

.. code-block:: text

  signoff run signoff/csu_top_reserve.toml -j 8 --release

  PASS  frozen       3 of 3 items passed
  PASS  equiv        6 of 6 items passed
  PASS  bench        16 of 16 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  ir           2 of 2 items passed
  PASS  lvs          7 of 7 items passed
  PASS  mutants      2 of 2 items passed
  PASS  drc          3 of 3 items passed, 4252 s
  PASS  levels       1 of 1 items passed
  PASS  record       17 of 17 items passed
  SIGNOFF PASS csu_top_reserve: 31 passed; not applicable: antenna, rebuilt, faults
  figures: ... cell_area_um2=1765.3 power_mw=195.95 setup_slack_ns=0.009464
    hold_slack_ns=0.004542

The frozen table found no change of ports, netlist or clock tree against the
base revision (0 cells added, removed or resized). A run of the checks that
give figures (``--only bench,placement,size,routing,power,slack,exceptions,
constrained,frozen,goals --record``, its own folder) wrote this run's figures
to ``runs/signoff.csv``.

=============================  ====================  ====================  ====================
Figure                         Base (run 11)         Revision 2 (run 14)   Revision 2 (run 16)
=============================  ====================  ====================  ====================
Setup SS                       +8.6 ps               +6.1 ps               +9.5 ps
Hold FF                        +4.7 ps               +4.5 ps               +4.5 ps
Static drop VDD / VSS          1.14% / 1.13%         1.14% / 1.13%         1.14% / 1.13%
Power                          195.9 mW              196.0 mW              196.0 mW
=============================  ====================  ====================  ====================

Setup at SS is bound, as in the base revision, by a call input into the
slice's pin (``call_data_q0[55]`` to ``u_slice0/call_data[55]``, +9.5 ps;
base: ``call_data_q0[60]``, +8.6 ps), where the slice's view gives the
call input's setup time. Hold at FF is bound by ``call_data_q2[1]`` into
slice 2 (+4.5 ps), as in the base revision (+4.7 ps).
