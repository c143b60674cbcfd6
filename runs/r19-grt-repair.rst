r19: shift clocks behind the divider gates, repair at global route, whole make signoff
=====================================================================================

``make signoff`` in a fresh clone of main with its build folder linked to
an empty cache folder, at the pinned thread counts (8, routing 12, sign-off
12). It started at commit a716b14 and was stopped at 19:19 in its first
detailed route, because global routing had read setup at -40.3 ps on its
own parasitics after the new hold repair; the global-route repair then
gained a setup step (commit 7b7b2b2), the clone was brought to that commit
and ``make signoff`` was started again, which kept synthesis, floorplan,
placement and the tree (their inputs had not changed) and ran from global
routing on. Beside it ran CI at 2 threads (during global routing) and
``make views`` and ``make views-compare`` at 2 threads (on r16's database
during the detailed route, on r19's during sign-off), so its times are those
of a loaded machine.

What changed against r16
------------------------

- The outline is capped at the specification's die area (221.62 x
  113.13 um, 52.8% starting utilization), as r18.
- scan_div2 and scan_div4 follow scan_clk through the divider gates once
  the tree is built, so the flow times and repairs the shift paths into the
  divided registers (design review B10).
- The tree step repairs slew and capacitance again after its hold repair,
  and global routing repairs setup, then hold (15 ps margin), then slew and
  capacitance on its own parasitics, and routes the changed nets
  incrementally (``flow/grt_repair.tcl``, design review B11).

Stage times
-----------

From ``scripts/stage_times.py`` on the clone's build and the stamps' times:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Threads
   * - synthesis
     - 2.6 min
     - 8
   * - floorplan
     - 1.0 min (and the outline)
     - 8
   * - placement
     - 14.1 min
     - 8
   * - clock tree
     - 11.4 min (of it 2.2 min hold repair, 860 delay cells)
     - 8
   * - global route
     - 21.2 min (pin access 6.6 min, with CI beside it; repair 13.1 min)
     - 12
   * - detailed route
     - 3 h 5.8 min (router 2 h 58.5 min, peak 32.6 GB)
     - 12
   * - fill, final report, GDS
     - 6.3 min
     - 8
   * - to the GDS
     - 4 h 2.6 min, without the 20 minutes of the stopped first route
     -

Global route and detailed route
-------------------------------

Before the repair, global routing read setup at -24.2 ps and hold at
-26.6 ps (both corners loaded). The repair fixed 6 setup endpoints (2
buffers, 1 threshold swap), 1,142 hold endpoints with 1,091 delay cells
(+0.8% area) and 1 slew net, and left setup at -14.7 ps (TNS -58.6 ps) and
hold at +14.7 ps on global-route parasitics. Global routing had no overflow
(560,138 um before the repair's incremental route).

Global routing's congestion report, before the repair:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              251953        162516           64.50%             0 /  0 /  0
   M3              522499        197417           37.78%             0 /  0 /  0
   M4              541661        221943           40.97%             0 /  0 /  0
   M5              676739         59377            8.77%             0 /  0 /  0
   M6              520156         73083           14.05%             0 /  0 /  0
   M7              530374          3092            0.58%             0 /  0 /  0
   Total          3043382        717428           23.57%             0 /  0 /  0

The detailed route left 14,827 / 1,192 / 569 / 21 / 8 / 2 / 0 violations
after its passes, which took 37.9 / 56.7 / 32.2 / 18.6 / 6.9 / 2.8 / 23.5
minutes (r16: 15,955 / 1,080 / 541 / 18 / 3 / 1 / 1 / 0).

.. image:: r19-route.png
   :width: 600

Sign-off
--------

``signoff run signoff/dsctx.toml --record -j 12`` on the final database,
inside ``make signoff``: **SIGNOFF OPEN** (not signed off), 27 checks
passed, only rtl open (its row in ``signoff/pending``); frozen, antenna,
rebuilt, levels, faults and record not applicable. It wrote
``runs/signoff.csv``. The run took 21 minutes (1,264 s to its last check).

Worst slack by mode and corner (ps), from the slack check's items:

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
     - +977.2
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

TNS is 0 everywhere. The shift hold at the scan inputs, -18.9 ps at SS in
r16, is +15.3 ps: the flow now times those paths (design review B10).

Excerpts of the other checks:

.. code-block:: text

   PASS  electrical   13 of 13: slew 0 pins over at SS, TT, FF in both modes;
                      worst u_filter/u_transpose/place4037/A 270.1 ps (limit 320);
                      worst capacitance u_ahb/_4842_/Y 15.55 fF (limit 23.04)
   PASS  clocks       13 of 13: clock slew 34.9 ps (limit 60); port skew clk_core
                      10.3 ps (limit 50), hclk 12.5 ps (125), scan_clk 74.8 ps (500)
   PASS  goals        die 25,071 um2 (at most 25,100), width over height 1.959
   PASS  ir           VSS 1.59% (11.1 mV), VDD 1.64% (11.5 mV), at most 3%
   PASS  power        62.26 mW on the workload run at TT (SRAMs 42.61, clock 5.51,
                      leakage 3.48)
   PASS  drc          0 wires or cells missing from the GDS; the deck ran 258 rules
                      on 56 of 276 windows; 36,067 markers in 18 rules that stock
                      blocks break too, not judged
   PASS  routing      0 opens, shorts or rule violations in 102,213 signal nets
   PASS  gatesim      20 of 20 on the synthesized and final netlists
   PASS  lvs          7 of 7 (metal and vias traced to the cells' pins)
   OPEN  rtl          6 of 7: 504 random-run differences at lane 9's table SRAM
                      inputs in cycle 0; 8,526 of 8,551 next states and all 804
                      SRAM inputs proved

Figures: 102,124 placed cells, cell area 12,636 um2, utilization 61.5% of
the core less SRAMs, wire 405,912 um on M2 to M7 (891,566 vias).

Own checks in make signoff
--------------------------

- shift-hold-proof: PASS, 96 scan flop views in 12 files.
- four-state: FAIL. Icarus 13 does not elaborate the packed arrays of the
  demux and the IFFT since the RTL change of 9b6980f ("Array index
  expressions must be constant here" at the demux's head array and the
  IFFT's term arrays); the run does not start. This is a listed miss.
- scan-shift: PASS, all 8,514 scan flops on the eight chains (1,059 to
  1,065 flops each), 1,129 cycles of scan_clk shifted, every chain's bits
  compared at its scan_out.
- restart count on the final netlist: PASS, 10 restarts, every clk_div4
  phase at a release, release to in_ready 25 and first sample 53 cycles
  after the first word each time, first divided edges 6 and 8 (2,272 s of
  simulation).
- ``make clock-report`` and ``make transfer-table`` on the sign-off run's
  parasitics (run beside ``make signoff``, which runs them again after the
  restart count):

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
   transfer-table: PASS, all six directions met; worst setup 5.0 ps
   (clk_core to clk_div4, SS), worst FF hold 23.0 ps (clk_div4 to clk_core)

The transfer table above read both corners in one session. Read again one
corner a session (the script since that change, same database and SPEF,
3.5 minutes): all six directions met, worst setup 42.2 ps (clk_core to
clk_div4, SS), worst FF hold 27.7 ps (clk_div4 to clk_core); the table is in
``doc/integration.rst``.

``make signoff`` as a whole took 4 h 51 min: 29 minutes to the tree in
its first start, then 4 h 22 min 25 s in its second, from global routing
to the last of its checks (``checks: 1 failed; signoff exit 0``, the one
failure being four-state), within the 6-hour bound.

What is left
------------

- rtl: the random-run differences at lane 9 (``signoff/pending``).
- four-state: the check must compile the packed arrays again.
- A ``make signoff`` alone and uninterrupted from a fresh clone, for the
  release.
