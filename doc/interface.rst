.. =============================================================================
.. interface.rst : ports, channels and registers of the CSU
.. =============================================================================

###########################
CSU Interface Specification
###########################

The callable-shader invocation unit (CSU) sits in a shader core between the
four warp schedulers and the call path. Each of its four call slices serves
one scheduler quadrant. A slice takes calls, splits the 32 lanes of a call
into groups of equal callable index, fetches each group's shader-table record
from the top and issues the group. Returns merge into a per-warp
reconvergence stack, and when a level is complete its saved frame is streamed
back. The top holds the record store with its fill channel, the register port
and the reset synchronizers.

This document gives everything that can be seen at the ports of ``csu_top``
and ``csu_slice`` and in their registers. The cycle-level rules here are the
ones that the reference model and the testbench check. Cycles are ``clk``
cycles. "At the end of cycle N" means at the rising edge that closes cycle N.
A transfer on a valid/ready channel happens in a cycle in which valid and
ready are both high.

-------------
1. Parameters
-------------

The following values fix the sizes used throughout this document.

==========  =====  ==========================================================
Name        Value  Meaning
==========  =====  ==========================================================
WARPS       12     resident warps per slice (legal 12 to 18, set from the
                   first full-size synthesis)
LANES       32     lanes per warp
FRAMES      64     frames per slice
LEVELS      8      stack levels per warp
QDEPTH      6      groups in flight per slice (credits, in-order queue,
                   response skid)
POPQ        4      pop queue entries
OUTQ        3      frame output entries
==========  =====  ==========================================================

--------
2. Ports
--------

2.1 Budgets
~~~~~~~~~~~

A budget is the external delay applied to a port, measured from the mean
clock arrival at the registers. An input arrives at most the budget after the
clock edge, and an output must be stable no later than the budget before the
next edge. The minimum external delay is 0 on every port of the top. The
slice's budgets and minimums differ from the top's and are given in the CSU
Integration Datasheet, section 5.2. ``scan_en`` has no budget at either
level. It is held by case analysis, at 0 in ``func`` and at 1 in ``shift``,
and is timed in neither mode. In ``shift`` mode every other port of both
levels has a budget of 4.0 ns, except the reset pins, which are held high.
The two reset pins of the top are asynchronous, and their paths to the
synchronizers are bounded to 1.25 ns.

2.2 Top ``csu_top``
~~~~~~~~~~~~~~~~~~~

The top's ports are listed below. The scheduler channels are repeated for
quadrants 0 to 3 with the suffix ``_qN``, and quadrant N is served by slice N.
The top joins them straight to the slice's ports without logic or flops.

=======================  ===  =====  =======  =======  ================================
Port                     Dir  Width  Clock    Budget   Description
=======================  ===  =====  =======  =======  ================================
``clk``                  in   1      --       --       core clock, 1.25 ns (10 ns in
                                                       ``shift``)
``reg_clk``              in   1      --       --       register port clock, 10 ns,
                                                       asynchronous to ``clk``
``rst_n``                in   1      async    1.25 ns  core reset, active low
``reg_rst_n``            in   1      async    1.25 ns  register port reset, active low
``scan_en``              in   1      --       held     scan shift enable (section 2.1)
``scan_in``              in   20     clk      625 ps   chain inputs (chain 19 on
                                                       ``reg_clk``)
``scan_out``             out  20     clk      625 ps   chain outputs (chain 19 on
                                                       ``reg_clk``)
``call_valid_qN``        in   1      clk      475 ps   call channel
``call_ready_qN``        out  1      clk      475 ps
``call_data_qN``         in   256    clk      475 ps   call beat (section 3.1)
``ret_valid_qN``         in   1      clk      440 ps   return channel
``ret_ready_qN``         out  1      clk      440 ps
``ret_warp_qN``          in   5      clk      440 ps   returning warp
``ret_mask_qN``          in   32     clk      440 ps   returning lanes
``issue_valid_qN``       out  1      clk      500 ps   issue channel
``issue_ready_qN``       in   1      clk      500 ps
``issue_warp_qN``        out  5      clk      500 ps   warp of the group
``issue_mask_qN``        out  32     clk      500 ps   lanes of the group
``issue_frame_qN``       out  6      clk      500 ps   frame of the group's call
``issue_pc_qN``          out  32     clk      500 ps   entry PC of the record
``issue_arg_qN``         out  64     clk      500 ps   argument pointer of the record
``issue_flags_qN``       out  32     clk      500 ps   flags of the record
``frame_valid_qN``       out  1      clk      560 ps   frame return channel
``frame_ready_qN``       in   1      clk      560 ps
``frame_data_qN``        out  256    clk      560 ps   frame beat (section 3.3)
``frame_last_qN``        out  1      clk      560 ps   last beat of a frame
``fill_valid``           in   1      clk      680 ps   record fill channel
``fill_ready``           out  1      clk      680 ps
``fill_addr``            in   10     clk      680 ps   record number
``fill_data``            in   128    clk      680 ps   record (section 3.2)
``reg_req``              in   1      reg_clk  4.0 ns   four-phase request
``reg_ack``              out  1      reg_clk  4.0 ns   four-phase acknowledge
``reg_write``            in   1      reg_clk  4.0 ns   1 for a write
``reg_addr``             in   12     reg_clk  4.0 ns   byte address (section 5.1)
``reg_wdata``            in   32     reg_clk  4.0 ns   write data
``reg_rdata``            out  32     reg_clk  4.0 ns   read data
=======================  ===  =====  =======  =======  ================================

The scan chains are numbered as follows.

=========  ======================================================
Chain      Contents
=========  ======================================================
0 to 15    slice s, chain c at index 4s + c
16 to 18   the top's ``clk`` flops
19         the top's ``reg_clk`` flops
=========  ======================================================

``fill_ready``, ``reg_ack`` and ``reg_rdata`` are driven from flops. The
scheduler outputs are driven as in the slice.

2.3 Slice ``csu_slice``
~~~~~~~~~~~~~~~~~~~~~~~

The slice has the scheduler ports without the suffix and the following ports
toward the top. Its budgets and minimum delays are given in the CSU
Integration Datasheet, section 5.2. Every port toward the top goes from the
pin to a flop or from a flop to the pin, except ``rec_req_ready``, which the
grouper uses in the cycle in which it arrives (section 4.2). The slice's
ports are listed below.

=================  ===  =====  =====  ==============================================
Port               Dir  Width  Clock  Description
=================  ===  =====  =====  ==============================================
``clk``            in   1      --     core clock
``rst_n``          in   1      clk    synchronous reset, active low, from a top flop
``scan_en``        in   1      --     scan shift enable and clock-gate test enable,
                                      held (section 2.1)
``scan_in``        in   4      clk    chain inputs (stitched by the flow)
``scan_out``       out  4      clk    chain outputs (stitched by the flow)
``call_valid``     in   1      clk    call channel
``call_ready``     out  1      clk
``call_data``      in   256    clk
``ret_valid``      in   1      clk    return channel
``ret_ready``      out  1      clk
``ret_warp``       in   5      clk
``ret_mask``       in   32     clk
``issue_valid``    out  1      clk    issue channel
``issue_ready``    in   1      clk
``issue_warp``     out  5      clk
``issue_mask``     out  32     clk
``issue_frame``    out  6      clk
``issue_pc``       out  32     clk
``issue_arg``      out  64     clk
``issue_flags``    out  32     clk
``frame_valid``    out  1      clk    frame return channel
``frame_ready``    in   1      clk
``frame_data``     out  256    clk
``frame_last``     out  1      clk
``rec_req_valid``  out  1      clk    record request to the top
``rec_req_ready``  in   1      clk
``rec_req_index``  out  10     clk    record number
``rec_rsp_valid``  in   1      clk    record response (no ready)
``rec_rsp_data``   in   128    clk    record
``csr_req``        in   1      clk    register request, registered at the pin
``csr_write``      in   1      clk    1 for a write
``csr_addr``       in   8      clk    byte address, bits 7:2 registered and used
``csr_wdata``      in   32     clk    write data, bits 4:0 registered and used
``csr_rdata``      out  32     clk    read data, valid with ``csr_ack``
``csr_ack``        out  1      clk    one-cycle acknowledge
=================  ===  =====  =====  ==============================================

Every slice output is driven from a flop except ``call_ready`` (section 4.1).

---------------
3. Data formats
---------------

3.1 Call beats
~~~~~~~~~~~~~~

A call is seven beats on ``call_data``: the header, index beats 0 and 1, and
frame beats 0 to 3, in that order. The sender may pause between beats for any
number of cycles. The header has this layout, which the frame header also
uses.

========  =================================================================
Bits      Field
========  =================================================================
4:0       warp
31:5      zero (ignored on input, 0 on output)
63:32     active mask, bit l for lane l
95:64     return PC
255:96    zero (ignored on input, 0 on output)
========  =================================================================

Index beat 0 holds lanes 0 to 15 and index beat 1 lanes 16 to 31. Lane l's
16-bit callable index is at bits 16(l mod 16)+15 to 16(l mod 16) of its beat.
Frame beat k holds lanes 8k to 8k+7, with lane l's 32-bit word at bits
32(l mod 8)+31 to 32(l mod 8).

3.2 Records
~~~~~~~~~~~

A record is 128 bits, on ``fill_data`` and ``rec_rsp_data`` alike. Record r is
stored in record bank r[1:0] at word r[9:2].

========  =================================================================
Bits      Field
========  =================================================================
31:0      entry PC
95:32     argument pointer
127:96    flags
========  =================================================================

3.3 Frame return beats
~~~~~~~~~~~~~~~~~~~~~~

A returned frame is five beats on ``frame_data``. The first is a header in the
layout of section 3.1 with the popped level's warp, call mask and return PC.
Beats 1 to 4 are the caller's frame beats 0 to 3 as they were written, and
``frame_last`` is 1 on beat 4 only.

----------------------------
4. Channels and their timing
----------------------------

Every valid and ready output is driven from a flop, except ``call_ready``.
Once ``issue_valid``, ``frame_valid`` or ``rec_req_valid`` is high, the valid
and its data stay unchanged until the transfer. The senders of the input
channels are not held to this. ``call_valid``, ``ret_valid`` and
``fill_valid`` may fall before their transfer, and ``call_data``,
``ret_warp``, ``ret_mask``, ``fill_addr`` and ``fill_data`` are ignored while
their valid is low.

4.1 Call channel
~~~~~~~~~~~~~~~~

A beat counter in the slice expects a header when it is 0 and beat k when it
is k (1 to 6). ``call_ready`` in cycle N is::

   call_ready = ready_q AND NOT (call_valid AND beat counter = 0
                                 AND refuse_q[call_data[4:0]])

``ready_q`` is a flop. While the beat counter is 1 to 6 it is 1, so every beat
after a taken header is taken in the first cycle in which it is valid. While
the counter is 0, ``ready_q`` for cycle N is 1 when, at the end of cycle N-1,
at least one frame is free, at least one index buffer is free, and the stack's
spill buffer is empty.

``refuse_q`` holds one flag for each 5-bit warp code. ``refuse_q[w]`` for cycle
N is 1 when warp w's stack depth at the end of cycle N-1 is 8, and entries
WARPS to 31 are always 0. The refusal term is gated by ``call_valid``, so
``call_data`` may be unknown while ``call_valid`` is low without making
``call_ready`` unknown. This is the only path from an input to an output. A
refused header is not taken, and the REFUSED counter counts every cycle in
which ``call_valid`` is high, the counter is 0, ``ready_q`` is 1 and the
presented warp's flag is 1. The sender may withdraw or replace any header that
has not been taken.

A header taken in cycle 0 is handled as follows, unless it is dropped as a bad
call (section 6).

* The frame allocator gives the lowest-numbered frame f that is free at the
  start of cycle 0. Frame f is marked busy and has its frame-written bit
  cleared at the end of cycle 0. A frame freed in cycle 0 is offered from
  cycle 1 on.
* Index buffer b, chosen alternately 0, 1, 0, and so on, takes the call's
  warp, mask and frame f, with the remaining-lane mask equal to the active
  mask.
* The warp's stack level is pushed in cycle 1 (section 4.3).
* CALLS rises by one at the end of cycle 0.

The index beats are written into buffer b as they are taken, and the buffer is
ready to group at the end of the cycle in which index beat 1 is taken. Frame
beat k taken in cycle W is written to frame bank k at address f in cycle W+1.
The bank-3 write sets frame f's frame-written bit at the end of cycle W+1.

With no pauses and no contention a call runs through the slice and the top as
shown below, so the first group's ``issue_valid`` is high 9 cycles after the
header, and the next header can be taken in cycle 7.

=====  ======================================================================
Cycle  Event
=====  ======================================================================
0      header taken, frame allocated
1      index beat 0 taken, stack level pushed
2      index beat 1 taken, buffer ready at the end
3      frame beat 0 taken, group 0 formed
4      ``rec_req_valid`` high, request enters the top's buffer at the end
5      bank granted, bank address driven
6      record read, registered in the top at the end
7      ``rec_rsp_valid`` high, response register loaded at the end, bank-3
       frame write and frame-written bit set at the end, next header may be
       taken
8      issue register loaded at the end
9      ``issue_valid`` high
=====  ======================================================================

4.2 Grouping and issue
~~~~~~~~~~~~~~~~~~~~~~

The grouper serves the index buffers in allocation order. In cycle N it forms a
group from the current buffer when the buffer is ready, the credit count at
the start of cycle N is above 0, and the group register is empty or its
request leaves in cycle N (``rec_req_ready`` high). The leader is the lowest
set lane of the remaining mask, and the group's mask is every remaining lane
whose 16-bit index equals the leader's. At the end of cycle N the group's
lanes leave the remaining mask, the group register takes the index bits 9:0,
the in-order queue takes the buffer's warp and frame with the group's mask,
and the credit count falls by one. When the remaining mask reaches 0 the buffer
is freed at the end of cycle N, and the other buffer can form its first group
in cycle N+1.

The group register drives ``rec_req_valid`` and ``rec_req_index`` and empties
at the end of a cycle in which ``rec_req_ready`` is high and no new group is
loaded. Credits start at 6, and at the end of every cycle they fall by one for
a group formed and rise by one for an issue register load. ``rec_rsp_valid``
and ``rec_rsp_data`` are registered every cycle. A record that the issue
register cannot take at once waits in a six-entry skid buffer.

The issue register loads when it is empty or its transfer happens in this
cycle, and a record is available from the skid buffer (oldest first) or from
the response register. It takes the record and the head of the in-order queue,
which is removed. Groups are therefore issued in the order in which they were
formed. The issue fields stay unchanged until the transfer, and GROUPS counts
issue transfers.

4.3 Return channel and the stack
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``ret_ready`` is a flop. It is 1 in cycle N when the pop queue's occupancy at
the end of cycle N-1, plus one if a return was taken in cycle N-1, is below 4.
A return taken in cycle M-1 is merged in cycle M. RETURNS counts every
return at the end of its merge cycle, one cycle after the transfer, errors
included.

A stack level holds the call mask, the returned mask, the return PC and the
frame. Each warp has a depth of 0 to 8, and each lane of each warp has a depth
counter that rises for every call that contains the lane and falls for every
pop of a level that contains it.

The merge of return (w, m) in cycle M first checks for errors (section 6).
Without an error, the returned mask becomes ``returned | m``. When every lane
of the call mask has returned, the level is popped: the warp's depth and the
counters of the call mask's lanes fall by one, the pop queue takes the warp,
call mask, return PC and frame, and POPS rises by one. The level below becomes
the warp's top from cycle M+1, so a return merged in cycle M+1 sees it. A
return that does not complete the level leaves its returned mask in the top
entry, and a return to the same warp merged in the next cycle sees it. A
return with an empty mask and no error merges nothing. Lanes may return
before the group that holds them is issued, in which case the level pops as
usual and the group is still issued with its call's warp and frame.

The push in cycle P for a header taken in cycle P-1 makes a new top level with
the call's mask, an empty returned mask, the return PC and frame f, and raises
the warp's depth and the counters of the call's lanes by one. The old top, if
any, is written to the stack macros through a one-entry spill buffer at the end
of cycle P. Returns taken up to and including the header's cycle merge into the
old level. Returns taken after it see the new level (section 8, item M4), so
the scheduler must not send a return from lanes of an outer level while a
nested call of that warp is open (section 10).

4.4 Issue channel
~~~~~~~~~~~~~~~~~

``issue_valid`` and the issue fields are driven from the issue register
(section 4.2). ``issue_warp`` and ``issue_frame`` are those of the group's call,
``issue_mask`` is the group's lanes, and ``issue_pc``, ``issue_arg`` and
``issue_flags`` are the fields of the record, or 0 for a group with a bad index
(section 6).

4.5 Frame return channel
~~~~~~~~~~~~~~~~~~~~~~~~

Popped levels wait in a four-entry pop queue and leave it in pop order as five
slots. Slot 0 is the header beat, and slots 1 to 4 read frame banks 0 to 3 at
the frame's address. In cycle N the sequencer issues the head frame's next slot
when all of these hold:

* the head frame's frame-written bit is set at the start of cycle N (this
  holds for every slot, the header slot included);
* one of three output credits is free (a credit is taken for every slot
  issued and returned at the end of every cycle with a frame transfer, and a
  credit returned at the end of cycle N-1 can be used in cycle N);
* for slots 1 to 4, bank k is not written in cycle N.

A slot issued in cycle N enters the three-entry output FIFO at the end of cycle
N+1. ``frame_valid`` is high while the FIFO holds a beat, and the oldest beat
drives ``frame_data`` and ``frame_last``. Issuing slot 4 removes the frame from
the pop queue and frees it at the end of that cycle. A slice can return at most
one frame every five cycles, so a faster run of pops fills the pop queue and
``ret_ready`` falls.

4.6 Fill channel
~~~~~~~~~~~~~~~~

A fill enters a two-entry buffer at the end of its transfer cycle.
``fill_ready`` in cycle N is 1 when the buffer holds fewer than two fills at
the end of cycle N-1, and 0 while the top is in reset. The oldest fill requests
bank ``fill_addr[1:0]`` in every cycle from the one after it entered, and a
granted fill writes the bank at the end of its grant cycle. FILL_COUNT rises
by one at the end of every cycle with a grant to the fill buffer.

4.7 Record request and response (slice to top)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each slice has a two-entry request buffer at the top. ``rec_req_ready`` in
cycle N is 1 when the buffer holds fewer than two requests at the end of cycle
N-1, and 0 while the top is in reset. The oldest request asks for bank
``index[1:0]`` in every cycle from the one after it entered.

One arbiter for each bank serves requesters 0 to 3 (the slices) and 4 (the
fill) with a round-robin pointer p, which is 0 after reset. It grants the first
requester of this bank in the order p, p+1, up to 4, then 0, and so on. After a
grant to g the pointer becomes (g+1) mod 5. The granted request leaves its
buffer at the end of the cycle. A granted read drives the bank address in the
grant cycle, the bank returns the record in the next cycle, the record is
registered in that slice's response register at its end, and
``rec_rsp_valid`` is high in the cycle after. READ_COUNT adds every read grant
of a cycle at its end, up to four when the four banks grant reads together.

Only the oldest request of a slice is arbitrated and every bank has the same
latency, so a slice's responses return in request order. The slice sends a
request only while it holds a credit, so ``rec_rsp_valid`` has no ready.

4.8 Register port
~~~~~~~~~~~~~~~~~

The register port is a four-phase handshake on ``reg_clk``. The master raises
``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` and keeps it high
until ``reg_ack`` is high. It then lowers ``reg_req`` and waits for ``reg_ack``
to fall before the next access. The port works in three states.

=====  ====================================================================
State  Behaviour on each ``reg_clk`` edge
=====  ====================================================================
IDLE   ``reg_ack`` is 0. When ``reg_req`` is sampled high, ``reg_write``,
       ``reg_addr`` and ``reg_wdata`` are captured, the request flag rises
       and the port goes to BUSY.
BUSY   When the synchronized acknowledge is sampled high, ``reg_rdata`` takes
       the core side's held read data, ``reg_ack`` rises, the request flag
       falls and the port goes to DONE.
DONE   When ``reg_req`` is sampled low and the synchronized acknowledge is
       low, ``reg_ack`` falls and the port goes to IDLE.
=====  ====================================================================

The address, direction and data are captured only once, at the edge that
first samples ``reg_req`` high, and they stay on the register bus until the
next access. The request flag crosses to ``clk`` through two flops. The core
side drives the register bus request from a flop and keeps an acknowledge flag,
as follows.

* The request flop rises at the end of a cycle in which it is low, the
  synchronized request is high, the acknowledge flag is low and the slices'
  reset (the copy of the flop that drives each slice's ``rst_n``) is high.
* When the addressed target's acknowledge is high while the request flop is
  high, the request flop falls, the acknowledge flag rises and the read data
  are held, all at the end of that cycle. An acknowledge is taken only while
  the request is presented.
* When the slices' reset is low in a cycle in which the request is presented
  and no acknowledge arrives, the request flop falls at the end of that cycle.
  It rises again by the first rule once the slices' reset is high.
* The acknowledge flag falls at the end of a cycle in which the synchronized
  request is low and no acknowledge is taken.

The acknowledge flag crosses back through two ``reg_clk`` flops. The table
below gives the sequence of an access to a slice register with no reset and no
wait, with ``clk`` edges counted from the first edge after the request flag
rises. An access to a top register or an unmapped window is answered one
``clk`` cycle sooner, because the top's targets have no pin register.

======  =========  ===========================================================
Step    Clock      Event
======  =========  ===========================================================
1       reg_clk    ``reg_req`` sampled high in IDLE, request flag high
2       clk 1, 2   request flag through the synchronizer
3       clk 3      request flop high (``csr_req`` from this edge)
4       clk 4      ``csr_req`` registered in the slice, access cycle begins
5       clk 5      write made and read data registered in the slice,
                   ``csr_ack`` high from this edge
6       clk 6      acknowledge taken: request flop low, acknowledge flag high,
                   read data held
7       reg_clk    two edges through the synchronizer, then at the third
                   edge after the flag rises ``reg_rdata`` is loaded,
                   ``reg_ack`` rises, the request flag falls and the port goes
                   to DONE
8       clk        two edges through the synchronizer, then at the third the
                   acknowledge flag falls
9       reg_clk    at the third edge after the flag falls, with ``reg_req``
                   sampled low, ``reg_ack`` falls and the port goes to IDLE
======  =========  ===========================================================

A synchronizer whose first flop samples its input while it changes can add
one edge to steps 2, 7 and 8. The handshake therefore has no fixed latency,
and the master must wait for ``reg_ack``. ``reg_rdata`` is valid while
``reg_ack`` is high after a read, and is 0 after a write.

4.9 Register bus (top to slice)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``csr_req`` is held high with ``csr_write``, ``csr_addr`` and ``csr_wdata``
stable until ``csr_ack``, unless a reset withdraws it (sections 4.8 and 7.4).
The slice registers ``csr_req``, ``csr_write``, ``csr_addr[7:2]`` and
``csr_wdata[4:0]`` at its pins, and keeps a done flag. An access is made in a
cycle in which the registered request is high and the done flag is low, which
is the cycle after ``csr_req`` is first high. A write takes effect at the end
of that cycle, and a read returns the value that the register holds at the
start of that cycle. ``csr_ack`` is high for one cycle, the next, with
``csr_rdata``. The done flag rises at the end of the access cycle and holds off
a second access until the registered request has been seen low, because the
registered request is still high for one cycle after ``csr_ack``. ``csr_ack``
is therefore never high in two consecutive cycles. ``csr_rdata`` is 0 after a
write and whenever ``csr_ack`` is low.

The top's own registers and the unmapped windows answer by the same rules
without the pin register: the access is made in the first cycle in which the
request is presented, and the acknowledge is high in the next.

------------
5. Registers
------------

5.1 Address map
~~~~~~~~~~~~~~~

``reg_addr[11:8]`` selects a window. The slices see ``reg_addr[7:0]`` as
``csr_addr``.

================  ==========================================================
``reg_addr``      Target
================  ==========================================================
0x000 to 0x0FF    top registers (section 5.2)
0x100 to 0x1FF    slice 0 (section 5.3)
0x200 to 0x2FF    slice 1
0x300 to 0x3FF    slice 2
0x400 to 0x4FF    slice 3
0x500 to 0xFFF    unmapped: a read returns 0, a write is ignored, and the
                  access completes
================  ==========================================================

5.2 Top registers
~~~~~~~~~~~~~~~~~

The top's registers, FILL_COUNT and READ_COUNT included, are reset by the core
reset. Offsets in the top window that are not listed are reserved, and
their response is not fixed by this revision, so the testbench must not
depend on it. Writes to RO registers are ignored, and the access completes.

=======  ==========  ======  ============  =================================
Offset   Name        Access  Reset         Content
=======  ==========  ======  ============  =================================
0x000    ID          RO      0x43535501    identification
0x004    SCRATCH     RW      0x00000000    32 bits, no function
0x008    FILL_COUNT  RO      0x00000000    fills granted
0x00C    READ_COUNT  RO      0x00000000    record reads granted
0x010    CONFIG      RO      0x0000000C    WARPS
=======  ==========  ======  ============  =================================

5.3 Slice registers
~~~~~~~~~~~~~~~~~~~

Each slice has the registers below, reset by the core reset. Counters are 32
bits and wrap, and each event is counted at the end of the cycle in which it
happens. Other offsets read 0, and writes to them or to RO registers are
ignored.

======  ==============  ======  ==========  ========================================
Offset  Name            Access  Reset       Content
======  ==============  ======  ==========  ========================================
0x00    CALLS           RO      0           headers taken, bad calls excluded
0x04    GROUPS          RO      0           issue transfers
0x08    RETURNS         RO      0           returns merged, errors included
0x0C    POPS            RO      0           levels popped
0x10    REFUSED         RO      0           cycles with a header refused by the
                                            per-warp term
0x14    ERR_STATUS      RW1C    0           bit 0 RET_LANE, 1 RET_EMPTY,
                                            2 RET_WARP, 3 BAD_CALL, 4 BAD_INDEX
0x18    ERR_COUNT       RO      0           error events, up to three a cycle
0x1C    FREE_FRAMES     RO      64          free frames, 0 to 64
0x20    DEBUG_WARP      RW      0           bits 4:0, warp for the debug reads
0x24    DEBUG_DEPTH     RO      0           depth of DEBUG_WARP, 0 if DEBUG_WARP
                                            is WARPS or more
0x28    DEBUG_CALL      RO      0           call mask of DEBUG_WARP's top level,
                                            0 at depth 0
0x2C    DEBUG_RETURNED  RO      0           returned mask of DEBUG_WARP's top
                                            level, 0 at depth 0
======  ==============  ======  ==========  ========================================

A bit of ERR_STATUS is cleared by writing 1 to it. When an error sets a bit in
the same cycle as a write clears it, the bit stays set. DEBUG_DEPTH,
DEBUG_CALL and DEBUG_RETURNED are exact only under the limit of section 10.

---------
6. Errors
---------

Every error sets its bit in ERR_STATUS. ERR_COUNT adds every error event of a
cycle, which is at most three (one return error, a bad call and a bad index).
The slice carries on, and no error stops a channel.

The errors that a slice detects, and what it does with each, are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Bit
     - Cause
     - Outcome
   * - RET_WARP
     - return to warp WARPS or more
     - The return is taken and dropped. Checked first.
   * - RET_EMPTY
     - return to a warp at depth 0
     - The return is taken and dropped. Checked second.
   * - RET_LANE
     - a returning lane whose depth counter is below the warp's depth
     - The whole return is taken and dropped. Checked third.
   * - BAD_CALL
     - a header with an empty active mask or a warp of WARPS or more
     - The header and the six beats after it are taken (``ready_q`` stays 1)
       and discarded. No frame, index buffer, stack level or group is used,
       and CALLS does not count it. A header of a warp of WARPS or more is
       never refused, because ``refuse_q`` is 0 for it. An empty-mask header
       is refused or taken as any header of its warp.
   * - BAD_INDEX
     - a group whose index has a bit set in 15:10 (an index of 1,024 or more)
     - Counted once when the group is formed. The group compares all 16 bits,
       sends its request with bits 9:0 (a read that READ_COUNT counts), and
       is issued with ``issue_pc``, ``issue_arg`` and ``issue_flags`` at 0, so
       that its lanes complete by normal returns.

---------
7. Resets
---------

7.1 Reset structure
~~~~~~~~~~~~~~~~~~~

Each reset pin is sampled as data by a two-flop synchronizer, so a pulse that
the synchronizer does not sample has no effect. Each reset must be held for at
least three cycles of its own clock (section 10). The two resets may also be
asserted together, and each then acts as it does alone. Every flop has a
synchronous reset, and every clock gate is enabled while its domain is in
reset.

* ``rst_n`` is synchronized on ``clk`` and resets the top's ``clk`` logic: the
  request and fill buffers, the arbiters, the response registers, the register
  bus and the top registers. One more flop beside each slice drives that
  slice's ``rst_n``, so the slices enter and leave reset one cycle after the
  top.
* ``reg_rst_n`` resets the register port only, and the core reset never
  resets the register port. The pin is synchronized on ``reg_clk`` by two
  flops, whose output falls two to three ``reg_clk`` edges after the pin, and
  the port's ``reg_clk`` side takes its reset at the next ``reg_clk`` edge.
  That synchronized reset, not the pin, is synchronized again on ``clk`` by
  two flops, whose output falls two to three ``clk`` edges after it. The
  port's core side (its request flop, acknowledge flag and held read data)
  takes its reset at the next ``clk`` edge, at most four ``clk`` periods
  after the ``reg_clk`` side's synchronized reset falls, and so before the
  ``reg_clk`` side's next edge (one ``reg_clk`` period is eight ``clk``
  periods). The reset ends in the same way. The core side's synchronized
  reset rises two to three ``clk`` edges after the ``reg_clk`` side's, before
  the ``reg_clk`` side's first edge out of reset.
* The ``reg_rst_n`` pin is also synchronized on ``clk`` by two flops of its
  own, whose output falls two to three ``clk`` edges after the pin. While
  that copy is low, the core side withdraws its request to the register bus
  at the next ``clk`` edge and holds it low. This acts also after power-up
  and while ``reg_clk`` is stopped, and it clears nothing that the
  ``reg_clk`` side samples.
* In ``shift`` both reset pins are held high.

Neither side of the register port therefore clears state that the other
samples while the other is running. The core side clears its acknowledge
flag and held read data only after the ``reg_clk`` side's last edge before
its reset, and the ``reg_clk`` side clears its request flag when the core
side is already in reset.

``reg_clk`` may be stopped while the core runs, and the register port works
again once ``reg_clk`` runs, if it was stopped with the port idle (``reg_req``
and ``reg_ack`` low), or if ``reg_rst_n`` is kept low until ``reg_clk`` has
run for three cycles. While ``reg_clk`` is stopped, ``reg_rst_n`` only holds
the core side's request low, so a request that the ``reg_clk`` side had
taken before its clock stopped is presented again once the pin rises.

After power-up the core side presents no access while ``reg_rst_n`` is low,
whichever reset ends first. Both sides are reset once ``reg_clk`` has run for
three cycles with ``reg_rst_n`` low, which section 10 requires. A pin that
rises before that, for example before ``reg_clk`` first runs, leaves the
port unreset.

7.2 Core reset alone
~~~~~~~~~~~~~~~~~~~~

At every edge at which a slice samples its ``rst_n`` low, every control flop
of the slice takes its reset value. Every buffer, queue and stack is empty,
every warp is at depth 0, every frame is free, the counters and ERR_STATUS are
0, and the credits are 6. Calls, returns, groups and frames in flight are lost.
The index buffers, stack entries, frame banks and records are not reset and
are don't-care while nothing refers to them. The record banks keep their
contents. A fill granted in the cycle at whose end the top takes its reset is
written, and a fill still in the fill buffer after that edge is lost.

The ports behave as follows while the core reset is asserted.

======================================  =======================================
Port                                    Value in reset
======================================  =======================================
``call_ready``, ``ret_ready``           0
``issue_valid``, ``frame_valid``        0
``rec_req_valid``, ``csr_ack``          0
``csr_rdata``                           0
``fill_ready``                          0, from one cycle earlier, with the top
``rec_req_ready``, ``rec_rsp_valid``    0, from one cycle earlier, with the top
``reg_ack``, ``reg_rdata``              unaffected (section 7.4)
data outputs                            don't-care while their valid is 0
======================================  =======================================

In the first cycle after the first edge that samples a slice's ``rst_n`` high,
every slice output still has its reset value, and ``call_ready`` and
``ret_ready`` stay low. They rise at the end of that cycle, so a call or return
presented in that first cycle is taken in the second (unless something else
holds it off). At the top, ``fill_ready`` and ``rec_req_ready`` follow the
occupancy rule of sections 4.6 and 4.7 from the first cycle after the first
edge that samples the top's reset high, which is one cycle before the slices
leave reset. The register bus presents a request to a slice at the earliest in
the first cycle after the slices' reset ends, so the slice's access cycle is
the second. The access is answered normally and reads the values after reset
(for example FREE_FRAMES = 64).

7.3 Register port reset alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``reg_rst_n`` resets only the register port. The slices, the record store,
the fill path and every register keep their state, and every other port goes
on working. Each side of the port goes on with an access until the reset
acts on it (section 7.1), and the core side is reached first. Its copy of
the pin withdraws any request that the core side is presenting and holds
it low, and its synchronized reset then clears the acknowledge flag and the
held read data. A write that a target has already made stays made. The
``reg_clk`` side then goes to IDLE with ``reg_ack`` and ``reg_rdata`` at 0
and its request flag low, and ignores ``reg_req`` while it is in reset. After
the reset ends, the ``reg_clk`` side samples ``reg_req`` at every edge as in
IDLE, so a request that is still high starts a new access, which completes
normally. A write is then made again.

7.4 A register access meeting a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table below gives the outcome of an access when one reset is asserted
while the access is at each point of its progress. The point is where the
access stands when the reset acts, not when the pin falls. For the core reset
it is taken in the first cycle in which the slices' reset (section 4.8) is
low. For the register port reset the ``reg_clk`` side is taken at its first
edge in reset, and the core side at the first ``clk`` edge at which its copy
of the pin is low, which comes three to four ``clk`` edges after the pin
falls (section 7.1). Until then each side goes on with the access. A request
that is still crossing when the pin falls can therefore be presented for up
to three cycles before it is withdrawn, and a slice that registers it in
that time still makes the access.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Point of the access
     - Core reset (``rst_n``) alone
     - Register port reset (``reg_rst_n``) alone
   * - ``reg_req`` high, not yet sampled, or sampled and crossing to ``clk``
     - The request waits and is presented after the slices leave reset.
       The access is made once, after the reset.
     - The request is ignored, or its flag is cleared, and no access is
       made.
   * - Presented on the register bus, not yet answered
     - ``csr_req`` falls at the end of the first cycle in which the slices'
       reset is low, with address and data held, and is presented again
       after the slices leave reset. The target's reset wins over an access
       in the same cycle, so the access is made once, after the reset. An
       access acknowledged in the cycle in which the reset arrives completes
       with its read data, and what it wrote is then cleared by the reset,
       as every writable register is.
     - The core side withdraws the request. A slice that has already
       registered the request still makes the access, and a write made stays
       made. No ``reg_ack`` is given for it.
   * - Answered on the core side, ``reg_ack`` not yet high
     - The held data are kept and the access completes with them. The
       target's reset may clear what a write made.
     - The core side clears its held data and acknowledge flag, and
       ``reg_ack`` stays 0. A write already made stays made.
   * - ``reg_ack`` high, or returning to zero
     - No effect.
     - ``reg_ack`` and ``reg_rdata`` go to 0 at the ``reg_clk`` side's
       first edge in reset, and the port is IDLE after the reset. An access
       acknowledged at the ``reg_clk`` side's last edge before its reset keeps
       ``reg_ack`` high for that one ``reg_clk`` cycle, with the data that it
       read.

Under the register port reset, a ``reg_req`` that is still high after the
reset starts a new access in every row (section 7.3), so a write can be made
twice. ``reg_rdata`` is never given with data that the access did not read.

--------------------------------------------
8. Requests that meet on one resource
--------------------------------------------

Each place where two requests can meet on one address or resource is listed
below with its outcome.

.. list-table::
   :header-rows: 1
   :widths: 6 32 62

   * - No.
     - Requests that meet
     - Outcome
   * - M1
     - A frame write and a frame read at one bank
     - The write is made, and the read slot waits for a cycle in which that
       bank is not written. The frame stream slips by one cycle for each such
       meeting. A read and a write of the same frame never meet, because a
       frame is read only after its bank-3 write and is allocated again only
       after its bank-3 read.
   * - M2
     - A refill read and a spill write at the stack macros
     - The macros make one access a cycle, and the refill read goes first.
       The spill waits in the one-entry spill buffer and is written in the
       next cycle without a refill. While the spill buffer is full, no header
       is taken (``ready_q`` is 0). A refill whose address equals the spill
       buffer's takes its data from the spill buffer, and the spill is still
       written later.
   * - M3
     - A push for a warp whose refill is in flight (pop in cycle P-1, push
       in cycle P)
     - The push does not wait. The spill takes the refilled level from the
       refill data in cycle P, with any merge of cycle P applied, and writes
       it back to the address it was read from.
   * - M4
     - A call and a return for one warp in one cycle, and a return that meets
       a push
     - A return taken in the same cycle as the header, or earlier, merges
       into the old level in the push cycle, and the spill writes the merged
       value. If that merge pops the old level, the pop and the push cancel
       in the depth: the new level becomes the top at the same depth, no
       spill or refill is made, and the lane counters change by the call's
       mask minus the popped mask. A return taken after the header's cycle
       sees the new level, so a later return from a lane of the old level
       that is not in the new call fails the lane check (RET_LANE), whatever
       the internal timing.
   * - M5
     - Back-to-back returns to one warp across a pop
     - The refill read is issued in the popping cycle and its data are
       bypassed into the merge of the next cycle. The second return merges
       into the refilled level with no lost cycle. If the pop left the warp
       at depth 0, the second return is a RET_EMPTY error.
   * - M6
     - Back-to-back returns to one warp without a pop
     - The second return merges into the returned mask left by the first.
   * - M7
     - A level popped before its frame beats have arrived
     - The frame-written bits are kept by frame number (64 bits), cleared at
       allocation and set by the bank-3 write. The popped frame waits at the
       head of the pop queue until its bit is set and is then streamed. Later
       pops wait behind it, because frames leave in pop order.
   * - M8
     - A frame freed and a header taken in one cycle
     - The allocator takes the lowest frame free at the start of the header's
       cycle, which is also what ``ready_q`` checked. The frame freed in that
       cycle is offered from the next cycle on.
   * - M9
     - A fill write and a read of one record
     - They are ordered by their grants at the record bank. A read granted
       before the fill returns the old record, and one granted after it the
       new record. When both request the bank in one cycle, the round-robin
       pointer picks the first (section 4.7).
   * - M10
     - Four slices (and the fill) on one bank
     - One request is granted per bank per cycle, in round-robin order, so a
       waiting requester is granted within five cycles. The others stay in
       their buffers, and ``rec_req_ready`` falls when a slice's buffer holds
       two. No request is lost or repeated, and each slice's responses come
       back in its request order. Banks are arbitrated independently.
   * - M11
     - A register access while either reset is asserted
     - As in section 7.4.
   * - M12
     - A core reset during a register access
     - ``csr_req`` is withdrawn while the slices' reset is asserted, with the
       address and data held, and an access that is unanswered at the reset
       is presented again after the slices leave reset (section 7.4).
   * - M13
     - An error and a write clearing its ERR_STATUS bit in one cycle
     - The bit stays set.
   * - M14
     - A register read in a cycle in which the counter changes
     - The read returns the value at the start of the access cycle, and the
       event is counted at its end.
   * - M15
     - A header for a warp at depth 8 and a pop of that warp in one cycle
     - The header is refused, because ``refuse_q`` comes from the depth at the
       end of the previous cycle. If it is still presented in the next cycle,
       it is taken.

--------------------------------------
9. Revisions 2 and 3, frame reserve
--------------------------------------

Revision 2 holds four frames back for nested calls, and revision 3 holds
eight. Both differ from the base revision only in when a header is refused.
Every other port, format, register and rule of this document holds for them
unchanged. The ID and CONFIG registers read the same in all revisions.
Sections 9.1 to 9.6 give revision 2, and section 9.7 gives what revision 3
changes.

9.1 Free count
~~~~~~~~~~~~~~

Each slice counts its free frames in a 7-bit counter, 0 to 64, which FREE_FRAMES
reads (section 5.3). At the end of every cycle the count falls by one for a
frame allocated to a header and rises by one for a frame freed by the frame
return (slot 4, section 4.5). An allocation and a free in one cycle leave it
unchanged. The frame freed in a header's cycle is not offered to that header
(M8), but it is counted from the end of that cycle.

In the rules below, the free count for cycle N is the count at the end of cycle
N-1, which is also the value that a FREE_FRAMES read returns when its access
cycle is N (M14). It includes every allocation and every free up to the end of
cycle N-1 and none of cycle N.

9.2 Refusal
~~~~~~~~~~~

In revision 2, ``refuse_q[w]`` for cycle N is 1 when, at the end of cycle N-1,
either of the following holds for warp w:

* its stack depth is 8 (the base term of section 4.1);
* its stack depth is 0 and the free count is 4 or less (the reserve term).

Entries WARPS to 31 stay 0. The flags are seen at the ports only in cycles in
which the beat counter is 0, and the rule is exact for those cycles.
``call_ready`` is formed from ``refuse_q`` exactly as in section 4.1, so a header is refused under the same gating, it is not
taken, and REFUSED counts it as any other refusal. The reserve term enters
``refuse_q`` at its flop input, so the path from ``call_valid`` and
``call_data[4:0]`` to ``call_ready`` keeps the select and the gate of the base
revision and its budgets (CSU Integration Datasheet, section 5.2).

The depth is the one that section 4.3 defines. A warp whose last level pops in
cycle M is at depth 0 for a header in cycle M+1, and a push that cancels a pop
(M4) leaves the depth as it was. An allocation in cycle N-1 comes from a header
taken in that cycle, so cycle N carries index beat 0 and decides no header. The
next header, in cycle N+6 at the earliest, sees the count after that
allocation.

A header of a warp at depth 0 is therefore taken only when at least five frames
are free at the end of the previous cycle, and its own allocation leaves at
least four. A free in the header's cycle only adds to that. The free count
falls below four only through headers of warps at depth 1 to 7, which are
taken while at least one frame is free, as in the base revision.

9.3 Call channel as the sender sees it
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table below gives ``call_ready`` in cycle N for a header presented while
the beat counter is 0, from the state at the end of cycle N-1.

===============  ==============  ===============  ============  ===========================
Presented warp   Depth           Free count       ``ready_q``   Outcome
===============  ==============  ===============  ============  ===========================
below WARPS      0               5 to 64          1             taken
below WARPS      0               1 to 4           1             refused, counted in
                                                                REFUSED
below WARPS      1 to 7          1 to 64          1             taken
below WARPS      8               1 to 64          1             refused, counted in
                                                                REFUSED
any              any             0                0             not ready, not counted
WARPS or more    --              1 to 64          1             taken as a bad call
===============  ==============  ===============  ============  ===========================

``ready_q`` also falls while neither index buffer is free or the spill buffer
is full, as in section 4.1, and a header is then neither taken nor counted.

A refusal ends in the cycle after the change that ends it. A header of a warp
at depth 0 is refused in cycle N when four frames are free at the end of cycle
N-1, and it is taken in cycle N+1 when a frame is freed in cycle N (unless
something else holds it off).

9.4 Progress of nested calls
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A refused header is never taken, so the beat counter stays at 0 and the
channel is not held. Section 4.1 already lets the sender withdraw or replace
any header that has not been taken, with no limit on when, and revision 2 adds
no rule to it. The sender can therefore present another warp's call in the
next cycle, and a nested call (a warp at depth 1 to 7) is taken while a frame
is free. This meets finding R7 of the CSU Design Review: the nested calls that
will later free frames are never queued behind a first call that is waiting for
frames. A sender that keeps presenting only the refused header makes no
progress until a frame is freed, because nothing is taken while it does.

9.5 Errors
~~~~~~~~~~

Bad calls and bad indices meet the reserve as follows.

* **BAD_CALL.** A header whose warp is WARPS or more is never refused, because
  entries WARPS to 31 of ``refuse_q`` are 0. It and its six beats are taken and
  discarded whatever the free count, no frame is allocated, and the free count
  does not change. The refusal does not look at the active mask, so a header
  with an empty mask for a warp at depth 0 is refused while four or fewer frames
  are free, and it is taken as a bad call, with the count unchanged, once five
  or more are free.
* **BAD_INDEX.** A call with a bad index is taken and allocated a frame like
  any other call. Its group is issued with an all-zero record, its lanes
  complete by normal returns, and its frame is freed when the level has popped
  and its frame has been streamed. The bad index itself does not change the
  free count or the refusal.

9.6 Resets
~~~~~~~~~~

Each reset alone acts on the reserve as follows.

* **Core reset (``rst_n``) alone.** Every frame is free, every warp is at depth
  0 and ``refuse_q`` is 0, so the free count is 64 and FREE_FRAMES reads 64.
  Frames held before the reset are free again, and the reserve refuses
  nothing until the count has fallen to four after the reset. ``call_ready`` behaves as in
  section 7.2.
* **Register port reset (``reg_rst_n``) alone.** The free count, the depths
  and ``refuse_q`` keep their state, and the refusal goes on unchanged.

9.7 Revision 3
~~~~~~~~~~~~~~

In revision 3 the reserve term of section 9.2 is the following: the warp's
stack depth is 0 and the free count is 8 or less. Every other rule of
sections 9.1 to 9.6 holds for revision 3, with the figures that follow from
the reserve given below in place of revision 2's.

A header of a warp at depth 0 is therefore taken only when at least nine
frames are free at the end of the previous cycle, and its own allocation
leaves at least eight. A header of a warp at depth 1 to 7 is taken while at
least one frame is free, as in revision 2, so a warp at depth 1 takes the last
free frame. A depth-0 header presented in the cycle in which the ninth frame
is freed is refused, and it is taken in the next cycle.

The table below gives those figures, each for the free count at the end of
the previous cycle.

=========================================  ==========================
Outcome                                    Revision 3
=========================================  ==========================
Depth-0 header refused, counted in         1 to 8 free
REFUSED
Depth-0 header taken                       9 to 64 free
Fewest frames free after a depth-0         8
header's allocation
Empty depth-0 header taken as a bad call   9 or more free
Reserve first refuses after a core reset   8 free (56 frames held)
=========================================  ==========================

--------------------------
10. Limits on the sender
--------------------------

The design is correct only while its environment keeps to the limits below.
The testbench keeps to them, and its model gives no outcome outside them.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Limit
     - Reason
   * - Each of ``rst_n`` and ``reg_rst_n`` is held low for at least three
       cycles of its own clock.
     - Each pin is sampled as data by a two-flop synchronizer, and a shorter
       pulse may not reach every flop of its domain.
   * - While a nested call of a warp is open, the scheduler sends no return
       from lanes of an outer level of that warp.
     - Such a return is a protocol error. It fails the lane check (RET_LANE)
       and is dropped, so its lanes are not recorded in the outer level.
   * - While a warp is at depth 1 or more, its calls hold only lanes of its
       top level's call mask.
     - A lane outside that mask has a depth counter below the new level's
       depth, so every return of it fails the lane check (RET_LANE). The
       level never pops, and the warp and the level's frame are held until
       a core reset.
   * - DEBUG_DEPTH, DEBUG_CALL and DEBUG_RETURNED are read only when the warp
       in DEBUG_WARP has had no call, return or pop for three cycles.
     - The debug reads come straight from the warp's top-entry flops and
       depth, which can lag the warp's stack while a return, push or pop of
       that warp is in progress.
