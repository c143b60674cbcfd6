Run r25: release 1.1, ECO 1 on release 1.0 from an empty build folder
=====================================================================

The machine had been replaced, so the build folder was empty. ``make gds``
rebuilt release 1.0 at commit 7d44044 (RTL and flow of 6a80f32) in
2 h 54.6 min at 8 threads, 12 for routing. ``make signoff`` then ran ECO 1
on that database, signed off both and ran the own checks.

Release 1.0 rebuilt
-------------------

The stages took, from ``scripts/stage_times.py build/dsctx``:

.. code-block:: text

   synthesis           3.1 min  (3 steps)
   floorplan           1.0 min  (4 steps)
   placement          11.0 min  (5 steps)
   clock tree         12.5 min  (1 steps)
   global route       18.6 min  (1 steps)
   detailed route    117.5 min  (1 steps)
   fill                0.5 min  (1 steps)
   final               8.2 min  (3 steps)
   total             172.3 min

The final database has 102,124 cells, as r20's and r22's. The detailed
route took 117.5 min, against 171.6 min in r20 on the same inputs and
thread count.

First try: the touched nets alone
---------------------------------

With r24's LVS miss traced to the extraction's re-encoding of the wires
(run record r24), the first try read release 1.0's timing from the flow's
SPEF and kept every wire but those of the 102 touched nets (commit
b3f0144). The netlist and placement steps matched r24's: 500 gates and 56
registers in the cones, 48 flops created, 30 gates swept, 6 leaf buffers,
557 cells added and none moved. With the flow's constraints the worst slack
read +4.9 ps setup and +10.2 ps hold on release 1.0, and +4.9 and +6.4 ps
once the new cells were placed.

The router ran pin access over every instance (6.1 min) and took only the
touched nets through track assignment, but each pass still swept the whole
block:

.. list-table::
   :header-rows: 1

   * - Pass
     - Time (min)
     - Violations at its end
   * - 0
     - 23.0
     - 2,033
   * - 1
     - 32.6
     - 746
   * - 2, stopped at 60%
     - 10.1
     - 694

In pass 2 it reported two flop inputs that no change had touched as
having no access point:

.. code-block:: text

   [ERROR DRT-1231] Pin u_demux/entries\[0\].stored\[60\]$_DFF_P_/D does not have access point
   [ERROR DRT-1231] Pin u_demux/entries\[1\].stored\[10\]$_DFF_P_/D does not have access point

The run was stopped there. It would have taken about as long as the
reroute from the guides, which had converged to no violation in r23 and
r24, and would have left those two pins to be cleared and routed in
another round. The ECO therefore routes the block again from its guides
by default (``ECO_REROUTE = all``, commit c5b7e14), and the goal of at
most 1,200 rerouted nets is not met.

Second try: the block rerouted from its guides
----------------------------------------------

``make signoff`` was started again at 05:41 with ``ECO_REROUTE = all``
(commit c5b7e14). The netlist and placement steps gave the same counts as
the first try, and the wires of 102,069 nets were cleared. The router's
passes ended with 15,344, then 1,377, 630 and 11 violations, and 0 after
the last. No antenna violation was found after the route. The ECO's own
steps took 7,680 s at 12 threads (SPEF 221 s, netlist, placement and hold
47 s, detailed route 7,220 s, antenna check 14 s), and the flow's fill,
final report and GDS 8.3 min, so the ECO ended at 07:57, 2 h 16.6 min
after the start. The aim of 45 minutes was missed by the route alone.
With the flow's constraints the script read +1.0 ps setup and +8.6 ps
hold after the route (both corners on the one extraction).

Sign-off
--------

Release 1.0's configuration on the rebuilt database gave SIGNOFF OPEN, 27
checks passed and rtl open with 504 differences, every figure as in r20
and r22. ECO 1's configuration gave SIGNOFF FAIL:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  frozen       7 of 7 items passed
           note: placement: frozen.except allows 30 changes
           note: clock_tree: frozen.except allows 54 changes
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  drc          3 of 3 items passed
   ERROR power        error run: power.workload is plusargs, or one of the bench's runs: test=workload,cases=cases, ...
   ERROR ir           (the same)
   FAIL  rtl          fail random: 636 differences from the RTL in 64 random runs of 20000 cycles:
                      lanes[9].u_lane.u_table.u_macro/addr_in[0] in cycle 0, ...
   FAIL  goals        fail nets_rerouted: 29715 (at most 1200)
   SIGNOFF FAIL dsctx_eco1 (not signed off): 25 passed; failed: rtl, power, ir, goals

The ECO's bench runs carry the patched cases folder in their names, so the
workload named in the shared configuration matched none of them. Each
configuration now names its own (commit ec94b92), and ``signoff run
signoff/dsctx_eco1.toml --only power,ir`` then passed both: 62.34 mW on
the workload run, static drop 1.637% (11.46 mV). The rtl miss has release
1.0's cause and the goal miss follows from the reroute. Both are rows in
``signoff/pending`` now. A whole sign-off run with those rows in place was
started but is not part of this record.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (r25 rebuild)
     - Release 1.1 candidate (r25 ECO)
   * - setup, func SS / TT / FF (ps)
     - +38.9 / +186.1 / +264.8
     - +39.1 / +186.2 / +264.8
   * - hold, func SS / TT / FF (ps)
     - +29.5 / +20.7 / +10.2
     - +32.1 / +20.5 / +8.6
   * - hold, shift SS / TT / FF (ps)
     - +15.3 / +16.3 / +6.5
     - +12.2 / +15.1 / +6.5
   * - cells synthesized / placed
     - 97,317 / 102,124
     - 97,684 / 102,651
   * - cell area (um2), utilization
     - 12,636, 61.5%
     - 12,696, 61.8%
   * - cells added / removed / moved / resized
     - 
     - 557 / 30 / 0 / 0
   * - nets rerouted
     - 
     - 29,715
   * - wire length (um), vias
     - 405,912
     - 412,130, 902,123
   * - power, workload run (mW); static drop
     - 62.3; 1.64%
     - 62.34; 1.637%
   * - DRC, LVS, router violations
     - pass, pass, 0
     - pass, pass, 0

The frozen check holds pins, pin order, outline, placement and the clock
tree of release 1.0, except the 30 swept gates and the 48 new flops with
their six leaf buffers. The LVS wire miss of r23 and r24 is gone.

The own checks that ``make signoff`` runs on the ECO's database had
these outcomes when this record was written:

.. code-block:: text

   shift-hold-proof: PASS, 96 scan flop views in 12 files
   four-state: PASS run reset unwritten_profiles        (patched RTL)
   four-state: PASS run reset unwritten_profiles        (ECO's final netlist)
   scan-shift: PASS all 8562 scan flops lie on the eight chains
   scan-shift: PASS chain 7, 1107 flops, 65 bits compared at scan_out[7]
   scan-shift: PASS
   restart-count: simulating the restart run, time-out 7200 s

Chain 7 carries the 48 new flops in the order that ``eco/eco1.tcl``
writes to ``build/eco1/flow/reports/eco1/scan_order.txt`` (copied as ``r25-scan-order.txt``), and the shift
check passes on it. In the four-state run ``unwritten_profiles`` on the
ECO's final netlist, with the shadow flops unknown at the start,
ahb_readyout and ahb_resp are never unknown. The restart count, the hresetn
width check, the clock report and the transfer table were still to come.

The layout picture is ``r25-route.png``. ``make views`` wrote the views
from the ECO's database and its sign-off parasitics in 52.5 min at 3
threads, beside the sign-off runs and the lockstep. ``make
views-compare`` then passed in all four modes and corners (1,124 and 1,220
port figures within 5 ps, the largest difference 0.39 ps), as on r22 (the
views guide, "Results on r25, release 1.1"). Not run on this database: the
RTL lockstep of the ECO's netlist.

RTL lockstep on release 1.0's final netlist
-------------------------------------------

``scripts/rtl_lockstep`` ran on release 1.0's final netlist from this
rebuild (102,124 cells), two runs side by side, beside the ECO. Each run
first passed on the RTL alone under the same Icarus build (180 s for all
ten). In lockstep:

.. list-table::
   :header-rows: 1

   * - Run
     - Outcome
     - Samples compared
     - Time (min)
   * - workload
     - bench passes, no difference
     - 43,970
     - 70
   * - bitload
     - bench passes, no difference
     - 41,047
     - 49
   * - commit
     - bench passes, no difference
     - 42,514
     - 68
   * - tables
     - bench passes at 32.9 us, no difference
     - 46,003
     - 77
   * - ingress
     - bench passes, no difference
     - 41,411
     - 48
   * - ahb
     - bench passes, no difference
     - 37,155
     - 26
   * - core_reset
     - bench passes, no difference
     - 38,755
     - 31
   * - hclk_reset
     - bench passes, no difference
     - 40,330
     - 52
   * - restart
     - bench passes, no difference
     - 47,743
     - 67

tables is one of the two runs that r21's lockstep lost at the bench's
watchdog. With the bench's waits polled (run record "r22: the RTL
lockstep's tables and status runs") it passes on a routed netlist too.
