.. ============================================================================
.. csu_slice_route_06.rst : routed slice repaired on extraction, first sign-off
.. ============================================================================

==============================================================
Run csu_slice_route_06: repair on extraction, first sign-off
==============================================================

This run took the global route of run csu_slice_route_05 through detailed
routing again, with the repair on extracted wires after it, then fill, the
final report and the GDS (``make -f tools/pnr.mk slice-final``). Timing was
read by ``make -f tools/pnr.mk slice-timing STAGE=6_final``, by then with
the extracted parasitics read from SPEF, and the timing part of sign-off was run
on the final DEF:

::

  signoff run signoff/csu_slice.toml --only slack,electrical,clocks \
    --out build/signoff/csu_slice.timing -j 8

1. Results
==========

Detailed routing ended with no marker. The repair on extracted wires found
no end that missed hold and padded 1,125 that met it by less than 8 ps,
with 381 hold buffers and 426 resized cells, and the reroute ended clean.
The table below gives the figures of the final layout.

===============================  ======================
Figure                           Value
===============================  ======================
WNS / TNS at SS (ps)             +14.9 / 0
Worst hold SS / FF (ps)          +25.2 / +10.6
Router markers                   0
Cells (with taps)                46,186
Cell area (um2)                  6,299
Utilization                      53.9%
LVT / RVT / SLVT cells           14,025 / 28,209 / 3,952
SLVT share                       8.6%
RVT or SLVT flops, clock cells   0
Mean register clock arrival, SS  227.2 ps
Port registers' arrival, SS      216.2 to 285.6 ps
===============================  ======================

2. Sign-off
===========

Sign-off reported these lines:

::

  FAIL  electrical   12 of 13 items passed, 265 s
          fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[3]
  PASS  slack        36 of 36 items passed, 266 s
  FAIL  clocks       8 of 10 items passed, 1021 s
          fail slew/func/TT: 74.112 ps (at most 60), u_stack.check_hot_q[3]$_SDFF_PP0_/CLK; 71 of 7429 pins over
          fail slew/shift/TT: 74.112 ps (at most 60), u_stack.check_hot_q[3]$_SDFF_PP0_/CLK; 71 of 7429 pins over
  figures: period_ns=1.25 setup_slack_ns=0.044142 hold_slack_ns=0.008939

Setup and hold pass in both modes at every corner. The port skew items of
the clock check pass.

3. Causes and fixes
===================

The scan chains are stitched after port buffering, and the stitch moved
each scan output port onto its last flop's output net. Later repairs put
buffers on three of the four. The stitch now puts a BUFx4 at every scan
output.

The tree's leaves drove up to 32 flops and aimed at 50 ps of slew at SS,
which the tree builder estimated as met within 94 ps. On extracted wires
the worst clock pin read 90 ps at SS and 75 ps at the typical corner, and
91 clock pins were over 60 ps there by the project's own count. The tree
now has leaves of at most 20 sinks and aims at 30 ps, which the tree
builder estimates at 57 ps at SS on the same placement.

4. Not checked
==============

Sign-off was run for slack, electrical and clocks only. Routing, DRC, LVS,
antennas, power and IR drop were not run here.
