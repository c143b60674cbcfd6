diff --git a/design.json b/design.json
index ed1123e..32a3677 100644
--- a/design.json
+++ b/design.json
@@ -70,7 +70,8 @@
       "+test=core_reset",
       "+test=hclk_reset",
       "+test=restart",
-      "+test=status"
+      "+test=status",
+      "+test=profile_flags"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/model/README.rst b/model/README.rst
index 0def818..5d27b36 100644
--- a/model/README.rst
+++ b/model/README.rst
@@ -39,7 +39,17 @@ subcarrier at 0 bits and offset 0, gains and taps zero).
    * - ``pack_frame`` and ``unpack_frame``
      - payload words from symbols per period and subcarrier, and back
    * - ``reachable(profiles, lane, entry)``
-     - whether a table write to that entry gets ERROR
+     - whether a live profile reaches that entry
+   * - ``WrittenFlags``
+     - the written flags of the 48 shadow profiles, with ``clear`` for
+       hresetn and ``profile_write(p, k, okay)``
+   * - ``profile_write_error(data, pending, size_ok)``
+     - whether a PROFILE write gets ERROR, so that it sets no flag
+   * - ``table_write_error(flags, profiles, lane, entry)``
+     - whether a table write gets ERROR, and ``table_write_refused`` whether
+       it gets it at once, with no core access
+   * - ``commit_write_error(flags)``
+     - whether a COMMIT write gets ERROR
    * - ``frame_samples(cfg, tables, profile, lead_profile, words)``
      - 1,024 (I, Q) samples of the data periods in time order
    * - ``frame_trace(...)``
@@ -61,6 +71,15 @@ and the data and lead profiles of every frame accepted but not yet mapped, as
 (bits, offsets) pairs from ``Config.profile``. Note that the reset committed
 copy reaches entry 0 of every lane.
 
+Each shadow profile has a written flag. hresetn clears every flag, and only
+a PROFILE write that gets OKAY sets its own, so a write of bit load 7, of a
+size other than 32 bits, or while a commit is pending or the core still
+holds a request from before hresetn, leaves it clear. A table write into
+lane k gets ERROR at once while any of the four profiles of subcarrier k is
+unwritten, and otherwise by ``reachable``. A COMMIT write gets ERROR,
+whatever its data, until all 48 flags are set. ``WrittenFlags()`` starts
+with every flag clear, as after power-on.
+
 The stages check the signed widths that the specification gives, and raise
 ``OverflowError`` if one is exceeded. No legal configuration exceeds them.
 
@@ -76,7 +95,8 @@ within ``0.5 + 4 x (0.5 + |Y|max x d) / 16``, where d is the largest distance
 between a scaled twiddle constant and its exact value (0.00014). They also
 compare it bit for bit with a second formulation, and cover tones in every
 bin, rounding and saturation, the tap order, word counts, packing round
-trips, parity and reachability with wrap-around. The last line gives the
-counts of passed and failed tests, and the exit status is 1 on any failure.
+trips, parity, reachability with wrap-around and the written flags. The last
+line gives the counts of passed and failed tests, and the exit status is 1 on
+any failure.
 ``--self-check-bad`` runs the same tests against a wrong twiddle constant,
 which must fail.
diff --git a/model/dsctx_model.py b/model/dsctx_model.py
index 6ae71c0..25c123d 100644
--- a/model/dsctx_model.py
+++ b/model/dsctx_model.py
@@ -281,6 +281,60 @@ def free_entries(profiles, lane):
     return [e for e in range(ENTRIES) if not reachable(profiles, lane, e)]
 
 
+# written flags of the shadow profiles
+
+def profile_register(address):
+    """(p, k) of a PROFILE address, or None for any other address."""
+    if address % 4 or not ADDRESS_PROFILE <= address < ADDRESS_PROFILE + 4 * PROFILES * SUBCARRIERS:
+        return None
+    return divmod((address - ADDRESS_PROFILE) // 4, SUBCARRIERS)
+
+
+class WrittenFlags:
+    """One flag per shadow profile, cleared by hresetn and set by a PROFILE write that gets OKAY."""
+
+    def __init__(self):
+        self.clear()
+
+    def clear(self):
+        self.flags = [[False] * SUBCARRIERS for _ in range(PROFILES)]
+
+    def profile_write(self, p, k, okay=True):
+        if okay:
+            self.flags[p][k] = True
+
+    def written(self, p, k):
+        return self.flags[p][k]
+
+    def subcarrier_written(self, k):
+        return all(self.flags[p][k] for p in range(PROFILES))
+
+    def all_written(self):
+        return all(self.subcarrier_written(k) for k in range(SUBCARRIERS))
+
+    def unwritten(self):
+        return [(p, k) for p in range(PROFILES) for k in range(SUBCARRIERS) if not self.flags[p][k]]
+
+
+def profile_write_error(data, pending=False, size_ok=True):
+    """Whether a PROFILE write gets ERROR: bit load 7, a wrong size, or a commit pending."""
+    return (data & 7) == 7 or not size_ok or pending
+
+
+def table_write_refused(flags, lane):
+    """A table write that the port refuses at once, before any core access."""
+    return not flags.subcarrier_written(lane)
+
+
+def table_write_error(flags, profiles, lane, entry):
+    return table_write_refused(flags, lane) or reachable(profiles, lane, entry)
+
+
+def commit_write_error(flags):
+    """A COMMIT write gets ERROR, whatever its data, until every profile is written."""
+    return not flags.all_written()
+
+
 # payload packing
 
 def word_count(cfg, profile, lead_profile):
diff --git a/model/gen_cases.py b/model/gen_cases.py
index d47d62c..73e62b9 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -45,6 +45,8 @@ OP_WAIT_OUTPUT = 0x08
 OP_POLL = 0x09
 
 FLAG_ERROR = 1 << 0
+FLAG_AT_ONCE = 1 << 1
+FLAG_HALFWORD = 1 << 2
 
 ALL_FLAGS = (model.CORE_FRAMING_ERROR | model.CORE_UNDERRUN
              | model.CORE_TABLE_PARITY_ERROR | model.CORE_SYMBOL_PARITY_ERROR)
@@ -113,6 +115,7 @@ class Case:
         self.expect = []
         self.records = []
         self.shadow = zero_config()
+        self.flags = model.WrittenFlags()
         self.frame_config = zero_config()
         self.frame_tables = None
         self.previous_config = None
@@ -130,8 +133,9 @@ class Case:
     def op(self, code, arg=0, data=0, mask=0, flags=0):
         self.program.append((code, flags, arg, data & 0xFFFFFFFF, mask & 0xFFFFFFFF))
 
-    def write(self, address, data, error=False):
-        self.op(OP_WRITE, address, data, 0, FLAG_ERROR if error else 0)
+    def write(self, address, data, error=False, at_once=False, halfword=False):
+        flags = (FLAG_ERROR if error else 0) | (FLAG_AT_ONCE if at_once else 0) | (FLAG_HALFWORD if halfword else 0)
+        self.op(OP_WRITE, address, data, 0, flags)
 
     def read(self, address, value=0, mask=0xFFFFFFFF, error=False):
         self.op(OP_READ, address, value, mask, FLAG_ERROR if error else 0)
@@ -181,19 +185,46 @@ class Case:
             error = self.pending
         if self.pending and not error:
             raise CaseError("shadow write while a commit is pending")
+        profile = model.profile_register(address)
+        if profile is not None and model.profile_write_error(data) and not error:
+            raise CaseError("PROFILE write with bit load 7 expected to pass")
         self.write(address, data, error)
         if not error:
             self.apply_register(self.shadow, address, data)
+            if profile is not None:
+                self.flags.profile_write(*profile)
 
-    def write_config(self, cfg, only_changes=False):
+    def refused_profile(self, p, k, data, halfword=False):
+        """A PROFILE write that gets ERROR and leaves the profile and its flag as they were."""
+        if not model.profile_write_error(data, self.pending, not halfword):
+            raise CaseError("PROFILE %d %d write would be taken" % (p, k))
+        self.write(model.profile_address(p, k), data, True, halfword=halfword)
+
+    def write_config(self, cfg, only_changes=False, skip=()):
+        """Write cfg into the shadow; a profile that hresetn left unwritten is written even if unchanged."""
         current = dict(model.register_writes(self.shadow))
         for address, data in model.register_writes(cfg):
-            if only_changes and current.get(address) == data:
+            profile = model.profile_register(address)
+            if profile in skip:
+                continue
+            unwritten = profile is not None and not self.flags.written(*profile)
+            if only_changes and current.get(address) == data and not unwritten:
                 continue
             self.write_shadow(address, data)
-        if self.shadow != cfg:
+        if self.shadow != cfg and not skip:
             raise CaseError("shadow tracking lost")
 
+    def write_profiles(self, skip_subcarrier=None):
+        """Write every profile that hresetn left unwritten again, with the value it holds."""
+        for p, k in self.flags.unwritten():
+            if k != skip_subcarrier:
+                data = model.profile_data(self.shadow.bits[p][k], self.shadow.offsets[p][k])
+                self.write_shadow(model.profile_address(p, k), data)
+
+    def hclk_reset(self):
+        """hresetn clears every written flag; the shadow and a commit in flight stay."""
+        self.flags.clear()
+
     def wait_commit(self, external=False):
         if not external:
             self.op(OP_WAIT_COMMIT)
@@ -204,6 +235,8 @@ class Case:
         """COMMIT after the last accepted frame; the next frame takes it."""
         if self.pending:
             raise CaseError("commit while one is pending")
+        if model.commit_write_error(self.flags):
+            raise CaseError("COMMIT with profiles unwritten since hresetn: %r" % self.flags.unwritten()[:4])
         if not external:
             if self.records:
                 self.wait_accept(len(self.records) - 1)
@@ -221,6 +254,8 @@ class Case:
         """A COMMIT cut by hresetn; the next frame runs under the shadow or the old copy."""
         if self.pending:
             raise CaseError("commit while one is pending")
+        if model.commit_write_error(self.flags):
+            raise CaseError("COMMIT with profiles unwritten since hresetn")
         if self.records:
             self.wait_accept(len(self.records) - 1)
         kept = self.frame_config
@@ -229,6 +264,13 @@ class Case:
         self.gate_next = True
         return kept
 
+    def refused_commit(self, data=1):
+        """A COMMIT before every profile is written gets ERROR and leaves COMMIT_PENDING clear."""
+        if not model.commit_write_error(self.flags):
+            raise CaseError("COMMIT would be taken")
+        self.write(model.ADDRESS_COMMIT, data, True, at_once=True)
+        self.read(model.ADDRESS_STATUS, 0, model.STATUS_COMMIT_PENDING)
+
     def core_reset(self):
         """The core returns to reset values; the shadow and the tables stay."""
         if self.pending:
@@ -240,14 +282,16 @@ class Case:
     # tables
 
     def table_write(self, lane, entry, point, invert=False, expect=None):
-        certain = model.reachable([self.shadow, self.frame_config], lane, entry)
+        """Write an entry; expect says whether the write must get ERROR."""
+        refused = model.table_write_refused(self.flags, lane)
+        certain = refused or model.reachable([self.shadow, self.frame_config], lane, entry)
         doubtful = self.pending and model.reachable([self.previous_config], lane, entry)
         if doubtful and not certain:
             raise CaseError("lane %d entry %d may still be in use" % (lane, entry))
         if expect is not None and expect != certain:
-            raise CaseError("lane %d entry %d: reachable is %s" % (lane, entry, certain))
+            raise CaseError("lane %d entry %d: ERROR is %s" % (lane, entry, certain))
         data = model.table_write_data(point[0], point[1], invert)
-        self.write(model.table_address(lane, entry), data, certain)
+        self.write(model.table_address(lane, entry), data, certain, at_once=refused)
         if not certain:
             self.tables[lane][entry] = model.table_word(point[0], point[1], invert)
 
@@ -820,12 +864,19 @@ def case_hclk_reset():
     frames(4)
     case.wait_commit()
     case.wait_step(case.mark())
+    case.hclk_reset()
 
-    # reset while the commit waits for its frame
+    # Reset while the commit waits for its frame. The next frame takes it
+    # whole, and the profiles can be written again only once it has ended.
     case.write_config(second, only_changes=True)
     case.commit(pause=True)
+    case.hclk_reset()
     frames(3)
     case.wait_commit()
+    case.write_profiles()
+    case.commit()
+    frames(2)
+    case.wait_commit()
 
     # reset between the shadow writes of the next commit
     current = dict(model.register_writes(case.shadow))
@@ -834,8 +885,10 @@ def case_hclk_reset():
     for address, data in writes[:half]:
         case.write_shadow(address, data)
     case.wait_step(case.mark())
+    case.hclk_reset()
     for address, data in writes[half:]:
         case.write_shadow(address, data)
+    case.write_profiles()
     case.commit()
     frames(5)
     case.wait_commit()
@@ -843,6 +896,7 @@ def case_hclk_reset():
     # reset during a table write and during a table read
     lane, entry = case.free_entry()
     case.wait_step(case.mark((lane << 8) | entry))
+    case.hclk_reset()
     case.forget_entry(lane, entry)
 
     # reset one and two edges after a COMMIT write, while its request crosses
@@ -852,10 +906,12 @@ def case_hclk_reset():
         case.write_config(changed, only_changes=True)
         kept = case.commit_in_doubt()
         case.wait_step(case.mark(edge))
+        case.hclk_reset()
         case.frame(profile, lead, alternate=kept)
         lead = profile
         profile = next_profile(rng, profile)
         case.wait_commit()
+        case.write_profiles()
         case.commit()
         frames(2)
         case.wait_commit()
@@ -908,6 +964,139 @@ def case_status():
     return case
 
 
+def case_profile_flags():
+    case = Case("profile_flags", 1111)
+    rng = case.rng
+    lane = 3
+    narrow = 11
+    free = 40
+    first_cycle_entry = 20
+    last = (model.PROFILES - 1, model.SUBCARRIERS - 1)
+    profile = 0
+    lead = 0
+
+    def frames(count):
+        nonlocal profile, lead
+        for _ in range(count):
+            case.frame(profile, lead)
+            lead = profile
+            profile = next_profile(rng, profile)
+
+    def point():
+        return (rng.randrange(-480, 480), rng.randrange(-480, 480))
+
+    # A table write and a COMMIT in the first cycle after hresetn, with no
+    # profile written since power-on, are made and checked by the bench.
+    case.wait_step(case.mark((lane << 16) | (first_cycle_entry << 8) | free))
+    case.hclk_reset()
+
+    # every other shadow register first, at zero
+    for address, data in model.register_writes(zero_config()):
+        if model.profile_register(address) is None:
+            case.write_shadow(address, data)
+
+    # three profiles of one subcarrier, then two refused writes of the fourth
+    for p in range(model.PROFILES - 1):
+        case.write_shadow(model.profile_address(p, lane), 0)
+    case.table_write(lane, free, point(), expect=True)
+    case.refused_profile(model.PROFILES - 1, lane, 0, halfword=True)
+    case.table_write(lane, free, point(), expect=True)
+    case.refused_profile(model.PROFILES - 1, lane, model.profile_data(7, 0))
+    case.table_write(lane, free, point(), expect=True)
+
+    # the fourth opens the lane; the bench reads both entries back first
+    case.write_shadow(model.profile_address(model.PROFILES - 1, lane), 0)
+    case.wait_step(case.mark())
+    case.table_write(lane, free, point(), expect=False)
+    case.table_read(lane, free)
+    case.table_write(lane, 0, point(), expect=True)
+    case.table_write(lane + 1, free, point(), expect=True)
+
+    # 47 profiles: a COMMIT gets ERROR and COMMIT_PENDING stays clear
+    case.write_config(zero_config(), only_changes=True, skip=(last,))
+    case.table_write(narrow, free, point(), expect=True)
+    case.refused_commit()
+
+    # The last profile lets the lane and the COMMIT through. The tables are
+    # loaded as in bring_up, so that no frame maps an entry never written.
+    case.write_shadow(model.profile_address(*last), 0)
+    case.table_write(narrow, free, initial_point(narrow, free), expect=False)
+    for lane_index in range(model.SUBCARRIERS):
+        for entry in range(1, model.ENTRIES):
+            case.table_write(lane_index, entry, initial_point(lane_index, entry))
+    interim = zero_config()
+    interim.offsets = [[1] * model.SUBCARRIERS for _ in range(model.PROFILES)]
+    case.write_config(interim, only_changes=True)
+    case.commit()
+    frames(1)
+    case.wait_commit()
+    for lane_index in range(model.SUBCARRIERS):
+        case.table_write(lane_index, 0, initial_point(lane_index, 0))
+
+    # traffic under a real configuration
+    cfg = random_config(rng, [60, 36, 24, 48])
+    moved = random_config(rng, [30, 66, 12, 42])
+    third = moved.copy()
+    third.gains = [rng.randrange(2500, 4096) for _ in range(model.SUBCARRIERS)]
+    for item in (cfg, moved, third):
+        narrow_lane(item)
+        narrow_lane(item, lane)
+    case.write_config(cfg, only_changes=True)
+    case.commit()
+    frames(3)
+    case.wait_commit()
+
+    # before the reset, a table write into a free entry and a COMMIT pass
+    case.table_write(narrow, free, point(), expect=False)
+    changed = cfg.copy()
+    changed.gains = [rng.randrange(2500, 4096) for _ in range(model.SUBCARRIERS)]
+    case.write_config(changed, only_changes=True)
+    case.commit()
+    frames(2)
+    case.wait_commit()
+
+    # hresetn while frames flow; the bench writes the entry and COMMIT at once
+    frames(4)
+    case.wait_accept(len(case.records) - 3)
+    case.wait_step(case.mark((narrow << 8) | free))
+    case.hclk_reset()
+    case.table_read(narrow, free)
+
+    # a new configuration less one profile, whose COMMIT the next frames must not take
+    case.write_config(moved, skip=(last,))
+    case.refused_commit()
+    case.release()
+    frames(2)
+
+    # with every profile written again the same accesses pass
+    case.write_config(moved, only_changes=True)
+    case.table_write(narrow, free, point(), expect=False)
+    case.commit()
+    frames(2)
+    case.wait_commit()
+    case.table_read(narrow, free)
+
+    # Reset while a commit waits for its frame. The bench's PROFILE writes
+    # in the recovery lock get ERROR, so they set no flag.
+    case.write_config(third, only_changes=True)
+    case.commit(pause=True, mark_data=narrow)
+    case.hclk_reset()
+    frames(2)
+    case.wait_commit()
+    case.write_profiles(skip_subcarrier=narrow)
+    case.table_write(narrow, free, point(), expect=True)
+    case.table_write(lane, free, point(), expect=False)
+    case.write_profiles()
+    case.table_write(narrow, free, point(), expect=False)
+    case.table_read(narrow, free)
+    case.table_read(lane, free)
+    case.commit()
+    frames(2)
+    case.wait_commit()
+    case.finish()
+    return case
+
+
 RUNS = {
     "workload": case_workload,
     "bitload": case_bitload,
@@ -919,6 +1108,7 @@ RUNS = {
     "hclk_reset": case_hclk_reset,
     "restart": case_restart,
     "status": case_status,
+    "profile_flags": case_profile_flags,
 }
 
 
diff --git a/model/test_model.py b/model/test_model.py
index 2d5325f..4efa7c3 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -448,6 +448,42 @@ def test_reachable():
         expect_equal(set(model.reachable_entries(profiles, lane)), covered, "brute force")
 
 
+def test_written_flags():
+    expect_equal(model.profile_register(0x100), (0, 0), "first PROFILE")
+    expect_equal(model.profile_register(0x1BC), (3, 11), "last PROFILE")
+    expect(model.profile_register(0x1C0) is None and model.profile_register(0x0FC) is None, "outside PROFILE")
+    expect(model.profile_register(0x102) is None, "unaligned PROFILE")
+
+    flags = model.WrittenFlags()
+    profiles = [model.Config.zero()]
+    expect(model.commit_write_error(flags), "COMMIT after hresetn")
+    expect(model.table_write_error(flags, profiles, 3, 40), "table write after hresetn")
+
+    # three of four profiles, then refused writes of the fourth
+    for p in range(3):
+        flags.profile_write(p, 3)
+    expect(model.table_write_refused(flags, 3), "three profiles of subcarrier 3")
+    expect(model.profile_write_error(model.profile_data(7, 0)), "bit load 7")
+    expect(model.profile_write_error(0, size_ok=False), "halfword PROFILE")
+    expect(model.profile_write_error(0, pending=True), "PROFILE while a commit is pending")
+    expect(not model.profile_write_error(model.profile_data(6, 63)), "legal PROFILE")
+    flags.profile_write(3, 3, okay=False)
+    expect(model.table_write_refused(flags, 3), "fourth profile refused")
+    flags.profile_write(3, 3)
+    expect(not model.table_write_error(flags, profiles, 3, 40), "free entry with four profiles")
+    expect(model.table_write_error(flags, profiles, 3, 0), "reachable entry with four profiles")
+    expect(model.table_write_refused(flags, 4), "other subcarrier")
+
+    # every profile but the last, then all 48
+    for p, k in flags.unwritten()[:-1]:
+        flags.profile_write(p, k)
+    expect_equal(flags.unwritten(), [(3, 11)], "one profile left")
+    expect(model.commit_write_error(flags), "COMMIT before the last profile")
+    flags.profile_write(3, 11)
+    expect(not model.commit_write_error(flags), "COMMIT after all 48")
+    flags.clear()
+    expect(model.commit_write_error(flags) and model.table_write_refused(flags, 0), "hresetn clears every flag")
+
 def test_register_writes():
     rng = random.Random(RNG_SEED + 7)
     cfg = random_config(rng)
@@ -513,6 +549,7 @@ TESTS = [
     test_table_words,
     test_parity_in_frame,
     test_reachable,
+    test_written_flags,
     test_register_writes,
     test_out_data_words,
     test_width_checks,
diff --git a/tb/README.rst b/tb/README.rst
index 28132ad..4af03fb 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -25,8 +25,8 @@ model:
        wait for a commit or for the run's reset sequence
    * - ``program.hex``
      - what the AHB master does: an ID read that states the TAPS of the case,
-       register and table accesses with their expected response and read
-       data, waits for a frame or for a commit to end, and marks where a
+       register and table accesses with their size, expected response and
+       read data, waits for a frame or for a commit to end, and marks where a
        run's own sequence takes over
    * - ``expect.hex``
      - the model's out_data words, 256 for each frame that is compared, or
@@ -52,7 +52,7 @@ restart count on a netlist uses (see below).
 A run prints each frame as it is accepted and sent, every failed check as a
 line with ``ERROR``, and ends with ``BENCH PASS`` or ``BENCH FAIL``. A
 watchdog ends a run that makes no progress for 40 us of simulated time. All
-ten runs take about 6 s together.
+eleven runs take about 3 s together, one after another.
 
 To check the block at TAPS = 3 or 4, build from a copy of the RTL whose
 ``TAPS`` default is changed, write the cases for it into a folder of your
@@ -117,12 +117,14 @@ Runs
      - hresetn while frames flow, while a commit waits for its frame, between
        the shadow writes of a commit and during a table write and a table
        read, each followed by a transfer in the first cycle out of reset.
-       After the reset that cuts a waiting commit, a shadow write gets ERROR
-       and a new COMMIT gets OKAY, and COMMIT_PENDING must stay up until the
-       frame after next has taken it. Then hresetn comes one edge after a
+       After the reset that cuts a waiting commit, a shadow write, a PROFILE
+       write and a COMMIT get ERROR, and the next frame takes the old commit
+       whole. Once it has ended, the profiles are written again and a new
+       COMMIT is taken by the next frame. Then hresetn comes one edge after a
        COMMIT write, before the request is raised, and two edges after it,
-       with the request up for one cycle (see below). Frames go on at the
-       full slot rate throughout.
+       with the request up for one cycle (see below). Every reset clears the
+       written flags, so all 48 profiles are written again before the next
+       COMMIT. Frames go on at the full slot rate throughout.
    * - ``restart``
      - ten core resets, each asserted while a frame's words are taken and
        released in a set cycle q of the clk_div4 period (see below), with
@@ -131,6 +133,24 @@ Runs
        at TAPS = 2 the first sample must follow 53 cycles after that word.
        It prints ``FIGURE restart_latency_spread_cycles`` and
        ``FIGURE first_sample_latency_cycles``.
+   * - ``profile_flags``
+     - the written flags of the shadow profiles. After power-on, a table
+       write in the first cycle after hresetn gets the two-cycle ERROR with
+       no core access, and a COMMIT gets ERROR with bit 0 set or clear. With
+       three profiles of subcarrier 3 written, and after a halfword write and
+       a write of bit load 7 to the fourth, a write into lane 3 still gets
+       ERROR and its entries read back unchanged. Once the fourth is written,
+       a write into an entry that no profile reaches gets OKAY while lane 4
+       still refuses. With 47 profiles written a COMMIT gets ERROR and
+       COMMIT_PENDING stays 0, and the last profile lets lane 11 and the
+       COMMIT through. Then hresetn comes while frames flow. A table write and
+       a COMMIT in the first cycle get ERROR, the entry keeps its value, the
+       frames go on matching the model under the old commit, and a COMMIT with
+       one profile still unwritten is not taken by the next two frames. Once
+       every profile is written again the same accesses get OKAY. Last,
+       hresetn comes while a commit waits for its frame. PROFILE writes in
+       the recovery lock get ERROR and set no flag, so lane 11 refuses until
+       its own profiles are written again.
    * - ``status``
      - 20 frames whose last words come late, so that only the periods of
        their last symbol-buffer word underrun. Each is compared with the
@@ -164,7 +184,9 @@ The framer and the output monitor apply these rules in every run:
   periods with out_valid low.
 - Shadow accesses, IDLE and BUSY take no wait state, except a PROFILE write,
   which takes exactly one. Every ERROR has the two-cycle shape, and no access
-  takes more than 2,000 hclk cycles.
+  takes more than 2,000 hclk cycles. A table write into a lane with an
+  unwritten profile, and a COMMIT before all 48 profiles are written, hold
+  ahb_readyout low for the first ERROR cycle only.
 
 A bus monitor samples the AHB port at every hclk edge and applies two more
 rules:
@@ -177,8 +199,7 @@ rules:
   the frame that takes the commit, counted to the address phase of the read.
   It shows it clear when no commit has been written since one was seen to
   end, and in particular after hresetn. The frame that takes a commit is the
-  first one accepted after the COMMIT write, unless a run says that an older
-  request still waits on the core side. A COMMIT written after the taking
+  first one accepted after the COMMIT write. A COMMIT written after the taking
   frame but before the fall is seen leaves the rule unchecked until the next
   clear read.
 
@@ -334,7 +355,7 @@ the first clk_div4 edge 6 to 9 edges after the release, and failed. A copy
 of the tree database's netlist with the same cut failed the same way.
 
 The sign-off's gate-level simulation also runs ``restart`` on the final
-netlist, among all ten runs and with its own zero-delay cell models, so
+netlist, among all eleven runs and with its own zero-delay cell models, so
 the bench's checks of each restart apply there too. It judges only the
 bench's verdict and has no probe, and it records no counts.
 
@@ -442,8 +463,8 @@ access_pending is high only in cycles with read_slot low, and the term is
 always 1 where it matters. Across a core reset the clocks stop and restart,
 but access_pending was set before the stop with read_slot low after it, and
 table_request is low again before the next edge that could set it. A probe on
-a copy of the RTL found no cycle with both high in any of the ten runs, over
-7,748 table writes, core resets during table writes among them.
+a copy of the RTL found no cycle with both high in any of release 1.0's ten
+runs, over 7,748 table writes, core resets during table writes among them.
 
 What is not covered
 -------------------
@@ -464,6 +485,15 @@ What is not covered
 - A table access in every period. The AHB port finishes one core access every
   six or seven periods, and the ``tables`` run keeps it that busy.
 - Mode shift. test_mode and scan_en stay 0.
+- A COMMIT that is taken after hresetn while an older request still waits on
+  the core side. It cannot be made, because a COMMIT needs all 48 profiles
+  written again and the port refuses shadow writes until CORE_BUSY is low.
+- A PROFILE write refused while COMMIT_PENDING is set, as a case of the
+  written flags. A COMMIT is taken only once every flag is set, so such a
+  write cannot leave a flag clear.
+- A shadow write in the six quiet cycles after an hresetn of one or two hclk
+  cycles that comes right after a COMMIT has raised its request (the design
+  review's B14). The written flags do not change that case.
 
 Regenerating the cases
 ----------------------
@@ -471,8 +501,12 @@ Regenerating the cases
 Run ``python3 model/gen_cases.py`` to write every case, or name the runs you
 want. ``--taps`` and ``--out`` write cases for another TAPS into another
 folder. The generator is seeded, so the files only change when the generator
-or the model does. It tracks the shadow registers, the committed copy and
-the tables, so each table write in a program expects ERROR exactly when a
-live profile reaches the entry, and it refuses a write whose outcome would
-depend on a frame still being mapped, except the timed write of ``tables``,
-which the bench makes itself.
+or the model does. It tracks the shadow registers, their written flags, the
+committed copy and the tables. Each table write in a program therefore
+expects ERROR exactly when a profile of its subcarrier has not been written
+since the last hresetn or a live profile reaches the entry, and each COMMIT
+expects ERROR until all 48 profiles are written. Where a bench step asserts
+hresetn, the generator clears the flags, and it will not write a COMMIT until
+the profiles have been written again. It refuses a table write whose outcome
+would depend on a frame still being mapped, except the timed write of
+``tables``, which the bench makes itself.
diff --git a/tb/dsctx_tb.sv b/tb/dsctx_tb.sv
index 32d57df..750a938 100644
--- a/tb/dsctx_tb.sv
+++ b/tb/dsctx_tb.sv
@@ -248,8 +248,6 @@ module dsctx_tb;
   logic [11:0] monitor_data_address;
   realtime     monitor_address_time;
   int          commit_state;
-  int          commit_skip;
-  int          commit_skip_next;
   int          commit_taker;
   realtime     commit_taker_time;
   int          status_reads_checked;
@@ -851,8 +849,9 @@ module dsctx_tb;
     sequence_wdata[index] = data;
   endfunction
 
-  task automatic ahb_write_word(input logic [11:0] address, input logic [31:0] data, output bit response);
-    sequence_set(0, 1, address, data);
+  task automatic ahb_write_word(input logic [11:0] address, input logic [31:0] data, output bit response,
+                                input logic [2:0] size = 3'd2);
+    sequence_set(0, 1, address, data, size);
     ahb_run(1);
     response = sequence_resp[0];
   endtask
@@ -864,14 +863,19 @@ module dsctx_tb;
     response = sequence_resp[0];
   endtask
 
-  task automatic expect_write(input logic [11:0] address, input logic [31:0] data, input bit error);
+  // With at_once set, an ERROR must come without a core access, in the
+  // two ERROR cycles alone.
+  task automatic expect_write(input logic [11:0] address, input logic [31:0] data, input bit error,
+                              input bit at_once = 0, input logic [2:0] size = 3'd2);
     bit response;
-    ahb_write_word(address, data, response);
+    ahb_write_word(address, data, response, size);
     if (sequence_lost[0]) begin
       fail($sformatf("write to 0x%03h lost", address));
     end else if (response != error) begin
       fail($sformatf("write %08h to 0x%03h got %0s, expected %0s", data, address, response ? "ERROR" : "OKAY",
                      error ? "ERROR" : "OKAY"));
+    end else if (at_once && sequence_waits[0] != 1) begin
+      fail($sformatf("ERROR to 0x%03h held ahb_readyout low for %0d cycles, not 1", address, sequence_waits[0]));
     end
   endtask
 
@@ -904,14 +908,11 @@ module dsctx_tb;
 
   // bus monitor
 
-  // The first frame accepted after a COMMIT write takes it, unless a
-  // scenario has said that an older request is still waiting on the core.
+  // The first frame accepted after a COMMIT write takes it. A COMMIT after
+  // hresetn needs every profile written again, which the port refuses
+  // until the core has ended any older request.
   function automatic void note_commit_taker(input int record);
     if (commit_state != COMMIT_OPEN || commit_taker >= 0) return;
-    if (commit_skip > 0) begin
-      commit_skip--;
-      return;
-    end
     commit_taker = record;
     commit_taker_time = $realtime;
   endfunction
@@ -950,10 +951,8 @@ module dsctx_tb;
       commit_state = COMMIT_UNKNOWN;
     end else if (commit_state == COMMIT_NONE) begin
       commit_state = COMMIT_OPEN;
-      commit_skip = commit_skip_next;
       commit_taker = -1;
     end
-    commit_skip_next = 0;
   endfunction
 
   // Check ahb_rdata in every hclk cycle: it may change only in the last
@@ -964,8 +963,6 @@ module dsctx_tb;
     monitor_rdata_known = 0;
     monitor_data_phase = 0;
     commit_state = COMMIT_NONE;
-    commit_skip = 0;
-    commit_skip_next = 0;
     commit_taker = -1;
     status_reads_checked = 0;
     forever begin
@@ -1052,7 +1049,7 @@ module dsctx_tb;
           $display("[%0.3f ns] program done after %0d steps", $realtime, pc);
           break;
         end
-        OP_WRITE: expect_write(12'(argument), data, flags[0]);
+        OP_WRITE: expect_write(12'(argument), data, flags[0], flags[1], flags[2] ? 3'd1 : 3'd2);
         OP_READ: expect_read(12'(argument), data, mask, flags[0]);
         OP_POLL: poll_register(12'(argument), data, mask, 400);
         OP_WAIT_COMMIT: wait_commit_done(3000);
@@ -1507,22 +1504,22 @@ module dsctx_tb;
     repeat (8) @(posedge hclk);
     expect_read(ADDRESS_STATUS, STATUS_COMMIT_PENDING, STATUS_COMMIT_PENDING, 0);
     ahb_read_word(gain_address(5), gain, response);
+    ahb_read_word(profile_address(2, 7), value, response);
     hclk_reset_assert();
     hclk_reset_release(2);
     sequence_set(0, 0, ADDRESS_STATUS, 32'h0);
     sequence_set(1, 1, gain_address(5), gain);
-    ahb_run(2, 1);
+    sequence_set(2, 1, profile_address(2, 7), value);
+    ahb_run(3, 1);
     if (sequence_resp[0] || sequence_rdata[0][0]) fail("COMMIT_PENDING not 0 in the first cycle after hresetn");
     if (!sequence_resp[0] && !sequence_rdata[0][2]) fail("CORE_BUSY low while the commit waits for its frame");
     if (!sequence_resp[1]) fail("shadow write before the commit in flight ended got OKAY");
+    if (!sequence_resp[2]) fail("PROFILE write before the commit in flight ended got OKAY");
 
-    // A new COMMIT now must wait for the old request to end on the core
-    // side, so the next frame takes the old one and the frame after it the
-    // new one. The bus monitor holds COMMIT_PENDING to that.
-    commit_skip_next = 1;
-    expect_write(ADDRESS_COMMIT, 32'h1, 0);
-    expect_read(ADDRESS_STATUS, STATUS_COMMIT_PENDING | STATUS_CORE_BUSY,
-                STATUS_COMMIT_PENDING | STATUS_CORE_BUSY, 0);
+    // The reset cleared the written flags, so a new COMMIT gets ERROR until
+    // the old request has ended and the profiles are written again.
+    expect_write(ADDRESS_COMMIT, 32'h1, 1, 1);
+    expect_read(ADDRESS_STATUS, STATUS_CORE_BUSY, STATUS_COMMIT_PENDING | STATUS_CORE_BUSY, 0);
     scenario_step = 2;
 
     // reset between shadow writes
@@ -1609,6 +1606,116 @@ module dsctx_tb;
     end
   endtask
 
+  // Written flags of the shadow profiles. The program writes the profiles
+  // and the tables. These steps make the accesses that must come in the
+  // first cycle after hresetn or in the recovery lock.
+  task automatic scenario_profile_flags();
+    int lane;
+    int entry;
+    int free;
+    int subcarrier;
+    logic [31:0] first_value;
+    logic [31:0] free_value;
+    logic [31:0] value;
+    logic [31:0] profiles [4];
+    int refused;
+    bit response;
+
+    // read two entries of a lane, then reset the port, as after power-on
+    wait (program_mark >= 1);
+    lane = int'(mark_data[23:16]);
+    entry = int'(mark_data[15:8]);
+    free = int'(mark_data[7:0]);
+    poll_register(ADDRESS_STATUS, 32'h0, STATUS_CORE_RESET, 200);
+    ahb_read_word(table_address(lane, entry), first_value, response);
+    if (response) fail("table read before any profile was written got ERROR");
+    ahb_read_word(table_address(lane, free), free_value, response);
+    if (response) fail("table read before any profile was written got ERROR");
+    hclk_reset_assert();
+    hclk_reset_release(3);
+
+    // table write and COMMIT in the first cycle, before any shadow write
+    sequence_set(0, 1, table_address(lane, entry), {12'h0, ~first_value[19:0]});
+    sequence_set(1, 1, ADDRESS_COMMIT, 32'hFFFF_FFFF);
+    sequence_set(2, 1, ADDRESS_COMMIT, 32'h0);
+    sequence_set(3, 0, ADDRESS_STATUS, 32'h0);
+    ahb_run(4, 1);
+    $display("[%0.3f ns] table write in the first cycle after hresetn %0s in %0d cycles", $realtime,
+             sequence_resp[0] ? "refused" : "served", sequence_waits[0] + 1);
+    if (sequence_lost[0] || !sequence_resp[0]) fail("table write before any profile was written got OKAY");
+    if (sequence_resp[0] && sequence_waits[0] != 1) begin
+      fail($sformatf("table write before any profile was written held ahb_readyout low for %0d cycles, not 1",
+                     sequence_waits[0]));
+    end
+    if (!sequence_resp[1] || sequence_waits[1] != 1) fail("COMMIT before any profile was written not refused at once");
+    if (!sequence_resp[2] || sequence_waits[2] != 1) fail("COMMIT of 0 before any profile was written not refused at once");
+    if (sequence_resp[3] || sequence_rdata[3][0]) fail("COMMIT_PENDING set by a refused COMMIT");
+    scenario_step = 1;
+
+    // once the lane is open, both entries still hold what they held
+    wait (program_mark >= 2);
+    ahb_read_word(table_address(lane, entry), value, response);
+    if (response || value !== first_value) begin
+      fail($sformatf("lane %0d entry %0d reads %08h after refused writes, was %08h", lane, entry, value, first_value));
+    end
+    ahb_read_word(table_address(lane, free), value, response);
+    if (response || value !== free_value) begin
+      fail($sformatf("lane %0d entry %0d reads %08h after refused writes, was %08h", lane, free, value, free_value));
+    end
+    scenario_step = 2;
+
+    // reset the port while frames flow, then the same two writes at once
+    wait (program_mark >= 3);
+    lane = int'(mark_data[15:8]);
+    free = int'(mark_data[7:0]);
+    ahb_read_word(table_address(lane, free), value, response);
+    wait (out_record >= 0 && out_count < 64);
+    repeat (37) @(posedge clk_core);
+    $display("[%0.3f ns] hresetn in frame %0d, %0d cycles out", $realtime, out_record, out_count);
+    hclk_reset_assert();
+    hclk_reset_release(3);
+    sequence_set(0, 1, table_address(lane, free), {12'h0, ~value[19:0]});
+    sequence_set(1, 1, ADDRESS_COMMIT, 32'h1);
+    sequence_set(2, 0, ADDRESS_STATUS, 32'h0);
+    ahb_run(3, 1);
+    if (sequence_lost[0] || !sequence_resp[0] || sequence_waits[0] != 1) begin
+      fail("table write in the first cycle after hresetn in mid-traffic was not refused at once");
+    end
+    if (!sequence_resp[1] || sequence_waits[1] != 1) fail("COMMIT right after hresetn in mid-traffic not refused at once");
+    if (sequence_resp[2] || sequence_rdata[2][0]) fail("COMMIT_PENDING set after hresetn");
+    $display("[%0.3f ns] table write and COMMIT in the first cycles after hresetn: %0s and %0s", $realtime,
+             sequence_resp[0] ? "refused" : "served", sequence_resp[1] ? "refused" : "served");
+    scenario_step = 3;
+
+    // reset while a commit waits, then PROFILE writes in the recovery lock
+    wait (program_mark >= 4);
+    subcarrier = int'(mark_data[7:0]);
+    repeat (8) @(posedge hclk);
+    expect_read(ADDRESS_STATUS, STATUS_COMMIT_PENDING, STATUS_COMMIT_PENDING, 0);
+    for (int p = 0; p < 4; p++) begin
+      ahb_read_word(profile_address(p, subcarrier), value, response);
+      profiles[p] = value;
+    end
+    hclk_reset_assert();
+    hclk_reset_release(6);
+    for (int p = 0; p < 4; p++) sequence_set(p, 1, profile_address(p, subcarrier), profiles[p]);
+    sequence_set(4, 1, ADDRESS_COMMIT, 32'h1);
+    sequence_set(5, 0, ADDRESS_STATUS, 32'h0);
+    ahb_run(6, 1);
+    refused = 0;
+    for (int p = 0; p < 4; p++) begin
+      if (sequence_resp[p]) refused++;
+      else fail($sformatf("PROFILE %0d %0d write in the recovery lock got OKAY", p, subcarrier));
+    end
+    if (!sequence_resp[4]) fail("COMMIT in the recovery lock got OKAY");
+    if (sequence_resp[5] || sequence_rdata[5][0] || !sequence_rdata[5][2]) begin
+      fail($sformatf("STATUS reads %08h in the recovery lock", sequence_rdata[5]));
+    end
+    $display("[%0.3f ns] PROFILE writes of subcarrier %0d in the recovery lock: %0d of 4 refused", $realtime,
+             subcarrier, refused);
+    scenario_step = 4;
+  endtask
+
   task automatic scenario_ingress();
     wait (program_mark >= 1);
     repeat (40) @(posedge clk_core);
@@ -1727,6 +1834,7 @@ module dsctx_tb;
     else if (test_name == "hclk_reset") scenario_hclk_reset();
     else if (test_name == "ingress") scenario_ingress();
     else if (test_name == "restart") scenario_restart();
+    else if (test_name == "profile_flags") scenario_profile_flags();
     scenario_done = 1;
   endtask
 
