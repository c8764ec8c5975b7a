.. ============================================================================
.. csu_top_route_03.rst : top clock tree, first route and first sign-off
.. ============================================================================

=======================================================
Run csu_top_route_03: clock tree, route and sign-off
=======================================================

The placement of run csu_top_place_02 was taken through the clock tree,
repair, global and detailed routing, repair on extracted wires, fill and
the GDS merge with ``make -f tools/pnr_top.mk top-final``, and handed off
with ``top-handoff``. The slice was handed off again while this run went
on, so the run was repeated from the floorplan on the new slice views, and
the figures below are from that pass. Timing was read with ``top-timing
STAGE=6_final`` (extracted, SS and FF), and sign-off was run as

::

  signoff run signoff/csu_top.toml --only slack,electrical,clocks,placement,macros,grid \
    --out build/signoff/csu_top.partial -j 8

1. Clocking of the slices
=========================

Each slice's registers must be clocked with the top's own, so the top's
tree reaches each slice's ``clk`` pin early by the slice's insertion delay.
The slice's views give that delay only as a range (``min_clock_tree_path``
and ``max_clock_tree_path``), while the port budgets count from the mean
register arrival. The mean was therefore read on the routed slice with its
extracted wires, one corner a session and without the port driver, as its
views were written (``top-slice-latency``). The table below gives both.

==========  ===============  ==================================  ==================
Corner      Mean arrival     View's clock tree path (min, max)   Slice cells' power
==========  ===============  ==================================  ==================
SS          239.4 ps         207 to 219, 326 to 345 ps           31.3 mW
TT          179.9 ps         154 to 160, 257 to 275 ps           37.9 mW
FF          145.9 ps         123 to 127, 218 to 234 ps           48.9 mW
==========  ===============  ==================================  ==================

The view's ranges are read at zero input slew, rising and falling. The
tree builder builds the register tree of the top's 1,084
flops on ``clk`` with the slices and banks taken off the net. After it, the
hook puts a BUFx12 beside the clock port and one in the middle of the band,
which splits to a BUFx12 1.5 um from each slice pin and to a chain of LVT
buffers ahead of the register tree's root. The chain is made of the slice
tree's own kind of cell, so that it scales with the slice's latency between
corners. Its length, and the size of its last buffer, are set so that the
slices' registers lead the top's by ``SLICE_CLOCK_LEAD_FF`` at FF. The clock lead
was found as follows, on placement estimates:

=====================================================  ============  ===========  ============
Tree                                                   Lead at FF    Call hold    Issue hold
                                                                     FF (ps)      FF (ps)
=====================================================  ============  ===========  ============
Trunk of four buffers, one buffer for two slices       6.1 ps        -16.1        +17.5
One buffer a slice pin, lead aimed at 15 ps            16.5 ps       -1.6         +10.8
One buffer a slice pin, lead aimed at 22 ps            22.6 ps       +4.2         +26.7
=====================================================  ============  ===========  ============

The leads are the tree step's estimates. The hold figures of the last row
are routed and extracted, the others placement estimates. A scheduler input runs straight from
its port to the slice pin, with no room for a hold cell, and its input delay
counts from a register of the top. Its hold check takes the 5% derate on
the whole of both clock paths, since no pessimism is removed for a path
from a port. At level clocks that cost 16 ps at FF. The first tree also
left 128 to 133 ps of slew at the slice pins, where one buffer drove two
pins 45 um away. At SS the chain's lead is larger (55.6 ps on placement
estimates, 31.6 ps routed), because the slice pins' branch is mostly wire,
which slows less from FF to SS than the cells.

The table below gives the clocks of the routed top, at the mean between
early and late.

==========  =============  ======================  ================  ======
Corner      Top registers  Slice pins              Slice registers   Lead
==========  =============  ======================  ================  ======
SS          455.3 ps       183.6 to 185.1 ps       423.7 ps          31.6 ps
FF          279.2 ps       122.0 to 123.2 ps       268.5 ps          10.7 ps
==========  =============  ======================  ================  ======

2. Routing
==========

Global routing ended with 10 gcell edges over their adjusted capacity, all
with free tracks, and its timing read -26.4 ps (13 ends at the call inputs
of slice 1) before detailed routing. Detailed routing, with the repair on
extracted wires after it, ended with no marker.

The first detailed route of the first pass left 2,916 shorts on M5, one at
each scheduler port. A port's pin was 0.384 um deep and reached into the
slice's M5 obstruction. Each port now takes exactly its slice pin's box,
and the router then sees one shape.

3. Results
==========

The table below gives the routed figures of this run (``top-timing``).

===================  =========  =========  =========
Slice pins           Setup SS   Hold SS    Hold FF
===================  =========  =========  =========
``rec_req_``         +322.8     +224.8     +119.6
``rec_rsp_``         +679.1     +202.2     +83.2
``csr_``             +731.4     +195.8     +91.0
``call_``            +24.9      +14.2      +4.2
``ret_``             +138.9     +119.8     +35.7
``issue_``           +29.9      +56.0      +26.7
``frame_``           +136.1     +63.2      +27.3
===================  =========  =========  =========

Setup at SS is +24.9 ps with no failing end, and hold is +14.2 ps at SS and
+4.2 ps at FF. Sign-off reported:

::

  PASS  placement    4 of 4 items passed, 22 s
  PASS  grid         7 of 7 items passed, 83 s
  FAIL  electrical   10 of 13 items passed, 91 s
          fail slew/func/SS: 24 pins over; worst u_slice0/frame_data[159] 0.3615 ns (at most 0.32)
          fail port_buffers: 2937 ports meet logic with no buffer or pad between
  PASS  slack        36 of 36 items passed, 91 s
  PASS  macros       11 of 11 items passed, 121 s
  FAIL  clocks       14 of 16 items passed, 436 s
          fail slew/func/TT: 69.096 ps (at most 60), u_fill.addr_q[0][8]$_DFFE_PP_/CLK; 8 of 1169 pins over
  figures: setup_slack_ns=0.017208 hold_slack_ns=0.008853

4. Causes and fixes
===================

The clock slew misses are the eight flops on the leaf that also took record
bank 0's clock pin (25 fF) behind a BUFx4. The hook now raises the driver of
each leaf that takes a bank to BUFx12.

The static drop was analysed at TT from the bumps (``top-ir``), with each
bank at 5 mW, each slice at its cells' power plus 20 mW for its SRAMs, and
the top's cells at the default activity (260 mW in all). The table below
gives the worst drop of each rail as a share of 0.63 V. The first line is
this run. The others were tried on the same netlist in work folders of
their own.

==============================================  ========  ========
Grid and bumps                                  VDD       VSS
==============================================  ========  ========
M7 pair every 10.8 um, rails in checkerboard    1.96%     4.36%
M7 pair every 10.8 um, rails in the same rows   1.96%     2.30%
M7 pair every 5.4 um, rails in checkerboard     1.76%     3.23%
M7 pair every 5.4 um, rails in the same rows    1.76%     1.88%
==============================================  ========  ========

In the checkerboard, VSS had rows from 50 to 300 um only, 49 um short of
the die's north and south edges, where the slices draw their current. The
grid now has an M7 pair every 5.4 um and both rails' bumps in the same
rows. The worst points are the slices and the band cells under the north
slices' edge.

The slew misses at the slices' frame outputs and the port buffer item are
not the top's to mend. The slice view gives ``frame_data[159]``, ``[15]``
and ``[16]`` up to 362 ps of slew into the 10 fF port load, against the
view's own limit of 320 ps. Every scheduler port is joined straight to its
slice pin at the die edge, with no room for a buffer, and sign-off counts
the slice pin as logic, although the slice has its own port buffers.

5. Not checked
==============

Routing, antennas, DRC, LVS, power and IR drop were not run in sign-off,
nor flat timing across the levels. The drop figures above are the flow's
own estimate at the default activity. Paths through the record banks rest
on their typical view.
