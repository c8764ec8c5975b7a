.. ============================================================================
.. signoff_csu_slice_10.rst : full sign-off of the call slice
.. ============================================================================

==========================================
Run signoff_csu_slice_10: slice signed off
==========================================

The slice of run csu_slice_fix_09 (the routed layout of the flow on the
current RTL, closed by the scripted ECO and handed off) was signed off whole:

::

  signoff run signoff/csu_slice.toml -j 8 --record --out build/signoff/csu_slice

The run was made on commit 4735600's sources (RTL unchanged since commit
09b2474) and took 25 minutes on eight cores beside other runs.

1. Verdict
==========

::

  SIGNOFF PASS csu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  figures: bench_call_interval_cycles=7 bench_first_issue_cycles=9 synth_cells=33441 die_area_um2=24915
           core_area_um2=24568 cell_area_um2=6507.4 wire_length_um=6.7155e+05 power_mw=41.034
           period_ns=1.25 setup_slack_ns=0.005987 hold_slack_ns=0.002884 timed_endpoints=33134

The record check wrote its figures to ``runs/signoff.csv`` in this run, as the
first recorded run of the level, and so compared nothing.

2. The two runs before it
=========================

The first full run (on run 08's layout, before the ECO) failed in six
checks. The table below gives each and what closed it.

==============  ===============================================  ==========================================
Check           Failure                                          Fix
==============  ===============================================  ==========================================
bench and all   the bench did not build: no model for the        the record bank's model listed in the
that simulate   top's record bank ``fakeram_256x128``            slice's configuration (commit c2a85e3)
structure       29 unread inputs                                 listed with their reason: byte address
                                                                 bits 1:0, write data above bit 4
sdc             ``call_ready`` output delay 475 ps against the   a ``call_ready`` budget entry with its
                slice's 515 ps budget entry                      reason, before the ``call_*`` entry
electrical      10 slew misses on the ``scan_en`` tree, and      scripted ECO of run csu_slice_fix_09
                ``call_data[41]`` with no port buffer
clocks          56 port registers 78 ps from the mean (62.5      scripted ECO of run csu_slice_fix_09
                allowed) at SS
record          no row in ``runs/signoff.csv``                   this run, with ``--record``
==============  ===============================================  ==========================================

The gate-level runs then failed in cycle 1 from random starts, because the
testbench's scoreboard and the model's own consistency errors started before
the power-up reset had acted. Both now start after it (commits 38c4b7d and
3885c94), and gatesim passed 18 of 18.

3. Notes that the run printed
=============================

* Paths through the SRAMs are estimates, because their timing views are
  typical only.
* The DRC deck ran on 52 of the die's 260 windows. 31,575 markers lie in 11
  rules that stock blocks break too and are not judged.
* ASAP7 has no LVS deck. The GDS's metal and vias were traced to the cells'
  pins, and the SRAMs were taken as their LEF pins.
* Setup has 6.0 ps and hold 2.9 ps left at sign-off.

4. Repeat on the frozen RTL
===========================

The unit assertions were then taken out of the RTL (commit 6ddb099), which
left the synthesized slice byte for byte as it was, and the whole sign-off
was repeated on commit 8840bb7's sources with the same layout, so that the
top's levels check finds a pass on the RTL it reads:

::

  SIGNOFF PASS csu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  record       16 of 16 items passed, 0 s
  PASS  mutants      2 of 2 items passed, 1237 s
  PASS  gatesim      18 of 18 items passed, 1139 s
