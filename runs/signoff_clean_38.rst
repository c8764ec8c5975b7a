.. ============================================================================
.. signoff_clean_38.rst : release 1.3's make signoff from a clean clone
.. ============================================================================

Run signoff_clean_38: release 1.3 from a clean clone
====================================================

Release 1.3 mends the register port reset (Design Review, row R54) and lays
the top out again on it (run csu_top_route_37). The run started at 05:08 by
the machine's clock on 23 December 2026, in a fresh clone of main at commit
114873c beside the project's lock, with an empty ``build/`` folder:

.. code-block:: text

  make -k -j4 signoff SIGNOFF_FLAGS=--release

Its top's DEF is byte for byte that of the work tree's build of run
csu_top_route_37. The records were renewed in runs of their own on the
clone's build while the clone ran (``signoff run CONFIG --only
CHECK,record --record`` from a second work tree whose ``build/`` pointed
at it; routing for the tops' wire length, exceptions for their excepted
endpoints) and pulled into the clone. The commits pulled change records
and documents only.

What happened
-------------

* The three slices' release runs passed inside the make.
* The base top's release run was stopped by the machine's out-of-memory
  killer at about 05:47, while three routing record runs went beside the three
  slices' sign-offs. It was run again alone in the same clone after the
  make, with the make's own command (``signoff run signoff/csu_top.toml -j
  8 --release``), from 06:21.
* The release runs of the tops of revisions 2 and 3 failed inside the make
  on their record alone: the excepted endpoints read 750 against the 748
  recorded (the wire length had been renewed and pulled before). Both were
  run again in the same clone, with the make's commands, from 07:02, after
  the record runs for that figure.
* The make stopped before the own checks of each revision and the channel
  tables, since their targets follow the tops' sign-offs. They were run in
  the same clone after the tops' release runs, with the make's targets
  (``make targets scan-sim flat-timing xprop`` and the same for
  ``-reserve`` and ``-reserve8``, then ``make channel-table
  channel-table-reserve channel-table-reserve8``).

Which two endpoints the new netlist adds under an exception was not
traced.

Result
------

.. code-block:: text

  SIGNOFF PASS csu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS csu_slice_reserve: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS csu_slice_reserve8: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS csu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS csu_top_reserve: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS csu_top_reserve8: 31 passed; not applicable: antenna, rebuilt, faults

The first three lines come from the make, the last three from the runs
after it. The failed record items of the tops' runs inside the make:

.. code-block:: text

  FAIL  record       16 of 17 items passed, 0 s
          fail excepted_endpoints: 750, recorded as 748 (within 0.02)

=====================  ==============  ==============  ==============  ==============  ==============  ==============
Figure                 Slice, base     Top, base       Slice, rev. 2   Top, rev. 2     Slice, rev. 3   Top, rev. 3
=====================  ==============  ==============  ==============  ==============  ==============  ==============
Setup SS               +3.1 ps         +68.9 ps        +3.1 ps         +68.9 ps        +3.1 ps         +68.9 ps
Hold FF                +4.3 ps         +6.8 ps         +4.1 ps         +6.8 ps         +4.1 ps         +6.8 ps
Drop VDD / VSS         0.29% / 0.29%   1.15% / 1.13%   0.29% / 0.29%   1.15% / 1.13%   0.29% / 0.29%   1.15% / 1.13%
Placed cells           45,609          15,987          45,706          15,987          45,706          15,987
Power                  41.09 mW        196.59 mW       41.09 mW        196.6 mW        41.09 mW        196.6 mW
=====================  ==============  ==============  ==============  ==============  ==============  ==============

Against release 1.2 (run signoff_clean_35) the slices' figures are the
same, and the top's setup is 1.7 ps and its hold 2.5 ps thinner. The top's
worst hold at FF is on the fill inputs:

.. code-block:: text

  Startpoint: fill_data[65] (input port clocked by clk)
  Endpoint: u_fill.data_q[1][65]$_DFFE_PP_
                                          0.0068   slack (MET)
  min_period/func/SS 0.003651 ns (at least 0), u_slice0/clk     (csu_top_reserve8)

The own checks, run in the clone after the tops' release runs, passed in
all three revisions:

.. code-block:: text

  check_targets: all passed      (base, revision 2, revision 3)
  PASS  ir_drop/total                1.438% (slice and top added; at most 3.0%)
  PASS  csu_top/spare_kinds          33 clusters, 699 cells (0 used by a metal-only change), ties, pins and kinds: 0 faults
  SCAN PASS: 4 chains, 3749 shift cycles     (slice)
  SCAN PASS: 20 chains, 3749 shift cycles    (top)
  flat_timing: csu_top slow, all passed      (worst setup +11.4 ps base, +12.6 ps revisions 2 and 3)
  flat_timing: csu_top fast, all passed      (worst hold +18.7 ps base, +19.5 ps revisions 2 and 3)
  XPROP PASS: no unknown control output in 200 cycles after reset
  PASS call/through      +3.1     +11.4   +8.3  call_data_q1[4] -> call_ready_q1     (base)
  PASS call/through      +3.1     +12.6   +9.5  call_data_q1[4] -> call_ready_q1     (revisions 2 and 3)
  channel_table: 0 rows where the slice reads over 10 ps better than the top, 7 where its budget covers over 10 ps more than the top takes

``call_ready``'s feedthrough in revisions 2 and 3 stands 0.5 ps inside the
channel table's 10 ps tolerance. ``make monitor-drop`` on this top read the
same figures as on release 1.2's (integration notes, section 3.5), with 817
cells within 1 um of the hole. ``make handoff`` ran on the clone's build
after the own checks.
