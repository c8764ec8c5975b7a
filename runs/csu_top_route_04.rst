.. ============================================================================
.. csu_top_route_04.rst : routed top with bank clocks, port buffers, SS lead
.. ============================================================================

=====================================================================
Run csu_top_route_04: bank clocks, port buffers, lead set at SS
=====================================================================

This run repeats run csu_top_route_03 on the same netlist and slice views,
with the fixes recorded there and four more found on the way. It was
rebuilt five times, each time from the stage that changed, with
``make -f tools/pnr_top.mk top-clear-floorplan`` (or ``top-clear-cts``),
``top-final`` and ``top-handoff``. Each pass was timed by ``top-timing
STAGE=6_final``, and sign-off's slack was read on it. The last pass was
also checked with ``top-ir``, ``top-picture STAGE=6_final``
(``csu_top_route_04.png``) and the sign-off run of run csu_top_route_03.

1. Passes
=========

The table below gives each pass and what sign-off read on it.

====  ==================================================  ============  ===========  ==========================
Pass  Change                                              Setup SS      Hold         Other items
====  ==================================================  ============  ===========  ==========================
A     M7 pair every 5.4 um, shared bump rows, BUFx12 on   +3.3 ps       +9.7 ps      clocks pass, 2,940 ports
      the leaf that takes a bank, lead 22 ps at FF                                    without a buffer
B     A buffer at every fill, register, reset and scan    -7.4 ps       +12.5 ps     clocks fail, 79 ps at TT
      port of the west edge                                                           where two banks shared a
                                                                                      leaf, 2,916 ports
C     Each bank on a BUFx8 of its own beside it, lead 18  -6.6 ps       +13.4 ps     clocks pass, 2,916 ports
      ps at FF
D     Lead 10 ps at SS, last chain buffer BUFx4 or        +38.4 ps      +6.9 ps      as C
      larger
E     Output ports keep nets of their own names, and      +40.3 ps      +4.7 ps      see section 3
      each stitched scan output gets a kept buffer
====  ==================================================  ============  ===========  ==========================

The worst setup end of every pass is a call input of slice 1
(``call_data_q1[60]``), and the worst hold end of passes D and E a call
input of slice 2 (``call_data_q2[251]``) at FF. Set at FF, the clock lead had come out
about three times as large at SS, mostly because the last chain buffer was
a BUFx3 or BUFx6f, chosen to meet the FF aim within a few ps, and a weak
buffer slows far more at SS than at FF. Set at SS, with the last buffer a
BUFx4 or larger, the chain came out as two buffers, the last a BUFx12.

Port buffers are made when the floorplan is made and kept from repair,
because repair had given only some ports one. In pass D an output port
was moved onto the buffer's new net, and the netlist then drove it through
an ``assign`` from a net named otherwise than in the parasitics, which the
flat timing check of the top refused. The same held for the top's scan
outputs, which the stitching had moved onto the last flop's net. From pass
E on, every port keeps a net of its own name, each stitched scan output is
driven by a kept BUFx4, and the final netlist has no ``assign``.

2. Power
========

Each rail is fed from 16 um bumps every 50 um along its M9 straps, which
stand 50 um apart, so each rail has a bump on a 50 x 50 um grid (56 a rail
on this die). Both rails share the rows, so that a VDD and a VSS bump stand
25 um apart along a row. The grid puts every point of the die within 35 um
of a bump of each rail, and it used 1.9% of the 2.2% allowed at this level,
which leaves little room for a coarser array without a heavier mesh. Each
bump is given as three points 6 um apart on the 1.6 um strap under it, so
that the feed stays within the pad. The bump points are the supply sources
of the sign-off configuration. The drop analysis (``top-ir``, TT, 260 mW in
all) read:

::

  Worstcase IR drop: 1.11e-02 V
  Percentage drop  : 1.77 %          (VDD)
  Worstcase IR drop: 1.18e-02 V
  Percentage drop  : 1.87 %          (VSS)

The percentage is of 0.63 V, the SS supply written into the bump files,
which is the stricter reading. At the TT supply of 0.7 V it would be 1.6%
and 1.7%.

3. Results
==========

Global routing of pass E left 4 gcell edges over their adjusted capacity,
all with free tracks, so no edge is over its real capacity, and repair
there ended at -2.4 ps of setup on 2 call inputs of slice 1, whose nets are
kept from repair. Detailed routing
ended with no marker. The table below sets the last pass beside run
csu_top_route_03 (``top-timing``, extracted).

=============================  ================  ================
Figure                         route_03          route_04 (E)
=============================  ================  ================
WNS / TNS at SS (ps)           +24.9 / 0         +35.0 / 0
Worst hold SS / FF (ps)        +14.2 / +4.2      +16.9 / +5.7
Call inputs, setup SS (ps)     +24.9             +35.0
Issue outputs, hold FF (ps)    +26.7             +41.1
Slices' registers after top's  -31.6 / -10.7     +11.4 / +16.6
(SS / FF, ps)
Cells with taps                16,282            16,058
Cell and tap area (um2)        1,444             1,433
Utilization                    77.0%             77.0%
SLVT share of cells            3.8%              3.4%
Worst drop VDD / VSS           1.96% / 4.36%     1.77% / 1.87%
Router markers                 0                 0
=============================  ================  ================

The record bank inputs keep +18.3 ps of hold at FF over the 50 ps that
their view asks, against the flow's margin of 15 ps, and +173.0 ps of setup
at SS. In pass D the stage report read hold at the call inputs of slice 2
at -0.8 ps at FF, where sign-off read +6.9 ps, so the stage report is not
the judge at that margin. The
project's floorplan check on the final DEF passed all 13 lines, among them
``slice_channels north 11.99 um, south 11.99 um (at most 12)`` and
``monitor_keepout 25 x 25 um at (265.4, 174.1): present, 0 instances
inside``. The merged GDS holds ``csu_top`` with its four ``csu_slice``
instances and the slice's own layout under them.

Sign-off reported:

::

  PASS  placement    4 of 4 items passed, 21 s
  PASS  grid         7 of 7 items passed, 79 s
  FAIL  electrical   10 of 13 items passed, 86 s
          fail slew/func/SS: 24 pins over; worst u_slice0/frame_data[159] 0.3634 ns (at most 0.32)
          fail slew/shift/SS: 24 pins over; worst u_slice0/frame_data[159] 0.3634 ns (at most 0.32)
          fail port_buffers: 2916 ports meet logic with no buffer or pad between:
               call_data_q0[0], call_data_q0[100], ... and 2911 more
  PASS  slack        36 of 36 items passed, 89 s
  PASS  macros       11 of 11 items passed, 112 s
  PASS  clocks       16 of 16 items passed, 376 s
  figures: setup_slack_ns=0.04032 hold_slack_ns=0.004728
  SIGNOFF FAIL csu_top (not signed off): 5 passed; failed: electrical

4. Open items
=============

* The slice's view gives ``frame_data[159]``, ``[15]`` and ``[16]`` of every
  slice up to 363 ps of slew into the 10 fF port load, against its own
  limit of 320 ps. This is for the slice's output buffers.
* Sign-off's port buffer item counts the 2,916 scheduler ports as joined to
  logic, because it takes the slice pin for logic. The ports lie on the
  slice pins at the die edge, where no buffer fits, and the slice buffers
  its own ports.
* The call inputs bind both setup at SS and hold at FF, with about 45 ps
  between the two. Their input delay counts from one register of the top,
  so no common clock path is credited and the 5% derate falls on both whole
  clock paths (about 400 and 180 ps at SS). That takes most of the 40 ps
  that the slice's budgets add to the top's.
* Routing, antennas, DRC, LVS, power and IR drop were not run in sign-off,
  nor flat timing across both levels. The drop above is the flow's own
  estimate at the default activity, and paths through the record banks
  rest on their typical view.
