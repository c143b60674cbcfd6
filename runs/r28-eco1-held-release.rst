Run r28: release 1.2, ECO 1 routed on its own nets, from an empty build folder
==============================================================================

The machine had been replaced, so the build folder was empty. ``time make
signoff ECO_REROUTE=held`` was started at 23:21 on commit 84ad673, at the
pinned thread counts (8, 12 for routing, 6 for each sign-off run). It
rebuilt release 1.0 to GDS, made ECO 1 on that database with the route
limited to the ECO's nets (``eco/held_route.py``, with the pin rule of
commit f0c6e66 and its cap of 5 passes), signed off both databases and ran
the own checks on the ECO's final netlist. The ECO's database is release
1.2.

.. image:: r28-route.png
   :width: 600

The picture is ECO 1's routed final database from this run
(``flow/picture.tcl`` with ``SHOW_NETS``).

Times
-----

``make signoff`` ran for 2 h 46 min 39 s (wall clock, from ``time``),
under the 6-hour bound. It ended with exit status 1, because sign-off's
goals check fails a pending row under which nothing fails any more
(``dsctx_eco1:goals:nets_rerouted``); that row was removed in commit
887da85, and run r29 (below) is ``make signoff`` again on the same
databases.

.. code-block:: text

   release 1.0 to GDS       91.5 min   (stage sum, scripts/stage_times.py;
                                        23:21:47 to 00:53:35 by the stamps)
     detailed route         62.7 min
   ECO 1                    48.3 min   (00:53:35 to 01:41:52 by the stamps)
     patched sources, synthesis and cones     1.3 min
     eco/eco1.tcl           2,621 s    (43.7 min)
       parasitics of release 1.0      82 s
       netlist, sweep, place, hold, legalize, write   25 s
       held route session   2,436 s    (40.6 min: selection 25 s, pin
                                        access 84 s, route 2,325 s),
                                        with the copy-back 2,439 s
       antennas, write, extraction      about 75 s
     fill, final report and GDS        3.2 min
   sign-off runs and own checks        about 26 min (01:42 to 02:08)

The machine is faster than r25's: release 1.0's detailed route took 62.7
min here against 117.5 min on r25 with the same inputs and thread count.
The held route's session took 40.6 min, under the ECO's aim of 45 minutes
at 12 threads, on this machine; on r25's the same passes took 95.8 min in
r27's trial (``runs/r27-eco1-held-route.rst``), so the aim holds only on a
machine of this speed. On r25's machine the parts of ``make signoff`` with
the held route add to about 6 h 5 min, an estimate and not a run: release
1.0 to GDS 174.6 min (r25), the ECO about 115 min (r27's steps before the
route and its trial's pass times), the sign-off runs 75.6 min (r26).

Release 1.0
-----------

The rebuild repeats r20, r22 and r25: 97,317 synthesized cells, 102,124
placed, the same sign-off figures (setup func SS +38.9 ps, hold +6.5 ps,
62.26 mW), and the same verdict:

.. code-block:: text

   SIGNOFF OPEN dsctx (not signed off): 27 passed; open: rtl; not applicable:
     frozen, antenna, rebuilt, levels, faults, record
     fail random: 504 differences from the RTL in 64 random runs of 20000 cycles

Global route of release 1.0 (``5_1_grt.log``), no overflow:

.. code-block:: text

   Layer   Resource  Demand  Usage (%)  Overflow
   M2       251953   162516    64.50%   0
   M3       522499   197417    37.78%   0
   M4       541661   221943    40.97%   0
   M5       676739    59377     8.77%   0
   M6       520156    73083    14.05%   0
   M7       530374     3092     0.58%   0
   Total   3043382   717428    23.57%   0

ECO 1
-----

The netlist and placement steps gave r25's and r27's figures: 500 gates
and 56 registers in the cones, 48 flops created and spliced in front of
``u_ahb/ahb_rdata[4]`` on chain 7, 30 gates swept, 6 leaf buffers, 3 hold
buffers, 557 cells added and none moved or resized, the wires of 102 nets
cleared. The scan order that the ECO wrote equals r25's
(``runs/r25-scan-order.txt``). With the flow's constraints the worst slack read +4.9 ps setup
and +10.2 ps hold on release 1.0, +4.9 and +6.4 ps once the new cells were
placed, and +5.9 and +6.9 ps after the route, extracted.

The held session chose what r27's trial chose: 557 new or changed cells;
493 routed nets that they block, or whose held wires pass over a new
cell's pin on the layer above, released; 1,152 nets to route (those 493
and the 659 without wires); 36,436 nets held whole as fixed wiring
(669,928 shapes, 273 of them without their non-default rule in the
session); 44,074 cells kept; die and grid cut to x 24.51 to 185.25 um,
y 44.46 to 113.13 um (282 by 119 cells of the grid).

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations
     - On routed nets or new cells
   * - 0
     - 2,429
     - (no report)
   * - 1
     - 525
     - 111
   * - 2
     - 476
     - 62
   * - 3
     - 414
     - 0
   * - 4
     - 414
     - 0
   * - 5
     - 414
     - 0

The counts equal the trial's pass for pass. The per-pass counts on routed
nets come from a scratch classifier (not committed) that reads the same
reports against the nets without wires and ``released.txt``; the route's
own check, at its end, counted 0 on routed nets or new cells and 414 on
held wiring, cells and rails alone. The 414 are not judged in the
session; sign-off's drc and the router's count on the final database
judge the layout (``router_violations`` 0, drc 3 of 3 on 56 of 276
windows). The wires of the 1,152 nets were copied into the ECO's
database (493 of them released ones), and ``check_antennas`` found 0 net
and 0 pin violations.

Sign-off of ECO 1:

.. code-block:: text

   SIGNOFF FAIL dsctx_eco1 (not signed off): 27 passed; failed: goals; open:
     rtl; not applicable: antenna, rebuilt, levels, faults, record
     fail random: 636 differences from the RTL in 64 random runs of 20000 cycles
     fail pending/nets_rerouted: nothing fails under the pending row
       dsctx_eco1:goals:nets_rerouted: remove the row
   checks: 0 failed; signoff exit 0 (release 1.0), 1 (ECO 1)

.. code-block:: text

   setup func SS / TT / FF     +38.1 / +185.2 / +264.6 ps
   hold  func SS / TT / FF     +31.6 /  +20.7 /   +8.5 ps
   hold  shift SS / TT / FF    +14.5 /  +16.8 /   +6.3 ps
   cells added / removed / moved / resized     557 / 30 / 0 / 0
   nets rerouted 1,171 (at most 1,200); r25's full reroute: 29,715
   frozen: ports, pins, pin order, outline, placement, clock tree 0 changes
   cells placed 102,651; cell area 12,696 um2; die 25,071 um2
   wire 412,055 um (r25: 412,130); vias 901,357; router violations 0
   power 62.34 mW (macros 42.61, clock 5.55, leakage 3.49)
   IR drop VDD 1.637% (11.5 mV), VSS 1.591% (11.1 mV)
   mutants 29 of 30 caught, control 20 of 20
   lvs 7 of 7, drc 3 of 3, electrical 13 of 13, slack 42 of 42,
   equiv 6 of 6, gatesim 22 of 22, clocks 13 of 13

Sign-off counted 1,171 rerouted nets where the held session routed 1,152.
A comparison of the two final databases' wires, net by net (a scratch
script, not committed, hashing each signal net's wire shapes and vias),
found 580 of release 1.0's nets with other wires, 557 new nets and 30
nets gone. Every net with other wires is one of the 1,152; 15 of those
were routed again to the same shapes. How sign-off arrives at 1,171 from
these was not traced.

Worst paths, from sign-off's slack items:

.. code-block:: text

   setup func SS:  in_sof -> u_config/u_copy_gate/u_cell/ENA              +0.0381 ns
   hold func FF:   ahb_wdata[12] -> u_ahb/access_wdata[12]/D               +0.0085 ns
   hold func TT:   u_filter/history[1][69] -> u_filter/history[2][74]/SI  +0.0207 ns
   hold shift FF:  in_valid -> u_ingress/remaining[1]/D                    +0.0063 ns
   output hold func FF: u_filter/out_data[12] -> out_data[12]              +0.0444 ns

Clock report on the ECO's sign-off parasitics (slow corner, mode func):

.. code-block:: text

   clock      registers  SRAMs  earliest (ps)  latest (ps)  skew (ps)
   clk_core        5017      0          228.2        282.8       54.6
   clk_div2        1974     24          250.8        310.7       59.9
   clk_div4         490      0          257.6        278.6       20.9
   hclk            1107      0          204.9        239.9       35.0
   launch and capture arrivals within 65.2 ps over 5,482 pairs (limit 80 ps)
   SLVT 22,182 of 102,651 cells, taps aside, 21.6% (limit 25%)

Own checks on the ECO's final netlist, all passed: shift-hold-proof (96
scan flop views); four-state on the RTL and on the netlist, with
``unwritten_profiles`` showing ahb_readyout and ahb_resp never unknown;
scan-shift (eight chains, chain 7 with 1,107 flops); restart-count (10
restarts, first sample 53 cycles after the first word each time);
hresetn-width (every width from 6 to 8 cycles, both RTL copies); the clock
report and the transfer table (six directions).

The held clock nets' non-default rule
-------------------------------------

The held session takes the clock tree's non-default rule (double width
and spacing) off the 273 held clock nets, so that the router may place new
wires beside them at the layer's own spacing; sign-off's routing check
holds nets with a non-default rule to the LEF's spacing only. A probe (a
scratch script, not committed) measured, on the ECO's final database, the
distance from every wire and via shape of the 1,152 routed nets to every
shape of the 320 nets that carry the rule, on each layer. No routed shape
lies nearer than the rule's spacing to a held clock net. Six pairs on M2
lie at the layer's spacing (18 nm, the rule's is 36 nm): the M2 pads of
the hclk tree root's vias (``clknet_0_ahb_clk_regs``, one of the routed
nets) beside two filter nets that were also routed. The same probe over
every net of release 1.0's final database, routed whole by the flow,
finds 104 pairs of that kind on M2, so the router leaves them in a full
route as well. The weakness stays listed: a later ECO may place new wires
at the layer's spacing beside a held clock wire.

The rtl rows
------------

Both 'tool:' rows were judged again by signoff 1.6d on this run's
netlists: release 1.0's random runs report 504 differences and the ECO's
636, from lane 9's table SRAM addr_in in cycle 0, as on r26, with 25 and
26 compare points resting on the random runs. The rows stand.

Run r29: make signoff again, with the pending row removed
---------------------------------------------------------

With the ``dsctx_eco1:goals:nets_rerouted`` row removed and ``held`` made
the ECO's default (commit 887da85, which changes no stage's key, since the
ECO's key holds the setting's value and r28 gave it on the command line),
``time make signoff`` at 02:12 found release 1.0 and the ECO up to date
and ran only the sign-off runs and the own checks, with the ECO's RTL
lockstep (3 runs side by side) beside it:

.. code-block:: text

   SIGNOFF OPEN dsctx (not signed off): 27 passed; open: rtl; not applicable:
     frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN dsctx_eco1 (not signed off): 28 passed; open: rtl; not
     applicable: antenna, rebuilt, levels, faults, record
     fail random: 636 differences from the RTL in 64 random runs of 20000 cycles
   checks: 0 failed; signoff exit 0 (release 1.0), 0 (ECO 1)
   real 35m6.444s

Every figure that ``--record`` writes to ``runs/signoff.csv`` equals r28's.

Views and RTL lockstep on release 1.2
-------------------------------------

After r29, on the same databases and r29's sign-off parasitics:

- ``make views``, ``make views-compare`` and ``make port-budgets`` in
  27.2 min at 8 threads: 0 of 4 mode and corner runs failed; every port
  figure within 0.14 ps of the flat block's and every transition within
  0.43 ps (the table is in "Restharrow-DSCTX hand-off views", section
  "Results on r28, release 1.2"; ``doc/port_budgets_func.rst`` is
  regenerated from it). The late-to-early clock-to-output gap is largest
  at in_ready: 194.93 ps in shift at SS, 189.97 ps in func at SS, 101.65
  and 104.98 ps at FF.
- ``make eco1-rtl-lockstep LOCKSTEP_JOBS=11`` in 32.6 min: every run of
  the patched bench on the RTL alone passes, and all 11 pass in lockstep
  with the final netlist with no difference (466,003 samples, 101 outputs
  and 25 registers compared). A first start at 3 runs side by side, beside
  r29's sign-off, was stopped after three runs (bitload, commit, workload,
  each with no difference) so that all eleven could run together.

Run r30: the ECO again, for repeatability
-----------------------------------------

Commit e9508c7 changed only comments in ``eco/eco1.tcl``, which is an
input of the ECO's key, so ``time make eco1`` at 03:23 redid the ECO on
r28's release 1.0 database, alone on the machine, in 57 min 57 s. Its held
session chose the same 1,152 nets and 36,436 held ones, left 0
violations on routed nets or new cells and 414 on held wiring alone, and
the flow-constraint slack after the route was again +5.9 ps setup and
+6.9 ps hold. A net-by-net comparison of the final database's wires with
r28's (the scratch script above) found every one of the 102,740 signal
nets' wires identical.

The route took 2,852 s and the held session 2,992 s (49.9 min), against
2,325 s and 2,436 s (40.6 min) in r28, on the same inputs and thread
count. The ECO's aim of 45 minutes was therefore met in r28 and missed in
r30 on the same machine: the session's time varies by about a fifth from
run to run here, and sits close to the aim.

