Design review
=============

The plan was reviewed twice before the RTL was written, each time from the
requirements and the plan alone. The reviews worked concrete cases through
the plan. Each fault below was shown with a failing case. The fix is in the
specification, and the last column names the testbench run or flow run that
shows it holds. Runs are named as the testbench names them (``+test=NAME``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - All subcarriers at 2 bits with in_ready held high: the words arrive
       faster than each lane can write one 4-symbol word per period, so
       periods are lost. Worst at B = 16.
     - serious
     - The demux cuts at most one period per clk_div2 cycle, and in_ready
       follows its free space within a frame. A frame arrives in at most about
       151 cycles, inside its slot.
     - ``bitload``: full framer rate at B = 0, 1, 12, 16, 24 and 72, every
       sample checked, frame period unchanged
   * - R2
     - The second radix-4 butterfly gives samples a, a + 4, a + 8 and a + 12 in
       cycle a, so the first output cycle would carry samples 0, 4, 8 and 12.
     - serious
     - A 4x4 transpose after rounding restores time order before the egress
       register.
     - ``workload`` and ``bitload``: every sample against the model
   * - R3
     - A lane at 6 bits reaches all 64 entries, so a constellation written
       during traffic maps part of a frame with old points and part with new.
     - serious
     - A table write into a reachable entry gets ERROR and changes nothing. A
       6-bit lane changes table through an interim profile.
     - ``tables``
   * - R4
     - Frame f - 1 at 6 bits and frame f at 2 bits: the lead-in of frame f
       repeats symbols that its own profile cannot carry.
     - serious
     - in_lead_profile names the lead-in profile with the first word, and the
       word count uses both profiles. Gains and taps belong to the commit.
     - ``workload``: lead and data profiles differ frame by frame
   * - R5
     - A slot-0 read followed by a slot-1 table access changes rd_out 220 ps
       after the slot-1 edge, and a clk_div4 capture at the next period takes
       the wrong point with good parity.
     - serious
     - The lane registers the read data on clk_div2 at the slot-1 edge. The
       project's SRAM models change rd_out on every enabled edge and give X
       with ce_in low.
     - ``tables``: table accesses on one lane every period while frames flow;
       gate-level simulation with the models
   * - R6
     - A commit changes the profile in use from B = 72 to B = 24, and an
       ingress that counts with the old copy swallows the next frame's head.
     - moderate
     - The acceptance cycle copies the shadow into the committed copy, and
       the ingress counts the frame with the new copy.
     - ``commit``
   * - R7
     - The unit estimates did not add up to the stated total, so the rule for
       TAPS picked a different value depending on the sum used.
     - moderate
     - The total is corrected, and TAPS is set from the first synthesis.
     - First synthesis, cell table in ``runs/``
   * - R8
     - A core reset in mid-frame lets in_ready fall two cycles late; a slave
       held by its own reset synchronizer loses the first AHB transfer; a
       table access is sent into a core that has just entered reset.
     - serious
     - in_ready is gated by the asynchronously asserted core reset. hresetn
       drives the AHB port directly. An outstanding core access ends with
       ERROR.
     - ``core_reset`` and ``hclk_reset``
   * - R9
     - hresetn during a commit clears the shadow while later stages still
       copy it, and a core release reloads from a half-written shadow.
     - serious
     - The shadow has no reset and is copied once, in the acceptance cycle. A
       core reset returns the working configuration to reset values.
     - ``core_reset`` and ``hclk_reset``
   * - R10
     - With every input registered before any logic, the slave cannot give a
       zero-wait OKAY to IDLE or the two-cycle ERROR.
     - serious
     - The address phase decodes straight into the data-phase response
       registers. Every output still comes from a register.
     - ``ahb``; port budgets in sign-off timing
   * - R11
     - in_sof arrives ten words before a frame ends and is taken off the
       clk_div4 grid.
     - moderate
     - in_sof is honoured only between frames. Within a frame it is data and
       sets FRAMING_ERROR.
     - ``ingress``
   * - R12
     - Frame starts are aligned to clk_div4, so the word-to-sample count is the
       same for any divider phase, and a restart test on it alone cannot see a
       wrong phase.
     - moderate
     - The restart run releases reset at varied offsets, offers the first word
       a fixed time after release, and requires three equal counts.
     - ``restart``: restart_latency_spread_cycles = 0
   * - R13
     - Six lanes side by side take 121 um of a 176 um edge, so a lane band
       pushes the IFFT into the filter's area and covers the clock entry.
     - serious
     - SRAM rows along the north and south edges, logic in the middle band,
       vector and IFFT just east of the keep-out, clock root and register bank
       at the east end of the north rows.
     - First placement: layout picture, utilization by region, global route
       overflow
   * - R14
     - Synthesis-inserted clock gates tie the test enable low, so gated
       registers stop during shift.
     - moderate
     - Every clock gate is a wrapper instance in the RTL with its test enable
       on test_mode.
     - Scan shift simulation; sign-off timing in mode shift

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - With the divider gates held open during a core reset, the 2 ns and 4 ns
       logic and the SRAMs run at 1 GHz, so an SRAM write can take a wrong
       address, and an asynchronously changing gate enable can cut a pulse.
     - serious
     - The divided clocks stop during reset. The gate enables are clk_core
       registers that see the reset through a synchronizer. After release the
       phase counter starts from zero and the core reset is held 16 more
       cycles, so the divided logic is reset at its own period and no period
       is shortened.
     - ``core_reset`` and ``restart``
   * - S2
     - After a core reset the framer still holds a word of the old frame with
       in_sof low, and the ingress waits for in_sof forever.
     - serious
     - Between frames a word with in_sof low is accepted at once, discarded
       and flagged.
     - ``ingress``
   * - S3
     - A commit moves every profile off entries 0 to 15 while the mappers
       still read the last periods of a frame that uses them, so a table
       write there passes the check.
     - serious
     - The check includes the profiles of the frame being mapped until its
       last table read.
     - ``tables``: a write in the acceptance cycle of the next frame, into an
       entry that only the frame still being mapped reaches, gets ERROR
   * - S4
     - hresetn during a commit clears the hclk side, the next commit is
       acknowledged by the old one's acknowledge, and no frame takes it.
     - serious
     - After hresetn the port sends no new request until the core side has
       ended the old one (CORE_BUSY and the acknowledge low).
     - ``hclk_reset``: a COMMIT after a reset that cut a waiting commit stays
       pending until a frame has taken it. Under ECO 1 that COMMIT can no
       longer be made: it needs the profiles written again, and the port
       refuses profile writes until CORE_BUSY is low. ECO 1's
       ``hclk_reset`` checks instead that a GAIN write, a PROFILE write and
       a COMMIT after such a reset get ERROR and that the cut commit is
       still taken whole
   * - S5
     - A shadow write right behind the COMMIT write decodes while the pending
       flag is still low, so it gets OKAY and joins the commit.
     - serious
     - A COMMIT write in its data phase counts as pending for the transfer
       behind it.
     - ``ahb``
   * - S6
     - hresetn is used by synchronous logic but was listed as an asynchronous
       reset with no budget, so its release was untimed.
     - moderate
     - hresetn is an hclk input with the north edge's 1.1 ns budget, timed to
       every flop that it resets.
     - Sign-off timing, mode func

Findings from the back-end runs
-------------------------------

These faults in the plan came out of the clock tree and routing runs. Each
run named in the last column has a record in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - The plan clocks the SRAMs up to 80 ps early to meet their 50 ps input
       hold, but the skew limit counts the SRAM clock pins, so clk_div2's
       skew reached 104.5 ps (r07).
     - serious
     - Each SRAM clock has its own buffer, tapped on the register tree so
       that the SRAM is clocked within its clock's register span widened by
       15 ps, and hold at the SRAM inputs is met by the kit's delay cells,
       which the tree step frees for hold repair.
     - r11 to r15: ``make clock-report`` (clk_div2 skew 37.9 ps with the
       SRAMs in r15)
   * - B2
     - One clock gate for the 961 configuration copy registers makes the
       deepest gated branch, and the tree builder pads every other branch of
       clk_core to it: insertion 352.4 ps against 350 (r07).
     - serious
     - Gates with more than 160 registers are split by location before the
       tree. The divider gates stay at the root, and their trunks to their
       trees are repeated.
     - r09, r10: ``make clock-report``
   * - B3
     - In shift, scan_clk drives the hclk and the core trees, and the flops'
       unconditional D hold arcs ask for hold repair on every path from the
       AHB registers to the configuration registers (about 3,000 of 7,955
       hold buffers in r07).
     - moderate
     - The hold checks on D inputs across the two trees are removed in mode
       shift, where every scan flop takes SI; ``make shift-hold-proof``
       proves it from the cells' functions.
     - r10; sign-off timing, mode shift
   * - B4
     - Timing is repaired to exactly 0 ps on placement estimates, and the
       flow repairs nothing after global routing, so routed wires can open
       setup misses that a hold-only ECO cannot close.
     - moderate
     - Setup is repaired after the tree with a 20 ps margin, and the ECO on
       the routed database repairs setup by sizing and buffering before
       hold.
     - r10; ``make eco``
   * - B5
     - With the platform's flat 25% layer adjustment, the detailed router's
       first pass leaves some 20,000 violations, most of them on M2 and M3
       at pin access, while M5 to M7 carry almost no wire (r07, r08).
     - moderate
     - Global routing reserves 0.65 of M2, 0.5 of M3 and 0.3 of M4, which
       moves a quarter of M2's demand up with no overflow.
     - r15 at global route; the detailed route is still to run
   * - B6
     - The RTL check could not pair the registers of the demux's assembly,
       head and prefix arrays and the IFFT's term and carry arrays, and 214
       next states and 63 SRAM inputs then differed or stayed undecided
       (r15), while the synthesized and final netlists matched. The arrays
       were unpacked and two-dimensional or one-based, whose flattening to
       bits each front end chooses for itself.
     - moderate
     - The registered arrays are packed, so their bits are numbered by the
       language. The proof then pairs every register and proves 8,525 of
       8,551 next states and all 804 SRAM inputs (r16's placement).
     - r16: sign-off rtl check; its random runs still report differences
       at lane 9's table SRAM inputs (``signoff/pending``)
   * - B7
     - The scan ports get no port buffer, since the flow buffers ports
       before the chains are stitched, while the scan inputs are unread and
       the scan outputs tied: 9 scan ports met logic directly, and the shift
       hold at scan_in[3] missed by 40.7 ps with no net of its own to repair
       (r08).
     - moderate
     - The stitch puts a buffer at each scan port that meets anything but a
       buffer (16 in r16), and the tree step's hold repair works behind it.
     - r16: sign-off electrical and slack, mode shift
   * - B8
     - Slew is repaired at placement to the Liberty limit on estimated
       wires, so routed wires pushed 61 pins in the ingress over 320 ps at
       SS (r08).
     - moderate
     - Slew and capacitance are repaired to 80% of their limits
       (SLEW_MARGIN, CAP_MARGIN), and the ECO repairs them first.
     - r16: sign-off electrical
   * - B9
     - The placer's target density, a fifth of the way from the cells' own
       density to full (about 0.70), packs the filter and the IFFT into
       clumps with empty gaps, and the detailed router's first pass spends
       an hour on their pin access (r08: 17,769 violations, 62 minutes at 8
       threads).
     - moderate
     - The target is the cells' density plus 5% of the rest (0.64 against
       0.61), and the router runs alone at 12 threads.
     - r16: detailed route passes and times (``runs/``)
   * - B10
     - The divider gates carry the generated clocks clk_div2 and clk_div4,
       and a clock defined on a pin stops every other clock there, so in the
       flow's constraints scan_clk never reached the divided registers. The
       scan inputs into them were never timed, let alone repaired: r16's
       sign-off run missed shift hold by 18.9 ps at SS from scan_in[5] into
       a clk_div2 register, a path that the flow did not report.
     - high
     - Once the tree is built, the flow's constraints add scan_div2 and
       scan_div4, combinational generated clocks of scan_clk on the gates'
       outputs, in scan_clk's exclusive group, so that the tree step's and
       global route's hold repairs see every shift path (on r16's tree: the
       path above is timed, at +25.5 ps on placement's estimate).
     - r19: sign-off slack passes in mode shift, worst hold +15.3 ps at SS
       (scan_in[4] into the ingress) and +6.5 ps at FF
   * - B11
     - Hold and slew are repaired only on placement's wire estimate, which
       read the scan_in[5] link at 65.6 ps where extraction gives 24.5 ps,
       and r16's routed nets that the tree step lengthened (scan links behind
       delay cells, the scan enable in the clocking unit, the core reset's D
       inputs) reached 480 ps of slew at SS against 320.
     - moderate
     - The tree step repairs slew and capacitance again after its hold
       repair, and global routing repairs hold (15 ps margin, 3% buffer
       bound) and then slew and capacitance on its own parasitics, routes
       the changed nets incrementally and writes the guides again
       (``flow/grt_repair.tcl``). Setup is repaired there first, since
       the delay cells alone took global route's setup estimate to
       -40.3 ps (r19's first global route).
     - r19: sign-off electrical passes with no pin over (worst slew 270.1
       ps at SS) and slack passes everywhere (worst setup +38.9 ps, func
       SS); 860 delay cells at the tree and 1,091 at global route
   * - B12
     - The timing ECO reroutes in a session of its own. The detailed router
       then starts cold from the database: pin access for all 104,127
       instances (17 min at 8 threads, twice the route stage's CPU time with
       the wires in place), track assignment over every net's guides
       (880,440, not the 52 nets whose wires were cleared) and a first pass
       over the whole block, 7.4 min for its first 10% (r16's ECO log). A
       cold start cannot be bounded to the touched nets.
     - moderate
     - An ECO that must stay short runs in the routing session, after the
       detailed route (ORFS's POST_DETAIL_ROUTE hook), where the router keeps
       its pin access and routes only changed nets; until that is built and
       timed, make signoff builds the final database without the ECO
       (TIMING_ECO = 0) and the pre-route repairs of B10 and B11 stand in.
     - not yet run; r16's ECO log
   * - B13
     - A table write's reach test reads the shadow profiles, which have no
       reset by design (R9). A table write made after power-on before the
       profiles are written therefore answers OKAY or ERROR by their
       power-up values. The RTL's four-state simulation hides it (an ``if``
       on an unknown takes its else branch); the whole block simulated as
       Yosys's read_slang writes it showed ahb_readyout and ahb_resp
       unknown from that write on.
     - minor
     - Release 1.0: the specification asks software to write every shadow
       profile first. Closed by ECO 1 (release 1.1): each shadow profile has
       a written flag that hresetn clears, and a table write into a lane
       with an unwritten profile, or a COMMIT before all 48 are written,
       gets ERROR in the port without a core access ("Tables").
     - ECO 1's bench runs, and the four-state run ``unwritten_profiles``,
       which fails on release 1.0's final netlist and passes on the ECO's
       (see "Review of ECO 1")

Review of ECO 1
---------------

The first form of ECO 1 let an unwritten shadow profile count as bit load
6 in the core side's reach test, with the 48 written flags crossing to
clk_core beside the profiles. It was reviewed from the requirements, the
specification and the change alone, and the review worked its cases on the
RTL and in small simulations of the two changed units. The findings, and
one fault of release 1.0 that the review found on the way:

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - hresetn can clear a written flag while clk_core captures the
       selected profile in ACCESS_DECODE. A flag reaches three bits of the
       capture through paths of different delay, so a profile at bit load 1
       was captured as bit load 0 with legal delays, and a write into an
       entry that the profile reaches was made. The flags changed at any
       time, so the crossing's qualification by the four-phase handshake no
       longer held for them.
     - moderate
     - The check moves to the hclk side. A table write into a lane with an
       unwritten profile gets ERROR in its address phase, so no core access
       is made and the flags never cross to clk_core. The core side is not
       changed.
     - ECO 1's bench run for tables after hresetn (first cycle after
       release, and in mid-traffic)
   * - E2
     - After power-on, a COMMIT is taken before any profile is written, so
       the committed copy holds power-up values. Once the four profiles of
       subcarrier 3 are written, a write into TABLE 3 is tested against the
       committed copy too and answers by power-up values again (unknown in
       a four-state netlist simulation).
     - minor
     - A COMMIT write gets ERROR until all 48 flags are set. The committed
       copy then holds only reset values or profiles written since hresetn.
     - ECO 1's bench run: a COMMIT before the last profile gets ERROR
   * - E3
     - The interface document did not say which writes set a flag. A bit
       load of 7, a write during COMMIT_PENDING or the recovery lock, or a
       write of the wrong size could be read as writing the profile.
     - minor
     - The interface row names a PROFILE write that got OKAY.
     - ECO 1's bench run: a table write after a refused PROFILE write still
       gets ERROR
   * - B14
     - Release 1.0, not changed by ECO 1. hresetn asserted for one or two
       hclk cycles right after a COMMIT raised commit_req: the request still
       reaches the core, but CORE_BUSY is seen about four hclk cycles after
       it, so a shadow write in the six quiet cycles after release gets
       OKAY, and the commit then copies a half-written shadow. With hresetn
       held three cycles or more the lock held, but the margin depends on
       the clocks' phase and no minimum hresetn width is specified.
     - moderate
     - Closed by ECO 2 (release 1.3): a shadow write whose address phase
       comes while the quiet count runs is held with wait states and judged
       when the count has run out, by which time a request cut by the reset
       shows in CORE_BUSY ("hresetn during a COMMIT" in the interface
       document). Releases up to 1.2 need hresetn held for at least six hclk
       cycles.
     - ``make hresetn-width`` (RTL, Verilator, clk_core 1 ns, hclk 2.5 ns):
       hresetn of 1 to 8 cycles from commit_req's rising edge at 40 phases
       of that edge, 25 ps apart over one clk_core period, and a GAIN write
       in each of the first 8 cycles after release. On release 1.0 and on
       ECO 1 alike, every width from 3 cycles held the lock at every phase,
       and every width from 4 cycles with both synchronizers one cycle
       late. After 1 or 2 cycles a write in the first cycles after release
       got OKAY and the commit copied it, at every phase. The bound of six
       held (run record "B14: hresetn width after a cut commit"). On ECO 2's
       copy every width from 1 to 8 cycles holds the lock at all 40 phases
       with both synchronizer timings, and ECO 1's copy, the check's bad
       input, fails at widths 1 and 2 (and 3 with late synchronizers); ECO
       2's bench run ``commit_reset`` fails on ECO 1's RTL

Review of ECO 2
---------------

ECO 2 holds a shadow write made in the first six hclk cycles after hresetn,
in the one response state that was unused (ahb_readyout, ahb_resp, the
profile check and the core access all low), and judges it when the quiet
count has run out. It was reviewed from the requirements, the
specification and the change alone. The review worked hresetn of 1, 2 and
3 cycles at each COMMIT point with every kind of access in the first eight
cycles after release, 11,616 trials in mid-traffic at four phases, the core
reset alone, both resets, a second hresetn during a held write and hresetn
during a table write, in simulations of its own on the patched RTL. No
shadow write that got OKAY was copied by a commit sent before the reset.
Its findings:

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - A COMMIT raises its request and hresetn is low for one cycle. STATUS
       read at R1 and R2 shows neither COMMIT_PENDING nor CORE_BUSY, and
       CORE_BUSY from R3; after two cycles from R2, after three from R1. A
       driver that polls STATUS for idle goes ahead after a short reset and
       waits after a longer one, so the answer depends on the reset's width.
     - moderate
     - CORE_BUSY reads 1 while the quiet count runs (R1 to R6), and from R7
       as the core side reports it.
     - ECO 2's bench run ``commit_reset``: STATUS at R1 to R6 after every
       reset, which fails on the form before the fix
   * - F2
     - No test wrote a new value in the first cycles after release and
       checked that it was taken: a held write acknowledged with OKAY but
       never stored passed ``make hresetn-width``, whose only write point is
       the one where ECO 2 answers ERROR.
     - moderate
     - No change to the design. A bench run was added.
     - ``commit_reset``: CTRL, GAIN, TAP and PROFILE writes held at R1 to
       R6 at each COMMIT point, their wait states, their read-back and the
       frames that the next commit makes from them, compared with the model
   * - F3
     - ``make hresetn-width-bad-input`` looked for widths 1 and 2 alone in
       the summary of ECO 1's copy, which lists 1, 2 and 3 (width 3 fails
       with late synchronizers), so the check failed on its own bad input.
     - minor
     - The target accepts the summary with or without width 3.
     - ``make hresetn-width-bad-input``
   * - F4
     - Release 1.0's behaviour, kept by ECO 2: a COMMIT raises its request,
       hresetn follows, and no frame comes. A table read or CORE_STATUS after
       release waits until a frame takes the cut commit (223 to 228 wait
       states with frames offered late, unbounded without frames), while a
       shadow write gets ERROR.
     - moderate
     - None in ECO 2. The core side reports one busy level for commits and
       accesses, so the port cannot tell a cut commit, which ends with a
       frame, from a cut table access, which ends within tens of
       nanoseconds. Answering ERROR at R7 would make a table read after a cut
       table write depend on the clocks' phase. A separate busy level for
       accesses is a core-side change, left out. The interface document
       states the wait.
     - the interface document ("hresetn during a COMMIT"); no test
   * - F5
     - The specification ("Resets"), the interface document's AHB-Lite
       section and the integration notes still said that the port answers
       at once after hresetn and asked for six cycles of hresetn.
     - minor
     - Rewritten for release 1.3.
     - the documents
