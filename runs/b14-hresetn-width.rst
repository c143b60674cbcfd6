B14: hresetn width after a cut commit
=====================================

After hresetn, the port refuses shadow writes only while it sees CORE_BUSY,
because COMMIT_PENDING reads 0 after the reset. A commit whose request was
cut by hresetn can still reach the core side, and CORE_BUSY then takes a
few hclk cycles to be seen. A shadow write made in those cycles gets OKAY,
and the commit that is still waiting for its frame copies it. Row B14 of
the design review describes the fault, and the integration notes ask for
hresetn to be held at least six hclk cycles until it is fixed. This run is
the first test of that bound.

What was run
------------

``make hresetn-width`` at commit 1876a3b, on release 1.0's RTL (``rtl``) and
on ECO 1's patched copy (``build/eco1/src/rtl``), under Verilator 5.046 with
two build jobs on a machine shared with a routing run. Both copies took 87 s
together, about 17 s of it to build each. The testbench writes COMMIT and
drives hresetn low 0.2 ns after the hclk edge on which commit_req rises, so
that the next edge clears the request. It holds hresetn for 1 to 8 cycles
and then writes GAIN 5 in one of the first 8 cycles after release. A frame
takes the commit only after that write. clk_core runs at 1 ns and hclk at
2.5 ns, as in the top-level testbench, and commit_req rises at 40 phases,
0.010 to 0.985 ns after a clk_core edge. Every phase ran twice: with the
RTL's synchronizers as they are, and with the first stage of both
synchronizers on the path held back over one edge, which makes each crossing
one cycle longer (late). That is 64 trials a run and 10,240 in all. The same
command under Verilator 5.032 (110 s) gave the same letters for every phase
and the same table.

Each added cycle of hresetn moved the first refused write one cycle earlier.
With nominal synchronizers a write whose address phase fell on the third
hclk edge after commit_req's rising edge or earlier got OKAY, and from the
fourth edge on it got ERROR. With late synchronizers the first refused edge
was the fifth. Every phase of one run gave the same letters:

.. code-block:: text

   hresetn-width: rtl nominal phase 0.0100 ns: 1 HHEEEEEE 2 HEEEEEEE 3 EEEEEEEE 4 EEEEEEEE 5 EEEEEEEE 6 EEEEEEEE 7 EEEEEEEE 8 EEEEEEEE
   hresetn-width: rtl late phase 0.0100 ns: 1 HHHEEEEE 2 HHEEEEEE 3 HEEEEEEE 4 EEEEEEEE 5 EEEEEEEE 6 EEEEEEEE 7 EEEEEEEE 8 EEEEEEEE

Results
-------

The table holds for both RTL copies, which gave the same figures. A width
holds at a phase when the write in every one of the 8 cycles got ERROR and
the commit copied the old gain. The OKAY columns list the cycles after
release in which a write got OKAY at any phase. Every write that got OKAY
was copied by the commit, and the shadow read back matched the response
in every trial.

.. list-table::
   :header-rows: 1

   * - hresetn width (hclk cycles)
     - Phases held, nominal
     - Phases held, late
     - OKAY cycles, nominal
     - OKAY cycles, late
     - Half-written commits
     - Outcome
   * - 1
     - 0 of 40
     - 0 of 40
     - 1, 2
     - 1, 2, 3
     - 200 of 640
     - B14 fault
   * - 2
     - 0 of 40
     - 0 of 40
     - 1
     - 1, 2
     - 120 of 640
     - B14 fault
   * - 3
     - 40 of 40
     - 0 of 40
     - none
     - 1
     - 40 of 640
     - B14 fault
   * - 4 to 8
     - 40 of 40
     - 40 of 40
     - none
     - none
     - 0 of 640 each
     - held

The smallest width that held at every phase was 3 cycles with nominal
synchronizers and 4 cycles with late ones, on both copies. The bound of 6
cycles held with two cycles to spare, and the check passed:

.. code-block:: text

   hresetn-width: rtl: widths 1 2 3 below the bound show the B14 fault
   hresetn-width: build/eco1/src/rtl: widths 1 2 3 below the bound show the B14 fault
   hresetn-width: PASS every width from 6 to 8 cycles held the lock at 40 phases with both synchronizer timings (rtl passes, build/eco1/src/rtl passes)

Failing input
-------------

The same command with ``HRESETN_MIN_CYCLES=1``, from the same commit,
failed as it should, on widths 1 to 3 of each copy:

.. code-block:: text

   hresetn-width: rtl: 3      40/40          0/40           none           1              40/640           FAIL
   hresetn-width: rtl: widths 1 2 3 let a write through, at or above the bound (HRESETN_MIN_CYCLES = 1)
   hresetn-width: build/eco1/src/rtl: widths 1 2 3 let a write through, at or above the bound (HRESETN_MIN_CYCLES = 1)
   hresetn-width: FAIL rtl fails with 1 problem, build/eco1/src/rtl fails with 1 problem
   hresetn-width: FAIL
   make: *** [scripts/checks.mk:64: hresetn-width] Error 1

First version
-------------

The first version of the testbench (commit c47f9db) gave the table above
under Verilator 5.046. Under 5.032 all 80 of its runs on release 1.0's RTL
failed with bench ERRORs such as ``GAIN 5 reads 001 after a write that got
ERROR`` and with trials in which no commit was taken (ECO 1's copy was not
run). It drove the write of cycles 2 to 8 at the hclk edge
itself and read ahb_readyout at the edge, so the order against the block's
own sampling was left to the simulator, and under 5.032 the master lost
its alignment with the data phase. The testbench now drives and reads
every signal 0.2 ns after an edge, and both versions agree. The check
failed on that run rather than passing it, because a bench ERROR fails
the run.

Not checked
-----------

The simulation has no delays, so a crossing takes a fixed number of edges
for a given order of the clock edges. With hclk exactly 2.5 clk_core
periods that order does not change between the phases run, which is why
every phase gave the same result. The margin that the review found to
depend on the phase is therefore seen here only through the late runs,
which add one cycle to each crossing and not more. Other clock ratios, the
netlists and a crossing that resolves two cycles late were not run. Only
GAIN 5 was written after the release, one write a trial with the bus idle
before it, and the request was always cut after one cycle. The frame was
held until the write had ended, which is the worst case, so the run does
not show how often a flowing frame takes the commit first.
