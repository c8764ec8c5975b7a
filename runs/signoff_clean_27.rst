.. ============================================================================
.. signoff_clean_27.rst : release 1.1's second make signoff from a clean clone
.. ============================================================================

Run signoff_clean_27: release 1.1 from a clean clone
====================================================

A fresh clone of commit c68fd25, with an empty ``build/`` folder, ran

.. code-block:: text

  make -j4 signoff SIGNOFF_FLAGS=--release

from 19:47 by the machine's clock. The slice's record had been renewed in a
whole run of its own before the clone was made (commit 9eac51a); the
records of the base top (commit f0a30ca), revision 2's slice (de40bae) and
revision 2's top (c17f5b5) were renewed in runs of their own on the same
layouts while the clone built, and pulled into it at 19:50, 20:36 and 20:57.
The base top's and revision 2's top's release runs started after their
pulls; revision 2's slice's release run had started at 20:28, and its
record check, which ran at its end, passed on the pulled record. Those
commits and the ones between them change ``runs/signoff.csv``, documents
and run records only.

The run synthesized both levels and revision 2's slice, laid out the slice
and its closure stage, the top on the slice's views, made revision 2's ECO
and merged revision 2's top. Its layouts are byte for byte those of the
work cache of runs csu_slice_route_25 and csu_top_route_26 (the slice's,
the top's and revision 2's slice's DEF compared). It then signed off the
four configurations as release runs:

.. code-block:: text

  SIGNOFF PASS csu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS csu_slice_reserve: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS csu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS csu_top_reserve: 31 passed; not applicable: antenna, rebuilt, faults

=====================  ==================  ==================  ==================  ==================
Figure                 Slice, base         Top, base           Slice, revision 2   Top, revision 2
=====================  ==================  ==================  ==================  ==================
Setup SS               +12.1 ps            +59.8 ps            +13.7 ps            +59.8 ps
Hold (FF)              +6.3 ps             +9.3 ps             +6.2 ps             +9.1 ps
Static drop VDD / VSS  0.29% / 0.40%       1.14% / 1.13%       0.29% / 0.40%       1.15% / 1.13%
Placed cells           44,843              14,811              44,959              14,811
Power (TT, workload)   41.08 mW            196.39 mW           41.09 mW            196.42 mW
=====================  ==================  ==================  ==================  ==================

Excerpts:

.. code-block:: text

  PASS  drop/VSS: 0.39843 % (at most 0.8), 2.79 mV at clkbuf_leaf_0_clk (72.252, 59.4)      (csu_slice)
  PASS  drop/VDD: 1.1449 % (at most 2.2), 8.01 mV at u_slice1 (303.762, 286.183)           (csu_top)
  PASS  csu_top/keepout_wires        shapes in the keep-out on M1-M7: 0; in the corridor on M6: 0; unobstructed: none (271005 signal shapes read)
  PASS  csu_top/keepout_lef          csu_top.lef: M8 pins over the keep-out VDD 3, VSS 3; faults 0
  PASS  ir_drop/total                1.543% (slice and top added; at most 3.0%)
  check_targets: all passed
  PASS  setup/q3/call/in                   +4.0 ps  call_data_q3[1] -> call_ready_q3
  PASS  hold/q1/call/in                   +19.6 ps  call_data_q1[4] -> call_ready_q1
  flat_timing: csu_top slow, all passed
  flat_timing: csu_top typical, all passed
  flat_timing: csu_top fast, all passed

Revision 2's ECO: 159 cells added, 43 removed, 0 moved, one base cell
resized (sign-off's frozen table and goals).

The own checks of both revisions then passed: the targets check (all items,
both revisions), the scan shift simulation (``SCAN PASS: 4 chains`` on the
slice and ``SCAN PASS: 20 chains`` on the top, in both revisions), flat
timing at SS, TT and FF (revision 2: worst setup +3.8 ps on the same
feedthrough), the four-state reset check (``XPROP PASS: no unknown control
output in 200 cycles after reset``, both revisions) and the channel
tables:

.. code-block:: text

  OVER call/reg      +18.6     +89.3  +70.7  call_data_q1[46] -> u_slice1/u_intake.ready_q$_SDFF_PP0_/D
  PASS call/through  +13.7      +4.0   -9.7  call_data_q3[1] -> call_ready_q3
  OVER ret/in       +170.9    +188.5  +17.6
  OVER ret/out      +350.2    +385.8  +35.6
  OVER issue/in     +139.7    +183.4  +43.7
  OVER issue/out    +240.2    +267.4  +27.2
  OVER frame/in      +89.5    +120.3  +30.8
  OVER frame/out    +144.7    +174.7  +30.0
  channel_table: 0 rows where the slice reads over 10 ps better than the top, 7 where its budget covers over 10 ps more than the top takes

Revision 2's table is the same within 1.6 ps (``call/through`` +13.7
against +3.8 ps, -9.9). The make ended without error at 23:10, 3 h 22 min
after it started, under the load of the record runs beside it. The views
of both revisions were then written from the clone's build by ``make
handoff-base`` (22:23, after the base revision's checks) and ``make
handoff-reserve`` (23:11), the two halves of ``make handoff``.
