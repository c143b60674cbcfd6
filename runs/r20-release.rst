r20: release run, make signoff alone from a fresh clone
=======================================================

``make signoff`` in a fresh clone of main at commit 6a80f32, with its build
folder linked to an empty cache folder, at the pinned thread counts (8,
routing 12, sign-off 12). It started at 00:30 and ran alone and without a
stop; nothing else ran beside it until the GDS was written. From the sign-off
run on, ``make views`` and ``make views-compare`` ran beside it at 2 threads
(their own build folder, on this run's final database and parasitics).

A first start at commit 1b748c0 was stopped after 8 minutes, in placement,
to take the transfer table's change to one corner a session into the
released commit; it is not counted.

What changed against r19
------------------------

Nothing in the flow's inputs: the stages from synthesis to the GDS have
the same inputs as r19's. The changes since r19 are in the own checks: the
four-state run elaborates the demux and the IFFT with Yosys's read_slang so
that Icarus compiles the block again, and the transfer table reads each
corner in a session of its own. r20's tree database is byte-for-byte
r19's, and global routing, the detailed route's violation counts and every
sign-off figure came out equal to r19's.

Stage times
-----------

From ``scripts/stage_times.py`` on the clone's build (sums of each stage's
step logs) and the result files' times:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Threads
   * - synthesis
     - 2.8 min
     - 8
   * - floorplan
     - 0.8 min (and the outline)
     - 8
   * - placement
     - 11.0 min
     - 8
   * - clock tree
     - 15.5 min (860 delay cells in its hold repair)
     - 8
   * - global route
     - 24.4 min (repair 15.3 min: 2 buffers for setup, 1,091 delay cells for
       hold, 1 slew net)
     - 12
   * - detailed route
     - 2 h 51.6 min (router 2 h 43.6 min, pin access 6.3 min, peak 33.0 GB)
     - 12
   * - fill, final report, GDS
     - 7.3 min
     - 8
   * - to the GDS
     - 3 h 53.9 min (00:30:00 to 04:23:53)
     -
   * - sign-off run
     - 20.5 min (to 04:44:22)
     - 12

Global route and detailed route
-------------------------------

As in r19: before its repair, global routing read setup at -24.2 ps and
hold at -26.6 ps; the repair fixed 6 setup endpoints and 1,142 hold
endpoints and left setup at -14.7 ps and hold at +14.7 ps on global-route
parasitics, with no overflow. The detailed route left 14,827 / 1,192 / 569 /
21 / 8 / 2 / 0 violations after its passes, which took 37.0 / 47.8 / 28.1 /
16.6 / 6.3 / 2.9 / 24.9 minutes (r19, on a loaded machine: 37.9 / 56.7 /
32.2 / 18.6 / 6.9 / 2.8 / 23.5).

.. image:: r20-route.png
   :width: 600

Sign-off
--------

``signoff run signoff/dsctx.toml --record -j 12`` on the final database,
inside ``make signoff``: **SIGNOFF OPEN** (not signed off), 27 checks
passed, only rtl open (its row in ``signoff/pending``); frozen, antenna,
rebuilt, levels, faults and record not applicable. It wrote
``runs/signoff.csv``, whose content equals r19's.

Worst slack by mode and corner (ps), from the slack check's items (setup
is the least of setup, output setup and recovery; hold the least of hold and
output hold):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
     - Worst hold path
   * - func, SS
     - +38.9 (in_sof to the configuration copy gate's enable)
     - +29.5
     - ahb_wdata[0] to a tap store register
   * - func, TT
     - +186.1
     - +20.7
     - a filter history scan link
   * - func, FF
     - +264.8
     - +10.2
     - u_filter working_taps[367] to coefficient[1][7]
   * - shift, SS
     - +977.2 (recovery of rst_core_n)
     - +15.3
     - scan_in[4] to u_ingress frame_data_bits[33] SI
   * - shift, TT
     - +981.6
     - +16.3
     - scan_in[4] to u_ingress frame_data_bits[33] SI
   * - shift, FF
     - +986.6
     - +6.5
     - in_valid to u_ingress remaining[1]

TNS is 0 in every mode and corner, since no slack is negative.

Excerpts of the other checks:

.. code-block:: text

   PASS  electrical   slew 0 pins over at SS, TT, FF in both modes;
                      worst u_filter/u_transpose/place4037/A 270.1 ps (limit 320);
                      worst capacitance u_ahb/_4842_/Y 15.55 fF (limit 23.04)
   PASS  clocks       clock slew 34.9 ps (limit 60); port skew clk_core
                      10.3 ps (limit 50), hclk 12.5 ps (125), scan_clk 74.8 ps (500)
   PASS  goals        die 25,071 um2 (at most 25,100), width over height 1.959
   PASS  ir           VSS 1.59% (11.1 mV), VDD 1.64% (11.5 mV), at most 3%
   PASS  power        62.26 mW on the workload run at TT
   PASS  drc          0 wires or cells missing from the GDS; the deck ran 258 rules
   PASS  routing      0 opens, shorts or rule violations in 102,213 signal nets
   PASS  gatesim      on the synthesized and final netlists
   PASS  lvs          metal and vias traced to the cells' pins
   OPEN  rtl          504 random-run differences at lane 9's table SRAM
                      inputs in cycle 0; 8,526 of 8,551 next states and all 804
                      SRAM inputs proved

Figures: 97,317 synthesized and 102,124 placed cells, cell area
12,636 um2, utilization 61.5% of the core less SRAMs, wire 405,912 um on M2
to M7 (891,566 vias), 0 router violations.

Own checks in make signoff
--------------------------

- shift-hold-proof: PASS, 96 scan flop views in 12 files.
- four-state: PASS (the demux and the IFFT elaborated by read_slang, the
  rest from RTL): 19 frames, 787 words, 17,198 checks over 6,194 core
  cycles; in_ready, out_valid, out_sof, ahb_readyout and ahb_resp never
  unknown after reset.
- scan-shift: PASS, all 8,514 scan flops on the eight chains (1,059 to
  1,065 flops each), 1,129 cycles of scan_clk shifted, every chain's bits
  compared at its scan_out.
- restart count on the final netlist: PASS, 10 restarts, every clk_div4
  phase at a release, release to in_ready 25 and first sample 53 cycles
  after the first word each time, first divided edges 6 and 8 (2,537 s of
  simulation).
- ``make clock-report`` and ``make transfer-table`` on the sign-off run's
  parasitics, after the restart count:

.. code-block:: text

   PASS clk_core insertion delay 281.9 ps (limit 350 ps)
   PASS clk_core skew 54.6 ps (limit 80 ps)
   PASS clk_div2 insertion delay 309.1 ps (limit 420 ps)
   PASS clk_div2 skew 59.9 ps (limit 80 ps)
   PASS clk_div4 insertion delay 275.6 ps (limit 420 ps)
   PASS clk_div4 skew 20.9 ps (limit 80 ps)
   PASS hclk skew 27.6 ps (limit 80 ps)
   PASS launch and capture arrivals within 64.2 ps over 5482 pairs (limit 80 ps)
   PASS SLVT 22040 of 102124 cells, taps aside, 21.6% (limit 25%)
   utilization 59.4% of the core less SRAMs and keep-out
   transfer-table: PASS, all six directions met, one corner a session;
   worst setup 42.2 ps (clk_core to clk_div4, SS), worst FF hold 27.7 ps
   (clk_div4 to clk_core)

The worst clock-domain arrival pairs are clk_div2 lane registers against
the configuration unit's clk_core registers (62.0 ps, lane 11's symbol
parity flag into event_symbol_parity).

Hand-off views, built in the clone after the GDS from this run's final
database and sign-off parasitics at 2 threads (beside the sign-off run):
``make views`` took 9.0 minutes, ``make views-compare`` 11.8 minutes, and
``make port-budgets`` wrote ``doc/port_budgets_func.rst`` equal to r19's.
The comparison gives the same figures as on r19 (``doc/views.rst``): setup,
hold and latest clock-to-output within 3.2 ps, earliest clock-to-output up
to +117.1 ps (in_ready, mode shift, SS), 101 to 109 port figures over 5 ps
in each of the four runs, so ``make views-compare`` ends failed, as its
project row in ``signoff/pending`` says.

``make signoff`` as a whole took 4 h 47 min 55 s, from 00:30:00 to
05:17:55, within the 6-hour bound: 3 h 53.9 min to the GDS, 20.5 minutes of
sign-off, then the restart count's simulation and the clock report and
transfer table after it (``checks: 0 failed; signoff exit 0``). Its exit
status is 0. Release 1.0 is commit 6a80f32.

What is left
------------

- rtl: the random-run differences at lane 9 (``signoff/pending``). A
  fourth look, on r19's final database (equal to r20's), listed the
  registers behind each table's addr_in for all 12 lanes: lane 9's cone
  has the same registers, cells and pins as every other lane's, with its
  own offset bits (the sequencer's data_offsets and lead_offsets 54 to 59).
  The cause is not found.
