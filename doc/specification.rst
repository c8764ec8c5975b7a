.. =============================================================================
.. specification.rst : design, floorplan and clocking of the CSU
.. =============================================================================

#################
CSU Specification
#################

---------
1. Design
---------

The callable-shader invocation unit (CSU) sits in each shader core between the
four warp schedulers and the call path. It contains four call slices, one for
each scheduler quadrant, and a shared top that holds the shader-table records,
the fill channel and the register port. It is built in ASAP7 for 800 MHz at the
slow corner (SS, 0.63 V, 100 C), with about 139,000 synthesized cells (four
slices of 33,299 and a top of 5,745 in the synthesis of commit a6ba000) and 28
SRAM macros.

A slice takes a call from a warp as seven 256-bit beats. It allocates one of 64
frames for the caller's per-lane words, pushes a level on that warp's
reconvergence stack and splits the 32 lanes into groups of equal callable
index, one group a cycle. Each group fetches its 128-bit shader-table record
from the top and is issued to the scheduler with it. Returns merge into the
warp's stack top in one cycle. When every lane of the level has returned, the
level is popped and the saved frame is streamed back to the scheduler.

Every port, data format, register and cycle-level rule is given in the CSU
Interface Specification. This document covers the structure, the floorplan,
the clocking and the derivation of the sizes, budgets and margins. Figures
marked *(estimate)* rest on the typical-only timing models of the SRAM macros.

--------------------------------------
2. Levels, clocks, resets and modes
--------------------------------------

The unit is built in two levels. The slice is hardened once and placed four
times. The planned sizes below are those of section 6.3, corrected from the
first synthesis.

=====  =============  ========================  =================  ==============================
Level  Module         Instances                 Planned cells      Macros
=====  =============  ========================  =================  ==============================
Slice  ``csu_slice``  ``u_slice0`` to           33,000 each        4 x ``fakeram7_64x256``,
                      ``u_slice3``                                 2 x ``fakeram7_128x64``
Top    ``csu_top``    one                       5,700 of its own   4 x ``fakeram_256x128``
=====  =============  ========================  =================  ==============================

Two clocks and two resets enter the top. The slice sees only ``clk``, its own
``rst_n`` and the scan ports.

=============  ======================================  ==============================================
Signal         Period                                  Use
=============  ======================================  ==============================================
``clk``        1.25 ns (``func``), 10 ns (``shift``)   core clock, all slice and record logic
``reg_clk``    10 ns                                   register port, asynchronous to ``clk``
``rst_n``      --                                      core reset, active low, asynchronous at the
                                                       pin
``reg_rst_n``  --                                      register port reset, active low,
                                                       asynchronous at the pin
=============  ======================================  ==============================================

Each reset pin is sampled as data by a two-flop synchronizer
(``csu_reset_sync``), so every flop, the synchronizers included, is a scan flop
with a synchronous reset. No ASAP7 scan flop has an asynchronous reset. The
core reset reaches each slice through one more flop placed beside it, so the
slice's ``rst_n`` is a synchronous input timed to ``clk`` and the slices follow
the top by one cycle. The register port reset is synchronized on ``reg_clk``,
and that synchronized reset is synchronized again on ``clk`` for the port's
core side. It is the only reset of the register port. The pin is also
synchronized on ``clk`` by a synchronizer of its own (``u_bus_pin_sync``),
whose output holds the port's request to the register bus low, so that the
port presents nothing while ``reg_rst_n`` is low, also after power-up before
``reg_clk`` has run. Every clock
gate's enable is forced on while its domain is in reset, so that gated flops
take the reset. The CSU Interface Specification, section 7, gives what each
reset alone does.

Two modes are signed off. In ``func`` ``scan_en`` is 0. In ``shift``
``scan_en`` is 1, both clocks run at 10 ns, and both reset pins are held
inactive.

------------
3. The slice
------------

3.1 Units
~~~~~~~~~

The slice is built from the units below, each in its own module. Their state is
sized for WARPS = 12.

====================  =====================  ================================================
Unit                  Module                 State
====================  =====================  ================================================
Call intake           ``csu_call_intake``    beat counter, header register, two index buffers
                                             of 512 bits with their call's warp, mask and
                                             frame, frame write register, ``refuse_q``
Frame allocator       ``csu_frame_alloc``    64-bit free map, 64 frame-written bits,
                                             lowest-free select
Frame store           ``csu_frame_store``    4 x 64x256 banks, one port each
Grouper               ``csu_grouper``        remaining-lane mask, group register
Record and issue      ``csu_issue``          6 credits, in-order queue of 6 groups,
                                             response register, 6-entry response skid,
                                             issue register
Reconvergence stack   ``csu_stack``          per-warp depth and top level in flops, 7 levels
                                             a warp in 2 x 128x64 macros, spill buffer,
                                             return register
Lane depth            ``csu_lane_depth``     WARPS x 32 counters of 4 bits
Frame return          ``csu_frame_out``      4-entry pop queue, slot sequencer, 3 output
                                             credits, 3-entry output FIFO
Registers             ``csu_slice_csr``      counters, error status, debug warp
====================  =====================  ================================================

The slice also uses the wrappers ``csu_sram_64x256``, ``csu_sram_128x64`` and
``csu_clock_gate``. The top uses ``csu_sram_256x128``, ``csu_sync`` and
``csu_reset_sync``.

3.2 Call pipeline
~~~~~~~~~~~~~~~~~

An uncontended call moves through the slice and the top as shown below, with
cycle 0 the cycle in which its header is taken.

=====  ==============================================  =================================
Cycle  Slice                                           Top
=====  ==============================================  =================================
0      header registered, lowest free frame allocated
1      index beat 0, stack level pushed, old top to
       the spill buffer
2      index beat 1, buffer ready
3      frame beat 0, grouper forms group 0
4      frame beat 0 written, ``rec_req`` from the      request enters the slice's
       group register                                  two-entry buffer
5      frame beat 1 written                            bank granted, address to the
                                                       SRAM
6      frame beat 2 written                            record read and registered
7      frame beat 3 written, frame-written bit set,    ``rec_rsp`` driven from the
       response registered, next header taken          response register
8      issue register loaded
9      ``issue_valid`` high
=====  ==============================================  =================================

3.3 The two one-cycle loops
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The return merge and the grouper each close on themselves in one cycle, and
both must stay cycle-exact against the reference model.

The merge selects the warp's top level from the 12 sets of top-entry flops (or
the refill data of the previous cycle's pop), ORs in the return mask, compares
the 32-bit result with the call mask, and writes back either the merged level
or the pop with the next level. A return to the same warp in the next cycle
sees the result, and a pop's refill read is issued in the popping cycle and
bypassed into the next merge, so returns never wait for a refill.

The grouper finds the lowest set lane of the remaining mask, selects that
lane's 16-bit index, compares it with all 32 indices, and clears the matching
lanes from the mask. Each index buffer carries its own call's warp, mask and
frame, so a group always issues with its own call's context.

Both loops reach across 512 index bits and 12 warps of stack state, which
placement would pull toward the frame banks. The grouper and the stack's top
entries are therefore held in the centre of the slice by a placement guide
(section 7.1). At placement (run csu_slice_place_03) the grouper's loop has
+89.1 ps and the merge +116.1 ps of setup slack at SS.

The routed loops were timed at SS on each revision's signed-off slice, with
its netlist and sign-off's parasitics (``make loop-paths``,
``scripts/loop_paths.tcl``): the base revision of run signoff_csu_slice_12
and revision 2 of run signoff_csu_slice_reserve_15. Each loop is given
closed on itself (from its registers to its registers) and into its
registers from any start.

=========================  ==========  ==========
Path at SS                 Base        Revision 2
=========================  ==========  ==========
Merge, closed              +780.6 ps   +780.3 ps
Merge, into                +182.7 ps   +177.3 ps
Grouper, closed            +188.1 ps   +188.1 ps
Grouper, into              +13.1 ps    +9.9 ps
=========================  ==========  ==========

The merge's own loop runs from a top entry through the warp select, the OR
of the return mask and the 32-bit compare back to the entry
(``u_stack.g_top[11].entry_q[59]``), and its worst path into the entries is
the push from the intake (``u_intake.push_valid_q``). The grouper's own loop
runs from one remaining-mask flop through the leader find, the index compare
and the mask clear back to the mask (``u_grouper.remaining_q[17]`` to
``remaining_q[7]``). The worst path into the masks starts at
``rec_req_ready``, whose 750 ps input budget includes the grouper's load
decision (section 9.3), so the loop itself keeps its slack.

3.4 Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~~~~~

The rates and depths of the slice follow from the pipeline above.

* **Call interval, 7 cycles.** A call is seven beats, and every beat after a
  taken header is taken at once, so the next header can be taken in cycle 7.
  The rate holds while a frame and an index buffer are free and the spill
  buffer is empty. A buffer is freed when its last group is formed, so two
  buffers keep the rate while calls average no more than seven groups and the
  issue channel is not held off. The workload run measures the interval
  against the limit of 7 (section 12).
* **First issue, 9 cycles.** The first group's ``issue_valid`` is high in
  cycle 9 against the limit of 12, as the workload run measures. The three spare cycles are kept for
  repeater stages on the record path, should the route across the top's band
  not close in one cycle *(estimate)*.
* **Credits, 6.** A group takes a credit when it is formed in cycle N and
  returns it when the issue register is loaded at the end of cycle N+5. The
  five cycles between forming a group and loading the issue register, plus the
  forming cycle, make six, so six credits sustain one group a cycle. The
  in-order queue and the response skid hold six each for the same reason.
* **Frame return, 5 cycles a frame.** A frame leaves as five slots, one a
  cycle. A slot issued in cycle N enters the output FIFO at the end of N+1 and
  leaves at the earliest in N+2, and its credit can be used in N+3, so three
  credits keep one beat a cycle. Returns are taken one a cycle, and the
  four-entry pop queue absorbs bursts of pops until ``ret_ready`` falls.

----------
4. The top
----------

The top holds the record store, the fill path, the register port and the
reset synchronizers. Its only logic on the scheduler channels is one buffer a
port, in the port strips between the die edge and the slices (section 7.2).

==================  =====================  =============================================
Unit                Module                 Notes
==================  =====================  =============================================
Record store        ``csu_record_store``   4 x 256x128 banks, bank = index[1:0],
                                           word = index[9:2], a two-entry request
                                           buffer and a response register per slice
Bank arbiter        ``csu_bank_arbiter``   one a bank, round robin over 4 slices and
                                           the fill
Fill                ``csu_fill``           two-entry buffer, writes through the
                                           arbiters
Register port       ``csu_reg_port``       four-phase handshake, ``csu_sync`` on the
                                           request and acknowledge, held address, data
                                           and read data
Register bus        ``csu_csr_bus``        top registers and the four slice windows
==================  =====================  =============================================

Only the oldest request of a slice is arbitrated and every bank has the same
read latency, so a slice's responses return in request order and need no tag.
A slice sends a request only while it holds a credit, so the response has no
ready. The two-entry buffer lets a slice send one request a cycle, because its
ready comes from a flop and a request that loses arbitration stays in the
buffer.

-----------
5. Memories
-----------

All 28 macros are the platform's abstract SRAMs, each behind a wrapper for its
size. Their Liberty views are typical only, so timing through them carries a
10% derate and every timing figure through them is an estimate. The platform
has no behavioural model for the two ``fakeram7`` sizes, so the project keeps
its own models of all three.

================  ======================  ===============  =====  ====  ============  ==========
Use               Macro                   Size (um)        Words  Bits  Count         Power (mW)
================  ======================  ===============  =====  ====  ============  ==========
Frame banks       ``fakeram7_64x256``     33.25 x 46.80    64     256   4 a slice     4 each
Stack levels      ``fakeram7_128x64``     16.72 x 21.60    128    64    2 a slice     2 each
Record banks      ``fakeram_256x128``     16.72 x 84.00    256    128   4 at the top  5 each
================  ======================  ===============  =====  ====  ============  ==========

Frame bank k holds frame beat k at the frame's number. A stack level is 102
bits across the two stack macros side by side, laid out as shown below. The
first macro holds bits 63:0 and the second bits 101:64.

========  ==============
Bits      Field
========  ==============
31:0      call mask
63:32     returned mask
95:64     return PC
101:96    frame
========  ==============

A warp's top level is held in flops, and levels below it are saved at address
warp x 8 + level, with level 0 the bottom. The stride of 8 holds up to 16
warps, and 17 or 18 warps would need a stride of 7. Record r is in bank r[1:0]
at word r[9:2].

Every macro has its pins on one long edge on M4 and its supply rails on M4
across the macro. Every macro is therefore kept upright (R0 or MY), so that
vertical M5 straps cross the rails and horizontal M4 reaches the pins. Each
macro input needs about 50 ps of hold at every corner *(estimate)*. A slice has
1,202 such inputs (264 on each frame bank and 73 on each stack macro), and the
top has 552.

-------------------------
6. Area, outline and size
-------------------------

6.1 Slice area and outline
~~~~~~~~~~~~~~~~~~~~~~~~~~

The slice's outline is set for 54% utilization after routing, counting cells,
taps and macros over the core. The area after routing is estimated from the
synthesized netlist of WARPS = 12 (33,299 cells, 7,429 flops) as follows, as in
run csu_slice_place_02.

===========================================================  ==========
Item                                                         Area (um2)
===========================================================  ==========
Synthesized cells                                            4,762
Scan swap, DFFHQNx1 to SDFHx1 (0.073 each)                   542
Taps and end caps (about 2,000)                              60
Port buffers and repair at placement (about 4%)              200
Clock tree (about 400 buffers)                               60
Hold cells at the 1,202 SRAM inputs (three BUFx2 each)       263
Setup and hold repair elsewhere (about 8%)                   400
Cells after routing                                          6,287
Macros (4 x 1,556 and 2 x 361)                               6,947
Total                                                        13,234
===========================================================  ==========

This estimate set the first outline, a core of 3,555 sites by 474 rows
(191.97 x 127.98 um). The routed slice of the frozen RTL then came to 13,454
um2 of cells, taps and macros (run signoff_csu_slice_10), 55.0% of that core,
so the outline was derived again from the routed figure. At 54% the core
needs 13,454 / 0.54 = 24,915 um2, which as a 3:2 rectangle is 193.3 x 128.9
um. Rounded to whole sites and rows, the core is 3,582 sites by 477 rows,
193.428 x 128.79 um (24,912 um2). With two rows of margin on each side the
slice is 194.508 x 129.87 um (25,261 um2), inside the outline limit of 25,030
to 25,500 um2. The routed slice of run csu_slice_route_11 fills 53.7% of this
core after its closure stage, and the targets check holds the final slice to
54% within half a point.

6.2 Top outline
~~~~~~~~~~~~~~~

The top's die is computed from the slice's outline. Its width is two slices
and a 12 um channel (2 x 194.508 + 12 = 401.016 um). Its height is two slices,
the band between the rows and a 2.52 um port strip at the north and south
edges (2 x 129.87 + 90 + 2 x 2.52 = 354.78 um, 1,314 rows). The band is 90 um
because the record banks stand upright and are 84.00 um tall, which leaves
3 um above and below them. The strip is derived in section 7.2. The monitor's
25 x 25 um keep-out is centred on the horizontal centreline (354.78 / 2 =
177.39) a third of the width in from the east edge (401.016 - 133.672 =
267.344), at (267.344, 177.39). It covers x 254.844 to 279.844 and y 164.89
to 189.89, inside the band (y 132.39 to 222.39). It is a hole for the core's
process and thermal monitor, which the chip places there. The top has no
cell in it and no wire of its own on M1 to M7, and an M6 corridor leads
from its east edge to the die's east edge (section 7.2).

6.3 Sizing
~~~~~~~~~~

WARPS, the number of resident warps a slice, is the sizing parameter, with an
accepted range of 12 to 18. The stack's top entries and the lane depth
counters scale with it and hold most of the flops. The first full-size
synthesis gave the figures below against the planned 27,000 cells (synthesis
of commit c9e02b9, which set WARPS).

=====  =======  ======
WARPS  Cells    Flops
=====  =======  ======
16     38,486   8,380
12     32,930   7,428
=====  =======  ======

WARPS is 12, the accepted value nearest the plan. The latest synthesis (commit
a6ba000) gives 33,299 cells and 7,429 flops a slice, so the planned size is
corrected to about 33,000 cells a slice. The same synthesis gives the top's
own logic 5,745 cells, below its estimate of 13,000, and the top's planned
size is corrected to about 5,700 cells.

6.4 RTL freeze and outline
~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen at commit 09b2474. Since then ``rtl/`` has changed only by
the removal of the simulation-only unit assertions (commit 6ddb099), after
which the slice synthesizes to a byte-identical netlist. The routed slice
signed off in run signoff_csu_slice_10 has 47,051 placed cells of 6,507 um2
and fills 55.0% of its core (cells, taps and macros as the targets check
counts them; sign-off's 13,454 um2 of cells and macros is 54.8%). The slice's limit holds
the outline at a 3:2 rectangle at 54% of that routed area (section 6.1), and
the slice is laid out again in it:

=====================  =======================================
Item                   Value
=====================  =======================================
Core                   193.428 x 128.79 um (3,582 sites by 477
                       rows), aspect 1.50
Die                    194.508 x 129.87 um (25,261 um2)
Utilization, routed    53.7% after the closure stage (run
                       csu_slice_route_11)
=====================  =======================================

------------
7. Floorplan
------------

7.1 Slice
~~~~~~~~~

The slice's scheduler ports lie on its north edge on M5, with call and frame
toward the west and issue and return toward the east. They are 729 pins (call
258, return 39, issue 173, frame 259), about 0.26 um of the core edge a pin
on average. Each group is packed into its own span, so the pins stand 0.096
um (frame) to 0.333 um (return) apart. The
record, register bus, clock, reset and scan ports lie on the south edge, 227
pins.

Every scheduler output has its port buffer in the four rows under its pin,
taken in turn in pin order, so that the slice drives the top's strip through
a short wire. The buffer is an LVT BUFx4, which drives the pin and the
strip's buffer with at most 22.9 ps of slew at SS (run csu_top_route_22),
and an SLVT BUFx6f on
``call_ready``. The placer had left these buffers beside their drivers, up
to 143 um from the pin, and the outputs then reached the strip with slews of
up to 290 ps. The call inputs' port buffers that drive more than 4 fF are
BUFx4f, because the header's decode hangs on them.

Two frame banks stand stacked in each south corner, flush with the core edges,
with their pins facing the centre. Each stack is 33.25 um wide, so 125.47 um of
the core's width stays free between them. The stack macros sit beside the
merge logic, south of the centre. A placement guide holds the grouper and the
stack's top entries compact in the centre, and room is left beside the
allocator and the intake for the late change (section 11).

7.2 Top
~~~~~~~

The top uses the die of section 6.2. Slices 0 and 1 form the north row and
slices 2 and 3 the south row, with a 12 um channel between the slices of a
row. Slices 2 and 3 are mirrored about the horizontal axis and slices 1 and 3
about the vertical axis, so that every slice's scheduler edge faces the die
edge across a port strip. The scheduler channels of slices 0 and 1 therefore
leave by the north edge and those of slices 2 and 3 by the south edge, 1,458
ports on each. The record banks stand upright in the band, two west of the
keep-out and two east of it, with the arbiters between them. The fill,
register, clock, reset and scan ports lie on the west edge of the band on M4
and M6.

Every port of the top has a buffer of its own, so that no port meets logic
and every port's net is a wire that extraction sees. A scheduler port stands
on the die edge at the x of its slice pin, on M5, and its buffer stands in the
strip between them, so that both of its nets are short upright wires. The
strip is sized as follows.

=========================================  ===========================
Item                                       Value
=========================================  ===========================
Scheduler pins on a slice's edge           729 over 194.5 um, 0.267 um
                                           a pin
Buffer (BUFx4, BUFx8 for a slice input     0.378 x 0.27 um (0.648 wide)
above 6 fF)
Rows of buffers, taken in turn in pin      4, so neighbours in a row
order                                      stand 1.07 um apart (35% of
                                           the row)
Row at the die edge, left free for the     1 (0.27 um)
ports' wires
Macro halo at the slice, left free for     1.08 um, as around every
the wires to the slice pins                macro
Strip                                      5 rows and the halo, 2.43 um,
                                           widened to 2.52 um so that the
                                           die is a whole number of rows
=========================================  ===========================

The floorplan hook gives each port its buffer, and the strip hook places each
buffer at the free site nearest its slice pin's x before global placement and
fixes it. In run csu_top_route_08 every one of the 2,916 buffers stood within
2.11 um of its pin. Repair keeps off the port's net and the buffer, and an
output's net from the slice pin, while an input's net to the slice pin is
left to hold repair. The strip's delay is given in section 9.3.

The rows average 35% but are not evenly filled, because the slice packs each
channel's pins into a span of its own (section 7.1). Over the frame and call
pins (x 25 to 65 um in slice 0) all four buffer rows are 96 to 100% full,
and hold repair put 483 of its 731 strip cells into the die-edge row, which
the sizing above keeps free for the ports' wires. Routing still closed
without a violation. A strip sized from its densest span, or pins spread
within their spans, would leave room for more hold cells.

The keep-out of section 6.2 is a hole for the monitor. Its size and the
corridor's rest on the assumptions below, which chip integration is to
confirm.

=========================  ==================================================
Item                       Assumption
=========================  ==================================================
Monitor                    a hard macro of at most 25 x 25 um, using M1 to M7
                           inside its outline
Signal pins                16, on M6 on the monitor's east edge, within the
                           corridor's span
Signal wires               routed by the chip on M6 at twice the minimum pitch
                           (0.128 um), with a ground shield on each side of
                           the group
Supply pins                on M7, reached by the chip with V7 vias from the
                           top's M8 straps over the hole
=========================  ==================================================

The slices fill the north and south rows, so the monitor's signals leave
along the band to the east die edge, 121.172 um from the hole's east edge
(x = 279.844 um) to the die's (x = 401.016 um). On the way they cross the two
east record banks, which block M1 to M4 only, so M6 is free over them. The
corridor is counted in M6 tracks (0.064 um pitch). The 16 signals and two
shields make 18 wires at two tracks each, and one free track at each edge
keeps the outer wires a spacing clear of the top's obstruction, so the
corridor is 2 x 18 + 1 = 37 tracks (2.368 um) wide. It is centred on the
track at y = 176.208 um, halfway between the M6 strap pairs at y 173.553 to
173.841 um (VDD) and 178.569 to 178.857 um (VSS), so it cuts no strap and
stands 1.18 um clear of both. Only M6 is held free in the corridor, and the
top routes across it on M5 and M7. The hole and the corridor are as follows.

==========  =================================  =============================
Opening     Box (um)                           Free of the top's wires on
==========  =================================  =============================
Hole        x 254.844 to 279.844,              M1 to M7 (M8 and M9 straps
            y 164.89 to 189.89                 pass over it)
Corridor    x 279.844 to 401.016,              M6
            y 175.024 to 177.392
==========  =================================  =============================

Both are made as routing obstructions at the floorplan, before the grid, on
M1 to M7 over the hole and on M6 over the corridor. The grid generator then
leaves its straps out of them, and the routers, the timing repair on routed
wires and any routing ECO keep their wires out. The generator trims each
cut strap back to its last via: at the hole it cuts 8 M5, 10 M6 and 19 M7
straps into 74 pieces, every one ending on a via, and the rows end at the
hole with end caps. The layout's check after the grid and after placement
fails on any special wire in either opening or on a cut strap that meets no
via. The top's wires stay clear of the hole's edge by at least the amounts
below (run csu_top_keepout_18), so that a minimum-width monitor shape on the
edge meets each layer's spacing rules (0.018 um on M1 to M3 and 0.031 um end
to end on M2, 0.024 um on M4 and M5, 0.032 um on M6 and M7). The rails of
the rows east of the hole start 0.038 um from its edge, and those west of it
end 0.072 um from it. The top's signal wires stay 0.069 um clear of the
corridor on M6.

=====  ============================  ============================
Layer  Grid and rails (um)           Signal wires (um)
=====  ============================  ============================
M1     0.038                         0.139
M2     0.038                         0.023
M3     0.173                         0.023
M4     0.167                         0.073
M5     0.167                         0.073
M6     0.122                         0.081
M7     0.072                         0.081
=====  ============================  ============================

The monitor is supplied from the M8 straps that cross the hole, three of
each rail, each 2 um wide and 25 um long inside it except where the hole's
edge cuts one (VDD at y 169 to 171, 179 to 181 and 189 to 189.89 um, VSS at
y 164.89 to 166, 174 to 176 and 184 to 186 um). They stay joined to M9 over
the hole, and the top's LEF gives their parts inside the hole as VDD and VSS
pin shapes.

The drop near the hole was read with the grid analysis of run
csu_top_grid_06 on the placed top of run csu_top_keepout_18, with 41.034 mW
a slice and 5 mW a bank and no load on the top's own cells. The monitor was
stood in for by a block whose supply pins are the M8 pin shapes above. The
nearest cells are the end caps at the hole's edge. The figures are in mV
below 0.7 V.

==============  =======  ======================  ======================
Grid            Monitor  End caps, VDD / VSS     M8 over the hole,
                                                 VDD / VSS
==============  =======  ======================  ======================
Whole (before)  none     0.74 / 1.17             0.77 / 1.02
Whole (before)  2 mW     1.12 / 1.34             1.80 / 1.73
Cut             none     0.75 / 1.34             0.76 / 1.10
Cut             2 mW     1.16 / 1.54             1.87 / 1.96
==============  =======  ======================  ======================

The cut adds at most 0.23 mV, and a 2 mW monitor about 1 mV at the hole,
0.28% of the supply, against the top's share of 15.4 mV (section 8). The
worst drop stays at the slices, 8.0 mV (1.14%) in every case. The routed
top is to be read again in the same way.

7.3 Spare cells
~~~~~~~~~~~~~~~

Both levels carry spare cells, so that a change after the masks are made
needs only metal. They are placed in clusters after the first global
placement, each with one tie-low cell (``spare_tie_<cluster>``) whose net
(``spare_low_<cluster>``) holds every input of the cluster's cells. Gate
outputs are left unconnected. Spares are named
``spare_<cluster>_<kind>_<n>`` and are LVT, the flavour of the flops and
the clock tree, at x1 drive or more, since the repair library bars the
weaker sizes. The kit has no 2:1 mux cell, so a mux is built from an AOI22
or OAI22 and an inverter.

The kinds and counts follow the largest known change, revision 2, whose ECO
stage added 159 cells (run csu_slice_reserve_25): 70 buffers (67 BUFx2, two
BUFx3, one BUFx5) and 89 gates. Each gate is rebuilt from spare kinds as
follows: AO and AND terms become NAND stages with an output inverter, OA and
OR terms NOR stages, and AO21 or AO22 an AOI with an inverter (an AO332 is
three NAND3 and a NAND2, an OA332 three NOR3 and a NOR2, an AND5 a NAND3,
a NAND2 and a NOR2). The 89 gates then need the counts below, which must
lie within reach of the focus logic. A focus cluster holds 30 cells
(3.49 um2) and a sparse one 16 (2.07 um2), with the counts given.

=========  =====  =====  ======  ===========  ======
Kind       Need   Focus  Sparse  Slice total  Area
=========  =====  =====  ======  ===========  ======
NAND2x1    38     4      1       86           0.088
NAND3x1    36     3      1       74           0.160
NOR2x1     31     3      1       74           0.088
NOR3x1     27     3      1       74           0.160
AOI21x1    7      1      1       50           0.117
OAI21x1    2      1      1       50           0.117
AOI22x1    2      1      1       50           0.146
OAI22x1    4      1      1       50           0.146
XOR2x1     11     1      1       50           0.175
XNOR2x1    5      1      1       50           0.175
INVx1      31     3      2       112          0.044
BUFx2      67     6      2       148          0.073
BUFx4      3      1      1       50           0.102
SDFHx1     0      1      1       50           0.365
=========  =====  =====  ======  ===========  ======

The slice's totals are those of its layout of run csu_slice_route_29, with
12 focus and 38 sparse clusters (968 cells and 50 ties, 122.7 um2, 0.49% of
the core). Twelve focus clusters alone cover the need of every kind, with
NAND3 exactly at it. Each kind's area is in um2. The top of run
csu_top_route_39 (release 1.4) holds 12 focus and 23 sparse clusters (731
cells and 35 ties, 38 of the cells flops), since each of the register
port's three clusters holds a spare flop on each clock; release 1.2's top held 12
focus and 25 sparse clusters (763 cells and 37 ties, 96.3 um2). The number
of sparse clusters follows the placement, since a tile gets one only where
it holds enough logic.

The focus logic of the slice is the allocator (``u_alloc``), the call intake
(``u_intake``) and the stack's refusal flags (``u_stack.refuse_q``). Each
gets four focus clusters, whose centres are found by k-means over the places
of the unit's registers, since the placer keeps their input cones beside
them. At the top the focus is the record store (five clusters), the fill
path (four) and the register port (three). The register port's flops on
``clk`` and ``reg_clk`` lie interleaved, so each of its clusters holds one
spare flop on each clock. The rest of the logic is covered from a grid of
24 um at the slice and 30 um at the top. A tile that holds 20 or more logic
cells (5 at the top) gets a sparse cluster at the mean of its cells when
one of them lies more than 20 um (28 um at the top) from every cluster so
far.

No cluster centre lies within 6 um (2 um at the top) of a macro, a
placement blockage (the slice's macro pin strips, the top's port strips and
the monitor's hole), the monitor's corridor or the slice's north rows,
which hold its output buffers. The top's band has rows between the slices'
edges and the record banks that lie within 6 um of a blockage, and with
that margin their tiles' clusters settled up to 57 um away. A cluster whose centre falls in the slice's centre guide joins the
guide's group, because the legalizer keeps every other cell out of it and
once moved three clusters 22 um away. After legalization any spare that
overlaps a blockage or kept-free area goes to the nearest free site outside
it.

Every placed logic cell outside a blockage (where only port and hold
buffers stand) must have a cluster centre within 30 um (Manhattan) at the
slice and 55 um at the top. The top's bound is looser because repair puts
buffers along the band's edges after the spares are placed; its farthest
cell, such a buffer, is 50.2 um from a cluster, and the slice's farthest is
25.6 um. The spares in clusters within 30 um (40 um at the top) of the
focus registers must cover the need above, where each unit's registers are
split into as many groups as it has focus clusters and the distance is
taken to a group's centre. The floorplan and scan target
check counts the spares by kind and cluster, their ties, pins and places,
and these distances.

Repair, hold fixing, the closure stage and the ECO stages never use, size or
remove a spare. The gates and ties are dont_touch from their creation. Each
spare flop (an SDFHx1 with D on its tie) is on the clock port of the nearest
directly clocked flop and on ``scan_en`` when it is made, so that the clock
tree gives it a leaf and the scan stitch a place in its clock's chain. A
flop taken later is therefore clocked and testable. The tree builder stops on a dont_touch
sink, so the flops are free while the tree is built. At the slice they are
set dont_touch right after the repair that follows the tree. At the top,
where the repair after global placement sized two spare flops up to drive
their scan hops, they are dont_touch from the stitch on, freed for the
tree builder and kept again before the repair after it.
In functional mode a spare flop captures 0, and in shift mode it is one
stage of its chain.

-------------------
8. Power and layers
-------------------

The slice routes signals on M2 to M6. Its grid has M1 and M2 rails and M5 and
M6 straps, with its supply pins on M6, and every macro is joined by M5 straps
across its M4 rails. The top routes signals up to M7, and its grid adds M7
straps over the whole die and an M8 and M9 mesh, which carry power only.

The static IR drop limit of 3% a rail is shared out as 0.8% inside the slice
and 2.2% at the top, because the drops of the two levels add. The top's share
is larger because its grid carries the current of all four slices and its own
logic from the bumps down to each slice's M6 pins, while a slice's current
runs only a short way through its own straps and rails. Sign-off analyses the
drop at TT (0.7 V), where the shares are 5.6 mV and 15.4 mV. The analysis
counts 4 mW for each 64x256 macro, 2 mW for each 128x64 and 5 mW for each
256x128, which is 20 mW of macros in each slice and 20 mW in the top's own
band, and the logic's power from the activity of the workload run.

8.1 Bumps
~~~~~~~~~

Until the package plan gives the core's bump map, each rail is fed by 16 um
bumps every 50 um, in columns 50 um apart (ground from x = 11 um, supply from
x = 36 um) and rows 50 um apart from y = 25 um, so that a supply and a ground
bump stand 25 um apart along a row. On the die of section 6.2 that is 56
bumps a rail, and the sign-off configuration takes each bump as three points
6 um apart on the M9 strap under it. Pitch and size are what a flip-chip
package gives. They stay as they are, and the drop is met in the grid.

8.2 Where the drop builds
~~~~~~~~~~~~~~~~~~~~~~~~~

The drop analysis treats a slice as one load, which it feeds at the middle of
each of the slice's M6 pin shapes. A slice's 41 mW (58.6 mA at 0.7 V)
therefore enters the top's grid along the slice's middle column, runs along
the M6 pins to the nearest M7 straps, and spreads through M7, M8 and M9 to the
bumps. With the first grid (M6 pins 0.288 um wide every 5.4 um, M7 pairs
every 5.4 um, 1.6 um straps on M8 every 25 um and on M9 every 50 um) sign-off
read 3.76% on the supply and 3.13% on the ground (run signoff_csu_top_05).

The layers' parts were found by setting one layer's resistance to zero at a
time in an analysis with sign-off's sheet resistances, loads and bump points
(run csu_top_grid_06). Slice 3's supply fell by the amounts below. The parts
overlap, so they do not add up.

=======================  =======================  ===================
Layer made ideal         Drop at slice 3 (mV)     Removed (mV)
=======================  =======================  ===================
none                     25.8 (3.69%)             \-
M6 (slice pins)          4.0                      21.8
M7                       18.9                     6.9
M8                       11.0                     14.8
M9                       19.6                     6.2
V6, V7 or V8             24.9 to 25.6             0.9 at most
=======================  =======================  ===================

The drop builds along the slice's M6 pins, from each feed point to the M7
crossings beside it, and on M8, which carries the current sideways to the
bump columns. The vias are not the limit.

8.3 Grid
~~~~~~~~

The grid is therefore widened where the current flows, within the kit's
width limits (M6 and M7 at most 0.544 um, M8 and M9 at most 2 um).

==========  ==========================  ==================================
Layer       First grid                  Grid
==========  ==========================  ==================================
M6 (slice)  0.288 um every 5.4 um       0.544 um every 5.4 um
M7          0.544 um pair every 5.4 um  0.544 um pair every 2.7 um
M8          1.6 um every 25 um          2.0 um every 10 um
M9          1.6 um every 50 um          2.0 um every 10 um, alternating
                                        rails 5 um apart, a strap of each
                                        rail under its bump columns
==========  ==========================  ==================================

The steps were judged in the same analysis on the layout of run
signoff_csu_top_05 (run csu_top_grid_06).

==========================================  ==============
Step                                        Supply drop
==========================================  ==============
First grid                                  3.69%
M8 and M9 2.0 um every 10 um                1.69%
and M7 pairs every 2.7 um                   1.44%
and slice M6 pins 0.544 um                  1.13%
and slice M6 pins every 2.7 um as well      0.85%
==========================================  ==============

The last step halves the slice's M6 for signals and is not taken. The wider
slice pins also lower the slice's own drop. The figures of the laid-out grid
are in section 12.2.

Inside the slice, the rows stop 1.08 um from each macro and at the core's
edge, while the M5 straps stand every 5.4 um from a fixed offset. At five
row ends the first strap lay 2.2 to 4.8 um into the row, so the M1 and M2
rails ran that far from their first via, and the clock tree put a cluster
of buffers at one such end, beside the upper stack macro: 1.00% of static
drop on VSS against the slice's 0.8% (run signoff_clean_23). Straps every
2.7 um over the whole slice did not route (run csu_slice_route_20, try f).
The grid script therefore finds every row end that the regular pattern
leaves more than 1.5 um from a strap and adds one strap pair 0.3 um inside
it. On the release run's floorplan that is five pairs (at x = 35.184,
78.942, 115.374, 159.132 and 193.476 um), and no rail then runs more than
0.5 um to a via. The slice's drop fell to 0.29% / 0.40% (VDD / VSS, run
csu_slice_route_25, try b, and release run signoff_clean_27).

---------
9. Timing
---------

9.1 Corners and margins
~~~~~~~~~~~~~~~~~~~~~~~

Timing is signed off at SS (0.63 V, 100 C), TT and FF, with a setup
uncertainty of 38 ps, a hold uncertainty of 8 ps and 5% on-chip variation in
both modes. The SRAMs carry a 10% derate because their models are typical only.
Flops and clock buffers are LVT. SLVT is kept to critical paths and to at most
25% of the cells.

9.2 Clock trees
~~~~~~~~~~~~~~~

The top's clock tree drives each slice's ``clk`` pin early by that slice's
insertion delay at every corner, so that the slice's registers are clocked with
the top's own. SRAMs and slices are kept off the default macro tree, and the
SRAM clock pins hang on the register tree.

A chain of delay buffers ahead of the top's register tree sets the clock lead. It
is chosen at the tree, on placement estimates. Two lengths of chain about the
aim and one more are tried, each with seven sizes of its last buffer, and a
chain of two or more also with each of those sizes for the stages ahead of
it. Of the tries that put the slices' registers 7 to 20 ps ahead of the
top's at SS, the one that puts them earliest at FF is taken, because the top
pads every input strip for hold at FF. A weak buffer slows far more at SS
than at FF, and a chain of strong buffers less so, which gives leads inside
that range that are earlier at FF. With the try nearest 10 ps alone, the top
with spares had the slices' registers 4.4 ps after its own at FF, put 1,113
hold cells on the port strips and overflowed at global route (run
csu_top_route_31). With BUFx4 or the last's size ahead of the last buffer,
the top with the register port's second reset synchronizer found no try in
the range earlier than 0.6 ps after its own at FF, put 1,067 hold cells on
the strips and overflowed (run csu_top_route_39, Design Review, row R57).
Its chain of a BUFx8 and a BUFx16f leaves the slices as given below (slices'
registers less the top's, run csu_top_route_39; release 1.3's top, run
csu_top_route_37, read -15.7 / -4.0 ps at the tree and +7.2 / +11.2 ps
after routing).

=======  ====================  ==============
Corner   At the tree (4_cts)   After routing
=======  ====================  ==============
SS       -20.0 ps              -3.5 ps
FF       -4.7 ps               +5.7 ps
=======  ====================  ==============

Routing moves the slices 16.5 ps later at SS and 10.4 ps at FF, and one
stage of the chain is about 50 ps at SS, so the chain cannot be set much
closer. The slices' registers thus end 3.5 ps ahead of the top's at SS,
where earlier layouts had them 1 to 14 ps behind. The routed lateness helps
the call inputs, whose setup margin is the smallest, and the budgets below
were derived on release 1.1's layout: the inputs' allowance of 26 ps covered
18.2 ps of need there, and the outputs needed 44.4 ps against 37 ps and
kept over 150 ps of slack across both levels. Flat timing on this layout
passes with +11.7 ps at worst, on ``call_ready``'s feedthrough (run
signoff_clean_40, section 12.2).

9.3 Port budgets
~~~~~~~~~~~~~~~~

The customer gives the top's scheduler budgets. A scheduler path crosses
the top's port strip (section 7.2) between the top's port and the slice pin,
and it is timed from or to a reference register of the top, whose clock
path takes the 5% derate over its whole length, while the slice's registers
are clocked at the top's mean only as closely as the clock lead of section 9.2
sets them. Each scheduler channel of the slice therefore takes the top's
budget, the strip's delay at SS and a clock allowance, derived below.

=============================  =======  =======  =========================================
Part                           Inputs   Outputs  Basis
=============================  =======  =======  =========================================
Strip at SS                    42 ps    50 ps    inputs: the strip buffer and its
                                                 wires, 40.4 ps at most in run
                                                 csu_top_route_22, without the top's
                                                 hold cells; outputs: a BUFx4 into
                                                 the 10 fF port load takes 46.6 ps with
                                                 the derate, before its wires
Slices' registers against the  -5.5 ps  +5.5 ps  5.5 ps late at SS after routing (run
top's mean                                       csu_top_route_08; 13.1 ps in run
                                                 csu_top_route_22, section 9.2)
5% on the top's share of the   9.9 ps   9.9 ps   198.4 ps of the slice's clock path at SS
slice's clock path                               lies in the top
5% on the reference            21.4 ps  21.4 ps  427.8 ps at SS
register's clock path
Clock allowance                26 ps    37 ps    the three lines above, rounded up
=============================  =======  =======  =========================================

The input strips that the top pads for hold are longer than the budget.
In run csu_top_route_22 the slowest input strip at SS, port to slice pin
with its hold cells, is 135.7 ps on the call channel, 103.9 ps on return,
71.3 ps on issue and 61.5 ps on frame, against the 42 ps of the budget. The
stage report before release 1.1 followed only the strip buffer's own nets
and so left every padded strip out (40.3 ps in run csu_top_route_10 was
the slowest unpadded one).

Each input budget therefore also takes the lateness of the top's worst path
into the channel: how much later than the budget above it reaches the slice
pin, hold cells, strip and clocks included. The flat check on the layouts of
the release run signoff_clean_23 measured it as the slice's own slack less
the flat slack on each channel's worst path (the channel table of section
12.2). The slowest padded strip is not used, because the top's paths into
the padded strips leave part of the top's budget unused, so adding the
strip's whole padding would over-count it.

=============  ===============  ===========  ==============
Channel        Measured (ps)    Taken (ps)   Input budget
=============  ===============  ===========  ==============
call           67.5             75           618 ps
return         27.3 (9.0)       32 (15)      540 ps
issue          27.0             32           600 ps
frame          14.7             20           648 ps
=============  ===============  ===========  ==============

The lateness is rounded up by 5 to 8 ps, so that the top, laid out again on
the new slice, stays inside it. The return channel's was measured again on
the layouts of runs csu_slice_route_29 and csu_top_route_31 (release 1.2's
build), whose top leads the slices' registers by a delay chain chosen for
hold at FF (section 9.2) and leaves them 4.1 ps behind its own after
routing, 13.6 ps before: the channel table read the slice 12.3 ps better
than the top on ``ret/in``, so the lateness is 15 + 12.3 = 27.3 ps, taken
as 32 ps (the figures in brackets are the first measurement's). The
other channels' rows stayed over-covered on those layouts and keep their
budgets. ``call_ready`` gives the call inputs'
lateness back on its output, less 16 ps for the feedthrough. The top's real
input plus output time on that path, read as the flat check's slack against
the slice's, was 1,066 ps on the layouts of run signoff_clean_23 and 1,047
ps on the next ones, where the top padded no input strip; the decode leaves
1,250 - 184 = 1,066 ps; and the slice may read at most 10 ps better than
the top. The two budgets of the path are therefore set to 1,058 ps, 618 ps
in and 475 + 50 - 26 - 75 + 16 = 440 ps out. The outputs keep their
budgets: the flat check found the top taking 26 to 37 ps less than they
allow, which errs on the safe side.

The decode keeps about 154 ps at SS, and its depth follows synthesis's
mapping, which moves with any change of the constraints: with the return
inputs' lateness raised to 32 ps, synthesis mapped the decode one gate
deeper, and sign-off read -0.8 ps on the feedthrough of the new slice,
where the slice before had +7.3 ps. The slice's closure stage therefore
sizes the cells of the worst path into ``call_ready`` in place, with the
ECO stage's call sizing rules (a swap kept only where it gains 0.3 ps and
breaks no other limit), until the layout tool's timer reads -26 ps there,
which is about +9 ps at sign-off (that timer reads the path 34.8 to
36.3 ps worse, section 12.3); the placer then makes room for wider cells.
On this release's slice one swap gained, ``call_data[0]``'s input buffer
from BUFx4f to BUFx12f SLVT (-37.1 to -32.9 ps in the timer), and no other
swap gained 0.3 ps, so sign-off reads +3.1 ps on the path (section 12.2).

The call inputs' minimum budget at the slice is -8 ps. At FF the slices'
registers were clocked 18.5 ps after the top's mean and the strip took at
least 9.8 ps on the top of try d of run csu_slice_route_20, so a call input
could reach the slice 8.7 ps before a 0 ps minimum assumes. The slice
repairs hold on these inputs on the branch to each register that needs it.
The top's hold repair, which times the slices through their views, still
puts 767 hold cells on the strips' nets to the slice pins (run
csu_top_route_22), where each hold cell delays every path from that input.
A first minimum of -24 ps, which also counted 5% on both clock paths, left
the strips without hold cells and the call inputs with +38.7 ps of setup
and +50 ps of hold at FF across both levels, but took some 5,000 hold cells
in the slice and put it 1.5 points over its utilization (run
csu_slice_route_20, try d). The other scheduler inputs keep 0 ps.

The slice's ports toward the top take 60% of the period outside, 750 ps,
except the reset. It comes from the top's reset register through one
inverter, and in the flat check of release 1.1 it reached the slice pins at
most 181 ps after the top's mean at SS, about 210 ps with the reference
register's derate, so it takes 400 ps. At 750 ps the re-closed slice kept
25.8 ps on the reset's path into ``refuse_q``, where revision 2's change
adds two gates (section 11.3).
Each of them runs from the pin to a flop or from a flop to the pin, except
``rec_req_ready``, which the grouper uses in the cycle in which it arrives to
decide whether the group register can load. Its 462 ps inside the slice
therefore include the grouper's load decision. The table below gives the
budgets and what each leaves inside the slice for a path from an input to a
register and from a register to an output, after the setup uncertainty.

=============================  ========  ==============  ==============  ===============
Channel                        Top (ps)  Slice in (ps)   Slice out (ps)  Inside (ps)
=============================  ========  ==============  ==============  ===============
call                           475       618             562             594 / 650
return                         440       540             527             672 / 685
issue                          500       600             587             612 / 625
frame                          560       648             647             564 / 565
record, register bus           --        750             750             462 / 462
reset                          --        400             --              812 / --
=============================  ========  ==============  ==============  ===============

``call_ready`` has the only path from an input to an output, the decode of
``call_valid`` and the presented warp (``call_data[4:0]``) against
``refuse_q``. That path meets no slice register and is timed from and to
the same reference register, so the inputs' clock allowance and lateness
are given back on the output, less 16 ps, whose budget is 440 ps, and its
minimum of 30 ps gives back the inputs' -8 ps and adds both strips at FF.
The decode keeps 1,250 - 475 - 475 - 38 - 42 - 50 - 16 = 154 ps. The
registered part of ``call_ready`` (from ``ready_q`` and ``refuse_q``) takes
the same budget, 122 ps looser than its own, and keeps over 600 ps of
slack. The call-ready
pin, the warp bits of ``call_data`` and the ``refuse_q`` flops are placed
together for that reason.

Until release 1.1 each channel took the top's budget plus 40 ps, which was
set for the clock arrival alone. The strip took 43.6 ps on inputs and 93.7
ps on outputs at SS, the top's hold cells and the reference register's
derate came on top, and the flat check read the call path into the free
count 56 ps below the slice's own timing (run csu_slice_reserve_15). The
slice's timing and the flat check on the same paths are compared in section
12.2.

The register port's crossings and the paths from the two reset pins to their
synchronizers are bounded to one core period, 1.25 ns, so that the held
address, data and read data have settled before the synchronized handshake
samples them.

-------------------------
10. Scan and clock gating
-------------------------

Every flop is a scan flop. The slice has 4 chains, which the top brings out as
chains 0 to 15. The top adds 3 chains on ``clk`` and 1 on ``reg_clk``, 20 in
all. No chain ends on a synchronizer's first stage. Spare flops are stitched
with the others (section 7.3). The chain lengths are given below, from the
layouts of runs csu_slice_route_29 and csu_top_route_31, with the slice's
50 and the top's 40 spare flops.

===========  ==========================
Chains       Flops
===========  ==========================
Slice 0-3    1,874, 1,874, 1,874, 1,871
Top 16-18    374, 374, 372
Top 19       90
===========  ==========================

Clock gates (``csu_clock_gate``, an ICG whose test enable is ``scan_en``) gate
each warp's stack top entry, each warp's lane depth counters and each index
buffer, 26 gates a slice at WARPS = 12. Each enable is the unit's write enable
or the reset.

-------------------
11. The late change
-------------------

After netlist freeze one functional change is made to the slice: four frames
are held back for nested calls. A call from a warp at stack depth 0 is refused
while four or fewer frames are free. The change adds a free-frame counter and a
stall term in the call channel's ready and in the allocator, beside the frame
banks, within 250 cells added or moved in each slice. The changed design is
revision 2 (frame reserve), and the base revision ships without the reserve.

The frozen design's RTL and scripts stay as they are. The change is a script on
the frozen database, with its RTL as a patch, and has its own sign-off with the
same limits. Both revisions are delivered. The CSU Interface Specification,
section 9, gives the change as seen at the call channel, with the exact
refusal rule, the BAD_CALL and BAD_INDEX cases and each reset alone.

11.1 Free count and reserve term
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The allocator already keeps the free count for the FREE_FRAMES register, a
7-bit counter (``free_count_q``) that the core reset sets to 64 and that
follows every allocation and free. Revision 2 uses it as the change's
free-frame counter, so no counter and no register are added.

The allocator forms ``reserve_d``, which is 1 when the count at the end of the
cycle will be 4 or less. It is taken from the counter and the cycle's free
alone, as a count of 3 or less with a free and 4 or less without one. The
cycle's allocation is left out of it because an allocation comes from a header,
and the cycle after a header carries index beat 0, so the refusal flag that it
would change is never read at a header. From the cycle after that,
``free_count_q`` holds the allocation. Leaving it out keeps the header decode
of ``call_data`` off the refusal flops, whose input thus stays a function of
registered state as in the base revision. The free comes from the frame
return's slot sequencer, which decides it from flops.

The stack's refusal flag becomes the following, for each warp w below WARPS::

   refuse_q[w] = (depth_d[w] = 8) OR (depth_d[w] = 0 AND reserve_d)

``depth_d`` is the warp's depth at the end of the cycle, with the cycle's push
and pop applied, as the base term already uses it. ``refuse_q`` keeps its 12
flops, their clock leaves and their places in the scan chains, and no flop is
added. The call intake, ``call_ready`` and the allocator's lowest-free select
are unchanged.

11.2 Timing
~~~~~~~~~~~

``call_ready`` keeps the 32:1 select of ``refuse_q`` by ``call_data[4:0]`` and
one gate, so the 222 ps path of section 9.3 is unchanged. The reserve term adds
a 0-depth compare and an AND-OR ahead of each ``refuse_q`` flop and a fanout of
12 from ``reserve_d``. Its inputs are the counter's flops and the slot
sequencer's free decode, which is formed from flops, and none of them comes
from a port. The base floorplan leaves room beside the allocator and the
intake for these cells, and the clock tree stays frozen.

The synthesized netlists of both revisions are timed with the slice's
constraints at SS by ``make reserve-synth``, with ideal clocks and wires by
fan-out. The path from ``call_data[0]`` to ``call_ready`` has +63.6 ps of
setup slack in the base netlist and +64.2 ps in revision 2. The slowest
``refuse_q`` input of revision 2 has +77.1 ps and runs from the pop queue's
head pointer through the frame-written select and the free decode. In the base
netlist the slowest one (-75.7 ps) comes through the reset's fan-out, which
has no buffer tree before layout. The routed figures are still to come.

11.3 Build and results
~~~~~~~~~~~~~~~~~~~~~~

The RTL change is the patch ``eco/frame_reserve_rtl.patch`` against the frozen
``rtl/``. ``make reserve-copy`` copies ``rtl/`` and ``tb/`` to
``build/reserve/`` and applies the patches in ``eco/`` there, and it does so
again whenever a frozen source or a patch changes in content. The designs
``designs/csu_top_reserve.json`` and ``designs/csu_slice_reserve.json`` name
the patched copy. ``make reserve-synth`` synthesizes the patched slice with
the base revision's script and constraints and compares it with the base
netlist, which a fresh synthesis of the frozen RTL with the same constraints
reproduces byte for byte. The results are given below.

==================  ===========  ===========
Item                Base         Revision 2
==================  ===========  ===========
Cells               33,447       33,655
Flops               7,443        7,443
Flops added         --           none
==================  ===========  ===========

The 208 extra cells are not the change's own logic. Any change of the text
makes the synthesis draw the whole netlist anew, and the counts of most cell
types move. The change's own logic is a 0-depth compare and an AND-OR for each
of the 12 warps and one compare of the counter.

The base testbench was run on the patched copy through the sign-off's bench
check (run reserve-bench, ``--only lock,design,bench``). Seven of its nine
runs pass unchanged. ``+test=stack`` and ``+test=stress +seed=2`` fail at the
first header that revision 2 refuses and the base model takes. Both refusals
are the reserve at work: the stack run holds all frames but four on purpose
(finding R7), and the stress run nests deeply enough to reach four free frames.
The model and bench of revision 2 (``eco/frame_reserve_tb.patch``) add the
reserve to the model and three runs (section 12.1), and with them all 12 runs
pass on revision 2, with 30 of 30 and 20 of 20 mutants caught and 99.67% of
lines and branches covered at the top (the bench, mutant and coverage checks of
``signoff/csu_top_reserve.toml``); the slice's own sign-offs of revision 2
(runs signoff_csu_slice_reserve_13 and 15) caught every mutant and covered
every line and branch. The three new runs fail on the
base RTL.

The change is made on the base revision's routed slice by a scripted stage
(``make slice-reserve-eco``, ``flow/scripts/frame_reserve_eco.tcl``). The
stage compares the routed slice with the patched netlist at every flop input,
macro input and output port (9,173 points) by simulation with the cells'
Liberty functions, finds exactly the 12 ``refuse_q`` flops changed, copies
their new input cones from the patched netlist, joins the cones' leaves to
the existing nets, removes the cells left dead and places the new cells in the
free room nearest their loads, with every other cell locked. It repairs the
new cells only, routes incrementally and writes the layout and its views. The
clock tree is untouched, and no flop is added, so no scan chain changes. The
figures of the stage on the slice of run csu_slice_route_11 are given below
(run csu_slice_reserve_13). Sign-off's equivalence check proves the result
against the patched netlist.

=========================  ======================
Figure                     Value
=========================  ======================
Cells added                129 (88 of the cones,
                           41 buffers for loads
                           more than 25 um away)
Cells removed              26
Cells moved                0
Cells added and moved      129 (at most 250)
Setup SS, stage's own      +12.7 ps before, +9.8
                           ps after
Hold FF, stage's own       +8.5 ps before and after
=========================  ======================

The new cones are larger than the change's own logic because the depth terms
are copied with them rather than joined. Before its repair the routed change
missed setup by 240 ps, on the path from the pop queue's head through the free
decode into the gate that drives ``reserve_d`` to the 12 flops, and sizing the
new cells closed it.

The slice of run csu_slice_reserve_13 passed its own sign-off, but flat
timing across both levels missed it by 2.6 ps at SS, from
``call_data_q0[60]`` through the header decode and the free count's carry
chain to ``free_count_q[6]``. The call budget leaves out the port strip and
the top's hold buffers (section 9.3), which left the base revision +0.2 ps
on that path, and the new loads on the decode took 2.8 ps more. The stage
therefore ends its repair with a step that times the call paths with the
strip (``flow/scripts/call_sizing.tcl``): it swaps cells of the worst call
path into a register for a faster size or threshold of the same function,
in place, until that path keeps 62 ps at SS in the stage's own timing,
which read 56.0 ps more than the flat check on that path. A swap is kept
only where it gains, adds no slew or capacitance violation and leaves the
slice's worst setup no lower than before or 0 ps and its worst hold no
lower than before or 8 ps, whichever is lower. In run
csu_slice_reserve_15 it changed one cell, the
slice's own hold buffer on ``call_data[60]`` (BUFx2 RVT to BUFx6f SLVT),
which took the path from 53.4 to 66.0 ps; flat timing then passed all 243
items, with setup at SS +0.2 ps from ``call_data_q0[55]``. Its other
figures are those of the table above, but for setup at SS after the stage
(+9.9 ps against +9.8 ps), hold at FF (+8.6 ps against +8.5 ps), one base
cell resized and 222 fillers and
decaps given way; the stage repeated byte for byte.

In release 1.1 the slice's budgets count the port strip and both clock
paths (section 9.3), so the stage's timing of the call paths is the flat
check's to within a few ps, and the call sizing aims at 6 ps. It now runs a
second pass, with the same rules, on the paths into the changed registers.
On the re-closed slice the reset's path into ``refuse_q`` first kept only
25.8 ps before the edit, and the edit missed it by 19.7 ps after its repair
and by 16.8 ps after that second pass (run csu_slice_reserve_21, tries a
and b). The reset's budget was then taken from the flat check (400 ps,
section 9.3), and on the slice of release 1.1 the stage added 168 cells,
removed 25, resized 36 of its own and moved none, with no base cell
resized, setup at SS +2.3 ps and hold at FF +9.2 ps in its own timing
(try d).

On the slice laid out again for the rail ends and the input budgets (run
csu_slice_route_25, try b) the stage first failed three ways, and three
changes to how it times and repairs, none to what it may change, closed
it. It read its constraints before extracting the wires, so that the
reference register of the port budgets was picked on unextracted clock
arrivals and the base slice's hold at FF read -0.7 ps (sign-off +6.3 ps);
it now reads them after its first extraction. Its setup repair, which
weighs each step by its gain on the worst path, stopped with the edit's
paths into ``refuse_q`` 13.4 ps short, because the worst path was
``call_ready``'s feedthrough, which holds base cells alone and which the
layout tool's timer reads some 40 ps worse than sign-off; the repair now
leaves that one path out, and every report times it again. And a base path
that the edit slowed, ``rec_req_ready`` into the grouper, ended at -0.4
ps; the stage now sizes the worst such paths in place with the call
sizing's rules. It then added 159 cells, removed 43, resized 27 of its own
and one base cell (``rec_req_ready``'s input buffer, BUFx2 to BUFx12f SLVT),
moved none, and kept setup at SS +13.3 ps, hold at FF +8.2 ps and the
changed registers +20.1 ps in its own timing.

The stage's procedures (netlist reading, simulation, the compare, cone
building, the sweep, placement, repair and the write-out) are kept in
``flow/scripts/eco_engine.tcl``, which the slice's closure stage sources as
well, and both stages use one route hook. The closure stage now also reads
its constraints after its first extraction. Run csu_slice_engine_30 ran the
stage with these files on the slice of release 1.1 and wrote that release's
DEF of revision 2 byte for byte. Spare cells (section 7.3) are left to the
metal-only changes: no stage sizes, moves, removes or joins one, and every
stage checks at its end that each spare is as the stage found it.

11.4 Revision 3, eight-frame reserve
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Revision 3 holds eight frames back for nested calls: a call from a warp at
stack depth 0 is refused while eight or fewer frames are free. Its RTL is
revision 2's with the allocator's reserve constant raised from 4 to 8, and
revision 2 is delivered unchanged beside it.

``reserve_d`` is 1 when the count at the end of the cycle will be 8 or less,
taken as a count of 8 or less without a free and 7 or less with one. The
cycle's allocation is left out for the reason given in section 11.1, and the
refusal flag is revision 2's::

   refuse_q[w] = (depth_d[w] = 8) OR (depth_d[w] = 0 AND reserve_d)

No flop, port or register is added. The CSU Interface Specification, section
9.7, gives the rule as seen at the call channel.

The RTL and bench changes are the patches ``eco/frame_reserve8_rtl.patch``
and ``eco/frame_reserve8_tb.patch``, applied after revision 2's two patches.
``make reserve8-copy`` writes the patched copy to ``build/reserve8/`` and
writes it again whenever a frozen source or any of the four patches changes
in content. The designs ``designs/csu_slice_reserve8.json`` and
``designs/csu_top_reserve8.json`` name that copy. ``make reserve8-synth``
synthesizes the copy's slice with the base revision's script and constraints
and compares it with revision 2's netlist, which the same rule makes byte for
byte as in release 1.1's build. The results are given below, with slack by
ideal clocks and wires by fan-out at SS.

=========================  ===========  ===========
Item                       Revision 2   Revision 3
=========================  ===========  ===========
Cells                      33,881       33,031
Flops                      7,443        7,443
Flops added or removed     --           none
``call_ready``             -3.0 ps      -2.2 ps
Worst ``refuse_q`` input   +87.0 ps     +52.9 ps
=========================  ===========  ===========

As with revision 2, the 850 fewer cells are not the change's own logic,
which is two compares of the counter against constants, because the
synthesis draws the whole netlist anew. ``call_ready``'s path holds no cell
of the change. The worst ``refuse_q`` input of revision 3 runs from
``u_frame_out.queue_head_q`` through the free decode, as in section 11.2.

The bench patch sets the reserve of the reference model and of the
testbench's own frame count to 8, and it reworks the three reserve runs of
section 12.1 around the new edge. Their names are kept. Their content in
revision 3 is given below.

==========================  ===============================================
Run                         Content
==========================  ===============================================
``+test=reserve``           depth-0 calls at exactly nine and eight free
                            frames, with FREE_FRAMES and REFUSED read; an
                            empty header refused and a header of warp 12 or
                            more taken at eight free; nested calls taking
                            the last eight frames, the last of them from a
                            warp at depth 1 with one frame free; a refused
                            depth-0 header taken in the cycle after the
                            ninth frame is freed; headers beside the return
                            that pops the warp's only level; from nine free,
                            a depth-0 header swept over the cycle of a
                            free, so that its allocation and the free meet
                            in one cycle; from eight free, a depth-0 header
                            presented for one cycle and swept over the
                            cycle of a free, refused in that cycle and
                            taken in the next
``+test=reserve_reset``     53 frames parked while two warps call and nest
                            around the reserve, a register-port reset and a
                            core reset in that traffic, FREE_FRAMES read
                            after each, and the reserve engaged again at 56
                            frames held after the core reset
``+test=reserve_r7``        finding R7: 56 frames held by 11 warps, each
                            waiting on one nested call, and the last warp's
                            first call refused while the scheduler presents
                            the nested calls instead, until it is taken
==========================  ===============================================

All 12 runs pass on revision 3's RTL (run ci-top-reserve8, ``signoff run``
with ``--only lock,design,bench``; the lock check had no lock file to read
in that work tree and gave N/A). They also pass on revision 3's synthesized
netlist from three random starts and from all ones (run
gatesim-slice-reserve8, the gate-level check of
``signoff/csu_slice_reserve8.toml``, whose part on the final netlist could
not run because no layout of revision 3 existed yet). In the sweep from
eight free each slice refused one header in the cycle of the free and took
one in the cycle after.

The three reserve runs were also run by hand on altered RTL, with the results
below. Each run stopped at its first failure, so a later case of the same run
was not reached.

=====================================  ======================================
RTL                                    Result
=====================================  ======================================
Revision 2                             all three fail: the model expects
                                       ``call_ready`` low at a depth-0 header
                                       with eight or fewer frames free
Revision 2, model left at a reserve    all three fail on the testbench's own
of 4                                   frame count (the header of warp 10 at
                                       eight free in ``+test=reserve``)
Reserve constant 9                     all three fail
Reserve constant 7                     all three fail
``reserve_d`` at 8 or less also with   all three fail
a free
Reserve term on depths 0 and 1         ``+test=reserve`` fails at the depth-1
                                       call with one frame free, and
                                       ``+test=reserve_reset`` fails;
                                       ``+test=reserve_r7`` passes
=====================================  ======================================

In every row but the second the model's comparison fails first. The new
cases' own checks were seen to fail with the model's comparison and the
frame count check turned off in a scratch copy of the bench: the depth-1
case's check on the RTL with the reserve term on depths 0 and 1, and the
one-cycle sweep's check on the RTL with ``reserve_d`` at 8 or less also with
a free (a header presented in the cycle after the free was refused). The
sweep's own reach check failed when the sweep was cut to one offset. The
depth-1 call at one free frame is taken on revision 2's RTL too, so it
guards against refusing nested calls rather than testing the new edge.

11.5 Revision 3 in metal
~~~~~~~~~~~~~~~~~~~~~~~~

Revision 3 is made on revision 2's routed slice as a metal-only change. No
cell is added, moved, removed or resized, the fill stays as it is, and the
new logic is built from the spare cells of section 7.3 alone.

The patch step (``make slice-reserve8-eco``,
``flow/scripts/frame_reserve8_eco.tcl``) compares the slice with revision 3's
netlist at every point, as the ECO stage does, and then looks for one base
net that, driven by one new net instead, makes every changed point match.
Neither that net nor its fan-out may feed the new net. Each base net in the fan-in of all changed points is forced to 0 and
to 1, and its fan-out is simulated to the points, which gives the value that
it must take in each pattern. Every net of revision 3's changed cones that
takes those values, or whose complement does, is a candidate, and it is
costed by the cells of its cone when that cone is built from base nets. The
twenty cheapest candidates are simulated again on the compare's eight
rounds, and the cheapest that holds on all of them is taken.

The cone is planned about the chosen net's old driver, where the net's
wiring starts. It is written as a module of assignments from the cells'
Liberty functions and synthesized from a Liberty file that holds only the
cells of the free spares, for speed, with each input arriving when its base
net does at SS on placement estimates, so that a late input enters near the
output. Where the chosen net has three loads or more, the patch drives it
through a spare BUFx4. The whole patch takes the spares of the one cluster
that holds a free spare of each kind it needs within reach of every gate
and lies nearest the gates' places; only where no cluster does is each
mapped gate given the free spare of its kind nearest the mean of its pins,
the gate nearest its spare first. A logic gate takes a spare of its
function at any drive, a buffer one of its own size. The spare's inputs are taken off their tie nets and joined to the
patch. The chosen base net is then driven anew in place. The output of its
old driver is taken off the net and the output of the patch's last gate is
put on it, so that the net keeps its loads and all of its wiring. The old
driver stays in place with its output open. Where the new net is the
complement of the chosen net, the patch ends in the inversion. Where the new
net is a base net itself and the patch maps to no gate, the loads are moved
to that net instead. The step fails where no single net can be driven anew,
where a spare of a kind is missing, or where the nearest free spare lies
beyond the reach given below. The limits of the step are given below.

===================================  ==============================
Item                                 Value
===================================  ==============================
Reach, spare to its gate's place     30 um (Manhattan)
Patterns of the search               8,160
Candidates checked again             20, on 8 rounds of 2,040
Function check after the edit        8 rounds of 2,040, other seeds
===================================  ==============================

After the edit the step simulates the slice against revision 3's netlist at
every point and stops on any difference. It also stops if any cell, fill
included, has changed place, orientation or master, if a spare that it did
not use has changed, if an input of a used spare is still tied, if the
chosen net is not driven by exactly one spare output, or if the wiring of a
touched net differs in any shape from what it was before the edit. The step
takes out no wire. Its results are written to
``build/layout/csu_slice_reserve8/`` as listed below.

==================  ======================================================
File                Contents
==================  ======================================================
``patched.def``     the slice with its final connectivity
``patched.odb``     the same database
``patched.v``       its netlist, without physical cells
``patched.nets``    every net touched, with its status and the pins that it
                    lost and gained
``patched.rpt``     rectified net, its old and new driver, gates by kind,
                    spare and distance of each gate, touched nets with
                    their pins
``inputs.sha256``   sums of the layout and netlist read
==================  ======================================================

Each line of ``patched.nets`` holds one touched net in four fields
separated by blanks, for example::

  reserve_eco_net_5_Y  changed  lost=reserve_eco_5/Y gained=spare_g4_2_nor2x1_1/Y

A pin is written as instance and pin joined by the last slash, or as a port
name. The pins of a field are joined by commas, and a dash stands for none.
Lines that begin with ``#`` are comments. The fields are listed below.

==============  ============================================================
Field           Contents
==============  ============================================================
net             name of the net in the database
status          ``new``, ``gained``, ``lost`` or ``changed``
``lost=``       pins that were on the net before the edit and are not now
``gained=``     pins that are on the net now and were not before the edit
==============  ============================================================

The touched nets are routed in a later step on held masks
(``flow/scripts/metal_route.tcl``, ``make slice-reserve8-route``). Every other
net is made special with its exact shapes, so that the router neither
routes nor moves it, and only M2 and M3 are given as routing layers. A spare's
pins are on M1, and the tie net reaches them through V1 and M2, so no change
can leave V1 and M2 as they are, and M3 is the first layer that crosses M2,
so that a gate can be joined to nets in other rows. The router also draws
small M1 pieces at pin access, which lie inside the cells' M1 pins. V3 and
every layer above are held. The router uses the status as given below.

=========  ==================================================================
Status     Routing
=========  ==================================================================
new        net made by the step, all pins gained and no wire, routed whole
gained     wire kept, each gained pin joined to it by a new branch
lost       wire kept, cut at each lost pin on M1, V1 or M2 near that pin
changed    both of the above
=========  ==================================================================

The rectified net is marked changed, with its old driver's output lost and
the patch's output gained. It keeps every shape on V3 and above, so that the
held masks stay as they are. The tie nets of the spares used (``spare_low_*``)
are marked lost and keep their wire to the other spares.

A statement of a wire that lands on a lost pin is cut, and on a net that
lost pins, M2 that covers a pin to be reached is cut too, since a tie net's
M2 runs over its spares' pins and left them without access (DRT-0073).
Stubs are trimmed back to the first junction, and a via left with one side
joined to nothing, or a group of pins left with vias and pads alone, is cut
as well, since their bare pads broke the minimum area on a tie net. Each
group of pins still joined by kept wire is anchored on one kept wire of its
own on M2 or M3, at least 0.2 um long and nearest a gained pin, which the
router reaches as a port of the net, because the access of the pins that
the old wire reaches is taken by its own vias. A group without such a wire
has its wire cut, and every one of its pins is a port for the router: on
release 1.2's base the tie net of cluster ``alloc2`` was cut into four
groups, one of them the four inputs of a spare OAI22 joined by wire too
short to anchor on, and while one pin alone of such a group was given,
the other three were left open (design review, R52). The new wiring is spliced
into the net's entry of the input DEF after its kept statements, and every
other line of the DEF is the input's.

The route is judged three ways: the router's rule check of the DEF
with the wiring check of the whole DEF by metal alone
(``flow/scripts/def_drc.tcl``), a compare of the DEF with revision 2's net
by net and layer by layer (``scripts/def_compare.py``, which names any change
outside the touched nets or on a held layer), and an XOR of the streamed
GDS with revision 2's, mask by mask (``scripts/gds_layer_xor.py``). Each was
seen to fail on a bad input (run csu_slice_metal_33). The wiring check
fails on an open, a ring or a joint. It lists dead ends and does not fail
on them, since a stub that a cut leaves on a held mask must stay: revision
3's route of release 1.2 leaves 52, 47 on the rectified net (its old
driver's wire, up to M4) and five on three tie nets (run
signoff_clean_35). The router's
own wiring check, in its session, sees only the pins that it was given
and passed the route that left three pins open; the check of the spliced
DEF was seen to fail on revision 3's routed DEF with a spare's open output
listed on a touched net (``tests/faults/def_drc_open.sed``, an open at M1
on ``reserve8_eco_net_01``, 0 rule markers). Sign-off's frozen
check keeps ``base_layers`` and names V3 to M6 as held.

The step was first run, with the loads moved to a new net and the wires of
lost nets taken out, on a test slice made from revision 2's slice of
release 1.1 with three clusters of spare cells put into its fill at the
refusal flops, at the free count and midway between them
(``tests/spares/scratch_spares.tcl``, not routed), against a revision 3
netlist synthesized from a copy of revision 2's RTL with ``RESERVE`` set to
8 (run csu_slice_engine_30). It found the 12 ``refuse_q`` inputs changed
and drove one net of 5 loads anew with a cone of 3 cells over 8 base nets,
which mapped to 5 spare gates (2 NAND3, INV, AOI21 and NOR2) between 11.0
and 23.3 um from their places, and it touched 19 nets. The function check
passed, and it stopped the same step when one load of the rectified net was
left on its old driver (``tests/faults/reserve8_load_left.sed``). The
equivalence checker proved the patched test slice equal to that RTL in
functional mode (``make eq-reserve8``) and found the slice before the patch
not equal.

With the net driven in place, the step was run on release 1.2's routed
revision 2 slice with its spares and on revision 3's netlist (run
csu_slice_redrive_34). It drove ``reserve_eco_net_5_Y`` (5 loads) from
``spare_g4_2_nor2x1_1/Y`` and left its old driver (``reserve_eco_5``, an
AND5x2) with its output open. The cone of 3 cells over 8 base nets mapped to
5 spare gates (2 NAND3, INV, AOI21 and NOR2) between 12.97 and 24.83 um from
their places. It touched 16 nets and took out no wire, and the 1,055 shapes of
the 12 touched nets that had wiring were unchanged. The function check
passed. It stopped the step where the old driver kept one load
(``tests/faults/reserve8_load_left.sed``), and the wiring check stopped it
where the rectified net's wire was taken out
(``tests/faults/reserve8_wire_taken.sed``).

Routed, that patch missed setup at SS by 145.9 ps on the path from the free
decode into ``refuse_q`` (run csu_slice_reserve8_32). Its five gates stood in
three clusters up to 40 um apart, the decode passed all of them, and an x1
NOR2 drove the net's 22.6 fF to 282 ps of slew. The changes below, each
judged on the routed slice in the finishing session's timing, brought it
to +6.1 ps.

===============================================  ==============
Change                                           Setup at SS
===============================================  ==============
Gates nearest their own pins                     -145.9 ps
Planned about the old driver, one cluster        -82.5 ps
Output through a spare buffer (BUFx2)            -30.1 ps
Buffer of its own size (BUFx4)                   -13.0 ps
Mapped for speed from the inputs' arrivals       +6.1 ps
===============================================  ==============

That patch took six spares of cluster ``alloc3``: two NAND3, an INV, an
AOI21, a NOR2 and the BUFx4, 13.4 to 18.7 um from their places, with the
decode entering at the AOI21. It touched 15 nets, and the route cut 41
statements and added 193 in 21.6 s, with no rule marker.

Release 1.2's slice was laid out again on the new return budget (section
9.3), and revision 2's ECO stage gave a new revision 2 slice (run
signoff_clean_35). On it the same step found a cone of 3 cells over 8
base nets again, but synthesis mapped it to seven gates, and the free
decode, which now comes out of an inverter pair of revision 2's repair
(``rebuffer5155``, INVx1, then ``rebuffer6428``, INVx2), entered the patch
through the patch's own INV. Placed by the mean of their pins, the gates
stood 56 to 72 um from the decode, in cluster ``alloc2`` and the clusters
by the old driver, and the refusal path missed setup by 71.2 ps in the
finishing session and by 35.2 ps at sign-off (fourth try of run
signoff_clean_35). The tries below were judged on the routed slice in the
finishing session's timing (run csu_slice_reserve8_36).

=========================================================  ==================
Change                                                     Setup at SS
=========================================================  ==================
Release run's patch, eight spares (INV on the decode)      -71.2 ps, sign-off
                                                           -35.2 ps
Both inverted inputs taken from their base complements     no route: no
                                                           access to a spare
                                                           NAND2 pin (DRT-0073)
Latest input alone from its base complement                the same
Tie M2 cut two pitches around pins to reach                246 router
                                                           violations left
That spare barred; then also the next cluster's AOI21      20 rule markers;
                                                           then -51.1 ps
Gates from the latest input to the output placed at it     -30.5 ps, sign-off
                                                           +3.1 ps (base's
                                                           own worst); the
                                                           top of revision 3
                                                           failed min_period
Latest input from in front of the base inverter pair       +3.8 ps
=========================================================  ==================

The layout tool's timer reads this path about 36 ps worse than sign-off,
and the slice's timing views, which the top's sign-off reads, are written
from that timer: with the refusal path at -30.5 ps in the finishing
session, the slice passed its own sign-off, but the top of revision 3
failed sign-off's min_period check on the slice's clock pin by 30.7 ps
(fourth try of run signoff_clean_35). The last row is the step as
committed. Where the latest input's base net comes out of an inverter
pair, the input is taken from the net in front of the pair, of the same
sense, and the patch's own inverter (an INVx1 of low threshold, placed
beside the patch's last gates) stands in for the pair, whose first
inverter, an INVx1 of regular threshold, had driven the patch's wire.
Otherwise, where the latest input enters through a patch inverter alone
and one base inverter drives it, the input is taken from that inverter's
input and the patch's inverter goes. And where the patch drives the
rectified net through its BUFx4, the gates on the paths from the latest
input to the output, the buffer included, are placed at that input, so
that the buffer, not an x1 gate, drives the way to the rectified net. The
barring of spares and the wider cut were tries only and are not in the
step. The function check simulates the patch after these changes.

The final patch takes eight spares: the INV, the AOI21 and the BUFx4 of
cluster ``alloc3`` beside the decode's OR4, a NAND2 and a NAND3 of cluster
``alloc2``, and an INV, an AOI21 and a NAND2 of cluster ``g5_1``, 5.1 to
14.3 um from their places. It touches 19 nets. The route cut 76
statements and added 631 in 68.3 s, with no rule marker and no antenna
violation; its wiring check lists 52 dead ends and no other fault, 47 of
them on the rectified net, whose old wire from the old driver stays on its
held masks. The DEF compare found changes on the touched nets alone, on
M1, V1, M2, V2 and M3, and the GDS XOR found changes on V1, M2, V2 and M3
alone: the M1 pieces lie inside existing M1 shapes, so the M1 mask is
unchanged, and four masks change. The finishing session reads the
refusal path at +3.8 ps at SS and the slice's worst hold at FF at +8.2 ps.

Sign-off's extraction first found six of the gained nets in two pieces,
each spare pin apart from the rest of its net, although its layout check
and LVS passed. The router had drawn each branch along the old wire that
served as its port, so the net held the old segment twice, and a branch
could end inside an old segment. The route's last step
(``scripts/def_junctions.py``) therefore splits the touched nets' segments
where a branch joins them, drops a plain wire that repeats an earlier one,
and orders each net's paths from its first; the shapes are unchanged, and
every touched net then extracts in one piece.

----------------
12. Verification
----------------

12.1 Testbench
~~~~~~~~~~~~~~

The testbench drives ``csu_top`` and the reference model side by side from
the same inputs and compares every output but ``scan_out`` in every cycle. The
model is cycle-exact at the ports of the top and serves as the scoreboard's
reference, and the testbench also checks the channel rules of the CSU Interface
Specification and keeps its own record of every call, group, return and frame.
Scheduler agents on each quadrant send calls and returns, hold ``issue_ready``
and ``frame_ready`` low at random, and a fill agent and a register master run
beside them. After power-up every run fills all 1,024 records, and at its end
it checks the registers. The runs below are those of the bench, and each passes
only when it prints its pass line.

==========================  ===============================================
Run                         Content
==========================  ===============================================
``+test=workload``          uncontended calls of 1 to 4 groups on each
                            quadrant, timed for the first issue; 3,000 cycles
                            of calls on all quadrants, timed for the call
                            interval; calls of 32 groups with ``issue_ready``
                            held low at random, with the issue rate measured
``+test=random +seed=1``    6,000 cycles of mixed traffic with nesting up to
                            8 levels, pauses, withdrawn headers, refills and
                            register accesses
``+test=stress +seed=2``    the same with longer pauses and latencies, more
                            nesting and more stalls
``+test=groups``            back-to-back calls of 7, 8 and 32 groups; bad
                            calls and bad returns; bad indices; a fill swept
                            against a read of the same record; all four
                            slices on one record bank, with fills held
                            behind their reads until the fill buffer is full
``+test=stack``             a warp at 8 levels; frame beats after the pop; a
                            push 0 to 3 cycles after a pop; the frame reserve
                            case; returns across pops; sibling returns
                            beside a nested header
``+test=lanes``             every warp of every slice nested to 8 levels three
                            times, lanes leaving at random levels, returns
                            from lanes below the warp's depth counted as
                            errors, and the debug registers read at a quiet
                            level of every warp
``+test=counters``          calls of 32 groups on every quadrant until each
                            slice has issued more than 32,768 groups, with
                            GROUPS checked at the end
``+test=core_reset``        core resets in mid-traffic, a warp reset at three
                            levels, and a core reset swept over 48 offsets of
                            a register access
``+test=reg_reset``         register-port resets swept over 48 offsets of an
                            access in mid-traffic
``+test=reg_reset_read``    with the traffic idle, a read of ID and one of
                            slice 0's FREE_FRAMES held through a
                            register-port reset of four ``reg_clk`` cycles,
                            placed at every ``clk`` cycle from the request to
                            6 cycles past the acknowledge, at four
                            ``reg_clk`` phases (288 resets); any ``reg_ack``
                            whose ``reg_rdata`` is not the value read, a
                            second acknowledge before the reset, or no
                            acknowledge after it fails the run
``+test=reg_reset_both``    with the traffic idle, a write of a slice's
                            DEBUG_WARP and one of SCRATCH, each cut by
                            ``rst_n`` and ``reg_rst_n`` asserted together
                            and held for three ``clk`` and five ``reg_clk``
                            cycles, placed at every ``clk`` edge from the
                            ``reg_clk`` edge that takes the write to the
                            first edge after ``reg_ack``, at four
                            ``reg_clk`` phases (208 writes); SCRATCH and
                            every slice's DEBUG_WARP must read 0 after the
                            resets, and after the run's power-up, which
                            uses the same short resets
==========================  ===============================================

Revision 2 (section 11) is tested by a patched bench, which runs the eleven
runs above and the three below on all four slices at once. The top's bench
lists of revisions 2 and 3, and revision 3's slice list, join the three
register-port runs in one (``+test=reg_reset_both,reg_reset_read,reg_reset``),
since sign-off takes twelve runs at most. ``reg_reset_both`` comes first,
because it takes its short resets from power-up only when it opens the run.
The patched reference model
refuses a header of a warp at depth 0 while four or fewer frames are free at
the end of the previous cycle. The testbench also keeps its own count of the
frames held, and fails any depth-0 header taken while that count leaves four
or fewer free.

==========================  ===============================================
Run                         Content
==========================  ===============================================
``+test=reserve``           depth-0 calls at exactly five and four free
                            frames, with FREE_FRAMES and REFUSED read; an
                            empty header refused and a header of warp 12 or
                            more taken at four free; nested calls taking
                            the last four frames; a refused depth-0 header
                            taken in the cycle after the fifth frame is
                            freed; headers beside the return that pops the
                            warp's only level; a depth-0 header swept over
                            the cycle of a free from five free, with bad
                            indices
``+test=reserve_reset``     57 frames parked while two warps call and nest
                            around the reserve, a register-port reset and a
                            core reset in that traffic, FREE_FRAMES read
                            after each, and the reserve engaged again after
                            the core reset
``+test=reserve_r7``        finding R7: 60 frames held by 11 warps, each
                            waiting on one nested call, and the last warp's
                            first call refused while the scheduler presents
                            the nested calls instead, until it is taken
==========================  ===============================================

The four-state reset check (``make xprop``) runs the RTL in four states with
every flop unknown at start and every data input unknown while its valid is
low, and fails on any unknown control output in the 200 cycles after reset.

12.2 Results
~~~~~~~~~~~~

The sign-off bench run on commit 029ca9a passed the seven runs of that
commit, and the full sign-off of the slice on commit 5c74885 passed all nine
runs on the RTL and on both netlists (gate-level, from three random starts and
from all ones). The figures are given below against their limits.

==========================  ======  =====  =================================
Figure                      Value   Limit  Run
==========================  ======  =====  =================================
bench_call_interval_cycles  7       7      ``+test=workload``, commit 029ca9a
bench_first_issue_cycles    9       12     ``+test=workload``, commit 029ca9a
==========================  ======  =====  =================================

In the same run the workload's issue phase measured 732 groups in 732 steady
cycles with ``issue_ready`` high. The four-state reset check passed on the RTL
of commit 029ca9a (``make xprop``: no unknown control output in 200 cycles
after reset). The changed revision's first runs are given in section 11.3.

The layouts of release 1.4 were signed off in release run signoff_clean_40,
one ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of commit
37df2b4: SIGNOFF PASS as release runs at all six configurations. The
slices' layouts are byte for byte those of release 1.3 (run
signoff_clean_38, DEF compared). Slack is
sign-off's, at SS for setup and at FF for hold. Earlier releases' figures
are in their run records (signoff_clean_27, signoff_clean_35 and
signoff_clean_38).

=====================  ==============  ==============  ==============  ==============  ==============  ==============
Figure                 Slice, base     Top, base       Slice, rev. 2   Top, rev. 2     Slice, rev. 3   Top, rev. 3
=====================  ==============  ==============  ==============  ==============  ==============  ==============
Checks passed          29              30              30              31              30              31
Setup SS               +3.1 ps         +67.7 ps        +3.1 ps         +67.7 ps        +3.1 ps         +67.7 ps
Hold FF                +4.3 ps         +12.7 ps        +4.1 ps         +12.5 ps        +4.1 ps         +12.5 ps
Static drop VDD / VSS  0.29% / 0.29%   1.15% / 1.13%   0.29% / 0.29%   1.15% / 1.13%   0.29% / 0.29%   1.15% / 1.13%
Placed cells           45,609          15,952          45,706          15,952          45,706          15,952
Power (TT)             41.09 mW        196.5 mW        41.09 mW        196.5 mW        41.09 mW        196.5 mW
=====================  ==============  ==============  ==============  ==============  ==============  ==============

The top of revision 3 read the slice's min_period at +3.7 ps. The top's
worst hold at FF, +12.7 ps, is on the call inputs (``call_data_q3[233]``
into slice 3). Flat timing passed every item at SS, TT and FF in all three
revisions (worst setup +11.7 ps base and +15.8 ps in revisions 2 and 3, on
``call_ready``'s feedthrough in slice 3, and worst hold at FF +19.3, +17.8
and +18.8 ps), the scan shift simulation passed every chain (4 in the
slice, 20 in the top), the four-state reset check and the targets check
passed (drop of slice and top together 1.438%), and the channel tables
fail no row in any revision.

The slice's timing alone and the flat check at the top are set side by
side below, by channel, at SS (``make channel-table``: the slice timed
alone with sign-off's parasitics, ``call_ready``'s feedthrough from the
slice's sign-off report). A row fails where the slice reads more than 10
ps better than the top, and is marked over where the slice's budget covers
more than 10 ps beyond what the top takes. Base revision:

==============  ========  ========  ======  =====
Row             Slice     Top       Diff.   State
==============  ========  ========  ======  =====
call, to regs   +46.4 ps  +87.8 ps  +41.4   over
call_ready      +3.1 ps   +11.7 ps  +8.6    pass
return in       +222.2    +255.2    +33.0   over
return out      +326.0    +342.0    +16.0   over
issue in        +129.3    +143.8    +14.5   over
issue out       +248.8    +278.6    +29.8   over
frame in        +141.3    +173.4    +32.1   over
frame out       +120.9    +143.1    +22.2   over
==============  ========  ========  ======  =====

Revisions 2 and 3 read the same rows within 2.3 ps, except ``call_ready``:
+3.1 ps in the slice and +15.8 ps at the top, over by 12.7 ps. Every input
and output row is over-covered, as in the releases before, because the
budgets keep the lateness of hold-padded strips from release 1.1's layouts
(section 9.3). The feedthrough is the row that the slice's sign-off binds.
The top of this release reads it 4.1 ps better in revisions 2 and 3 than in
the base revision, against 1.2 ps in release 1.3; the cause was not
traced.


12.3 Known weaknesses
~~~~~~~~~~~~~~~~~~~~~

The following weaknesses of the checks are known and are not covered by any
run.

* The lane check compares a lane's depth counter with the warp's depth as
  counter < depth. Because a lane's counter never exceeds its warp's depth,
  counter < depth equals counter != depth, so a mutant that changes one into
  the other cannot be caught by any test.
* The slice's input budgets take the lateness of the top's worst path into
  each channel as measured on one pair of layouts: the call, issue and
  frame channels' on the layouts of run signoff_clean_23, the return
  channel's on those of runs csu_slice_route_29 and csu_top_route_31
  (section 9.3). Whether the top pads a strip for hold, and how far its
  clock lead leaves the slices behind, depends on the layouts (Design
  Review, rows R41 and R49), so a budget can fall short again on a new
  layout; the channel table of each release run is the check.
* ``call_ready``'s feedthrough keeps a thin margin at sign-off (+3.1 ps in
  the slice, release 1.2), because the closure stage's sizing stops where
  no swap gains 0.3 ps, and synthesis's mapping of the decode moves with
  any change of the constraints (section 9.3, Design Review, row R50).
* The layout tool's timer reads some paths 35 to 38 ps worse than sign-off
  (``call_ready``'s feedthrough and revision 3's refusal path), and the
  slice's timing views, which the top's sign-off reads,
  are written from it. Revision 3's refusal path is closed against that
  timer (+3.8 ps), not against sign-off's figure, which the slack check
  does not print apart from the slice's worst path.
* The spare placer widens its search to 60 and 120 um where no site is
  free within 30 um (FLW-0308); on release 1.2's top one spare moved
  82.5 um from its cluster's place, and the reach check still holds every
  logic cell to a cluster within the top's bound.
* Revision 3's patch step takes only the latest input from further back
  (in front of a base inverter pair, or the complement in front of one
  inverter), and places only the gates on that input's paths by it; a
  patch with several late inputs would need more. The rectified net's old
  wire from the old driver stays on its held masks as dead wire: the route's
  wiring check lists 52 dead ends and fails on none of them.
* The ECO stage leaves ``call_ready``'s feedthrough out of its setup repair
  by an exception that it sets and removes within its own session; the
  path holds base cells alone, and the stage's report and sign-off time it
  whole afterwards (-26.9 ps in the layout tool's timer, +13.7 ps at
  sign-off). ``call_ready``'s registered part takes the decode's output
  budget, 122 ps looser than its own (Design Review, row R36).
* The monitor's size, layers, pins, 16 signals and 2 mW are assumptions
  for chip integration to confirm (section 7.2). The drop near the hole is
  read by the project's own script with a stand-in for the monitor (``make
  monitor-drop``, integration notes, section 3.5), not by sign-off, whose
  analysis has no monitor current.
* The top's report scripts, the flat timing check and the loop path report
  keep their own loops that read the libraries.
* The slice's closure stage puts back the input buffers of
  ``rec_req_ready`` and ``scan_en`` that repair had taken off, which cost
  25 ps of setup at SS on the slice of run csu_slice_route_29 (+31.9 to
  +6.6 ps in its own timing); sign-off reads +7.1 ps.
* The patch step seeks one net to drive anew and stops where none will do;
  it cannot copy several cones into spares. It ranks candidates by the
  cells of the new netlist's cone, not by the spare gates after mapping.
  The old driver of the re-driven net and its input cone stay in place as
  dead load, and the patch's timing rests on placement estimates of its
  inputs' arrivals until the routed slice is timed.
* The metal route joins new branches to a kept wire group through one M2
  or M3 wire of that group. A pin walled in by other nets' held wires once
  its old vias are cut cannot be reached without touching those nets (a
  case built on revision 2's slice, ``tests/cases/metal_route``). Sign-off's
  frozen check compares layers only and passes on a layout with shorts, so
  the route is judged by the router's rule check and sign-off's DRC and
  LVS as well.
* The equivalence tool paired no register with the spare flops in the
  netlist and stopped undecided, so its copy of the placed slice's netlist
  drops the spares (``make eq-placed``); sign-off's equivalence and RTL
  checks read the layout with its spares.
* Repair after the spares are placed adds buffers where no cluster stood:
  the top's farthest logic cell, a buffer on the band's edge, is 50.2 um
  from a cluster, so the top's reach bound is 55 um against the slice's
  30 um. The slice's spare flops are kept from repair only after the tree
  and its repair, the top's from the stitch on (section 7.3).
* The stages' spare check only warns when a repair puts an untied input of
  a spare behind a new buffer, since the spare itself is unchanged.
* The register port's held read data keep a reset value that no input can
  reach: the core side clears them only after the ``reg_clk`` side's last
  edge out of reset, and the acknowledge flag, which is loaded with them,
  has left the ``reg_clk`` synchronizer before that side leaves reset. A
  mutant of that reset value (bit 3 of ``rdata_hold_q``) survives every
  run, and the mutant bars pass with it.
* ``+test=reg_reset_read`` reads only, with the traffic idle, and places
  its resets so that no ``reg_clk`` edge meets a ``clk`` edge. A write held
  through the reset is checked by ``+test=reg_reset`` against the model,
  and the model's order of the two clocks at coincident edges is not run.
* ``+test=reg_reset_both`` also keeps every ``reg_clk`` edge off the ``clk``
  edges, and both pins fall in the same ``clk`` half cycle. Its short
  power-up meets unknown flop states only in the gate-level runs, because
  the RTL runs start every flop at 0, where both reset synchronizers already
  hold their resets asserted.
* With ``reg_clk`` stopped, ``reg_rst_n`` only holds the register port's
  request low through the pin's copy on ``clk``, and neither side of the
  port is reset until ``reg_clk`` has run for three cycles with the pin low.
  A pin that rises before that leaves the port unreset, which the CSU
  Interface Specification, section 10, does not allow. No run stops
  ``reg_clk``, since the simulations start every clock at once.
* The spill buffer and the pop queue rely on the sender. The spill buffer is
  free at a push only because headers are at least seven beats apart, and the
  pop queue has room at a pop only because returns are taken under
  ``ret_ready``. Unit assertions checked both until they were taken out of
  the RTL (commit 6ddb099), because the top's gate-level sign-off simulates
  the slices as RTL from random and all-ones starts, where the assertions
  fired before the reset reached the slices. The model comparison of the
  testbench now stands alone for these conditions.
