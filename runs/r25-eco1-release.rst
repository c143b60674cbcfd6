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

``make signoff`` was started again at 05:42 with ``ECO_REROUTE = all``.
The netlist and placement steps gave the same counts as the first try,
and the wires of 102,069 nets were cleared. The router's first pass
ended with 15,344 violations (r23: 14,986).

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

tables is one of the two runs that r21's lockstep lost at the bench's
watchdog. With the bench's waits polled (run record "r22: the RTL
lockstep's tables and status runs") it passes on a routed netlist too.
