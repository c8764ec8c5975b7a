.. ============================================================================
.. signoff_csu_top_11.rst : release sign-off of the top, base revision
.. ============================================================================

Run signoff_csu_top_11: the top of run csu_top_route_10, released
=================================================================

Run csu_top_route_10 laid the top out again from the same floorplan as run
08, with the repair on routed wires now keeping the don't-use list
(commit 4abe8ff): it holds no HB delay cell, and the flat timing check,
which missed setup at SS by 1.4 ps on run 08, passes. Its stage report
read setup +10.3 ps at SS and hold +3.5 ps at FF, the strip 40.3 ps
(inputs) and 93.7 ps (outputs) at SS, and the slices' registers 5.5 ps (SS)
and 13.9 ps (FF) after the top's.

The figures moved with the strips and the new outline, so the record was
written first by a run of the checks that give them, and the release run
compared them:

.. code-block:: text

  signoff run signoff/csu_top.toml -j 7 --only bench,placement,size,routing,power,slack,exceptions,constrained --record
  signoff run signoff/csu_top.toml -j 7 --release

  PASS  levels       1 of 1 items passed
  PASS  record       17 of 17 items passed
  SIGNOFF PASS csu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  figures: ... die_area_um2=1.4227e+05 cell_area_um2=1765.3 wire_length_um=2.7683e+05
    power_mw=195.94 setup_slack_ns=0.008552 hold_slack_ns=0.004687

The run followed the slice's passing run (signoff_csu_slice_12), so the
levels check found the slice's GDS judged, and the power and drop checks
loaded each slice with the 40.95 mW of its own run:

.. code-block:: text

  drop/VDD 1.1411 % (at most 2.2), 7.99 mV at u_slice1 (303.762, 286.183)
  drop/VSS 1.1274 % (at most 2.2), 7.89 mV at u_slice0 (97.254, 285.543)
  drc: the deck ran on 296 of the die's 1476 windows

A first attempt at this run with ``--release --record`` together was
refused by sign-off (a release compares with a record written in a run of
its own), and an earlier plain run of this layout was stopped unfinished
when the release runs were started.

Figures
-------

=============================  ==================  ==================
Figure                         Run 05              Run 11
=============================  ==================  ==================
Die                            398.1 x 348.12 um   401.016 x 354.78 um
Setup SS                       +43.1 ps            +8.6 ps
Hold FF                        +4.3 ps             +4.7 ps
Static drop VDD / VSS          3.76% / 3.13%       1.14% / 1.13%
Port buffers, parasitics       tool rows           pass
Slew at the slice outputs      363 ps (limit 320)  pass
Clock at the top's registers   \-                  427.8 / 322.5 /
(SS / TT / FF)                                     262.7 ps
=============================  ==================  ==================

Setup at SS fell from +43.1 ps to +8.6 ps because every scheduler path now
crosses a port strip, and the worst is the ``call_ready`` decode, which
crosses it twice (CSU Specification, section 9.3). The own checks on this
layout passed: targets (drop sum 1.516% against 3%, slice at 53.7%, strips
2.52 um with no fault), flat timing (243 items, worst setup +0.2 ps at SS),
scan shift (20 chains) and the four-state reset check.
