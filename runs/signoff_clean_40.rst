.. ============================================================================
.. signoff_clean_40.rst : release 1.4's make signoff from a clean clone
.. ============================================================================

Run signoff_clean_40: release 1.4 from a clean clone
====================================================

Release 1.4 holds the register port's request low while the reset pin's
copy on ``clk`` is low (Design Review, row R56) and lays the top out again
on it (run csu_top_route_39). The run started at 13:11 by the machine's
clock on 23 December 2026, in a fresh clone of main at commit 37df2b4 with
an empty ``build/`` folder, after the records of the three tops had been
committed. Nothing was changed in the clone and nothing else ran on the
machine until it ended, 93.5 minutes later, with exit status 0:

.. code-block:: text

  make -k -j4 signoff SIGNOFF_FLAGS=--release

Its top's DEF is byte for byte that of the work build of run
csu_top_route_39, and the slices' DEFs those of release 1.3's release run.

Result
------

.. code-block:: text

  SIGNOFF PASS csu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS csu_slice_reserve: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS csu_slice_reserve8: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS csu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS csu_top_reserve: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS csu_top_reserve8: 31 passed; not applicable: antenna, rebuilt, faults
  check_targets: all passed                          (three revisions)
  PASS  ir_drop/total                1.438% (slice and top added; at most 3.0%)
  PASS  csu_top/spare_kinds          35 clusters, 731 cells (0 used by a metal-only change), ties, pins and kinds: 0 faults
  SCAN PASS: 4 chains, 3749 shift cycles             (slice, three revisions)
  SCAN PASS: 20 chains, 3749 shift cycles            (top, three revisions)
  flat_timing: csu_top slow, all passed              (typical and fast too, three revisions)
  XPROP PASS: no unknown control output in 200 cycles after reset
  PASS call/through      +3.1     +11.7   +8.6  call_data_q3[4] -> call_ready_q3
  OVER call/through      +3.1     +15.8  +12.7  call_data_q3[4] -> call_ready_q3   (revisions 2 and 3)
  channel_table: 0 rows where the slice reads over 10 ps better than the top   (three revisions)

Every record check passed on the records committed before the run.

=====================  ==============  ==============  ==============  ==============  ==============  ==============
Figure                 Slice, base     Top, base       Slice, rev. 2   Top, rev. 2     Slice, rev. 3   Top, rev. 3
=====================  ==============  ==============  ==============  ==============  ==============  ==============
Setup SS               +3.1 ps         +67.7 ps        +3.1 ps         +67.7 ps        +3.1 ps         +67.7 ps
Hold FF                +4.3 ps         +12.7 ps        +4.1 ps         +12.5 ps        +4.1 ps         +12.5 ps
Drop VDD / VSS         0.29% / 0.29%   1.15% / 1.13%   0.29% / 0.29%   1.15% / 1.13%   0.29% / 0.29%   1.15% / 1.13%
Placed cells           45,609          15,952          45,706          15,952          45,706          15,952
Power                  41.09 mW        196.53 mW       41.09 mW        196.54 mW       41.09 mW        196.54 mW
Flat setup / hold      \-              +11.7 / +19.3   \-              +15.8 / +17.8   \-              +15.8 / +18.8
=====================  ==============  ==============  ==============  ==============  ==============  ==============

Against release 1.3 (run signoff_clean_38) the slices' figures are the
same, the top's setup is 1.2 ps thinner and its hold 5.9 ps wider. The
top's worst hold at FF is now on a call input strip:

.. code-block:: text

  hold/func/FF 0.012742 ns (at least 0), call_data_q3[233] to u_slice3/call_data[233]
  min_period/func/SS 0.003651 ns (at least 0), u_slice0/clk     (csu_top_reserve8)

``call_ready``'s feedthrough in revisions 2 and 3 is over-covered by 12.7
ps, which the channel table marks but does not fail; why the top reads it
4.1 ps better there than in the base revision was not traced. After the
make, ``make monitor-drop`` read 2.07 / 2.23 mV on the M8 straps over the
hole and 1.67 / 2.96 mV at its edge with a 2 mW monitor (947 cells within
1 um of the hole), and ``make handoff`` wrote the views, both in the
clone.
