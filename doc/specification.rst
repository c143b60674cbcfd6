Restharrow-DSCTX specification
==============================

Restharrow-DSCTX (level ``dsctx``) is one time slice of a digital subcarrier
transmitter. It takes a framed bit stream on clk_core, loads the bits onto 12
subcarriers, maps each symbol through a programmable constellation, scales it
by a per-subcarrier gain, runs a 16-point inverse FFT and a 16-branch
polyphase root-raised-cosine filter, and sends four 8-bit I/Q samples per
clk_core cycle to the DAC interface. The chip carries 44 slices, 22 per
polarization, and each slice synthesizes every 22nd frame. The block is built
flat in ASAP7 from SystemVerilog to GDS.

The block is sized by one parameter, ``TAPS``, the number of filter taps per
branch. It can be 2, 3 or 4. The delivered value is 2, so a frame leaves every
260 clk_core cycles. TAPS was set from the first synthesis, which gave 80,957
logic cells at TAPS = 3 and 68,529 at TAPS = 2 as the sign-off command counts
them (buffers and ties aside), so TAPS = 2 came nearest the 50,000 cells
first planned.

The planned size is 100,000 cells (the sign-off setting ``cells``), twice
that first figure, because a multiply that meets 1 GHz costs about three
times what the first plan allowed. The plan gave
each filter tap 7,000 cells, which leaves about 800 for each of its eight
16 x 12 multiplies with their product registers. One such multiply,
registered and synthesized alone with the flow's settings at 1 ns, maps to
1,315 cells with the speed script of the first synthesis and to 2,462 with
the delay-mapping script that the flow has used since run r03 to meet
clk_core. The delivered netlist (run r07, RTL of 7935992) has 92,213 logic
cells and 95,563 cells in all at TAPS = 2, and the filter and the IFFT,
which hold every multiplier, take 70% of the logic cells. The planned
figures below are the plan's estimates by unit at TAPS = 3 less one tap
(7,000 filter cells and 400 register bits in the configuration copies).

.. list-table::
   :header-rows: 1

   * - Units
     - Planned at TAPS = 2
     - Logic cells, run r07
   * - filter
     - 15,500
     - 41,681
   * - IFFT
     - 15,000
     - 22,714
   * - all others
     - 16,000
     - 27,818
   * - total
     - 46,500
     - 92,213

Units and data flow
-------------------

Data flows from the ingress on the west edge to the egress on the east edge.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Function
   * - Clocking
     - ``dsctx_clocks``
     - clk_core, hclk
     - scan clock muxes, phase counter, divider gates, reset synchronizers
       and the core reset sequence
   * - Ingress
     - ``dsctx_ingress``
     - clk_core
     - valid/ready port, frame slot timing, word count, 32-to-64-bit packing
   * - Demux
     - ``dsctx_demux``
     - clk_div2
     - bit-loading unpacker, one period per clk_div2 cycle, 4 symbols per
       lane word
   * - Sequencer
     - ``dsctx_sequencer``
     - clk_div4
     - fixed read schedule of each frame's periods, working profiles, period
       markers, underrun detection
   * - Lanes (12)
     - ``dsctx_lane``
     - clk_div2, clk_div4
     - symbol buffer and constellation table SRAMs, parity checks, table
       offset, one point per period
   * - Symbol vector
     - ``dsctx_vector``
     - clk_div4
     - 240-bit register of 12 points at the IFFT input
   * - IFFT
     - ``dsctx_ifft``
     - clk_core
     - quarter select, gain multiply, radix-4 butterfly, twiddles, 4x4
       transpose, radix-4 butterfly
   * - Filter
     - ``dsctx_filter``
     - clk_core
     - 16-branch polyphase FIR, rounding and saturation, 4x4 transpose into
       time order, egress register
   * - Register bank
     - ``dsctx_ahb``
     - hclk
     - AHB-Lite slave, shadow registers, commit and core-access handshakes
   * - Configuration
     - ``dsctx_config``
     - clk_core
     - committed copy of the shadow registers, core side of the commit
       handshake

Each stage keeps its own working copy of the configuration that it needs
(bit loads and offsets in the demux and lanes, gains in the IFFT, taps in the
filter). The SRAMs, clock gates, clock muxes and synchronizers are instantiated
only through the wrappers ``dsctx_sram_64x28``, ``dsctx_sram_64x21``,
``dsctx_clock_gate``, ``dsctx_clock_mux``, ``dsctx_sync`` and
``dsctx_reset_sync``.

Frame format
------------

Periods and frames
^^^^^^^^^^^^^^^^^^

A symbol period is one clk_div4 cycle, which is four clk_core cycles. A frame,
as received, has ``TAPS - 1`` lead-in periods followed by 64 data periods, so
65 periods at ``TAPS = 2``. The lead-in periods repeat the last periods of the
previous frame, as that frame carried them, so that a slice never needs data
from its neighbour. They fill the filter history and are not sent: out_valid
is low for them. A frame therefore leaves every ``4 x (63 + TAPS)`` clk_core
cycles (260, 264 or 268) and carries 1,024 valid samples.

Bins and subcarriers
^^^^^^^^^^^^^^^^^^^^

The 16 IFFT bins are numbered -8 to 7. Subcarrier k (0 to 11) is placed in bin
k - 6, so bins -8, -7, 6 and 7 are guard bins and are always zero. In the
natural IFFT index m = bin mod 16, subcarrier k sits at m = (k + 10) mod 16,
and m = 6, 7, 8 and 9 are the guard bins.

Profiles
^^^^^^^^

A profile gives each subcarrier a bit load b (0 to 6) and a 6-bit table
offset o. Four profiles are held. The first word of a frame names two of
them: ``in_profile`` for the 64 data periods and ``in_lead_profile`` for the
lead-in periods. B and B_lead are the sums of the bit loads of the two
profiles.

Payload packing
^^^^^^^^^^^^^^^

The payload is one bit stream. Bit i of the stream is bit ``i mod 32`` of word
``i / 32``. Periods follow each other with no padding, lead-in periods first.
Within a period the fields are packed subcarrier 0 first, each field LSB first
and b bits wide. A frame has

    W = max(1, ceil(((TAPS - 1) x B_lead + 64 x B) / 32))

words. The unused bits of the last word are ignored. A frame whose W comes from
a zero sum still has one word, which is ignored.

Mapping
^^^^^^^

Subcarrier k of period p, with bit load b and offset o in the period's
profile, reads table entry ``e = (o + (s mod 2^b)) mod 64`` of lane k, where s
is the symbol read from the buffer. For a period that the frame has written, s
is the b-bit field itself. A period sent from the old contents of the buffer
(see "Underrun") reads a symbol stored under an earlier profile, which can be
wider, and only its low b bits are used. With b = 0 the entry is o, so the
fixed point at the offset is sent, a zero or a pilot. A table entry holds I in
bits 9:0 and Q in bits 19:10, both two's complement, and an even parity bit in
bit 20 (the XOR of bits 20:0 is 0).

Datapath arithmetic
-------------------

Every stage is fixed point. ``>>>`` is an arithmetic shift right, which rounds
toward minus infinity. ``sat8`` clamps to -128 to 127. The figures below are
bit-exact, and the reference model in ``model/`` implements them.

.. list-table::
   :header-rows: 1

   * - Stage
     - Operation
     - Result
   * - Point
     - table entry (I, Q)
     - signed 10 bits each
   * - Gain
     - ``X = (point x g) >>> 7``, g the subcarrier's unsigned 12-bit gain;
       guard bins are 0
     - signed 16 bits, ``|X| <= 16,380``
   * - Butterfly 1
     - ``Y[q][a] = sum over r of X[q + 4r] x j^(r a)``, q, a, r in 0..3
     - signed 18 bits
   * - Twiddle
     - ``Z[q][a] = Y[q][a] x w(q a)``, see below
     - signed 18 bits
   * - Butterfly 2
     - ``V[a + 4b] = sum over q of Z[q][a] x j^(q b)``, b in 0..3
     - signed 20 bits
   * - IFFT output
     - ``x = (V + 8) >>> 4``
     - signed 16 bits
   * - Filter
     - ``acc[p][n] = sum over t of h[t][n] x x[p - t][n]``, t in
       0..TAPS-1, separately for I and Q
     - signed 30 bits
   * - Output
     - ``sat8((acc + 2^17) >>> 18)``
     - signed 8 bits

The transform is the unnormalized inverse DFT,
``V[n] = sum over m of X[m] x exp(+j 2 pi m n / 16)``, computed as two radix-4
stages. Multiplying by j maps (re, im) to (-im, re), exactly. The twiddle
w(k) = exp(+j 2 pi k / 16) is exact for k = 0 (1) and k = 4 (j). For the other
products of q and a (1, 2, 3, 6 and 9) it uses the constants C and S below,
and

    Z.re = (Y.re x C - Y.im x S + 512) >>> 10

    Z.im = (Y.re x S + Y.im x C + 512) >>> 10

.. list-table::
   :header-rows: 1

   * - k
     - C
     - S
   * - 1
     - 946
     - 392
   * - 2
     - 724
     - 724
   * - 3
     - 392
     - 946
   * - 6
     - -724
     - 724
   * - 9
     - -946
     - -392

The taps h[t][n] are signed 12 bits. Tap t multiplies the sample of branch n
that is t periods old, so tap 0 takes the newest period. Output period p of a
frame is sent only for data periods, and its filter history comes from the
same frame's lead-in and earlier data periods. A frame's samples therefore
depend only on its own payload, the configuration that it was committed with,
and the tables.

Output order
^^^^^^^^^^^^

Each data period gives 16 time samples, sent in four clk_core cycles: cycle c
of the period carries samples 4c to 4c + 3. Sample j of a cycle is at
``out_data[16j + 15 : 16j]``, with I in the low byte and Q in the high byte.
out_valid is high for the 256 cycles of a frame's data periods, and out_sof is
high in the first of them. While out_valid is low, out_data and out_sof are 0.

Timing of the datapath
^^^^^^^^^^^^^^^^^^^^^^

In core cycle q of a period (q = 0 in the cycle that follows a clk_div4 edge)
the IFFT takes the four bins m = q, q + 4, q + 8 and q + 12 of the symbol
vector, which is one radix-4 butterfly. The second butterfly then gives time
samples a, a + 4, a + 8 and a + 12 in cycle a, and a 4x4 transpose after the
filter puts them back in time order. The symbol vector is launched by clk_div4
and captured by clk_core on the next core edge through a 4:1 select, which is a
plain 1 ns path with no timing exception.

Ingress
-------

The framer sends 32-bit words with valid/ready on clk_core. A transfer takes
place in a cycle in which in_valid and in_ready are both high. The framer holds
the word, in_sof and the profile selects stable while in_valid is high and
in_ready is low.

Between frames, a word with in_sof high starts a frame. It is accepted only in
a core cycle that starts a clk_div4 period (q = 0), and only when the frame
slot is open: at least ``4 x (63 + TAPS)`` cycles after the previous frame
start, with the previous frame's words all received and the demux done
cutting that frame's last period. in_profile and in_lead_profile are taken
with it. Between frames, a word with in_sof low is accepted without waiting
for a slot, discarded and counted as a framing error.

Within a frame, words are taken as data until the frame's W words are in.
in_sof is data there, and a word with in_sof high sets the framing error flag.
in_ready can fall within a frame when the demux has no space. A framer that
sends one word a cycle is never held back by more than the demux rate, and a
frame of W words at full framer rate is in well before its slot ends.

When a frame's words come late, the frame behind it waits for the demux.
Its first word is then taken at most ``2 x (63 + TAPS) + 11`` clk_core cycles
after the edge that took the late frame's last word (141 at TAPS = 2). The
bound is reached by a frame of two words whose second word comes late, so
that no period can be cut before it. After the edge that takes that word, the
demux stages the last pair at the next clk_div2 edge and takes it at the one
after (4 cycles at most), cuts period 0 at the second clk_div2 edge after that
(4), and cuts each of the other 62 + TAPS periods one clk_div2 cycle after the
one before (2 x (62 + TAPS)). in_ready then rises at the next clk_div4 edge
(4), and the waiting word is taken at the edge after (1).

First sample latency
^^^^^^^^^^^^^^^^^^^^

The first valid sample of a frame leaves ``53 + 4 x (TAPS - 2)`` clk_core
cycles after its first word (53 at TAPS = 2, 61 at TAPS = 4), whatever the
bit loads, the framer's wait before the first word and the reset timing. The
count runs from the rising clk_core edge that samples the first word's
transfer to the edge that first samples out_valid high.

After rst_core_n rises, count the first rising clk_core edge as edge 1. A frame
start that is offered at once is taken at edge 25, and a word with in_sof low
that is held through the reset is taken, and discarded, at edge 24. These
counts hold for a reset pulse of any width, also one that no clk_core edge
samples (see "Resets").
The restart run of the testbench measures these three counts over ten
releases at different cycle and sub-cycle offsets, and they are equal every
time.

``make restart-count`` runs the restart run with its ten core resets
released in set divider phases (each clk_div4 phase at least twice, every
reset asserted while a frame's words are being taken), and checks the
counts and the first divided clock edges after each release:

.. list-table::
   :header-rows: 1

   * - Design
     - Release to in_ready
     - First word to first sample
     - First clk_div2 and clk_div4 edge
   * - RTL of 32d6e21
     - 25 cycles, all ten
     - 53 cycles, all ten
     - 6 and 8 core edges, all ten
   * - final netlist of run r41 (release 1.5)
     - 25 cycles, all ten
     - 53 cycles, all ten
     - 6 and 8 core edges, all ten

Underrun
^^^^^^^^

The mappers read each period at a fixed time after the frame start, set for a
framer at full rate and the largest bit load. Call the clk_core edge that
takes the frame's first word edge 0. The clk_div2 edges are then the odd
edges, the slot-1 (write) edges are edges 1 + 4m, and the buffer read of
period p is at edge 23 + 4p. The period counts as written when its buffer
word was written at edge 21 + 4p or earlier, the slot-1 edge before the read.
Otherwise the framer has fallen behind, and the period is sent from the old
contents of the buffer, mapped under the frame's own profile (see "Mapping").
The underrun flag is set and the underrun count is incremented once for each
such period.

A buffer word holds four periods of all 12 lanes (periods 4w to 4w + 3, and
the frame's remaining periods in its last word). It is written as follows:

- The ingress passes the words to the demux in pairs, words 2i and 2i + 1,
  and the frame's last word alone when it has no partner.
- The demux takes the pairs in order, each at the second clk_div2 edge after
  the edge that takes its last word, or later while more than 128 bits stay
  held after that edge's cut.
- It cuts the periods in order, one per clk_div2 edge at most, each at the
  first clk_div2 edge after the pair that holds its last bit was taken, and
  period 0 no earlier than the second clk_div2 edge after the frame's first
  pair was taken. A period that ends a buffer word is not cut at a slot-0
  edge while the buffer word before it still waits for its write.
- A buffer word is written at the first slot-1 edge after its last period
  is cut.

At full framer rate and 72 bits a period, buffer word 0 is written at edge
21, just in time for the read of period 0 at edge 23.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Organisation
   * - Symbol buffer
     - fakeram7_64x28
     - 12, one per lane
     - two frame halves of 32 words, a word is 4 symbols of 6 bits with a
       parity bit each
   * - Constellation table
     - fakeram7_64x21
     - 12, one per lane
     - 64 points of 10-bit I, 10-bit Q and even parity

Every SRAM runs on clk_div2 and has two slots per period. Slot 0 is the mapper
read. Slot 1 is the write: the demux for a symbol buffer, and a core access
for a table. A symbol or point whose parity is wrong is replaced by zero (the
symbol 0, or the point I = Q = 0) and sets the parity error flag of its kind.

The project's own models of both macros (``rtl/fakeram7_64x28.sv`` and
``rtl/fakeram7_64x21.sv``) replace what the kit ships, since the kit has no
model of fakeram7_64x28 and its model of fakeram7_64x21 ORs writes. rd_out
changes on every enabled edge, and is unknown while ce_in is low. The kit gives
a typical Liberty view only, so SRAM paths carry a 10% derate and every figure
that rests on them is an estimate.

Configuration and commit
------------------------

Software writes the shadow registers (four profiles, 12 gains, 16 x TAPS taps
and the control register) over AHB and then writes COMMIT. The commit request
crosses to clk_core as a four-phase handshake. The next frame accepted after
the request has arrived takes the commit: in its acceptance cycle the whole
shadow is copied into the committed copy, and the ingress takes the frame's
word count from the new copy. Each stage then loads its working copy from the
committed copy when that frame's first period reaches it, so a frame is
processed under one configuration from end to end. Gains and taps belong to
the commit, not to a profile. The acknowledge returns to hclk after the filter
has loaded the commit's taps, and COMMIT_PENDING then falls.

A shadow register write while a commit is pending gets ERROR and changes
nothing. A commit write in its data phase already counts as pending for the
transfer behind it.

Tables
^^^^^^

A table write goes straight into the SRAM in a slot-1 cycle. A table write
into an entry that can be reached gets ERROR and changes nothing. An entry can
be reached when, for that lane, a profile of the shadow registers, a profile
of the committed copy, or a profile of a frame that has been accepted but not
yet fully mapped has an offset o and bit load b with ``(e - o) mod 64 < 2^b``.
A new constellation is therefore written into entries that nothing can reach,
and taken into use by a commit that moves the offsets. A lane at 6 bits reaches
every entry and changes its constellation through an interim profile at fewer
bits. Every frame is mapped under one table state.

Note that the reset values (bit load 0 at offset 0) reach entry 0 of every
lane, so entry 0 cannot be written after a core reset until a commit has moved
every committed profile away from it, and an all-zero shadow reaches it too.

The shadow profiles have no reset, because a commit in flight across hresetn
must still copy them whole. Each shadow profile instead has a written flag,
which hresetn clears and only a PROFILE write that gets OKAY sets. Until all
four shadow profiles of subcarrier k have their flags set, a table write into
lane k gets ERROR at once, without a core access. Until all 48 flags are set,
a COMMIT write gets ERROR, whatever its data. The committed copy therefore
holds only reset values or profiles written since hresetn, and the response to
a table write never depends on power-up state. Software writes every shadow
profile after each hresetn before its first table write or commit. The flags
change nothing that a commit copies, and reads are not affected.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Setup / hold uncertainty
     - Logic
   * - clk_core
     - port, north edge
     - 1.000 ns
     - 30 / 8 ps
     - ingress, IFFT, filter, egress, configuration
   * - clk_div2
     - divider gate on clk_core
     - 2.000 ns
     - 30 / 8 ps
     - demux, lanes, all 24 SRAMs
   * - clk_div4
     - divider gate on clk_core
     - 4.000 ns
     - 30 / 8 ps
     - lane points, symbol vector
   * - hclk
     - port, north edge
     - 2.500 ns
     - 75 / 8 ps
     - AHB slave and shadow registers
   * - scan_clk
     - port, north edge
     - 10.000 ns
     - 30 / 8 ps
     - every register in mode shift

The divided clocks come from two integrated clock gates on the scan-muxed core
root. Their enables are registered on clk_core from a two-bit phase counter, so
they change only at core edges. clk_div2 passes every second core edge and
clk_div4 every fourth, so their rising edges are core edges through one gate,
with a high phase of 0.5 ns. They are generated clocks on the gate outputs.
The gates stand at the clock root beside the clock entry, so the three trees
start at one point.

In mode shift, test_mode and scan_en are 1, the clock mux at each clock entry
selects scan_clk, and every clock gate passes every edge through its test
enable, so every register runs on scan_clk.

Resets
------

There are two resets, each for its own side.

``rst_core_n`` resets the clk_core side and both divided clocks. It is asserted
asynchronously and released through a synchronizer on clk_core. While it is
asserted, the phase counter is held at zero and the divided clocks stop. The
counter sees the reset through a further two-flop synchronizer, so the gate
enables change only at core edges, and the last divided period before the stop
is a whole one. After release,
the internal core reset is held for 16 more core cycles while the phase
counter runs from zero, so every divided-clock register sees its reset on at
least three clk_div4 edges, at its own period. The dividers therefore start in
one phase after every reset, and no divided-clock period is ever shortened.
A core reset alone:

- drops in_ready at once, through the asynchronously asserted synchronizer
  output, and holds it low until the internal core reset has ended, whatever
  the width of the pulse;
- ends the frame in progress;
- sets out_valid, out_sof and out_data to 0 from the fifth rising clk_core
  edge after rst_core_n falls. Up to that edge they carry the frame's samples
  (unknown after power-up);
- clears the frame state, the flags and the underrun count;
- returns the committed copy and every working copy to reset values (every
  subcarrier at 0 bits and offset 0, gains and taps zero), so the slice sends
  zero samples until software commits again;
- answers an outstanding core access with ERROR, unless the core side
  finished it before the reset (the interface document gives the timing,
  "Where requests meet");
- leaves the SRAM contents as they are, except that an SRAM write launched
  before the reset completes at the first clk_div2 edge after release.

``hresetn`` resets the hclk side. It is a synchronous reset, released in step
with hclk as AHB-Lite requires, and the AHB port uses it directly, so a
transfer in the first cycle after release is taken. It is timed as an hclk
input with the north edge's budget. An hclk reset alone resets the AHB port,
the status and the handshake flops. The shadow registers and the core-access
holding registers have no reset, so a commit or table write in flight is taken
whole or not at all, and transmission goes on. A request cut by the reset
shows in the core side's busy level only some cycles after release, so for
six hclk cycles the port holds shadow writes and core accesses with wait
states, and sends no new request. It then refuses shadow writes, and sends
no new commit, until the core side has ended the request in flight, so the
core never copies a half-written shadow, whatever the width of the reset. A
core access waits only until the core side shows no core access under way,
so a cut commit that waits for a frame does not hold it. The interface
document gives each case ("hresetn during a COMMIT"). After power-on,
software writes every shadow register before its first commit.

No port accepts a transfer while the logic behind it is in reset: in_ready is
low from the assertion of rst_core_n until the internal core reset ends, and
core accesses get ERROR.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - test_mode
     - scan_en
     - Clocks
   * - func
     - 0
     - 0
     - clk_core, clk_div2, clk_div4, hclk
   * - shift
     - 1
     - 1
     - scan_clk on every register

Eight scan chains (scan_in[7:0] to scan_out[7:0]) are stitched by location.
No chain crosses between the hclk and the core trees, and the reset
synchronizer flops are left out of the chains.

Floorplan
---------

The outline is a 2:1 rectangle, long side east-west. It is sized for the
requirements' starting utilization of 52% of the core less the macros and the
keep-out, and then shrunk to the specification's die-area limit of
25,100 um2, because at 52% the die would exceed it. The built outline
therefore has standard cells at 52.4% of that free core, against the
required 52%. A 20 x 20 um keep-out sits on the horizontal midline, centred a
third of the way in from the west edge. It holds the chip's process and thermal monitor, and no cell or
wiring on M1 to M7. The 24 SRAMs stand in rows along the north and south
edges from the west edge, lanes 0 to 5 on the north side and lanes 6 to 11 on
the south side, flush with the core edge, with their pins (all on the west side
of each macro, M4) turned to channels wide enough for hold buffers. The
ingress, demux and lane logic fill the middle band west of and around the
keep-out. The symbol vector sits just east of the keep-out at the IFFT input,
the IFFT follows, and the filter fills the east up to the egress registers on
the east edge. The clock root and the register bank sit at the east end of
the north rows, under the AHB and clock pins.

``flow/outline.tcl`` and ``flow/macros.tcl`` derive the sizes from the
synthesis at TAPS = 2 (runs r38 and r41, 96,178 cells) with the
delay-mapping ABC script:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - Standard-cell area
     - 96,178 synthesized cells
     - 11,230 um2
   * - SRAM area
     - 12 x (14.63 x 6.00) + 12 x (5.51 x 11.20)
     - 1,794 um2
   * - Core area at 52%
     - 11,230 / 0.52 + 1,794 + 400 (keep-out)
     - 23,790 um2
   * - Die at 52%
     - 2:1 core in whole 0.27 um rows and 0.108 um columns, plus a 2.16 um
       margin on each side, a multiple of the rows and the M4 tracks
     - 222.37 x 113.40 um (25,217 um2), over the limit
   * - Core
     - the core area shrunk in steps of 0.2% until the die fits in
       25,100 um2
     - 217.30 x 108.81 um (23,644 um2)
   * - Die
     - core plus the 2.16 um margin
     - 221.62 x 113.13 um (25,071 um2)
   * - Utilization
     - 11,230 / (23,644 - 1,794 - 400)
     - 52.4%
   * - SRAM column
     - a 64x28 buffer flush with the edge and the 64x21 table inside it
     - 14.63 um wide, 17.2 um deep
   * - Pin channel west of each column
     - 65 inputs x 5 hold buffers at 60% density, plus the row halo
     - 4.48 um
   * - Six columns from the west edge
     - 6 x 19.12 um pitch
     - 114.7 um

Signals route on M1 to M7. M1 and M2 carry the rails and M8 and M9 the top
mesh, which also carries the block's supply pins. For IR analysis each SRAM is
taken at 0.3 mW.

.. list-table:: Ports by edge
   :header-rows: 1

   * - Edge
     - Ports
   * - west
     - in_valid, in_ready, in_sof, in_profile, in_lead_profile, in_data
   * - east
     - out_valid, out_sof, out_data
   * - north
     - ahb_*, clk_core, hclk, scan_clk, rst_core_n, hresetn
   * - south
     - test_mode, scan_en, scan_in, scan_out

Timing budgets
--------------

Port budgets count from the mean clock arrival at the port registers.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Input delay
     - Output delay
   * - ingress (in_*)
     - clk_core
     - 400 ps
     - 400 ps (in_ready)
   * - egress (out_*)
     - clk_core
     - none
     - 500 ps
   * - AHB-Lite (ahb_*, hresetn)
     - hclk
     - 1,100 ps
     - 1,100 ps

The targets at the slow corner (SS, 0.63 V, 100 C, 5% OCV) with hold also at
the fast corner are: setup and hold met on every clock in both modes; SLVT at
most 25% of cells; skew at most 80 ps within each clock; insertion delay at
most 350 ps on clk_core and 420 ps on the divided clocks; at flops that
exchange data among the three core-derived clocks, launch and capture arrivals
within 80 ps; static IR drop at most 3% per rail.

Timing exceptions
-----------------

The constraints set no multicycle path. Every exception is listed here, and
each line of the SDC carries its reason.

.. list-table::
   :header-rows: 1

   * - Paths
     - Modes
     - Exception
     - Why it holds
   * - from rst_core_n
     - func, shift
     - 1 ns bound on the wire, no hold check
     - asserted asynchronously, released through the two-flop reset
       synchronizer (crossing scheme ``reset``)
   * - between hclk and clk_core, clk_div2, clk_div4
     - func
     - 1 ns bound, no hold check
     - single bits through two-flop synchronizers, buses held under the
       four-phase handshake (the crossing schemes in the sign-off
       configuration)
   * - from scan_in, to scan_out
     - func
     - 1 ns bound, no hold check
     - the chain ends carry no functional data while scan_en is 0
   * - from the AHB registers to D inputs of the core registers, and back
     - shift
     - no hold check
     - scan_en is 1 in shift, so every scan flop takes SI and ignores D.
       Both directions lie inside scan_clk, so the claim is proved:
       ``make shift-hold-proof`` evaluates the Liberty function of every
       scan flop of the kit with SE at 1, and the scan shift simulation
       flushes every chain

The last exception keeps hold repair off the configuration registers whose
D inputs come from the hclk tree. In run r07, 2,097 of the 7,955 hold
buffers led to those registers alone and 896 more to them and other flops.

RTL freeze
----------

The RTL of releases 1.4 and 1.5 is frozen at commit 32d6e21, and run r41
is the latest full pass on it. A later RTL change needs a reason from a report, a review
or a failing test, and is recorded with it in ``runs/``.
