r22: the RTL lockstep's tables and status runs
==============================================

The RTL lockstep (``scripts/rtl_lockstep``) was run on r22's synthesized
netlist (``1_synth.odb``, 97,317 cells) with the bench's tables, status and
ahb runs, to find why tables and status stopped at the bench's watchdog in
r21. The cause is in the bench under Icarus 13, not in the pair or in the
netlist. Both runs fail the same way on the RTL alone under Icarus, with the
kit's cell views and with those in ``tests/models``, so the r21 record's
statement that they pass there does not hold at this commit. Under
Verilator the unchanged bench passes all three runs.

Cause
-----

Both scenarios wait on one word of ``record_accepted`` whose index is a
variable of the automatic scenario task (``wait (record_accepted[record])``).
Under Icarus 13 such a wait fails when a second automatic task also waits on
a word of the same array. A write to the array then crashes vvp or does not
wake the waiting task. The bench had three of these waits, in the ahb,
tables and status scenarios, and 5beaa2c polled the first, which left two.
With either of the two polled, the other returns as it should on the RTL
alone under Icarus. This module crashes vvp with status 139 at the write,
and calling the second task instead leaves the wait hanging:

.. code-block:: systemverilog

   module two_waits;
     bit flags [64];

     task automatic wait_first(input int index);
       int local_index;
       local_index = index;
       wait (flags[local_index]);
       $display("first returned at %0t", $time);
     endtask

     task automatic wait_second(input int index);
       int local_index;
       local_index = index;
       wait (flags[local_index]);
       $display("second returned at %0t", $time);
     endtask

     initial wait_first(26);

     initial begin
       #10 flags[26] = 1;
       #10 $finish;
     end
   endmodule

Without ``wait_second``, or with it waiting on another array, the wait
returns at 10.

In tables the scenario waits for frame 26, which is accepted at
31,480.5 ns. The wait does not return, so the timed table write never goes
out. The program then waits for the scenario's step, frame 28 stays gated,
and nothing moves after frame 27 has been sent. Probe lines from a copy of
the bench on the RTL alone:

.. code-block:: text

   [31361.620 ns] probe: tables waits for record_accepted[26] = 0
   [31480.500 ns] frame 26 accepted, profile 0 lead 2, 100 words
   [32048.500 ns] frame 27 out, 1024 samples match
   [35000.000 ns] probe: framer_record 28 accepted 0 released 0 program_mark 1 scenario_step 0
   [73000.000 ns] ERROR watchdog: no progress since 32048.500 ns

In status vvp crashes at the first write to ``record_accepted`` (frame 0
at 22,540.5 ns), before the scenario reaches its wait. It did so on the RTL
alone and in this lockstep. In r21's lockstep, with the third wait still in
the bench, the same run hung until the watchdog instead.

The watchdog counts simulated time, so a slow lockstep cannot trip it. With
the waits replaced, tables ends at 32.9 us and status at 31.6 us, well inside
the watchdog's 40 us without progress and 400 us in all.

A race in the status sweep
--------------------------

With the wait replaced, status still fails under Icarus. The sweep waits
with ``while (core_cycle < record_accept_cycle[record] + clear_cycle)
@(posedge clk_core)``, and the core side increments ``core_cycle`` at the
same edge. The order of the two processes at that edge is not defined.
Under Verilator the loop leaves one edge after the cycle that it names, so
each clear goes out at 265 + 4 x TAPS cycles, give or take 2, and 5 of the
20 clears come after the last underrun event. Under Icarus the loop leaves
at the named cycle, every clear meets the event or comes before it, and the
bench fails its check that both orders occur:

.. code-block:: text

   [30959.120 ns] ERROR the clear met the underrun events in one order only (20 set, 0 clear)

The tables wait, polled at each clk_core edge, shows the same race the
other way round. Icarus returned one edge after the acceptance.

Fix
---

The bench is not changed in this record. A copy of it with two changes
passes tables, status and ahb under Verilator and under Icarus:

- Both waits and the sweep loop poll 0.1 ns (``CORE_DRIVE``) after each
  clk_core edge, once the core side has sampled that edge.
- ``STATUS_CLEAR_CYCLES`` becomes 265, so that the clears stay where
  Verilator has put them so far.

Under both simulators the copy sends the 20 clears at the same times as the
unchanged bench under Verilator and reads the same flags (5 cleared,
15 set). The timed table write moves from 31,480.5 to 31,480.6 ns and still
has its address phase at the hclk edge at 31,481.62 ns. The testbench guide's
264 + 4 x TAPS would become 265 + 4 x TAPS.

The lockstep script now runs each selected run on the RTL alone before the
lockstep and adds "and fails on the RTL alone as well" to a failing run's
verdict, so that a fault of the bench or of Icarus is not charged to the
netlist.

Results
-------

Runs on r22's synthesized netlist, three at a time at most, beside a
detailed route on the same machine. Times are wall-clock times of each
simulation.

.. list-table::
   :header-rows: 1

   * - Run
     - Bench
     - RTL alone, Icarus
     - Lockstep
   * - tables
     - as committed
     - watchdog at 73,000 ns
     - 0 differences in 102,159 samples, watchdog at 73,000 ns, 1,606 s
   * - status
     - as committed
     - vvp status 139
     - vvp status 139 after 205 s
   * - ahb
     - as committed
     - passes
     - 0 differences in 37,155 samples, passes, 385 s
   * - tables
     - copy with the fix
     - passes
     - 0 differences in 46,003 samples, passes, 1,203 s
   * - status
     - copy with the fix
     - passes
     - 0 differences in 44,162 samples, passes, 1,030 s

The script's lines for the committed bench:

.. code-block:: text

   rtl-lockstep: test=tables on the RTL alone: BENCH FAIL 1 errors, status 0
   rtl-lockstep: test=status on the RTL alone: no verdict, status 139
   rtl-lockstep: test=ahb on the RTL alone: BENCH PASS, status 0
   rtl-lockstep: test=tables: 0 differences in 102159 samples, 12115515 bits compared (101 outputs, 25 registers); fail: the bench did not pass, and fails on the RTL alone as well
   rtl-lockstep: test=status: ; fail: simulation status 139, and fails on the RTL alone as well
   rtl-lockstep: test=ahb: 0 differences in 37155 samples, 3925011 bits compared (101 outputs, 25 registers); pass
   rtl-lockstep: FAIL 2 of 3 runs

The copy with the fix was run by a copy of the script that differs only in
the bench file and the output folder:

.. code-block:: text

   rtl-lockstep: test=tables: 0 differences in 46003 samples, 5039859 bits compared (101 outputs, 25 registers); pass
   rtl-lockstep: test=status: 0 differences in 44162 samples, 4807893 bits compared (101 outputs, 25 registers); pass
   rtl-lockstep: PASS 2 runs, 90165 samples, no difference

Not run: the other seven runs on r22's netlist, any routed netlist, and the
fixed bench under ``signoff``. Not explained: which of the two waits
crashes and which hangs, which changed when 5beaa2c removed the third.
