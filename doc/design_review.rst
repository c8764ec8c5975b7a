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
each points to the CSU Interface Specification for the outcome. The CSU
Specification and the CSU Interface Specification carry every fix. Runs marked
*planned* are still being written, and their results will replace the mark.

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
     - planned: ``+test=groups`` (back-to-back calls of 7, 8 and 32 groups
       from different warps, against the model)
   * - R2
     - A call of 4 groups sends requests in cycles 4 to 7. The group register
       has been reloaded three times before group 0's record returns, and the
       response has no tag.
     - high
     - An in-order queue of 6 groups in flight, 6 credits and a 6-entry
       response skid in the issue unit.
     - planned: ``+test=workload`` (32 distinct indices, ``issue_ready``
       held low at random)
   * - R3
     - Warp 6 at depth 2 pops in cycle N and starts a refill. A call from
       warp 6 pushes in N+1, before the refill lands, and spills a stale top
       over the saved level.
     - medium
     - The push does not wait. A refill that lands in the push cycle is
       bypassed into the spill, and the spill writes the level back to the
       address it came from (Interface Specification, section 8, M3). A
       refill and a spill at the macros are ordered as in M2.
     - planned: ``+test=nesting`` (a call to a warp in the cycle after its
       pop)
   * - R4
     - Warp 4 at depth 2 pops its inner level in cycle N and a return for
       its outer level arrives in N+1. Waiting for the refill breaks one
       return a cycle.
     - medium
     - The refill read is issued in the popping cycle and its data are
       bypassed into the next merge (M5).
     - planned: ``+test=nesting`` (back-to-back returns across a pop, rate
       measured), and the merge loop's timing on the first routed slice
   * - R5
     - Slices 0 and 2 both request bank 2 in cycle 4. Slice 2 loses, but its
       ready for cycle 5 was already high, so its next request meets an
       occupied register.
     - medium
     - A two-entry request buffer for each slice at the top, whose ready
       means a free entry (M10).
     - planned: ``+test=contention`` (all four slices on one bank, no request
       lost or repeated)
   * - R6
     - Warp 3 holds 8 levels and calls again. The header is taken and held,
       the level can never pop, and no other warp can call.
     - high
     - The header is refused before it is taken by the per-warp term
       ``refuse_q``, the refusal is counted, and the scheduler may present
       another warp's call.
     - planned: ``+test=nesting`` (one warp filled to 8 levels, calls from
       other warps between)
   * - R7
     - With the late change, 60 frames are held by warps 0 to 14, each
       waiting on one nested call. Warp 15's first call is taken and then
       held because 4 frames are free, and the nested calls queue behind it
       for ever.
     - high
     - The late change's refusal joins ``refuse_q`` and is decided on the
       presented warp before the header is taken (Interface Specification,
       section 9).
     - planned: ``+test=frames`` on the changed revision (this case must
       finish)
   * - R8
     - The sender pauses 40 cycles after the index beats. The single group
       issues and returns, the level pops, and the frame's old contents are
       streamed and the frame freed before its beats arrive.
     - medium
     - A frame-written bit, set by the fourth frame beat's write. A popped
       frame is streamed only once its bit is set (see R16).
     - planned: ``+test=frames`` (long pause before the frame beats, fast
       callee)
   * - R9
     - ``rst_n`` falls after the core side has acknowledged a read. The core
       reset clears the held data, and the master sees ``reg_ack`` with
       ``reg_rdata`` at 0.
     - medium
     - The register port's core-side handshake and read data hold are reset
       by the register port reset only. The outcome at every point of an
       access is given in the Interface Specification, section 7.4.
     - planned: ``+test=core_reset`` and ``+test=reg_reset`` (each reset
       alone in mid-traffic, at several points of an access, and an access
       in the first cycle after each reset)
   * - R10
     - The per-warp gates' enables come from logic in reset, so after a
       reset an idle warp's depth counters keep old values, and stay unknown
       from power-up. The asynchronous reset synchronizers needed a flop
       that ASAP7 has only without scan.
     - medium
     - Every clock gate's enable is forced on during reset. The
       synchronizers sample the reset pin as data, so every flop is a scan
       flop.
     - planned: four-state simulation of every control output after reset,
       ``+test=core_reset``, scan shift simulation
   * - R11
     - A slice closed at the top's budget plus 25 ps leaves 25 ps for its
       registers' clock arrival against the top's mean, less than the
       variation on its own tree.
     - high
     - The top's tree clocks each slice's ``clk`` pin early by its insertion
       delay, SRAMs and slices stay off the default macro tree, and the
       slice's scheduler ports take the top's budgets plus 40 ps.
     - planned: flat timing script across both levels at every corner, on
       every scheduler port
   * - R12
     - Turned 90 degrees, a 256x128 bank's M4 rails run parallel to the M5
       straps and its M4 pins lie on a horizontal edge.
     - medium
     - Every macro stands upright. The band grows to 90 um and the top to
       372 x 330 um.
     - planned: the top's first global route, and the power grid check with
       every macro supply connected
   * - R13
     - The 1,202 SRAM inputs of a slice need about 50 ps of hold each, at two
       to five delay cells an input, which moves the slice toward 30,000
       cells and past 54% at the first outline.
     - medium
     - Hold cells are counted in the area derivation, delay cells are
       allowed, and the outline is set from the routed area at RTL freeze.
     - planned: the cell and utilization figures of the first routed slice,
       in the run table
   * - R14
     - The plan did not say how the reset pins behave in ``shift``.
     - low
     - Both reset pins are held inactive in ``shift``.
     - the ``shift`` constraints, which hold both pins inactive, and
       planned: scan shift simulation through every chain
   * - R15
     - Warp 5 at depth 1 calls again with lanes 0 to 7 while a return of
       lanes 8 to 15 is taken in the header's cycle. Whether the return
       reaches the spilled level depends on the internal timing.
     - medium
     - Returns taken up to and including the header's cycle merge into the
       old level, and the spill writes the merged value. A merge that pops
       the old level cancels with the push. Later returns from lanes of the
       old level fail the lane check whatever the internal timing (M4).
     - planned: ``+test=nesting`` and ``+test=random``
   * - R16
     - A level whose frame-written bit is kept with the level pops before
       its beats arrive. The bit leaves the stack with the level, so the
       frame either streams stale data or never streams.
     - medium
     - The frame-written bits are kept by frame number (64 bits), cleared
       at allocation and set by the fourth frame beat's write. A level
       popped before its beats arrive streams its frame once they do (M7).
     - planned: ``+test=frames``
   * - R17
     - The core reset falls while slice 2 holds a register request without
       an acknowledge. The slice's reset clears its acknowledge, and the
       register port waits for ever or loses the access.
     - medium
     - ``csr_req``, address and data are held until ``csr_ack``. An access
       unanswered at a core reset is presented again after the slices leave
       reset (M12).
     - planned: ``+test=core_reset``
   * - R18
     - A lane's callable index is 0x0400. Bits 9:0 alone would alias record
       0 and run the wrong shader, and dropping the group would leave its
       lanes without a return, so the level could never pop.
     - medium
     - The group is formed on all 16 bits and counted as BAD_INDEX, its
       request is sent, and it is issued with an all-zero record, so its
       lanes complete by normal returns (Interface Specification, section 6).
     - planned: ``+test=errors``
   * - R19
     - A header with an empty active mask, or for warp 20 with 16 warps,
       would push a level that no return can complete, or address stack
       state beyond the last warp.
     - medium
     - The call is counted as BAD_CALL, its beats are taken and discarded,
       and no frame, index buffer or stack level is used (Interface
       Specification, section 6).
     - planned: ``+test=errors``
