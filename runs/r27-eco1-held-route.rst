Run r27: ECO 1 with only its nets routed, against every other wire held
======================================================================

Release 1.1 (runs r25 and r26) routes the whole block again after ECO 1,
which reroutes 29,715 nets against the ECO's own bound of 1,200 and takes
2 h 0.3 min of detailed route. This run replaces that route: the nets that
the ECO leaves without wires, and the routed nets that the new cells block,
are routed in an OpenROAD session of their own in which every other wire
near them is held as fixed special wiring, and their wires are then copied
back into the ECO's database (``eco/held_route.py``, ``eco/held_wires.tcl``,
``ECO_REROUTE = held``, the default from commit ce955f7). The netlist and
placement steps are those of r25.

Tries on the patched database
-----------------------------

The tries ran ``eco/held_route.py`` (or a scratch copy of it) at 12 threads
on the ECO's patched database, written before the route (``ECO_STOP =
patched``): 102,069 routed nets, 557 new cells, 659 nets without wires
(the 102 touched nets and the new cells' own nets). The router's DRC
reports were read after each pass where they were written; the counts are
its own.

.. list-table::
   :header-rows: 1

   * - Try
     - Session
     - Violations after each pass (pass time, min)
     - What the reports showed
   * - r26 (commit 98a87ad)
     - 29,709 cells within 10 um of the nets to route, held shapes cut
       at the same area, all 102,069 routed nets held
     - 241,936 after pass 0 (60.6 at 4 threads)
     - minimum area and spacing on held M1 pieces cut from their cells
   * - 1
     - every routed net with a shape within 10 um held whole (29,016), with
       every cell that it reaches (35,374 cells); the other 73,053 nets and
       71,187 cells taken out
     - 2,139 (17.0); stopped in pass 1
     - pass 0 in the flow's time, a fifth of it over tiles with no net to
       route
   * - 2
     - as 1, with the die and the global-route grid cut to the window of
       the area near the nets to route (x 49.59 to 180.12 um, y 44.46 to
       113.13 um, 229 by 119 grid cells)
     - 2,518 (13.7), 966 (11.1); stopped in pass 2
     - 205 violations on routed nets after pass 1, and 761 on held wiring,
       cells and rails alone: 408 minimum area where the window left held
       M1 landings without their cells, 314 spacing between held clock-tree
       wires and the rails, and 32 shorts where held M2 wires of
       ``u_filter`` cross the new ``profile_written`` flops
   * - 3
     - as 2, with the 52 routed nets whose wires overlap a new cell's
       shape or pass it closer than the layer's minimum spacing released
       and routed again (711 nets to route)
     - 2,493 (11.0), 897 (14.4), 840 (9.8), 747 (10.3), 734 (8.8), 726
       (7.5); stopped in pass 6
     - no report written between passes; after pass 5, 399 minimum area,
       317 spacing and 10 shorts
   * - 4
     - as 3, with a held net's cells kept outside the window too; three
       minimum spacings in place of one for the release, tried first,
       released 466 nets and was not run on
     - 2,086 (13.4), 489 (18.1); stopped in pass 2
     - 172 violations on routed nets or new cells after pass 1; 317 on
       held wiring and rails alone: 313 spacing between held clock-tree
       wires (the tree's non-default rule, double width and spacing) and
       the rails, and 4 shorts

The spacing between held clock-tree wires and the rails is what the router
reads on those shapes as special wiring; the same shapes passed the
router as ordinary nets in release 1.0's route and pass sign-off's drc in
release 1.0 and 1.1. Since they stay to the end, the router never reaches
no violation and would run all of its 20 passes, so the route's passes are
capped (``HELD_END_ITER``, default 8), and the route fails unless every
violation that names a routed net or a new cell has gone by then.

The ECO with the held route
---------------------------

``make signoff`` was started at 18:17 on commit ce955f7 (with the fix of
commit 4bd8fd6 to eco/eco.mk, without which the changed ECO script had not
been taken up; see below), so the ECO ran again on r25's release 1.0
database with ``ECO_REROUTE = held`` at 12 threads. Its netlist and
placement steps gave r25's figures: 48 flops spliced into chain 7, 557
cells added, none moved, the wires of 102 nets cleared, and the flow
constraints' worst slack +4.9 ps setup and +6.4 ps hold once the new cells
were placed (+4.9 and +10.2 ps on release 1.0). The steps before the route
took 243 s (parasitics 197 s). In the held session, 52 routed nets that
the new cells block were released, 711 nets were routed against 28,964
held ones (538,468 shapes; 234 of them clock-tree nets whose non-default
rule was taken off in the session), 35,374 of the 106,561 cells stayed,
and the die and grid were cut to the window of try 2. Pin access took 144
s, and the session 197 s up to the route.

.. list-table::
   :header-rows: 1

   * - Pass
     - Time (min)
     - Violations
     - On routed nets or new cells
   * - 0
     - 15.7
     - 2,086
     - (no report)
   * - 1
     - 16.1
     - 489
     - 176
   * - 2
     - 11.4
     - 428
     - 115
   * - 3
     - 7.7
     - 345
     - 32
   * - 4
     - 9.3
     - 335
     - 22
   * - 5
     - 11.3
     - 325
     - 12
   * - 6
     - 9.8
     - 325
     - 12
   * - 7
     - 9.5
     - 324
     - 11
   * - 8
     - 9.2
     - 324
     - 11

The route took 6,009 s (100.2 min) and left 11 violations on routed nets,
so ``eco/held_route.py`` failed as written and the make stopped after
1 h 47.7 min; no database was written, and r25's ECO database stays
release 1.1. The 313 others lay between held clock-tree wires and the
rails alone, as in try 4: taking the non-default rule off the held nets
did not change them. The 11 left:

.. code-block:: text

   Metal Spacing M2  clknet_0_ahb_clk_regs  u_filter/_39140_
   Metal Spacing M2  clknet_0_ahb_clk_regs  u_filter/net3651 (2)
   Short M2          u_filter/_38320_  eco1_n10027
   Short M2          u_filter/_38152_  eco1_n10457
   Short M2          u_filter/_38542_  eco1_n9853
   Short M2          u_filter/_38628_  eco1_n9864
   Short M2          u_filter/_38136_  eco1_n10008
   Short M2          u_filter/_39178_  eco1_n9906
   Short M2          u_filter/_38880_  eco1_n10118
   Short M2          u_filter/_38433_  eco1_n7676

Each short is between a new cell's net and a held M2 wire of the filter,
64 nm long (one M2 via landing), in the AHB bank's rows, where the filter's
wiring runs over the new cells. The likely cause, not shown: the release
rule tests a held wire only against a new cell's shapes on the wire's own
layer, so a held M2 wire that passes over a new cell's M1 pin stays held
and leaves the pin no via from M2. The three spacing violations are
between the hclk register tree's root net, which the ECO touches and which
keeps its double spacing, and held filter wires.

Outcome
-------

- ``ECO_REROUTE = all`` is the default again (eco/eco.mk), so ``make
  signoff`` builds release 1.1 as r25 did; ``held`` stays as an option,
  and its route check fails on this run, as it should.
- The route of the held session took 100 min at 12 threads against the
  full reroute's 120 min in r25: each pass costs 8 to 16 min whatever is
  left to route, and the 313 violations on held wiring and rails keep the
  router to its cap. The ECO's aim of 45 minutes is not reached by this
  method as it stands.
- The goal ``nets_rerouted`` stays open (``signoff/pending``). Had this
  route passed, it would have rerouted 711 nets (659 without wires and 52
  released), not counting antenna repair; sign-off's own count was not
  made.
- Next: release held wires that pass over a new cell's pins on the layer
  above too (the trial below), and release the held neighbours of the
  touched clock nets.
- The ECO's route and final keys were computed only when the cones or
  release 1.0's GDS changed, so the first start of this run went straight
  to sign-off on r25's databases and was stopped within two minutes.
  Both keys are now computed on every make, as the flow's are (commit
  4bd8fd6).

Trial after the run: pins on the layer above
--------------------------------------------

A scratch copy of ``eco/held_route.py`` (not committed) also releases a
held wire that passes over, or within the minimum spacing of, a new cell's
M1 pin on M2, the layer from which the pin is reached. It ran on the same
patched database at 12 threads with ``HELD_END_ITER = 10``, outside make,
from 20:06. It released 493 routed nets (1,152 to route, against the
ECO's bound of 1,200 rerouted nets) and held 36,436, in a window of 282 by
119 grid cells.

.. list-table::
   :header-rows: 1

   * - Pass
     - Time (min)
     - Violations
     - On routed nets or new cells
   * - 0
     - 17.3
     - 2,429
     - (no report)
   * - 1
     - 23.9
     - 525
     - 111
   * - 2
     - 15.1
     - 476
     - 62
   * - 3
     - 15.1
     - 414
     - 0
   * - 4
     - 13.6
     - 414
     - 0
   * - 5
     - 10.8
     - 414
     - 0

The trial ran to its cap of 10 passes (9,491 s of route, 9,690 s in all)
and its route check passed: no violation on a routed net or a new cell.
Its wires were then copied into the patched database by
``eco/held_wires.tcl`` in a scratch session: 1,152 nets copied, 493 of
them released, no signal net left without wires, and ``check_antennas``
reported 0 violations. No database from it was written or signed off.

From pass 3 on, no violation names a routed net or a new cell; the 414
left lie between held clock-tree wires, cells and rails alone (313 in
r27's run; more clock wires are held in the wider window). The rule is now
in ``eco/held_route.py``, with the passes capped at 5 (``HELD_END_ITER``),
so that such a route would take about 95 min at 12 threads with the pin
access, still over the ECO's aim of 45 min. It has not run in the ECO
through make: fill, GDS, timing after the route and sign-off's count of
rerouted nets are not shown for it, and 1,152 nets to route
leave 48 below the bound of 1,200 before any antenna repair.
``ECO_REROUTE = all`` stays the default.
