Runs r41 and r42: release 1.5, crossing arrivals within 80 ps
===============================================================

Release 1.4 (r38) missed the specification's 80 ps rule on launch and
capture arrivals between the core-derived clocks by 3.7 ps. The 61 pairs
over it all ran between u_config's table and read-data registers, which sat
on the earliest clk_core leaves, and the access registers of lanes 5, 6, 7
and 11, which sat on the latest clk_div2 leaves. The cause is in the tree
stage. The divided trunks need two repeaters to reach their registers from
the gates at the root, so the divided trees end some 40 ps behind clk_core
(clk_div2 mean 301.2 ps against 259.5 ps at placement parasitics), and any
early clk_core register that talks to a late lane register lands near the
limit.

The fix follows the plan in the specification: core sinks are delayed where
needed. After the SRAM clocks are hung, ``flow/cts.tcl`` finds every flop
pair that exchanges data among clk_core, clk_div2 and clk_div4 (the clock
report's own pair finder, now in ``flow/crossing_pairs.tcl``), gives each
clk_core register the window that its partners' arrivals allow at a 60 ps
aim, and moves the registers that arrive before their window behind a
BUFx4f of their own, one buffer for each tree net that they share. A second
pass takes the few registers that the first made earlier by unloading their
leaf nets. The aim leaves 20 ps for routing, which moved r38's worst pair
by 3.6 ps. The RTL is unchanged (commit 32d6e21).

Run r41: make gds
-----------------

``make gds NUM_CORES=8 ROUTE_CORES=12`` with the new tree stage. The stage
keys held another thread count, so the run began at synthesis and
reproduced r38's netlist (96,178 cells) and placement (detailed placement's
database hash a7e566ca). Its first start stopped in the tree stage, on a
divided register that carries a scan clock beside its functional one under
the flow's constraints. Commit 18b8eb8 takes each pin on its functional
clock, and the second start ran from the tree stage in 96 min 22 s. Step
times from the logs: synthesis 1.5 min, floorplan 0.6, placement 5.6,
tree 14.3, global route 12.4, detailed route 65.5 (peak 32.3 GB), fill and
final 5.0, 104.7 min in all.

The crossing step, from the tree stage's log:

.. code-block:: text

   cts: 5484 flop pairs across the core-derived clocks, worst 80.0 ps, 2784 over 60 ps
   cts: 18 clk_core registers from clknet_leaf_21_clk_core_root_regs behind 1 buffers, -9.0 ps short of their windows, -95.9 ps past
   cts: 10 clk_core registers from clknet_3_2__leaf_u_ingress\/pairs\[0\].entry_clk behind 1 buffers, -19.6 ps short of their windows, -97.6 ps past
   cts: 27 groups of clk_core registers delayed, worst pair now 58.9 ps, 0 over 60 ps

The 27 groups hold 202 registers. Eight groups, on eight leaves of the
clk_core tree, hold u_config's table access registers (table_lane,
table_entry, table_data, table_write, table_request, access_state,
access_ack, access_error, access_rdata) and its two parity event flags.
Nineteen hold the stored words of the two ingress pairs, on the sixteen
leaves of their entry clock gates, three of them from the second pass.
The tree's timing repair then added 3 setup buffers and 3 hold buffers, as
in r38.

Global route, with no overflow (563,942 um against r38's 563,916 um):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              251325        163317           64.98%             0 /  0 /  0
   M3              522499        197284           37.76%             0 /  0 /  0
   M4              541661        222366           41.05%             0 /  0 /  0
   M5              676739         62007            9.16%             0 /  0 /  0
   M6              520156         75376           14.49%             0 /  0 /  0
   Total          3042754        725681           23.85%             0 /  0 /  0

The detailed router went from 15,128 violations after its first pass to
996, 504, 16, 1, 1 and 0. ``runs/r41-route.png`` shows the routed database.

The first sign-off on r41 failed in gatesim, equiv, rtl, structure,
crossings, power, ir and parasitics, and the own checks that simulate
the netlist (scan shift, restart count) failed with them. Yosys stopped
on the netlist, and Icarus on the same clash in the restart count:

.. code-block:: text

   ERROR: Cannot add cell `\crossing_delay_0_0' because a signal with the same name was already created

The tree stage had named the net behind each crossing buffer after the
buffer itself, which the database allows and a Verilog module does not.
The final stage now renames every net that shares an instance's name
(``flow/final.tcl``, commit 0eaaba5, 27 nets), and only the final stage
was run again on r41's route. The tree stage keeps its naming so that
r41's tree and route stand as built.

Run r42: make signoff
---------------------

``make signoff NUM_CORES=8 ROUTE_CORES=12`` on r41, with the bench of commit
d06f6e4. The flow stages were up to date. ``signoff run --record -j 8``
gave SIGNOFF OPEN in 19 min 6 s, every check passing but the RTL
comparison's random runs, with the same signature as on r38: 469
differences, all at lane 9's table SRAM addr_in in cycle 0, and 25 of
26,668 compare points resting on the random runs.

.. code-block:: text

   setup   func SS +64.9 ps, TT +208.7, FF +288.9 (in_valid -> u_config/u_copy_gate/u_cell_clone5/ENA)
   hold    func FF +10.5 ps, TT +18.3, SS +32.3; shift FF +10.5 ps
   worst hold: u_config/committed_taps[193] -> u_config/committed_taps[217]/SI
   slew 289.3 ps at place3699/A (limit 320), capacitance 15.81 fF at u_demux/_11214_/Y (limit 23.04)
   IR drop 1.59% VSS, 1.64% VDD; power 62.23 mW on the workload run (estimates: typical-only SRAM views)
   clock slew 34.0 ps (limit 60); port skew hclk 15.1 ps, clk_core 21.6 ps at SS
   mutants 29 of 30 and 20 of 20; coverage 924 of 924 lines, 351 of 351 branches

Setup lost 5.9 ps against r38, on the same path through the copy gate's
enable. Clock slew fell from 50.7 to 34.0 ps.

The clock report on r42's parasitics passes all ten items:

.. code-block:: text

   clk_core   5018 registers  earliest 218.5 ps  latest 276.7 ps  skew 58.1 ps
   clk_div2   1974 (24 SRAMs)          255.6          314.8        59.1
   clk_div4    490                     249.5          295.7        46.2
   hclk       1110                     232.8          259.7        26.9
   -63.4 ps  clk_core -> clk_div2  u_ingress/pair_fill[0] -> u_demux/pair_pointer[2]
    63.0 ps  clk_div2 -> clk_core  u_demux/pair_pointer[2] -> u_ingress/start_ready
   PASS launch and capture arrivals within 63.4 ps over 5484 pairs (limit 80 ps)

.. list-table::
   :header-rows: 1

   * - Clock report item
     - r38 with r39's parasitics
     - r41 with r42's parasitics
   * - Worst crossing pair
     - 83.7 ps (61 pairs over 80)
     - 63.4 ps
   * - clk_core skew
     - 45.0 ps
     - 58.1 ps
   * - clk_core insertion delay
     - 263.8 ps
     - 276.7 ps
   * - clk_div2 skew, insertion delay
     - 59.8, 316.9 ps
     - 59.1, 314.8 ps
   * - clk_div4 skew, insertion delay
     - 48.6, 296.7 ps
     - 46.2, 295.7 ps

The delayed table registers moved clk_core's latest arrival up by 12.9 ps
and its skew with it, both well inside their limits. The worst pair now
lies between the ingress and the demux, 16.6 ps inside the rule.

Own checks on the same database
-------------------------------

``make signoff`` ran ``shift-hold-proof``, ``four-state`` (RTL),
``four-state-netlist``, ``scan-shift`` (8 chains of 1,065 to 1,110 flops),
``restart-count``, ``hresetn-width`` and its bad input beside the sign-off,
then the clock report and the transfer table on r42's parasitics. Each
passed. The restart count on the final netlist is unchanged from r38 (the
simulation took 1,844 s):

.. code-block:: text

   restart-count: restart  q  q(probe)  in_ready  first word  first sample  clk_div2  clk_div4
   restart-count:       0  0         0        25          25            53         6         8
   restart-count:       4  3         3        25          25            53         6         8
   restart-count: PASS 10 restarts, every q of clk_div4 at a release, first sample 53 cycles after the first word each time

The transfer table gives the least setup margin from clk_core to clk_div4
(125.4 ps at SS, 112.3 ps in r38) and the least hold margin from clk_div4
to clk_core (37.3 ps at FF, 33.7 ps in r38). From clk_div2 to clk_core,
where u_config's read-data registers now take their clock later, hold at
FF fell from 57.8 to 48.2 ps.

Hand-off views
--------------

``make views``, ``make views-compare`` and ``make port-budgets`` at 4
threads, beside the own checks, took 37 minutes on r41's final database
with r42's parasitics. Every mode and corner passes the comparison with the
flat block: clock-to-output within 0.14 ps, output transitions within
0.46 ps, setup and hold within 0.01 ps, against 5 ps.

.. code-block:: text

   compare-views: PASS func SS, 1124 port figures within 5 ps
   compare-views: PASS func FF, 1124 port figures within 5 ps
   compare-views: PASS shift SS, 1220 port figures within 5 ps
   compare-views: PASS shift FF, 1220 port figures within 5 ps

The RTL lockstep, which stands in for the random runs, ran last in
``make signoff`` on r41's final netlist beside the RTL under all twelve
bench runs, with the bench's new table and demux steps. Its simulations
took 4,600 s at ten runs side by side:

.. code-block:: text

   rtl-lockstep: test=tables: 0 differences in 64000 samples, 7307481 bits compared (101 outputs, 25 registers); pass
   rtl-lockstep: PASS 12 runs, 561444 samples, no difference
   checks: 0 failed; signoff exit 0

``make signoff`` took 121 min 36 s with the flow stages up to date. With
r41's 104.7 min of stage time, a clean ``make signoff`` comes to about
3 h 46 min. That sum is an estimate from the parts, because r41 ran in two
starts and its final stage twice.

Not run
-------

``make signoff`` as one run from a clean checkout. The 25 compare points
that rest on the rtl check's random runs were not traced on r41's netlist.
The lockstep compares each of them at every clock edge.
