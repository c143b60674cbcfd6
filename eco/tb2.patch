--- a/design.json
+++ b/design.json
@@ -71,7 +71,8 @@
       "+test=hclk_reset",
       "+test=restart",
       "+test=status",
-      "+test=profile_flags"
+      "+test=profile_flags",
+      "+test=commit_reset"
     ]
   },
   "spec": "doc/specification.rst",
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -50,6 +50,7 @@
 
 ALL_FLAGS = (model.CORE_FRAMING_ERROR | model.CORE_UNDERRUN
              | model.CORE_TABLE_PARITY_ERROR | model.CORE_SYMBOL_PARITY_ERROR)
+PARITY_FLAGS = model.CORE_TABLE_PARITY_ERROR | model.CORE_SYMBOL_PARITY_ERROR
 UNDERRUN_COUNT_SHIFT = 16
 STATUS_MASK = 0xFFFF0000 | ALL_FLAGS
 
@@ -63,6 +64,58 @@
 STATUS_POINTS = 20
 STATUS_STALL = 170
 
+# points of a COMMIT at which commit_reset asserts hresetn, numbered as the bench numbers them
+POINT_NONE = 0
+POINT_LOST = 1
+POINT_WRITTEN = 2
+POINT_WAITING = 3
+POINT_RACING = 4
+POINT_COPYING = 5
+POINT_ACKNOWLEDGED = 6
+
+# value of the shadow write after the release: GAIN and TAP get a new one,
+# CTRL and PROFILE keep their own, except where a step inverts CTRL or
+# writes bit load 7
+WRITE_USUAL = 0
+WRITE_BAD_LOAD = 1
+WRITE_CTRL_INVERTED = 2
+
+# Steps of commit_reset: point, hresetn width in hclk cycles, edge Rk that
+# samples the shadow write after the release, the register written, and
+# the value written. GAIN 11 and TAP 0 0 carry each step's own change, so
+# these stay apart.
+COMMIT_RESET_STEPS = [
+    (POINT_NONE, 1, 1, model.gain_address(3), WRITE_USUAL),
+    (POINT_NONE, 3, 7, model.tap_address(1, 5), WRITE_USUAL),
+    (POINT_NONE, 2, 3, model.ADDRESS_CTRL, WRITE_USUAL),
+    (POINT_NONE, 2, 3, model.profile_address(2, 4), WRITE_BAD_LOAD),
+    (POINT_LOST, 2, 2, model.gain_address(7), WRITE_USUAL),
+    (POINT_LOST, 1, 1, model.gain_address(4), WRITE_USUAL),
+    (POINT_WRITTEN, 1, 1, model.gain_address(6), WRITE_USUAL),
+    (POINT_WRITTEN, 3, 3, model.tap_address(0, 3), WRITE_USUAL),
+    (POINT_WAITING, 1, 4, model.gain_address(5), WRITE_USUAL),
+    (POINT_WAITING, 2, 1, model.tap_address(0, 9), WRITE_USUAL),
+    (POINT_WAITING, 6, 6, model.profile_address(1, 8), WRITE_USUAL),
+    (POINT_WAITING, 1, 1, model.ADDRESS_CTRL, WRITE_CTRL_INVERTED),
+    (POINT_RACING, 1, 1, model.gain_address(2), WRITE_USUAL),
+    (POINT_RACING, 2, 1, model.gain_address(9), WRITE_USUAL),
+    (POINT_COPYING, 2, 1, model.gain_address(10), WRITE_USUAL),
+    (POINT_COPYING, 4, 5, model.tap_address(1, 12), WRITE_USUAL),
+    (POINT_ACKNOWLEDGED, 1, 1, model.gain_address(0), WRITE_USUAL),
+    (POINT_ACKNOWLEDGED, 9, 4, model.profile_address(3, 11), WRITE_USUAL),
+]
+
+# response of that shadow write: ERROR, OKAY, or either (None)
+COMMIT_RESET_ERROR = {
+    POINT_NONE: False,
+    POINT_LOST: False,
+    POINT_WRITTEN: False,
+    POINT_WAITING: True,
+    POINT_RACING: True,
+    POINT_COPYING: None,
+    POINT_ACKNOWLEDGED: False,
+}
+
 
 class CaseError(Exception):
     pass
@@ -271,6 +324,29 @@
         self.write(model.ADDRESS_COMMIT, data, True, at_once=True)
         self.read(model.ADDRESS_STATUS, 0, model.STATUS_COMMIT_PENDING)
 
+    def cancelled_commit(self):
+        """A COMMIT that hresetn cuts or cancels before its request is raised; the frames keep the old copy."""
+        if self.pending:
+            raise CaseError("commit while one is pending")
+        if model.commit_write_error(self.flags):
+            raise CaseError("COMMIT with profiles unwritten since hresetn")
+
+    def taken_write(self, address, data):
+        """A shadow write that the bench makes and that gets OKAY."""
+        self.apply_register(self.shadow, address, data)
+        profile = model.profile_register(address)
+        if profile is not None:
+            self.flags.profile_write(*profile)
+
+    def check_visible(self, record, other):
+        """Fail unless the frame would send other samples under the configuration other."""
+        entry = self.records[record]
+        profile, lead = entry["profiles"]
+        words = model.pack_frame(entry["config"], profile, lead, entry["symbols"])
+        trace = model.frame_trace(other, self.readable(self.frame_tables, other), profile, lead, words)
+        if trace["samples"] == entry["trace"]["samples"]:
+            raise CaseError("frame %d sends the same samples under both configurations" % record)
+
     def core_reset(self):
         """The core returns to reset values; the shadow and the tables stay."""
         if self.pending:
@@ -1097,6 +1173,144 @@
     return case
 
 
+def free_lane_entry(case, lane):
+    """An entry of the lane that no live profile reaches."""
+    for entry in range(model.ENTRIES - 2, 0, -1):
+        if not model.reachable([case.shadow, case.frame_config], lane, entry):
+            return entry
+    raise CaseError("every entry of lane %d is in use" % lane)
+
+
+def commit_reset_value(address, data, value):
+    """What the bench writes after the release: GAIN and TAP change, and CTRL where the step inverts it."""
+    if value == WRITE_CTRL_INVERTED:
+        return data ^ model.CTRL_SYMBOL_PARITY_INVERT
+    return data ^ 0xA5A if address >= model.ADDRESS_GAIN else data
+
+
+def case_commit_reset():
+    case = Case("commit_reset", 1212)
+    rng = case.rng
+    cfg = random_config(rng, [60, 36, 24, 48])
+    case.bring_up(cfg)
+    profile = 0
+    lead = 0
+
+    def frames(count, gate=None):
+        nonlocal profile, lead
+        first = len(case.records)
+        for _ in range(count):
+            case.frame(profile, lead, gate=gate)
+            gate = None
+            lead = profile
+            profile = next_profile(rng, profile)
+        return first
+
+    def changed():
+        """The shadow with a new GAIN 11 and TAP 0 0, so that every commit shows."""
+        result = case.shadow.copy()
+        result.gains[11] = rng.choice([g for g in range(2500, 4096) if g != result.gains[11]])
+        result.taps[0][0] = rng.choice([t for t in range(-600, 600) if t != result.taps[0][0]])
+        return result
+
+    def check_carried(taker):
+        """Fail unless each write that got OKAY after a release shows in the next commit."""
+        for address, old in unseen:
+            lost = case.frame_config.copy()
+            case.apply_register(lost, address, old)
+            case.check_visible(taker, lost)
+        unseen.clear()
+
+    frames(2)
+    case.wait_commit()
+    unseen = []
+
+    for point, width, edge, address, value in COMMIT_RESET_STEPS:
+        old = dict(model.register_writes(case.shadow))[address]
+        written = commit_reset_value(address, old, value)
+        error = COMMIT_RESET_ERROR[point]
+        data = (address << 20) | (point << 16) | (width << 12) | (edge << 8) | value
+
+        # what a commit would copy if it took the bench's write as well
+        mixed = case.shadow.copy()
+        case.apply_register(mixed, address, written)
+
+        # The program releases each step's first frame, so that frames flow
+        # when the bench asserts hresetn.
+        if point == POINT_NONE:
+            case.release()
+            first = frames(2)
+            case.wait_accept(first)
+            case.wait_step(case.mark(data))
+            case.hclk_reset()
+        elif point in (POINT_LOST, POINT_WRITTEN):
+            # The bench's COMMIT is lost or cancelled before its request is
+            # raised, so the frames behind it keep the old copy.
+            new = changed()
+            case.write_config(new, only_changes=True)
+            case.cancelled_commit()
+            case.release()
+            first = frames(2)
+            case.check_visible(first + 1, new)
+            case.wait_accept(first)
+            case.wait_step(case.mark(data))
+            case.hclk_reset()
+        else:
+            case.write_config(changed(), only_changes=True)
+            case.release()
+            frames(1)
+            if point == POINT_RACING:
+                case.wait_accept(len(case.records) - 1)
+            case.commit(external=True)
+            case.wait_step(case.mark(data))
+            case.hclk_reset()
+
+            # The bench releases the frame that takes the commit, except
+            # the racing one, which is offered at full rate.
+            taker = frames(2, gate=False if point == POINT_RACING else None)
+            if written != old:
+                case.check_visible(taker, mixed)
+            check_carried(taker)
+            case.wait_commit()
+
+        # The refused bit load leaves the profile unwritten, so its lane
+        # takes a table write only once the profile is written again.
+        if value == WRITE_BAD_LOAD:
+            p, k = model.profile_register(address)
+            for other in range(model.PROFILES):
+                if other != p:
+                    other_address = model.profile_address(other, k)
+                    case.write_shadow(other_address, dict(model.register_writes(case.shadow))[other_address])
+            entry = free_lane_entry(case, k)
+            case.table_write(k, entry, (rng.randrange(-480, 480), rng.randrange(-480, 480)), expect=True)
+            case.write_shadow(address, old)
+            case.table_write(k, entry, (rng.randrange(-480, 480), rng.randrange(-480, 480)), expect=False)
+            case.table_read(k, entry)
+            continue
+
+        # The refused CTRL write must not show in the parity flags either.
+        # It is not made again, so that the later frames keep their parity.
+        if value == WRITE_CTRL_INVERTED:
+            case.wait_output(taker)
+            case.read(model.ADDRESS_CORE_STATUS, model.core_status_flags(case.records[taker]["trace"]), PARITY_FLAGS)
+            continue
+
+        # a write that may have got ERROR is made again
+        if error is False:
+            case.taken_write(address, written)
+            if written != old:
+                unseen.append((address, old))
+        else:
+            case.write_shadow(address, written)
+
+    case.write_config(changed(), only_changes=True)
+    case.commit()
+    check_carried(frames(2))
+    case.wait_commit()
+    case.finish()
+    return case
+
+
 RUNS = {
     "workload": case_workload,
     "bitload": case_bitload,
@@ -1109,6 +1323,7 @@
     "restart": case_restart,
     "status": case_status,
     "profile_flags": case_profile_flags,
+    "commit_reset": case_commit_reset,
 }
 
 
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -52,7 +52,7 @@
 A run prints each frame as it is accepted and sent, every failed check as a
 line with ``ERROR``, and ends with ``BENCH PASS`` or ``BENCH FAIL``. A
 watchdog ends a run that makes no progress for 40 us of simulated time. All
-eleven runs take about 3 s together, one after another.
+twelve runs take about 6 s together, one after another.
 
 To check the block at TAPS = 3 or 4, build from a copy of the RTL whose
 ``TAPS`` default is changed, write the cases for it into a folder of your
@@ -120,11 +120,11 @@
        After the reset that cuts a waiting commit, a shadow write, a PROFILE
        write and a COMMIT get ERROR, and the next frame takes the old commit
        whole. Once it has ended, the profiles are written again and a new
-       COMMIT is taken by the next frame. Then hresetn comes one edge after a
-       COMMIT write, before the request is raised, and two edges after it,
-       with the request up for one cycle (see below). Every reset clears the
-       written flags, so all 48 profiles are written again before the next
-       COMMIT. Frames go on at the full slot rate throughout.
+       COMMIT is taken by the next frame. Then hresetn comes at the edge at
+       which a COMMIT's request would rise, which cancels the commit, and one
+       edge later, with the request up for one cycle (see below). Every reset
+       clears the written flags, so all 48 profiles are written again before
+       the next COMMIT. Frames go on at the full slot rate throughout.
    * - ``restart``
      - ten core resets, each asserted while a frame's words are taken and
        released in a set cycle q of the clk_div4 period (see below), with
@@ -157,6 +157,22 @@
        model, with those periods taken from the frame two before, which left
        them in the same buffer half. An UNDERRUN clear is sent at a different
        time against the last underrun event of each frame (see below).
+   * - ``commit_reset``
+     - hresetn at each point of a COMMIT while frames flow: with no commit
+       in flight, with a COMMIT whose data phase the reset cuts, with a
+       COMMIT whose request has not yet risen, with a request waiting for its
+       frame, with a request racing a frame offered at full rate, while the
+       commit is copied and just after it is acknowledged. Widths of 1, 2, 3,
+       4, 6 and 9 hclk cycles, and a shadow write sampled at R1 to R7 with
+       zero-wait reads before it. The write must get the answer and the wait
+       states of the interface document, read back as answered, and never
+       show in a frame that takes a commit sent before the reset, while a
+       write that got OKAY must show in the next commit. STATUS must show
+       CORE_BUSY as the core side stands. After an idle reset, a held PROFILE
+       write with bit load 7 gets ERROR and its lane refuses a table write
+       until the profile is written again. After a reset that cuts a waiting
+       commit, a held CTRL write that inverts bit 0 gets ERROR, and CTRL,
+       the frames and the parity flags stay as they were (see below).
 
 Checks in every run
 -------------------
@@ -183,13 +199,19 @@
   leave 4 x (63 + TAPS) cycles between out_sof pulses and a whole number of
   periods with out_valid low.
 - Shadow accesses, IDLE and BUSY take no wait state, except a PROFILE write,
-  which takes exactly one. Every ERROR has the two-cycle shape, and no access
-  takes more than 2,000 hclk cycles. A table write into a lane with an
-  unwritten profile, and a COMMIT before all 48 profiles are written, hold
-  ahb_readyout low for the first ERROR cycle only.
+  which takes exactly one. A shadow write whose address phase is sampled at
+  edge Rk after hresetn, with k from 1 to 6, is held first and takes 7 - k
+  more when it gets OKAY. When it gets ERROR for a request still in flight,
+  its ERROR cycles end at R8 and R9. A held PROFILE write with bit load 7
+  may also end at R10, because with nothing in flight its bit load is
+  checked first. A table read or a CORE_STATUS access sampled at R1 to R6
+  that gets OKAY ends at R8 or later. Every ERROR has the two-cycle shape,
+  and no access takes more than 2,000 hclk cycles. A table write into a
+  lane with an unwritten profile, and a COMMIT before all 48 profiles are
+  written, hold ahb_readyout low for the first ERROR cycle only.
 
-A bus monitor samples the AHB port at every hclk edge and applies two more
-rules:
+A bus monitor samples the AHB port at every hclk edge and applies three
+more rules:
 
 - ahb_rdata changes only in the last cycle of a read that gets OKAY. It holds
   through writes, ERROR responses and idle cycles, and reads 0 after any edge
@@ -202,6 +224,8 @@
   first one accepted after the COMMIT write. A COMMIT written after the taking
   frame but before the fall is seen leaves the rule unchecked until the next
   clear read.
+- Every STATUS read sampled at R1 to R6 after hresetn shows CORE_BUSY,
+  whatever the core side is doing. A run prints how many it checked.
 
 While it waits for a commit to end, the program reads STATUS back to back, so
 COMMIT_PENDING is sampled in nearly every hclk cycle around the acceptance of
@@ -215,7 +239,8 @@
 
 The first frame under a new commit is offered no earlier than 8 hclk cycles
 after the COMMIT write has ended, so that the request has reached the core
-side before that frame can be accepted.
+side before that frame can be accepted. The racing steps of
+``commit_reset`` are the exception (see below).
 
 Timed cases
 -----------
@@ -231,13 +256,13 @@
 ERROR. Once the commit is done the same write gets OKAY, and the later frames
 send the new point.
 
-In ``hclk_reset`` hresetn is asserted at the first and at the second hclk edge
-after a COMMIT write has ended. Either way the commit must be taken whole or
-not at all. After the reset and its six quiet cycles the bench reads STATUS.
-CORE_BUSY high means that the core side holds the request, and the next frame
-must then match the model under the new gains. CORE_BUSY low means that the
-request was lost, and the frame must match the old gains. On the RTL as it is,
-the first edge loses the commit and the second edge lets it through.
+In ``hclk_reset`` hresetn is first sampled low at the first and at the
+second hclk edge after a COMMIT write has ended, which are A + 2 and A + 3
+for a COMMIT sampled at edge A. After the reset and its six quiet cycles the
+bench reads STATUS. At A + 2 the commit is cancelled, so CORE_BUSY must be
+low and the next frame must match the model under the old gains. At A + 3
+the request is up and the core side waits for a frame, so CORE_BUSY must be
+high and the next frame must match the new gains.
 
 In ``status`` the clear of UNDERRUN goes out 265 + 4 x TAPS cycles, give or
 take 2, after a frame's first word. The frame's start and the hclk phase
@@ -308,6 +333,111 @@
 The run fails if a q is missing among the releases or if no reset falls
 while a frame's words are being taken. So far all ten have.
 
+hresetn during a COMMIT
+-----------------------
+
+Call the first hclk edge that samples hresetn high after a reset R1, the
+next R2, and so on, and the edge that samples a COMMIT's address phase A.
+The bench counts these edges and holds every shadow write sampled at R1 to
+R6 to its wait states. In ``commit_reset`` the program writes a new GAIN 11
+and TAP 0 0 into the shadow before each commit, so that every commit shows
+in the samples, and hands each step to the bench in a mark. The bench
+writes COMMIT itself, asserts hresetn at the step's point and releases it
+in step with hclk. From R1 it reads STATUS and ID back to back up to the
+step's edge, then writes the step's register (GAIN and TAP get a new value,
+CTRL and PROFILE their own, except in one step that inverts CTRL and one
+with bit load 7), reads STATUS and reads the register back.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Point
+     - First edge with hresetn low
+     - Widths and write edges
+     - Answer
+     - CORE_BUSY from R7
+   * - no commit in flight
+     - while a frame is sent
+     - 1 at R1, 3 at R7, 2 at R3, and 2 at R3 with bit load 7
+     - OKAY, ERROR for bit load 7
+     - 0
+   * - COMMIT write lost
+     - A + 1, which ends the COMMIT's data phase
+     - 2 at R2, 1 at R1
+     - OKAY
+     - 0
+   * - COMMIT written, request not raised
+     - A + 2
+     - 1 at R1, 3 at R3
+     - OKAY
+     - 0
+   * - request raised, the core waiting for a frame
+     - A + 3, with the next frame held
+     - 1 at R4, 2 at R1, 6 at R6, and 1 at R1 with CTRL inverted
+     - ERROR
+     - 1
+   * - request raised, frame at full rate
+     - A + 3, with the next slot opening 23 cycles after the bench starts
+       the COMMIT
+     - 1 at R1, 2 at R1
+     - ERROR
+     - 1 up to 4 x (TAPS + 2) cycles after the frame's first word
+   * - copy under way
+     - about 2 cycles after the frame that takes the commit is accepted
+     - 2 at R1, 4 at R5
+     - either
+     - as above, and 0 after OKAY
+   * - acknowledged
+     - the edge after the STATUS read in which COMMIT_PENDING falls
+     - 1 at R1, 9 at R4
+     - OKAY
+     - 0
+
+A held write that gets ERROR must take its ERROR cycles in the cycles that
+end at R8 and R9, except the PROFILE write with bit load 7, whose ERROR
+cycles must end at R9 and R10. A write from R7 on is not held. The reads
+before the write take no wait state and show COMMIT_PENDING clear, and the
+bus monitor requires CORE_BUSY in every STATUS read at R1 to R6. The
+STATUS read behind the write comes at R8 or later and must show CORE_BUSY
+as the last column gives it. The port does not show when the core side ends
+a commit that a frame has taken, so after 4 x (TAPS + 2) cycles from that
+frame's first word either value is taken, except after a write that got
+OKAY, which shows that the core side had ended the commit by R7.
+
+With a request waiting, a second write gets ERROR at once, and the bench
+then releases the frame, which must match the model under the shadow as it
+stood at the reset. A lost or cancelled COMMIT leaves the next frames,
+offered at full rate, on the old copy.
+
+In the step with bit load 7, the held PROFILE write must get ERROR after one
+wait state for its bit-load check and read back unchanged. The program then
+writes the other three profiles of the same subcarrier, and a table write
+into an entry of that lane that no profile reaches must get ERROR at once.
+Once the profile has been written again, the same write gets OKAY and reads
+back.
+
+In the step with CTRL inverted, the write held from R1 must get ERROR, and
+CTRL must read back unchanged after it and after the second write. The
+frame that takes the cut commit and the one behind it must match the model
+under the old CTRL, and once that frame has been sent CORE_STATUS must show
+neither parity flag. The generator checks that the frame would differ
+under the inverted CTRL. A reset of one cycle and a write at R1 hold the
+write from before the cut request shows in CORE_BUSY, so a port that judged
+it before R7 would take it. The write is not made again, so the later
+commits keep CTRL as it was.
+
+In the racing steps the frame is accepted 15 to 17 cycles after the
+COMMIT's data phase, between R3 and R5 of the reset. The run fails if it
+comes less than five hclk cycles after that data phase, because the request
+may not have reached the core side by then.
+
+While the commit is copied, the core side may end it before or after R7,
+so the run takes either answer but requires the read-back to agree with it,
+and the program writes the register again once the commit has ended. A
+write that got OKAY with a new value must show in the next commit's frames.
+The generator checks that each of these frames would differ under the other
+outcome, so that no step can pass by chance.
+
 Restart count on a netlist
 --------------------------
 
@@ -542,9 +672,15 @@
 - A PROFILE write refused while COMMIT_PENDING is set, as a case of the
   written flags. A COMMIT is taken only once every flag is set, so such a
   write cannot leave a flag clear.
-- A shadow write in the six quiet cycles after an hresetn of one or two hclk
-  cycles that comes right after a COMMIT has raised its request (the design
-  review's B14). The written flags do not change that case.
+- The answer to a shadow write held while a commit is copied. It depends on
+  when the core side ends the commit, which the ports do not show, so
+  ``commit_reset`` accepts either answer.
+- Other phases of hclk against clk_core. hclk keeps its fixed offset, so
+  its rising edges fall only 0.12 ns and 0.62 ns after a core edge, and the
+  steps of ``commit_reset`` meet the core side at those two phases alone.
+- A table read or CORE_STATUS held after hresetn while a cut commit waits
+  for its frame. Without frames it is never answered, and the bench makes
+  no such access.
 
 Regenerating the cases
 ----------------------
@@ -560,4 +696,6 @@
 hresetn, the generator clears the flags, and it will not write a COMMIT until
 the profiles have been written again. It refuses a table write whose outcome
 would depend on a frame still being mapped, except the timed write of
-``tables``, which the bench makes itself.
+``tables``, which the bench makes itself. The steps of ``commit_reset``
+are listed in the generator, each with its point, width, write edge,
+register and the value written.
--- a/tb/dsctx_tb.sv
+++ b/tb/dsctx_tb.sv
@@ -28,6 +28,28 @@
   // per tap, after a frame's first word, to meet its last underrun event.
   localparam int STATUS_CLEAR_CYCLES = 265;
 
+  // The port counts six hclk cycles after hresetn, and holds a shadow write
+  // that it samples before the count has run out.
+  localparam int QUIET_EDGES = 6;
+
+  // points of a COMMIT at which commit_reset asserts hresetn
+  localparam int POINT_NONE = 0;
+  localparam int POINT_LOST = 1;
+  localparam int POINT_WRITTEN = 2;
+  localparam int POINT_WAITING = 3;
+  localparam int POINT_RACING = 4;
+  localparam int POINT_COPYING = 5;
+  localparam int POINT_ACKNOWLEDGED = 6;
+
+  // shadow writes after those resets that carry a value of their own
+  localparam int WRITE_BAD_LOAD = 1;
+  localparam int WRITE_CTRL_INVERTED = 2;
+
+  // The racing COMMIT goes out this many core cycles before the next slot
+  // opens, so that its frame is accepted between R3 and R5 of a reset of
+  // one or two cycles, after the request has reached the core side.
+  localparam int RACE_LEAD_CYCLES = 23;
+
   // watchdog
   localparam real PROGRESS_LIMIT_NS = 40000.0;
   localparam real RUN_LIMIT_NS = 400000.0;
@@ -234,7 +256,11 @@
   logic [31:0] sequence_rdata [SEQUENCE_SIZE];
   int          sequence_waits [SEQUENCE_SIZE];
   bit          sequence_lost [SEQUENCE_SIZE];
+  int          sequence_edge [SEQUENCE_SIZE];
+  int          sequence_end_edge [SEQUENCE_SIZE];
+  longint      sequence_cycle [SEQUENCE_SIZE];
   bit          ahb_in_data_phase;
+  int          release_edge;
 
   // bus monitor: read data hold and COMMIT_PENDING
   localparam int COMMIT_NONE = 0;
@@ -247,10 +273,12 @@
   bit          monitor_data_write;
   logic [11:0] monitor_data_address;
   realtime     monitor_address_time;
+  int          monitor_address_edge;
   int          commit_state;
   int          commit_taker;
   realtime     commit_taker_time;
   int          status_reads_checked;
+  int          quiet_reads_checked;
 
   // restart measurements
   int     restart_count;
@@ -301,11 +329,40 @@
     return 0;
   endfunction
 
-  // a PROFILE write waits one cycle for its bit load to be checked
+  function automatic bit is_core_access(input logic [11:0] address);
+    return address == ADDRESS_CORE_STATUS || address >= 12'h400;
+  endfunction
+
+  function automatic bit quiet_edge(input int release_index);
+    return release_index >= 1 && release_index <= QUIET_EDGES;
+  endfunction
+
+  function automatic int held_waits(input int release_index);
+    return quiet_edge(release_index) ? QUIET_EDGES + 1 - release_index : 0;
+  endfunction
+
+  // A PROFILE write waits one cycle for its bit load to be checked. A
+  // shadow write sampled at edge Rk, k up to six, is held until R7 first.
   function automatic int shadow_waits(input int index);
     logic [11:0] address;
+    int waits;
     address = sequence_address[index];
-    return (sequence_write[index] && address >= 12'h100 && address < 12'h1C0) ? 1 : 0;
+    waits = (sequence_write[index] && address >= 12'h100 && address < 12'h1C0) ? 1 : 0;
+    if (sequence_write[index]) waits += held_waits(sequence_edge[index]);
+    return waits;
+  endfunction
+
+  // A held shadow write refused for a request still in flight takes its
+  // ERROR cycles in the cycles that end at R8 and R9. A held PROFILE write
+  // with bit load 7 and nothing in flight is checked for its bit load first
+  // and ends at R10. This check takes either end for such a write, and
+  // commit_reset holds its own to R10.
+  function automatic bit held_error_end(input int index);
+    logic [11:0] address;
+    address = sequence_address[index];
+    if (sequence_end_edge[index] == QUIET_EDGES + 3) return 1;
+    return address >= 12'h100 && address < 12'h1C0 && sequence_wdata[index][2:0] == 3'd7
+           && sequence_end_edge[index] == QUIET_EDGES + 4;
   endfunction
 
   function automatic logic [20:0] table_read_value(input logic [31:0] written);
@@ -334,6 +391,11 @@
     end
   end
 
+  // count hclk edges since hresetn was released, R1 = 1
+  always @(posedge hclk) begin
+    release_edge <= hresetn ? release_edge + 1 : 0;
+  end
+
   // case files
 
   task automatic load_case();
@@ -801,6 +863,7 @@
           sequence_rdata[data_index] = rdata;
           sequence_waits[data_index] = waits;
           sequence_lost[data_index] = 0;
+          sequence_end_edge[data_index] = release_edge + 1;
           if (resp && !error_first) fail($sformatf("ERROR to 0x%03h without its first cycle", sequence_address[data_index]));
           if (!resp && error_first) fail($sformatf("ERROR to 0x%03h ended with OKAY", sequence_address[data_index]));
           if (!resp && waits != 0 && sequence_trans[data_index] != TRANS_NONSEQ) begin
@@ -810,6 +873,20 @@
             fail($sformatf("shadow access to 0x%03h took %0d wait states", sequence_address[data_index], waits));
           end
           if (resp && !sequence_trans[data_index][1]) fail("IDLE or BUSY transfer got ERROR");
+
+          // judge transfers held by the quiet count after hresetn
+          if (resp && sequence_write[data_index] && sequence_size[data_index] == 3'd2
+              && is_shadow(sequence_address[data_index]) && quiet_edge(sequence_edge[data_index])
+              && !held_error_end(data_index)) begin
+            fail($sformatf("ERROR to the shadow write %08h to 0x%03h held from R%0d ended at R%0d, not R%0d",
+                           sequence_wdata[data_index], sequence_address[data_index], sequence_edge[data_index],
+                           sequence_end_edge[data_index], QUIET_EDGES + 3));
+          end
+          if (!resp && is_core_access(sequence_address[data_index]) && quiet_edge(sequence_edge[data_index])
+              && sequence_end_edge[data_index] <= QUIET_EDGES + 1) begin
+            fail($sformatf("core access to 0x%03h at R%0d after hresetn answered at R%0d, before the quiet count ran out",
+                           sequence_address[data_index], sequence_edge[data_index], sequence_end_edge[data_index]));
+          end
           data_index = -1;
           ahb_in_data_phase = 0;
         end else begin
@@ -823,8 +900,10 @@
         end
       end
 
-      // move the address phase on
+      // move the address phase on, noting its edge Rk
       if (ready && address_index < count) begin
+        sequence_edge[address_index] = release_edge + 1;
+        sequence_cycle[address_index] = core_cycle;
         data_index = address_index;
         address_index++;
         waits = 0;
@@ -945,6 +1024,13 @@
     if (!value[0]) commit_state = COMMIT_NONE;
   endfunction
 
+  // STATUS shows CORE_BUSY at R1 to R6 after hresetn, whatever the core side does
+  function automatic void check_quiet_status(input logic [31:0] value, input int edge_index);
+    if (!quiet_edge(edge_index)) return;
+    quiet_reads_checked++;
+    if (!value[2]) fail($sformatf("STATUS reads %08h at R%0d after hresetn, with CORE_BUSY clear", value, edge_index));
+  endfunction
+
   function automatic void note_commit_write();
     if (commit_state == COMMIT_OPEN && commit_taker >= 0) begin
       // the old commit may or may not have ended, so skip the rule once
@@ -965,6 +1051,7 @@
     commit_state = COMMIT_NONE;
     commit_taker = -1;
     status_reads_checked = 0;
+    quiet_reads_checked = 0;
     forever begin
       @(posedge hclk);
       completes = monitor_data_phase && ahb_readyout === 1'b1;
@@ -988,6 +1075,7 @@
         monitor_data_phase = 0;
         if (ahb_resp === 1'b0 && !monitor_data_write && monitor_data_address == ADDRESS_STATUS) begin
           check_status_read(ahb_rdata, monitor_address_time);
+          check_quiet_status(ahb_rdata, monitor_address_edge);
         end
         if (ahb_resp === 1'b0 && monitor_data_write && monitor_data_address == ADDRESS_COMMIT && ahb_wdata[0]) begin
           note_commit_write();
@@ -1006,6 +1094,7 @@
         monitor_data_write = ahb_write;
         monitor_data_address = ahb_addr;
         monitor_address_time = $realtime;
+        monitor_address_edge = release_edge + 1;
       end
     end
   end
@@ -1497,6 +1586,10 @@
     end
     if (sequence_resp[1] || sequence_resp[2] || sequence_rdata[2] !== gain) fail("GAIN 5 after hresetn");
     if (sequence_waits[0] != 0) fail("first transfer after hresetn waited");
+    if (sequence_resp[3] || (!quiet_edge(sequence_edge[3]) && sequence_rdata[3][2])) begin
+      fail($sformatf("STATUS reads %08h at R%0d after hresetn with no request in flight", sequence_rdata[3],
+                     sequence_edge[3]));
+    end
     scenario_step = 1;
 
     // reset while the commit waits for its frame
@@ -1582,9 +1675,10 @@
     poll_register(ADDRESS_STATUS, 32'h0, STATUS_CORE_BUSY | STATUS_COMMIT_PENDING, 200);
     scenario_step = 4;
 
-    // Reset one edge after a COMMIT write, before the request is raised,
-    // then two edges after, with the request up for one cycle. The commit
-    // is taken whole or not at all, and CORE_BUSY says which.
+    // Reset at the edge after a COMMIT's data phase, at which the request
+    // would rise, so the commit is cancelled and CORE_BUSY stays low. Then
+    // at the edge after that, with the request up for one cycle, so the
+    // next frame takes the commit whole and CORE_BUSY shows it.
     for (int delay = 1; delay <= 2; delay++) begin
       wait (program_mark >= 4 + delay);
       wait_for_gate(record);
@@ -1597,7 +1691,11 @@
       repeat (8) @(posedge hclk);
       ahb_read_word(ADDRESS_STATUS, value, response);
       if (response || value[0]) fail("STATUS after hresetn cut a COMMIT");
-      record_alternate[record] = !value[2];
+      if (!response && value[2] !== (delay == 2)) begin
+        fail($sformatf("CORE_BUSY reads %0d after hresetn first sampled low at A + %0d of a COMMIT sampled at A",
+                       value[2], delay + 1));
+      end
+      record_alternate[record] = (delay == 1);
       record_decided[record] = 1;
       $display("[%0.3f ns] commit cut %0d edges after its write was %0s", $realtime, delay,
                value[2] ? "taken by the core" : "lost");
@@ -1716,6 +1814,263 @@
     scenario_step = 4;
   endtask
 
+  function automatic string point_name(input int point);
+    case (point)
+      POINT_NONE: return "no commit in flight";
+      POINT_LOST: return "a COMMIT write in its data phase";
+      POINT_WRITTEN: return "a COMMIT written, its request not yet raised";
+      POINT_WAITING: return "a commit waiting for its frame";
+      POINT_RACING: return "a commit racing its frame";
+      POINT_COPYING: return "a commit being copied";
+      default: return "a commit acknowledged";
+    endcase
+  endfunction
+
+  // CORE_BUSY that STATUS must show from R7 on: 0, 1, or 2 where either may
+  // come. A commit cut by the reset keeps the core side busy at least until
+  // 4 x (TAPS + 2) cycles after its frame's first word, and a shadow write
+  // taken from R7 on shows that the core side had ended it.
+  function automatic int busy_after_quiet(input int point, input int taker, input longint cycle,
+                                          input bit write_taken);
+    case (point)
+      POINT_WAITING: return 1;
+      POINT_RACING, POINT_COPYING: begin
+        if (write_taken) return 0;
+        if (!record_accepted[taker] || cycle < record_accept_cycle[taker] + longint'(4 * (taps + 2))) return 1;
+        return 2;
+      end
+      default: return 0;
+    endcase
+  endfunction
+
+  // Make the accesses of the first cycles after the release: reads from R1
+  // up to the edge before the shadow write, the write, STATUS and a
+  // read-back, and while the commit still waits for its frame, the write
+  // once more. refused is 0 for OKAY, 1 for ERROR and 2 where either may
+  // come, because the commit may end on the core side before R7.
+  task automatic commit_reset_accesses(input int point, input int write_edge, input int taker,
+                                       input logic [11:0] address, input logic [31:0] old_value,
+                                       input logic [31:0] written, input int refused, input bit bad_load);
+    int write_index;
+    int count;
+    int busy;
+    bit status;
+    logic [31:0] value;
+    logic [31:0] expected;
+
+    count = 0;
+    for (int j = 1; j < write_edge; j++) begin
+      sequence_set(count, 0, (j % 2 == 1) ? ADDRESS_STATUS : ADDRESS_ID, 32'h0);
+      count++;
+    end
+    write_index = count;
+    sequence_set(write_index, 1, address, written);
+    sequence_set(write_index + 1, 0, ADDRESS_STATUS, 32'h0);
+    sequence_set(write_index + 2, 0, address, 32'h0);
+    count = write_index + 3;
+    if (point == POINT_WAITING) begin
+      sequence_set(count, 1, address, written);
+      sequence_set(count + 1, 0, address, 32'h0);
+      count += 2;
+    end
+    ahb_run(count, 1);
+
+    // check the reads before the write
+    for (int j = 0; j < write_index; j++) begin
+      status = (sequence_address[j] == ADDRESS_STATUS);
+      if (sequence_lost[j] || sequence_resp[j] || sequence_waits[j] != 0 || sequence_edge[j] != j + 1) begin
+        fail($sformatf("read of 0x%03h at R%0d after hresetn was not a zero-wait OKAY", sequence_address[j], j + 1));
+      end else if (!status && sequence_rdata[j] !== id_value) begin
+        fail($sformatf("ID reads %08h at R%0d after hresetn", sequence_rdata[j], j + 1));
+      end else if (status && sequence_rdata[j][0]) begin
+        fail($sformatf("COMMIT_PENDING reads 1 at R%0d after hresetn", j + 1));
+      end
+    end
+
+    // check the write
+    if (sequence_lost[write_index] || sequence_edge[write_index] != write_edge) begin
+      fail($sformatf("shadow write to 0x%03h meant for R%0d was not sampled there", address, write_edge));
+    end else if (sequence_resp[write_index] && refused == 0) begin
+      fail($sformatf("shadow write to 0x%03h at R%0d after hresetn with %0s got ERROR", address, write_edge,
+                     point_name(point)));
+    end else if (!sequence_resp[write_index] && refused == 1) begin
+      fail($sformatf("shadow write to 0x%03h at R%0d after hresetn with %0s got OKAY", address, write_edge,
+                     point_name(point)));
+    end else if (bad_load && quiet_edge(write_edge) && sequence_end_edge[write_index] != QUIET_EDGES + 4) begin
+      fail($sformatf("PROFILE write with bit load 7 held from R%0d after hresetn with %0s ended at R%0d, not R%0d",
+                     write_edge, point_name(point), sequence_end_edge[write_index], QUIET_EDGES + 4));
+    end
+
+    // read back, and STATUS behind the write
+    value = sequence_rdata[write_index + 2];
+    expected = sequence_resp[write_index] ? old_value : written;
+    if (sequence_resp[write_index + 2] || value !== expected) begin
+      fail($sformatf("0x%03h reads %08h after its write at R%0d got %0s, not %08h", address, value, write_edge,
+                     sequence_resp[write_index] ? "ERROR" : "OKAY", expected));
+    end
+    value = sequence_rdata[write_index + 1];
+    busy = busy_after_quiet(point, taker, sequence_cycle[write_index + 1], !sequence_resp[write_index]);
+    if (sequence_resp[write_index + 1] || value[0]) begin
+      fail($sformatf("STATUS reads %08h after hresetn", value));
+    end else if (quiet_edge(sequence_edge[write_index + 1])) begin
+      fail($sformatf("STATUS behind the shadow write sampled at R%0d, before the write was judged",
+                     sequence_edge[write_index + 1]));
+    end else if (busy != 2 && value[2] !== busy[0]) begin
+      fail($sformatf("CORE_BUSY reads %0d at R%0d after hresetn with %0s, not %0d", value[2],
+                     sequence_edge[write_index + 1], point_name(point), busy));
+    end
+
+    // write again while the commit waits
+    if (point == POINT_WAITING) begin
+      if (!sequence_resp[write_index + 3] || sequence_waits[write_index + 3] != 1) begin
+        fail("shadow write while CORE_BUSY was not refused at once");
+      end
+      if (sequence_rdata[write_index + 4] !== old_value) begin
+        fail($sformatf("0x%03h reads %08h after a refused write, not %08h", address, sequence_rdata[write_index + 4],
+                       old_value));
+      end
+    end
+    $display("[%0.3f ns] shadow write at R%0d: %0s at R%0d after %0d wait states, STATUS %08h at R%0d", $realtime,
+             write_edge, sequence_resp[write_index] ? "ERROR" : "OKAY", sequence_end_edge[write_index],
+             sequence_waits[write_index], value, sequence_edge[write_index + 1]);
+  endtask
+
+  // Assert hresetn at each point of a COMMIT while frames flow, and write a
+  // shadow register at a set edge after the release. Each mark of the
+  // program gives the register, the point, the width, that edge and the
+  // value to write.
+  task automatic scenario_commit_reset();
+    int step;
+    int point;
+    int width;
+    int write_edge;
+    int write_value;
+    int refused;
+    int record;
+    longint open_cycle;
+    longint commit_cycle;
+    logic [11:0] address;
+    logic [31:0] old_value;
+    logic [31:0] written;
+    logic [31:0] value;
+    bit response;
+
+    step = 0;
+    forever begin
+      wait (program_mark > step || program_done);
+      if (program_mark <= step) break;
+      step = program_mark;
+      address = mark_data[31:20];
+      point = int'(mark_data[19:16]);
+      width = int'(mark_data[15:12]);
+      write_edge = int'(mark_data[11:8]);
+      write_value = int'(mark_data[7:0]);
+      record = -1;
+      ahb_read_word(address, old_value, response);
+      if (write_value == WRITE_BAD_LOAD) written = {old_value[31:3], 3'd7};
+      else if (write_value == WRITE_CTRL_INVERTED) written = old_value ^ 32'h1;
+      else if (address >= 12'h200) written = old_value ^ 32'h0000_0A5A;
+      else written = old_value;
+      $display("[%0.3f ns] step %0d: hresetn for %0d cycles with %0s, write %08h to 0x%03h at R%0d", $realtime, step,
+               width, point_name(point), written, address, write_edge);
+
+      case (point)
+        POINT_NONE: begin
+          wait (out_record >= 0 && out_count < 128);
+          hclk_reset_assert();
+          hclk_reset_release(width);
+        end
+        POINT_LOST: begin
+          // assert hresetn for the edge that ends the COMMIT's data phase
+          wait (out_record >= 0 && out_count < 128);
+          fork
+            begin
+              sequence_set(0, 1, ADDRESS_COMMIT, 32'h1);
+              ahb_run(1);
+            end
+            begin
+              wait (ahb_in_data_phase);
+              #(AHB_DRIVE);
+              hresetn = 1'b0;
+              $display("[%0.3f ns] hresetn asserted in the COMMIT's data phase", $realtime);
+            end
+          join
+          hclk_reset_release(width - 1);
+        end
+        POINT_WRITTEN: begin
+          // assert hresetn for the next edge, at which the request would rise
+          wait (out_record >= 0 && out_count < 128);
+          expect_write(ADDRESS_COMMIT, 32'h1, 0);
+          #(AHB_DRIVE);
+          hresetn = 1'b0;
+          $display("[%0.3f ns] hresetn asserted after the COMMIT's data phase", $realtime);
+          hclk_reset_release(width);
+        end
+        POINT_WAITING, POINT_RACING: begin
+          if (point == POINT_WAITING) begin
+            wait_for_gate(record);
+          end else begin
+            record = 0;
+            for (int r = 0; r < record_count; r++) begin
+              if (record_accepted[r]) record = r + 1;
+            end
+            open_cycle = record_accept_cycle[record - 1] + longint'(slot_cycles);
+            while (core_cycle < open_cycle - RACE_LEAD_CYCLES) @(posedge clk_core);
+          end
+
+          // hresetn is first low two edges after the data phase, with the request up
+          expect_write(ADDRESS_COMMIT, 32'h1, 0);
+          commit_cycle = core_cycle;
+          hclk_reset_assert();
+          hclk_reset_release(width);
+        end
+        default: begin
+          wait_for_gate(record);
+          expect_write(ADDRESS_COMMIT, 32'h1, 0);
+          repeat (8) @(posedge hclk);
+          release_waiting_frame();
+          if (point == POINT_COPYING) begin
+            while (!record_accepted[record]) @(posedge clk_core);
+            repeat (2) @(posedge clk_core);
+            hclk_reset_assert();
+            if (core_cycle + 3 >= record_accept_cycle[record] + 4 * (taps + 2)) fail("hresetn came after the taps loaded");
+          end else begin
+            value = 32'h1;
+            for (int guard = 0; guard < 400 && (response || value[0]); guard++) begin
+              ahb_read_word(ADDRESS_STATUS, value, response);
+            end
+            if (response || value[0]) fail("COMMIT_PENDING never fell");
+            #(AHB_DRIVE);
+            hresetn = 1'b0;
+            $display("[%0.3f ns] hresetn asserted as COMMIT_PENDING fell", $realtime);
+          end
+          hclk_reset_release(width);
+        end
+      endcase
+
+      if (write_value == WRITE_BAD_LOAD) refused = 1;
+      else if (point == POINT_WAITING || point == POINT_RACING) refused = 1;
+      else if (point == POINT_COPYING) refused = 2;
+      else refused = 0;
+      commit_reset_accesses(point, write_edge, record, address, old_value, written, refused,
+                            write_value == WRITE_BAD_LOAD);
+      if (point == POINT_WAITING) release_waiting_frame();
+
+      // The request reaches the core side within four edges of rising, so
+      // the racing frame must come later to take the commit.
+      if (point == POINT_RACING) begin
+        while (!record_accepted[record]) @(posedge clk_core);
+        if (record_accept_cycle[record] < commit_cycle + longint'(5.0 * HCLK_PERIOD / core_period)) begin
+          fail($sformatf("frame %0d accepted %0d cycles after the COMMIT, too early to take it", record,
+                         record_accept_cycle[record] - commit_cycle));
+        end
+        $display("[%0.3f ns] frame %0d accepted %0d cycles after the COMMIT", $realtime, record,
+                 record_accept_cycle[record] - commit_cycle);
+      end
+      scenario_step = step;
+    end
+  endtask
+
   task automatic scenario_ingress();
     wait (program_mark >= 1);
     repeat (40) @(posedge clk_core);
@@ -1835,6 +2190,7 @@
     else if (test_name == "ingress") scenario_ingress();
     else if (test_name == "restart") scenario_restart();
     else if (test_name == "profile_flags") scenario_profile_flags();
+    else if (test_name == "commit_reset") scenario_commit_reset();
     scenario_done = 1;
   endtask
 
@@ -1896,6 +2252,7 @@
              full_rate);
     $display("first sample %0d cycles after the first word of every frame", reference_latency);
     $display("%0d STATUS reads held to the COMMIT_PENDING rule", status_reads_checked);
+    $display("%0d STATUS reads at R1 to R6 after hresetn held to the CORE_BUSY rule", quiet_reads_checked);
 
     if (test_name == "workload") begin
       if (sustained_pairs == 0) begin
@@ -1993,6 +2350,7 @@
     program_done = 0;
     scenario_done = 0;
     ahb_in_data_phase = 0;
+    release_edge = 0;
     restart_count = 0;
     for (int r = 0; r < RECORD_SIZE; r++) begin
       record_released[r] = 0;
