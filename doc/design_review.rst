.. =============================================================================
.. design_review.rst : faults found in the CSU plan and their fixes
.. =============================================================================

#################
CSU Design Review
#################

Each row below is a fault of the CSU architecture plan, shown by a concrete
failing case, with the change that removed it and the test or run that covers
it. Rows R1 to R14 came from the review of the plan against the customer's
requirements. Rows R15 to R19 are cases that the cycle-level rules settle, and
each points to the CSU Interface Specification for the outcome. Rows R20 to
R28 came from a review of the port strips, the grid and the slice's new
outline (CSU Specification, sections 6 to 9), worked on the layout of run
csu_top_route_08 and on run csu_top_route_07 before it. Rows R29 to R37
came from a review of release 1.1's changes to the plan (the monitor's hole
and corridor, the slice's output buffers and the budgets that count the
port strip), worked on the written sections before they were laid out.
Rows R38 to R41 were found in the runs of release 1.1. Rows R42 to R48
came from a review of release 1.2's changes to the plan (spare cells at
both levels and revision 3, the eight-frame reserve in metal only), worked
on the written sections and on the first placements with spares. Rows R49
to R53 were found in the release runs of 1.2 (run signoff_clean_35). Row R54
was found by a probe of the register port reset across a read, and row R55
in the top's layout that followed its fix. Row R56 was found by a probe of
the register port from random power-up states, and rows R57 and R58 in the
top's layout and sign-off that followed its fix. The CSU
Specification and the CSU Interface Specification carry every fix. The last
column names the testbench run or layout run that covers each row. The
testbench's runs are described in the CSU Specification, section 12, and each
passed in the sign-off bench run on commit 029ca9a. Weaknesses of the checks
are listed in the CSU Specification, section 12.3.

--------
1. Table
--------

The findings and their fixes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - Call A of warp 2 has 7 groups, formed in cycles 3 to 9. Call B of warp
       9 loads the header register in cycle 7, so A's last groups issue with
       warp 9 and B's frame.
     - high
     - Each index buffer keeps its own call's warp, mask and frame.
       ``call_ready`` stays low while neither buffer is free.
     - ``+test=groups`` (back-to-back calls of 7, 8 and 32 groups from
       different warps, against the model)
   * - R2
     - A call of 4 groups sends requests in cycles 4 to 7. The group register
       has been reloaded three times before group 0's record returns, and the
       response has no tag.
     - high
     - An in-order queue of 6 groups in flight, 6 credits and a 6-entry
       response skid in the issue unit.
     - ``+test=workload`` (calls of 32 groups with ``issue_ready`` held low
       at random; 732 groups in 732 steady cycles in the sign-off bench run
       on commit 029ca9a), and the call interval of 7 and first issue of 9
       cycles measured in the same run
   * - R3
     - Warp 6 at depth 2 pops in cycle N and starts a refill. A call from
       warp 6 pushes in N+1, before the refill lands, and spills a stale top
       over the saved level.
     - medium
     - The push does not wait. A refill that lands in the push cycle is
       bypassed into the spill, and the spill writes the level back to the
       address it came from (Interface Specification, section 8, M3). A
       refill and a spill at the macros are ordered as in M2.
     - ``+test=stack`` (a nested header taken 0 to 3 cycles after the
       popping return)
   * - R4
     - Warp 4 at depth 2 pops its inner level in cycle N and a return for
       its outer level arrives in N+1. Waiting for the refill breaks one
       return a cycle.
     - medium
     - The refill read is issued in the popping cycle and its data are
       bypassed into the next merge (M5).
     - ``+test=stack`` (four returns to one warp in four cycles across pops,
       rate checked). The routed merge loop keeps +780.6 ps of setup at SS
       on itself and +182.7 ps into its entries (run signoff_csu_slice_12,
       CSU Specification, section 3.3).
   * - R5
     - Slices 0 and 2 both request bank 2 in cycle 4. Slice 2 loses, but its
       ready for cycle 5 was already high, so its next request meets an
       occupied register.
     - medium
     - A two-entry request buffer for each slice at the top, whose ready
       means a free entry (M10).
     - ``+test=groups`` (all four slices on one record bank, 32 groups a
       call, against the model)
   * - R6
     - Warp 3 holds 8 levels and calls again. The header is taken and held,
       the level can never pop, and no other warp can call.
     - high
     - The header is refused before it is taken by the per-warp term
       ``refuse_q``, the refusal is counted, and the scheduler may present
       another warp's call.
     - ``+test=stack`` (warp 3 at 8 levels refused, calls from other warps
       taken, the refusal ending two cycles after the popping return)
   * - R7
     - With the late change, 60 frames are held by warps 0 to 10, each
       waiting on one nested call. Warp 11's first call is taken and then
       held because 4 frames are free, and the nested calls queue behind it
       for ever.
     - high
     - The late change's refusal joins ``refuse_q`` and is decided on the
       presented warp before the header is taken (Interface Specification,
       section 9).
     - ``+test=reserve_r7`` on revision 2 (warp 11's first call refused,
       withdrawn, a nested call taken in the next cycle, warp 11 taken after
       all 11 nested calls, on every slice) and ``+test=stack`` on the base
       revision, which takes the call.
   * - R8
     - The sender pauses 40 cycles after the index beats. The single group
       issues and returns, the level pops, and the frame's old contents are
       streamed and the frame freed before its beats arrive.
     - medium
     - A frame-written bit, set by the fourth frame beat's write. A popped
       frame is streamed only once its bit is set (see R16).
     - ``+test=stack`` (frame beats sent 40 cycles after the level popped)
   * - R9
     - ``rst_n`` falls after the core side has acknowledged a read. The core
       reset clears the held data, and the master sees ``reg_ack`` with
       ``reg_rdata`` at 0.
     - medium
     - The register port's core-side handshake and read data hold are reset
       by the register port reset only. The outcome at every point of an
       access is given in the Interface Specification, section 7.4.
     - ``+test=reg_reset`` (a register-port reset swept over 48 offsets of
       an access in mid-traffic, and an access held through the reset) and
       ``+test=reg_reset_read`` (row R54)
   * - R10
     - The per-warp gates' enables come from logic in reset, so after a
       reset an idle warp's depth counters keep old values, and stay unknown
       from power-up. The asynchronous reset synchronizers needed a flop
       that ASAP7 has only without scan.
     - medium
     - Every clock gate's enable is forced on during reset. The
       synchronizers sample the reset pin as data, so every flop is a scan
       flop.
     - ``+test=core_reset`` (a warp left at three levels comes back with
       clean lane counters) and the four-state reset check (``make xprop``,
       no unknown control output in 200 cycles after reset), and the scan
       shift simulation of the slice (all four chains, run checks_scan_sim).
   * - R11
     - A slice closed at the top's budget plus 25 ps leaves 25 ps for its
       registers' clock arrival against the top's mean, less than the
       variation on its own tree.
     - high
     - The top's tree clocks each slice's ``clk`` pin early by its insertion
       delay, SRAMs and slices stay off the default macro tree, and the
       slice's scheduler ports take the top's budgets plus 40 ps.
     - The top's tree leads each slice's pin so that the slices' registers
       arrive 16 ps (SS) and 21 ps (FF) after the top's in run
       csu_top_route_04, and 5.5 ps and 13.9 ps after in run
       csu_top_route_08 (see R21). The flat timing check
       across both levels passed all 81 items at SS, TT and FF on the final
       layouts, worst setup +24.1 ps and worst hold +4.1 ps on the call
       inputs (run checks_flat_timing, section 6), and the slice's sign-off
       passed its port skew item (run signoff_csu_slice_10).
   * - R12
     - Turned 90 degrees, a 256x128 bank's M4 rails run parallel to the M5
       straps and its M4 pins lie on a horizontal edge.
     - medium
     - Every macro stands upright. The band grows to 90 um and the top to
       372 x 330 um in the plan (401.016 x 354.78 um as built, CSU
       Specification, section 6.2).
     - Every bank stands upright in the 90 um band, the top routed clean and
       its grid check passed with every bank supply connected (run
       csu_top_route_04). The top's static drop read 1.77% on VDD and 1.87%
       on VSS in the flow's own analysis of that run (an estimate).
   * - R13
     - The 1,202 SRAM inputs of a slice need about 50 ps of hold each, at two
       to five delay cells an input, which moves the slice toward 30,000
       cells and past 54% at the first outline.
     - medium
     - Hold cells are counted in the area derivation, delay cells are
       allowed, and the outline is set from the routed area at RTL freeze.
     - The slice of run signoff_csu_slice_10 had 6,507 um2 of cells and
       55.0% utilization in the outline set from the 12-warp netlist, and the
       outline was then set from that routed area (run csu_slice_route_11,
       53.7%), with hold met at every
       corner (+2.9 ps at FF) after the repair on extracted wires (run
       signoff_csu_slice_10). An early reading of a -37.9 ps miss at the
       frame banks came from a report script that timed routed wires
       without load (run csu_slice_route_05).
   * - R14
     - The plan did not say how the reset pins behave in ``shift``.
     - low
     - Both reset pins are held inactive in ``shift``.
     - The ``shift`` constraints, which hold both pins inactive, and the scan
       shift simulation, which holds them inactive and passes through all
       four chains of the slice (run checks_scan_sim).
   * - R15
     - Warp 5 at depth 1 calls again with lanes 0 to 7 while a return of
       lanes 8 to 15 is taken in the header's cycle. Whether the return
       reaches the spilled level depends on the internal timing.
     - medium
     - Returns taken up to and including the header's cycle merge into the
       old level, and the spill writes the merged value. A merge that pops
       the old level cancels with the push. Later returns from lanes of the
       old level fail the lane check whatever the internal timing (M4).
     - ``+test=stack`` (a return in the nested header's cycle and a sibling
       one cycle later, which fails the lane check, and a full return beside
       a header, which cancels the pop against the push)
   * - R16
     - A level whose frame-written bit is kept with the level pops before
       its beats arrive. The bit leaves the stack with the level, so the
       frame either streams stale data or never streams.
     - medium
     - The frame-written bits are kept by frame number (64 bits), cleared
       at allocation and set by the fourth frame beat's write. A level
       popped before its beats arrive streams its frame once they do (M7).
     - ``+test=stack`` (frame beats sent after the pop)
   * - R17
     - The core reset falls while slice 2 holds a register request without
       an acknowledge. The slice's reset clears its acknowledge, and the
       register port waits for ever or loses the access.
     - medium
     - ``csr_req``, address and data are held until ``csr_ack``. An access
       unanswered at a core reset is presented again after the slices leave
       reset (M12).
     - ``+test=core_reset`` (a core reset swept over 48 offsets of a
       register access, reads and writes)
   * - R18
     - A lane's callable index is 0x0400. Bits 9:0 alone would alias record
       0 and run the wrong shader, and dropping the group would leave its
       lanes without a return, so the level could never pop.
     - medium
     - The group is formed on all 16 bits and counted as BAD_INDEX, its
       request is sent, and it is issued with an all-zero record, so its
       lanes complete by normal returns (Interface Specification, section 6).
     - ``+test=groups`` (index 0x0405 beside 5, and 0xFC05)
   * - R19
     - A header with an empty active mask, or for warp 20 with 16 warps,
       would push a level that no return can complete, or address stack
       state beyond the last warp.
     - medium
     - The call is counted as BAD_CALL, its beats are taken and discarded,
       and no frame, index buffer or stack level is used (Interface
       Specification, section 6).
     - ``+test=groups`` (headers for warps 12, 16 and 31, and an empty
       mask)
   * - R20
     - The slice's new views ask 6 to 39 ps more hold at FF on the call
       pins (``call_data[191]`` 80.2 to 118.9 ps). With both strip nets kept
       from repair, 80 call inputs missed hold at FF in sign-off, worst
       -9.1 ps (run csu_top_route_07).
     - high
     - An input's net from its strip buffer to the slice pin is left to hold
       repair. A hold budget at the slice's scheduler inputs, which would let
       the slice repair them inside, is not taken, because it needs the slice
       closed again.
     - Sign-off's hold at FF: +4.7 ps in func and shift on runs
       csu_top_route_08 and route_10 (runs signoff_csu_top_09 and _11).
       The margin stays thin.
   * - R21
     - The delay chain that sets the slices' lead is measured on placement
       estimates. Aimed at 10 ps ahead at SS, it read 20.0 ps ahead (SS) and
       1.9 ps ahead (FF) at the tree, and 5.5 ps and 13.9 ps behind after
       routing (run csu_top_route_08). One stage is 46 to 48 ps.
     - medium
     - None in release 1.0. In release 1.1 the clock lead is measured again on
       the routed top and kept: routing moves the slices about 20 ps later
       at SS, one stage of the chain is 34 ps, and the slices' lateness
       helps the call inputs. The budgets' allowance counts the routed
       figure (CSU Specification, sections 9.2 and 9.3).
     - The stage reports of runs csu_top_route_08 and csu_top_route_22
       (slice clocks lines).
   * - R22
     - The 40 ps between the top's and the slice's budgets pays for the
       clock arrival and now for the strip too, which takes 43.6 ps on
       inputs and 93.7 ps on outputs at SS, and about 74 ps on
       ``call_ready``'s two crossings. A slice at its 222 ps decode budget
       would leave about -34 ps at the top.
     - medium
     - Release 1.1 counts the strip and the clock in the slice's budgets
       and closes the slice against them (CSU Specification, section 9.3,
       and R29).
     - Sign-off of run csu_top_route_08 (setup met on every path, the
       outputs by 296 ps or more, run signoff_csu_top_09).
   * - R23
     - The strip is sized for pins 0.267 um apart, but the slice packs each
       channel's pins (frame 0.096 um, call 0.163 um apart). Over x 25 to
       65 um all four buffer rows are 96 to 100% full, and hold repair put
       483 cells in the die-edge row.
     - medium
     - None in this revision. Routing closed without a violation; the CSU
       Specification, section 7.2, records the crowding and the two ways out.
     - Run csu_top_route_08 (0 router violations) and sign-off's routing and
       DRC checks (run signoff_csu_top_09).
   * - R24
     - The flow's timer gives the capture side of an input-to-output path
       the early derate on the reference register's clock, so it reads
       ``call_ready`` about 50 ps worse than sign-off (-13.1 against +36.3
       ps in run csu_top_route_07), and its repair leaves the decode inputs
       without hold cells.
     - medium
     - The decode ports' buffers are sized up, which adds setup margin on
       sign-off's reading too. The flow's repair of those paths is left as
       it is.
     - Sign-off of run csu_top_route_08.
   * - R25
     - The repair on routed wires inserts HB1xp67 and HB2xp67 delay cells,
       which the settings' don't-use list bars: 705 in the top of run
       csu_top_route_08, 2 in the slice of run csu_slice_route_11 (718 in
       the slice of run signoff_csu_slice_10). An HB cell's delay is about
       2.6 times larger at SS than at FF.
     - medium
     - The top's repair hook sets the don't-use list (run
       csu_top_route_10 has no HB cell), and in release 1.1 the slice's
       does too (run csu_slice_route_20 has none).
     - Run csu_top_route_10 (0 HB cells) and its sign-off (run
       signoff_csu_top_11); flat timing passes at SS on it.
   * - R26
     - The strip rows run the full north and south edges, so 151 ground
       via stacks and 148 M5 strap ends reach up to 0.023 um outside the
       die, and the M9 straps run from -0.009 to 354.789 um.
     - low
     - None in this revision. An abutting block would meet these shapes.
     - Sign-off's DRC and grid checks pass (run signoff_csu_top_09).
   * - R27
     - The flow's own drop analysis feeds the bumps at 0.63 V and loads a
       slice with 56.5 mW, against sign-off's 0.7 V and 41 mW.
     - low
     - The grid was judged with ``scripts/grid_drop.tcl``, which takes
       sign-off's voltage, loads and bump points (run csu_top_grid_06).
     - Sign-off's drop of run csu_top_route_08 (1.14%) equals that
       analysis's figure for the same layout.
   * - R28
     - Texts and comments that no longer matched the layout: the strip's
       nets and fill, the strip delays, the budgets' spare time, the old
       top size in R12, stale comments in the top's settings and hooks.
     - low
     - Corrected in the CSU Specification (sections 6, 7 and 9.3), this
       table and the flow's comments.
     - This revision of the documents.
   * - R29
     - The call inputs' budget of 535 ps still fell short of what the top
       charges. On ``call_data_q0[60]`` into the free count the slice's own
       timing read +53.4 ps and the flat check -2.6 ps at the old 515 ps
       (run csu_slice_reserve_15), 96 ps above the top's budget in all. The
       allowance left out the 5% derate on the top's reference register
       (21.4 ps at SS) and on the top's share of the slice's tree (9.9 ps),
       and the outputs' 15 ps did not even cover the 5.5 + 9.9 ps it named.
     - high
     - The allowance is derived from both clock paths: 26 ps on inputs and
       37 ps on outputs (CSU Specification, section 9.3). Inputs take the
       top's budget + 68 ps, outputs + 87 ps.
     - The slice's timing against the flat check per channel (CSU
       Specification, section 12.2).
   * - R30
     - With the inputs' minimum at 0 ps, an input at FF reaches the slice
       pin up to 23.6 ps before the slice expects it (strip 10.1 ps, slices
       13.9 ps late, 13.1 + 6.7 ps of derate). Only the top could repair it,
       on the strip's net, where a BUFx2 hold cell costs 30 ps at SS on
       every path from that input and breaks the 45 ps strip budget.
     - medium
     - The call inputs' minimum is -8 ps at the slice, which repairs hold
       on the branch to each register, from the slices' lateness measured
       after routing (18.5 ps at FF, less the strip's 9.8 ps). The review's
       -24 ps, with both derates, was tried: it took some 5,000 hold cells
       and put the slice over its utilization, and the flat check showed
       +50 ps of hold left on the call inputs (run csu_slice_route_20).
       At -8 ps the top, timing the slices through their views, still
       puts 767 hold cells on its input strips, and the call path into the free count keeps
       +0.4 ps across both levels. Open (CSU Specification, section 12.3).
     - Hold at FF in the top's sign-off and in the flat check; hold cells
       on the strip nets counted in the top's layout run.
   * - R31
     - The integration notes still gave the top's budgets plus 40 ps, the
       specification still said that the LEF blocks the keep-out, and no
       run covered the changed slice or the hole.
     - medium
     - The documents are brought in line, and every figure names the run
       that made it.
     - This revision of the documents and the run records of release 1.1.
   * - R32
     - The west rows end 0.018 um from the hole, and their M1 and M2 rails
       are 0.018 um wide, below M1's end-of-line width. A minimum-width
       monitor shape on the hole's edge beside a rail end breaks the
       0.031 um end-of-line keep-out (M1) and end-to-end spacing (M2).
     - medium
     - The west rows end one site earlier, 0.072 um from the hole.
     - The top's floorplan of release 1.1 and the floorplan and scan
       target check.
   * - R33
     - The drop at the hole was neither written nor analysed, and the
       monitor's current is not in sign-off's analysis.
     - low
     - The drop near the hole is analysed with the project's drop script,
       with and without a 2 mW monitor load on the M8 straps over the hole
       (CSU Specification, section 7.2).
     - The drop analysis of the top of release 1.1.
   * - R34
     - Only two M8 straps of each rail lie wholly inside the hole; the third
       of each is a sliver (1.11 um and 0.89 um), and M8's minimum-cut rule
       asks two V7 cuts on any strap.
     - low
     - The integration notes give the straps' extents and the rule.
     - This revision of the documents.
   * - R35
     - An output strip of 45 ps is below its buffer's own delay: a BUFx4
       into the 10 fF port load takes 46.6 ps at SS with the derate,
       before any wire.
     - low
     - The output strip is budgeted at 50 ps, and measured after routing.
     - The strip delays of the top's layout run of release 1.1.
   * - R36
     - ``call_ready``'s registered part (from ``ready_q`` and ``refuse_q``)
       takes the decode's output budget, 63 ps looser than its own.
     - low
     - None. That part keeps over 600 ps of slack, and the flat check
       times it across both levels at the top's budgets.
     - The flat check.
   * - R37
     - The slices' clock offsets (+5.5 ps at SS, +13.9 ps at FF) were
       credited to run csu_top_route_08 in some places and to run
       csu_top_route_10 in others.
     - low
     - The offset is measured again on the routed top of release 1.1 and
       cited from that run.
     - The top's layout run of release 1.1.
   * - R38
     - The stage report's strip delays followed only the strip buffer's own
       nets, so every input strip that the top had padded for hold was left
       out: 40.3 ps was given as the slowest input strip at SS (run
       csu_top_route_10), where padded call strips take up to 135.7 ps
       (run csu_top_route_22). The inputs' budgets rest on the unpadded
       figure.
     - high
     - The report follows the hold cells to the slice pin. The top's hold
       repair, timing the slices through their views, puts 767 hold cells on
       the input strips although the flat check finds hold to spare at FF.
       The input budgets now take the measured lateness of the top's worst
       path into each channel, hold cells included (CSU Specification,
       section 9.3; row R41).
     - The stage report of run csu_top_route_22 and the channel tables of
       runs signoff_clean_23 and signoff_clean_27.
   * - R39
     - The slice's rows stop beside the macros and at the core's edge, and
       the regular M5 straps (every 5.4 um) left the M1/M2 rails there up
       to 4.8 um from their first via. A cluster of clock buffers at such a
       row end beside the upper stack macro read 1.00% of static drop on
       VSS against the slice's 0.8% (run signoff_clean_23), in both
       revisions.
     - high
     - A strap pair 0.3 um inside each row end that the regular pattern
       leaves over 1.5 um from a strap: five ends, rails at most 0.5 um
       from a via (CSU Specification, section 8.3). Straps every 2.7 um
       over the whole slice did not route.
     - The slice's drop in runs csu_slice_route_25 and signoff_clean_27.
   * - R40
     - The top's layout DEF, which sign-off and the targets check read,
       carried no routing obstruction over the monitor's hole and
       corridor: the layout flow's final report deletes
       every routing obstruction before it writes its DEF. The targets
       check's keep-out item failed on it (run signoff_clean_23).
     - medium
     - The layout DEF is written again from the final database, with the
       eight obstructions; the targets check reads that DEF.
     - The targets check on run signoff_clean_23's database and in run
       signoff_clean_27.
   * - R41
     - The input budgets that count the top's hold cells on the strips
       depend on the slice's own layout: on the layouts of run
       signoff_clean_23 the top padded the strips (call up to 135.7 ps at
       SS), on the next slice it padded none (call 40.6 ps), so one set of
       budgets cannot agree with the top within a few ps on both.
     - medium
     - The budgets take the larger, padded lateness, so the slice reads
       worse than the top, never better (channel table rows over-covered,
       none failed). Listed in the CSU Specification, section 12.3.
     - The channel tables of runs csu_slice_route_25 and signoff_clean_27.
   * - R42
     - Revision 2's ECO stage compares every flop's D input of the routed
       slice with the new netlist. The slice with spares holds 50 spare
       flops (``spare_alloc0_sdfhx1_1/D`` and 49 more) that no netlist
       has, so the stage stopped on its name check (FLW 271) before any
       edit, and revision 3's step, which uses the same procedures, would
       have too.
     - high
     - Spares and their tie nets are never compare points, joins, sweep or
       sizing candidates in the shared engine, and the stages check every
       spare unchanged at their end.
     - Revision 2's stage on the slice of run csu_slice_route_29 (138
       cells added, 0 moved, spares unchanged) and runs csu_slice_engine_30.
   * - R43
     - The nets that revision 3's patch joins carry wiring up to M6 in
       revision 2's slice (``free_count_q[0]``'s net has 34 M4, 29 M5 and
       4 M6 segments). Destroying and rerouting each touched net on M2 and
       M3 would remove that wiring or redraw V3 and up, which changes held
       masks.
     - high
     - Nets that only gain pins keep their wiring, which the router
       extends on the allowed layers; only nets that lose pins have their
       wires taken out. The held masks are compared net by net and layer
       by layer, and by sign-off's frozen check.
     - Run csu_slice_reserve8_32 (frozen check with the held masks).
   * - R44
     - The four focus clusters of the refusal flags followed the flags'
       input cones three gates deep and stood 26.6 to 34.4 um from the
       flags. Within 30 um of the flags lay two sparse clusters, short of
       the need in every kind (NAND3 2 of 36), while the check counted
       clusters within 40 um of any register of ``u_intake``, whose 1,465
       registers span the slice, and passed.
     - high
     - Focus clusters are centred by k-means on the unit's registers, and
       the check counts the spares within 30 um of the centres of each
       unit's register groups, which it finds itself (CSU Specification,
       section 7.3).
     - The floorplan and scan target check on the placed and routed slice
       of run csu_slice_route_29.
   * - R45
     - With a sparse cluster only in tiles whose centre lay half a pitch
       from a focus cluster, and the centre guide closed to non-members,
       99 logic cells of the placed slice lay over 30 um from a cluster
       (worst 36.6 um, ``u_stack.ret_mask_q[5]``), and three clusters were
       pushed 22 um out of the guide.
     - medium
     - A tile gets a cluster when one of its cells is farther than the
       cover distance from every cluster so far, a cluster in the guide
       joins its group, and spares that the legalizer puts in a blockage
       are moved out. The slice's farthest cell is 25.6 um from a cluster.
     - Run csu_slice_route_29.
   * - R46
     - Revision 3's single re-driven net and the timing of the patch were
       asserted, not shown: the function sits on an ECO net of revision 2
       (no net is named ``reserve_d``), one candidate drives 60 um to its
       loads where revision 2's repair had needed a BUFx5, and the routed
       free decode path was revision 2's worst (-240 ps before repair).
     - medium
     - The patch step picks the net by rectification on the routed slice,
       maps the cone last on the latest input, and the routed patch is
       timed at SS and FF with hold on the 12 ``refuse_q`` inputs, then by
       sign-off.
     - Run csu_slice_reserve8_32 and its sign-off.
   * - R47
     - At the top, the register port's 85 ``reg_clk`` flops lie within
       0.5 to 9.2 um of its ``clk`` flops, so a spare flop that takes the
       clock of its nearest flop lands on either clock at random and in
       that clock's chain.
     - low
     - Each register-port cluster holds one spare flop on each clock, in
       each clock's chain.
     - The floorplan and scan target check on the top of run
       csu_top_route_31.
   * - R48
     - The top's repair after global placement sized two spare flops up to
       SDFHx2 to drive their scan hops, since the flops stayed free of
       dont_touch until the tree was built.
     - medium
     - At the top the spare flops are kept from repair from the stitch on,
       freed only for the tree builder and kept again before the repair
       after it.
     - The floorplan and scan target check on the top of run
       csu_top_route_31.
   * - R49
     - On the layouts of runs csu_slice_route_29 and csu_top_route_31 the
       top's clock lead leaves the slices' registers 4.1 ps behind its own
       after routing (13.6 ps before), and the channel table read the
       slice's return inputs 12.3 ps better than the top: the return
       channel's lateness of 15 ps no longer covered the top's worst path
       into them.
     - medium
     - The return inputs' lateness is 32 ps (15 + 12.3, rounded up), in the
       slice's constraints and in the input budgets of the three slice
       configurations (CSU Specification, section 9.3). Every layout
       followed.
     - The channel table of each revision in run signoff_clean_35.
   * - R50
     - With the new constraints, synthesis mapped the decode of
       ``call_ready``'s feedthrough one gate deeper, and sign-off read
       -0.8 ps on it (first try of run signoff_clean_35), where the slice
       before had +7.3 ps. Nothing in the closure stage looked at that path,
       which meets no register.
     - high
     - The closure stage sizes the cells of the worst path into
       ``call_ready`` in place with the ECO stage's call sizing rules, aimed
       at -26 ps in the layout tool's timer (about +9 ps at sign-off), the
       placer making room (CSU Specification, section 9.3).
     - Sign-off's slack check of the slice in run signoff_clean_35.
   * - R51
     - At the top laid out on the new slice, a record-store cluster's place
       fell in the pocket between a record bank, the monitor's hole and a
       slice, filled by logic; the spare placer found no free site within
       30 um and detailed placement stopped (FLW-0306), so no top was built
       (first and second tries of run signoff_clean_35).
     - medium
     - A spare with no free site within 30 um is searched again within 60
       and then 120 um, with a warning (FLW-0308); the floorplan and scan
       target check still holds every cell to its cluster reach.
     - The top of run signoff_clean_35 (one spare moved 82.5 um) and its
       floorplan and scan target check.
   * - R52
     - Revision 3's patch on the new base took eight spares of one cluster,
       and the tie net lost 12 pins and was cut into four groups. One group,
       the four inputs of a spare OAI22, had no M2 or M3 piece long enough
       to anchor on, so its wire was cut and only one of its pins was given
       to the router, and the other three were left open. The route's own wiring check saw only the pins
       that it was given and passed; the finishing session's extraction
       stopped on the open net (third try of run signoff_clean_35).
     - high
     - Every pin of a group without a wire anchor is a port for the
       router, and the route's rule check reads the wiring check of the
       whole spliced DEF and fails on any fault but a dead end (CSU
       Specification, section 11.5); it was seen to fail on revision 3's
       routed DEF with a spare's open output listed on a touched net
       (``tests/faults/def_drc_open.sed``).
     - Revision 3's route and sign-off in run signoff_clean_35.
   * - R53
     - On the new revision 2 slice the free decode comes out of an inverter
       pair of revision 2's repair, the patch inverted it again, and its
       gates, placed by the mean of their pins, stood 56 to 72 um from the
       decode, so x1 gates drove the way to the rectified net: the refusal
       path missed setup by 35.2 ps at sign-off (fourth try of run
       signoff_clean_35). With the gates moved to the decode, the slice
       passed its sign-off, but the layout tool's timer, about 36 ps worse
       on this path, still read -30.5 ps, and the slice's timing views,
       written from it, failed the top's min_period check by 30.7 ps.
     - high
     - The patch step takes the latest input from in front of the base's
       inverter pair and puts a patch inverter of low threshold beside its
       last gates, and places the gates from the latest input to the
       output buffer at that input, so that the BUFx4 drives the distance
       (CSU Specification, section 11.5): +3.8 ps in the finishing
       session.
     - Run csu_slice_reserve8_36 and revision 3's sign-off at both levels
       in run signoff_clean_35.
   * - R54
     - The register port's core side took its reset from the pin within
       three ``clk`` edges, while the ``reg_clk`` side's copy took two to
       three ``reg_clk`` edges. A read answered on the core side just before
       the pin fell was acknowledged with the cleared held data: a read of ID
       held through the reset, or one of a slice register, gave ``reg_ack``
       with ``reg_rdata`` at 0 at 108 of 288 reset positions (36 places at
       four ``reg_clk`` phases for each read). The crossing
       check passed, because the read-data hold's stated reason did not hold
       under this reset.
     - high
     - The core side's reset synchronizer samples the ``reg_clk`` side's
       synchronized reset, so each side clears what the other samples only
       while the other is in reset. The crossing of that reset is declared,
       and the read-data hold's reason says when its reset acts (CSU
       Interface Specification, sections 7.1, 7.3 and 7.4).
     - ``+test=reg_reset_read`` (108 faulty acknowledges in 288 resets on
       the old RTL, none on the new).
   * - R55
     - With R54's new connection the top's own tree came out 5 ps earlier at
       FF, and no delay chain of BUFx4 stages ahead of a last buffer put the
       slices ahead of the top at FF within the SS window. The call strips
       took 1,037 hold cells and global routing overflowed on slice 3's south
       strip.
     - high
     - Chains of two or more stages are also tried with every stage of the
       last's size, which slow less from FF to SS (CSU Specification,
       section 9.2).
     - Run csu_top_route_37 and the top's sign-off in run signoff_clean_38.
   * - R56
     - R54 left the register port's core side without a reset of its own
       until the ``reg_clk`` side's synchronized reset had crossed, two
       ``reg_clk`` edges and more after power-up, and never while
       ``reg_clk`` is stopped. A core that left its reset first took the
       port's power-up request: a write of unknown data to SCRATCH or a
       slice's DEBUG_WARP was made, and the register did not hold its
       reset value after both resets. The same shows without power-up,
       when both resets cut a write that is still crossing to ``clk``.
     - high
     - The pin is also synchronized on ``clk``, and while that copy is low
       the core side withdraws its request and holds it low. The
       acknowledge flag and held read data keep R54's chained reset
       (CSU Interface Specification, sections 7.1, 7.3 and 7.4).
     - ``+test=reg_reset_both`` (16 of 208 writes left a register written
       on the old RTL, none on the new).
   * - R57
     - With R56's synchronizer the top's register tree came out about 4 ps
       later, and no chain of equal stages or of BUFx4 ahead of the last put
       the slices' registers earlier than 0.6 ps after the top's at FF
       within the SS window. The tree's hold repair put 1,067 hold cells on
       the strips and global routing stopped on congestion.
     - high
     - Chains of two or more stages are tried with every size ahead of
       every last buffer (CSU Specification, section 9.2): BUFx8 then
       BUFx16f, -4.7 ps at FF, 808 hold cells, routed clean.
     - Run csu_top_route_39.
   * - R58
     - The layout reads the ``func`` mode, in which ``scan_en`` is held at 0
       by case analysis, so the layout tool's timer carried no slew on the
       scan-enable tree, and its repairs left a BUFx2 driving 38
       scan-enable pins at 0.339 ns at SS, over the 0.32 ns limit that
       sign-off holds every pin to.
     - medium
     - The top's repair on routed wires drops the case on ``scan_en`` before
       it runs, so that its design repair judges that tree.
     - Run csu_top_route_39 (sign-off's electrical check).

