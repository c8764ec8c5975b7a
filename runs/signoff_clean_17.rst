.. ============================================================================
.. signoff_clean_17.rst : make signoff from a clean clone, release runs
.. ============================================================================

Run signoff_clean_17: both revisions from a clean clone
=======================================================

A fresh clone of commit d6ee01e, with an empty ``build/`` folder, ran the
whole sign-off target with each level's sign-off as a release run:

.. code-block:: text

  make -j4 signoff SIGNOFF_FLAGS=--release

It synthesized both levels and revision 2's slice, laid out the slice and
its closure stage, the top on the slice's views, made the frame reserve ECO
on the routed base slice and merged revision 2's top, signed off the four
configurations, each level after its slice, and ran the own checks of
each revision. It started at 04:14 and ended at 07:31 by the machine's clock (3 h 17
min), beside other runs on the same cores (the make ran at a lower
priority).

.. code-block:: text

  SIGNOFF PASS csu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS csu_slice_reserve: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS csu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS csu_top_reserve: 31 passed; not applicable: antenna, rebuilt, faults
  check_targets: all passed                        (both revisions)
  flat_timing: csu_top slow, all passed            (and typical, fast; both revisions)
  SCAN PASS: 4 chains, 3723 shift cycles           (slice; both revisions)
  SCAN PASS: 20 chains, 3723 shift cycles          (top; both revisions)
  XPROP PASS: no unknown control output in 200 cycles after reset   (both revisions)
  rc 0

Every report was a release run (``"release": true``). The figures equal
those of the runs made in turn in the work cache: setup and hold, drop and
cell area of all four configurations are the same to the last digit, and
the layouts are the same. The DEF and netlist of all four levels (the
slice of run csu_slice_fix_11, the ECO slice of run csu_slice_reserve_15,
the top of run csu_top_route_10 and revision 2's top) are byte for byte
those of the work cache. Their GDS files differ only in the time stamps of
the library and structure records (258, 259, 282 and 283 records); every
other record is equal (a record-by-record comparison of the four pairs).

=====================  =======================  ========  ========  =============
Configuration          Verdict (release)        Setup SS  Hold      Drop (worst)
=====================  =======================  ========  ========  =============
``csu_slice``          SIGNOFF PASS, 29 checks  +6.4 ps   +7.6 ps   0.37%
``csu_top``            SIGNOFF PASS, 30 checks  +8.6 ps   +4.7 ps   1.14%
``csu_slice_reserve``  SIGNOFF PASS, 30 checks  +3.4 ps   +7.7 ps   0.38%
``csu_top_reserve``    SIGNOFF PASS, 31 checks  +9.5 ps   +4.5 ps   1.14%
=====================  =======================  ========  ========  =============

The commits after d6ee01e change records, documents and comments only (the acceptance rule in the comment
at the head of ``flow/scripts/call_sizing.tcl`` was restated to match its code).
