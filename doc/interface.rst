Restharrow-DSCTX interface
==========================

This is what you see at the ports and registers of ``dsctx``. It is written so
that you can verify the block from it. The frame format, the arithmetic and
the clocks are in the specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - clk_core
     - in
     - 1
     -
     - 1 GHz core clock
   * - rst_core_n
     - in
     - 1
     - asynchronous
     - core reset, active low
   * - in_valid
     - in
     - 1
     - clk_core
     - word offered
   * - in_ready
     - out
     - 1
     - clk_core
     - word taken in a cycle with in_valid high
   * - in_sof
     - in
     - 1
     - clk_core
     - start of frame, honoured only between frames
   * - in_profile
     - in
     - 2
     - clk_core
     - profile of the data periods, taken with the first word
   * - in_lead_profile
     - in
     - 2
     - clk_core
     - profile of the lead-in periods, taken with the first word
   * - in_data
     - in
     - 32
     - clk_core
     - payload word
   * - out_valid
     - out
     - 1
     - clk_core
     - out_data holds four samples
   * - out_sof
     - out
     - 1
     - clk_core
     - first cycle of a frame's samples
   * - out_data
     - out
     - 64
     - clk_core
     - sample j at bits 16j+15:16j, I in the low byte, Q in the high byte
   * - hclk
     - in
     - 1
     -
     - 400 MHz AHB clock, asynchronous to clk_core
   * - hresetn
     - in
     - 1
     - hclk
     - AHB reset, active low, released in step with hclk
   * - ahb_sel
     - in
     - 1
     - hclk
     - HSEL
   * - ahb_addr
     - in
     - 12
     - hclk
     - HADDR, byte address
   * - ahb_trans
     - in
     - 2
     - hclk
     - HTRANS
   * - ahb_write
     - in
     - 1
     - hclk
     - HWRITE
   * - ahb_size
     - in
     - 3
     - hclk
     - HSIZE
   * - ahb_ready
     - in
     - 1
     - hclk
     - HREADY
   * - ahb_wdata
     - in
     - 32
     - hclk
     - HWDATA
   * - ahb_readyout
     - out
     - 1
     - hclk
     - HREADYOUT
   * - ahb_resp
     - out
     - 1
     - hclk
     - HRESP, 1 for ERROR
   * - ahb_rdata
     - out
     - 32
     - hclk
     - HRDATA
   * - scan_clk
     - in
     - 1
     -
     - scan shift clock, 100 MHz
   * - test_mode
     - in
     - 1
     - static
     - selects scan_clk at every clock entry, opens every clock gate
   * - scan_en
     - in
     - 1
     - scan_clk
     - shift enable
   * - scan_in
     - in
     - 8
     - scan_clk
     - chain inputs
   * - scan_out
     - out
     - 8
     - scan_clk
     - chain outputs; 0 in the RTL, driven by the chains after scan insertion

Every output except in_ready comes straight from a register. in_ready is a
register gated by the core reset, which forces it low from the assertion of
rst_core_n until the internal core reset ends.

AHB-Lite
--------

The port is an AHB-Lite slave with a 12-bit byte address. It takes a transfer
when ahb_sel, ahb_ready and ahb_trans[1] are high. IDLE and BUSY transfers get
a zero-wait OKAY. Only 32-bit transfers (ahb_size = 2) to word-aligned
addresses are served. Any other size, an unaligned or unmapped address, and
the cases in the register table below get ERROR, which is the usual two-cycle
response (ahb_readyout low with ahb_resp high, then both high) and changes
nothing. A shadow register access takes no wait state, except a PROFILE
write, which takes one because its bit load is checked in the data phase,
and a shadow write in the first six cycles after hresetn (see "hresetn
during a COMMIT"). A write to ID or STATUS gets ERROR. A core access (a table entry or
CORE_STATUS) holds ahb_readyout low until the core side has finished it.
Write data bits outside a register's fields are ignored, so no register
reads ahb_wdata[30:20], and the port treats sequential and non-sequential
transfers alike, so ahb_trans[0] is not read either.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ID
     - read
     - 31:16 0x4458, 15:8 TAPS, 7:0 0x01
   * - 0x004
     - CTRL
     - shadow
     - 0 SYMBOL_PARITY_INVERT: the demux writes every symbol with inverted
       parity, 0-bit subcarriers included (a test of the parity check).
       Every mapped symbol then sets SYMBOL_PARITY_ERROR and is taken as 0,
       so every subcarrier sends the point at its offset.
   * - 0x008
     - COMMIT
     - write
     - 0 writing 1 requests a commit; reads as 0
   * - 0x00C
     - STATUS
     - read
     - 0 COMMIT_PENDING, 1 CORE_RESET (the core is in reset), 2 CORE_BUSY
       (a request is still in flight on the core side, and in the first six
       cycles after hresetn)
   * - 0x010
     - CORE_STATUS
     - core access
     - 0 FRAMING_ERROR, 1 UNDERRUN, 2 TABLE_PARITY_ERROR,
       3 SYMBOL_PARITY_ERROR, 31:16 UNDERRUN_COUNT (saturates at 65,535).
       Writing 1 to a flag clears it, and clearing UNDERRUN clears the count.
   * - 0x100 + 4 x (12 p + k)
     - PROFILE p, subcarrier k
     - shadow
     - 2:0 bit load (0 to 6; 7 gets ERROR), 13:8 table offset. p is 0 to 3,
       k is 0 to 11.
   * - 0x200 + 4 k
     - GAIN k
     - shadow
     - 11:0 unsigned gain of subcarrier k (2,048 scales a point by 16)
   * - 0x300 + 4 x (16 t + n)
     - TAP t, branch n
     - shadow
     - 11:0 signed tap; t is 0 to TAPS-1, others are unmapped
   * - 0x400 + 256 k + 4 e
     - TABLE k, entry e
     - core access
     - write: 9:0 I, 19:10 Q, 31 store the parity inverted (a test of the
       parity check). Read: 9:0 I, 19:10 Q, 20 the stored parity bit.

Shadow registers read back what was written, in their defined bits. Every
other bit reads as 0 and ignores writes. ahb_rdata changes only in the last
cycle of a read that gets OKAY, and holds that value through writes, ERROR
responses and idle cycles until the next such read. It is 0 after hresetn.

STATUS.COMMIT_PENDING rises in the data phase of a COMMIT write and falls
only after the frame that takes the commit has reached the filter and the
filter has loaded its taps, so it reads 1 in every cycle from the COMMIT write
to at least 4 x (TAPS + 2) clk_core cycles after that frame's first word.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Mapper read and a table access on one lane
     - Never meet: the read is in slot 0 and the access in slot 1 of the same
       period. The access waits for its slot.
   * - Demux write and mapper read on one symbol buffer
     - Never meet: slots 1 and 0.
   * - Commit request and frame acceptance in one cycle
     - A request that has reached the core side before the acceptance cycle
       is taken by that frame. Otherwise the next frame takes it.
   * - Shadow write while COMMIT_PENDING, or right behind the COMMIT write
     - ERROR with no wait state, a PROFILE write included, and the register
       keeps its value.
   * - Core access while COMMIT_PENDING
     - Served as usual.
   * - Second COMMIT while one is pending
     - OKAY, with no effect: the pending commit stays one commit.
   * - COMMIT written with bit 0 clear
     - OKAY, with no effect, and the transfer behind it is not held as
       pending (ERROR while a shadow profile is unwritten, as below).
   * - Status event and write-1-to-clear of its flag in one cycle
     - The event wins: the flag stays set (and the count is 1).
   * - Table write into a reachable entry
     - ERROR, the entry keeps its value.
   * - Table write into an unreachable entry
     - OKAY, written in the next slot 1 of that lane.
   * - Table write into lane k before all four shadow profiles of
       subcarrier k have been written by a PROFILE write that got OKAY since
       hresetn was last asserted (power-on included)
     - ERROR at once, with no core access, and the entry keeps its value.
   * - COMMIT write before all 48 shadow profiles have been written so
       since hresetn
     - ERROR, with no effect, whatever the data.
   * - Core access while CORE_RESET
     - ERROR.
   * - Core reset while a core access is outstanding
     - ERROR, unless the core side finished the access before the reset.
       Then the access gets its own answer, and a table write that gets
       OKAY has been made. The answer is ERROR when rst_core_n is asserted
       at least 8 ns before the hclk edge at which the port would otherwise
       take the access's own answer (the edge after which ahb_readyout or
       ahb_resp rises), and the access's own answer when it is asserted less
       than 7 ns before that edge. In between it depends on the clk_core
       phase, and on silicon a synchronizer that samples its input as it
       changes can move either bound by one hclk cycle. The internal core reset rises at the third clk_core edge after
       rst_core_n falls, 2 to 3 ns later, and the port sees it, like the
       acknowledge, through a two-flop synchronizer, so it must have risen
       before the hclk edge two cycles (5 ns) ahead of the answer. A table
       write that gets ERROR but whose SRAM write was already launched
       completes.
   * - Access in the first hclk cycle after hresetn is released
     - As the next section says: a read of a shadow register, ID or STATUS
       is served at once, a shadow write, a table read and CORE_STATUS are
       held with wait states, and a table write or a COMMIT write gets
       ERROR, since no shadow profile has been written yet.
   * - hresetn while a commit is in flight
     - As the next section says, by the point that the commit has reached.
   * - hresetn while a core access is in flight
     - The access ends on the core side whole or is not made. Its response is
       lost, and a new core access waits until the core side shows no core
       access under way, a few clk_core cycles. A commit that waits for a
       frame does not hold it.
   * - Word with in_sof low between frames
     - Accepted, discarded, FRAMING_ERROR set.
   * - Word with in_sof high within a frame
     - Taken as data, FRAMING_ERROR set, the frame ends by its word count.
   * - Frame start offered before the slot opens
     - in_ready stays low until the first q = 0 cycle of the open slot.
   * - First word offered in the first cycle after a core reset ends
     - Taken at the first q = 0 cycle with in_ready high; the count from
       release to in_ready is fixed.

hresetn during a COMMIT
-----------------------

hresetn is sampled on rising hclk edges. Call the first edge at which it is
sampled high after a reset R1, the next R2, and so on; the first hclk cycle
after release is the one that ends at R1, so a transfer whose address phase
is in it is sampled at R1. A transfer whose data phase ends at the edge that
first samples hresetn low returns its data if it is a read. If it is a write
to a shadow register or COMMIT it has no effect, while a table or CORE_STATUS
write has already been made on the core side. What follows holds for a reset
of any width from one hclk cycle, at any phase of hclk against clk_core, with
hclk at 400 MHz and clk_core at 1 GHz.

A COMMIT write whose address phase is sampled at edge A is pending from
A + 1, and the port raises its request to the core side at A + 2, unless an
earlier request or a recovery is still ending. A reset first sampled low at
A + 1 loses the COMMIT write itself. After that, a reset finds the COMMIT at
one of four points, and COMMIT_PENDING reads 0 after each of them.

.. list-table::
   :header-rows: 1

   * - Point at the first edge with hresetn low
     - The commit
     - Configuration of the next frames
   * - Written, request not yet raised (hresetn first sampled low at
       A + 2, or later while the request still waits)
     - Cancelled: the core side never sees it.
     - The configuration committed before.
   * - Request raised, not yet copied (the core side waits for a frame)
     - Taken whole by the first frame that the core side accepts after the
       request reached it, from the shadow as it stood when hresetn was
       asserted: no shadow write is taken until the commit has ended there.
     - That frame and the later ones use the new configuration.
   * - Copy under way (taken by a frame, taps still loading)
     - Completed.
     - The frame that took it and the later ones use the new
       configuration.
   * - Acknowledged (the port has seen the core side end it)
     - Complete; the core side returns to idle.
     - The new configuration.

After release the port answers as follows, whatever the point.

.. list-table::
   :header-rows: 1

   * - Access, by the edge that samples its address phase
     - Answer
   * - Read of ID, CTRL, STATUS, PROFILE, GAIN or TAP, from R1
     - OKAY with no wait state. STATUS reads CORE_BUSY at R1 to R6 whatever
       the core side is doing, and from R7 on as the core side reports it.
   * - Shadow write (CTRL, PROFILE, GAIN, TAP) at R1 to R6
     - Held with wait states (ahb_readyout low) and judged at R7, when the
       port's count of six cycles after release has run out and any request
       cut by the reset shows in CORE_BUSY. ERROR if a commit or core access
       sent before the reset is still under way on the core side: the first
       ERROR cycle ends at R8 and the second at R9, and the register keeps
       its value. Otherwise the write is taken: CTRL, GAIN and TAP end their
       data phase at R8 with OKAY (7 - k wait states for an address phase at
       Rk), and PROFILE is then checked for its bit load as usual: OKAY
       ends at R9, and for bit load 7 the first ERROR cycle ends at R9 and
       the second at R10.
   * - Shadow write from R7 on
     - No hold. ERROR while a commit or core access sent before the reset is
       still under way on the core side (CORE_BUSY), and while a new COMMIT
       is pending; otherwise served as usual.
   * - COMMIT write, or table write, from R1
     - ERROR at once, since no shadow profile has been written since hresetn.
   * - Table read or CORE_STATUS, from R1
     - ERROR at once while the core side is in reset (CORE_RESET), as for
       any core access. Otherwise held with wait states until the count has
       run out and the core side shows no core access under way, then
       served as usual. With no core access cut by the reset, the request
       goes to the core side at R8. A commit cut by the reset does not hold
       the access.

So writes are taken again from R7 when nothing was in flight, and otherwise
from the first cycle after CORE_BUSY falls. No shadow write that gets OKAY is
ever copied by a commit sent before the reset, and none is lost: a write
that gets ERROR leaves the register as it was.

Other resets during a COMMIT:

- Core reset alone: the committed copy returns to reset values, the port
  keeps its request raised, and the first frame accepted after the core
  reset ends takes the commit. Shadow writes get ERROR throughout, as while
  any COMMIT is pending.
- Both resets together: the request is dropped by hresetn, so a commit not
  yet copied when the core reset ends is cancelled, and the slice sends zero
  samples until software commits again.
- hresetn during a table write's wait states: the write is made whole if its
  request reached the core side before the reset, and not at all otherwise;
  its response is lost.
- Scan shift: shifting changes every register, so a COMMIT pending when
  shift mode is entered is lost. After shift mode, assert both resets
  before functional use.

