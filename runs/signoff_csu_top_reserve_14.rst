.. ============================================================================
.. signoff_csu_top_reserve_14.rst : sign-off of revision 2's top
.. ============================================================================

Run signoff_csu_top_reserve_14: the top with the frame reserve slice
====================================================================

Revision 2's top is the base revision's routed top of run csu_top_route_10
with the ECO slice of run csu_slice_reserve_13 merged into its GDS (``make
top-reserve``), timed on the ECO slice's views. Its configuration had no
record, so the run wrote one:

.. code-block:: text

  signoff run signoff/csu_top_reserve.toml -j 11 --record

  ERROR frozen       0 of 1 items passed
        error run: frozen.start is the final layout itself
  PASS  levels       1 of 1 items passed
  PASS  drc          3 of 3 items passed
  SIGNOFF FAIL csu_top_reserve (not signed off): 29 passed; failed: frozen;
    not applicable: antenna, rebuilt, faults, record
  figures: ... cell_area_um2=1765.3 power_mw=195.95 setup_slack_ns=0.006137
    hold_slack_ns=0.004543

Every check of the design passed: the bench on the patched RTL (16 items),
equivalence, the slice's level (its own passing run), timing (setup +6.1 ps
at SS, hold +4.5 ps at FF against +8.6 and +4.7 ps in the base revision),
the static drop (1.14% and 1.13%), DRC and LVS of the merged GDS.

The frozen table failed as a configuration error, not on the layout. Its
start was the base revision's DEF, and the top's DEF is that file byte for
byte, which sign-off refuses as a start. The start is now the base
revision's netlist, with ports, netlist and clock tree kept, and that table
passed in a run of its own:

.. code-block:: text

  signoff run signoff/csu_top_reserve.toml -j 8 --only frozen
  PASS  frozen       3 of 3 items passed

The whole run was not repeated with the corrected table, and the release
run of this configuration was not made, because either takes about 50
minutes more than this release allowed. Revision 2's top is therefore not
signed off as a whole: 29 of its 30 checks passed in this run and the
thirtieth in the run of its own.

=============================  ==================  ==================
Figure                         Base (run 11)       Revision 2 (run 14)
=============================  ==================  ==================
Setup SS                       +8.6 ps             +6.1 ps
Hold FF                        +4.7 ps             +4.5 ps
Static drop VDD / VSS          1.14% / 1.13%       1.14% / 1.13%
Power                          195.9 mW            196.0 mW
=============================  ==================  ==================
