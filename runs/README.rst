Runs
====

Each run that decided something has a record beside this table. Figures are
at the slow corner (SS, 0.63 V, 100 C) in mode func unless a record says
otherwise. A dash means the stage was not reached or the figure was not
measured.

``signoff.csv`` is written by ``signoff run --record`` (generated, not
edited). Its ``dsctx`` rows are r40's, release 1.4. Its ``dsctx_eco1``
rows are r29's (release 1.2) and its ``dsctx_eco2`` rows r37's (ECO 2),
written before those configurations left the build.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit of the RTL and flow
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - r01-first-synthesis
     - 81e6d29 (TAPS = 3), TAPS = 2 copy
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 10,699 (TAPS = 3), 9,051 (TAPS = 2), standard cells
   * - r02-first-placement
     - c045c2e
     - detailed placement
     - -52.9 (clk_core, ideal clocks)
     - -465.2
     - -
     - -
     - -
     - 9,051 at synthesis, 52.0% of the free core
   * - r03-delay-mapping
     - 3230989 with ABC_AREA = 1
     - detailed placement
     - +99.4 (clk_core, ideal clocks)
     - 0
     - -
     - -
     - -
     - 11,035 at synthesis, 52.0% of the free core
   * - r04-clock-tree
     - 3230989 with ABC_AREA = 1
     - clock tree, global route, detailed route stopped at 10%
     - +11.1 (setup, after repair)
     - 0
     - -146.3 (scan inputs)
     - 0 at global route
     - -
     - 12,170, 99,714 cells
   * - r05-clock-balance
     - 7b0e7ec (RTL of 7935992)
     - clock tree, global route; detailed route stopped on DRT-0255 at lane 9
     - 0.0 (setup, after repair, both corners)
     - 0
     - -30.6 (both corners loaded); -14.8 in mode func at FF alone
     - 0 at global route
     - -
     - 103,524 cells after the tree
   * - r06-router-boxes
     - f203cec (RTL of 7935992)
     - clock tree, global route; detailed route stopped on DRT-0255 at lane 7
     - 0.0 (setup, after repair, both corners)
     - 0
     - -58.5 (both corners loaded); -38.8 in mode func at FF alone
     - 0 at global route
     - -
     - 103,501 cells after the tree
   * - r07-south-columns
     - a924677 (RTL of 7935992)
     - clock tree, global route, detailed route past its first pass
     - 0.0 (setup, after repair, both corners)
     - 0
     - -34.1 (both corners loaded)
     - 0 at global route
     - -
     - 103,479 cells after the tree
   * - r08-first-detailed-route
     - f8f6967 on r07's tree (RTL of 7935992)
     - GDS; sign-off in parts
     - setup met (sign-off, both modes, SS to FF)
     - -
     - -14.2 func FF, -40.7 shift SS (sign-off)
     - 0 at global route (547,971 um)
     - 0 after detailed route pass 6
     - 103,479 cells
   * - r09-gate-split
     - 767850b (RTL of 7935992)
     - clock tree
     - 0.0 (setup, after repair with a 20 ps margin, both corners)
     - 0
     - -86.6 (scan input, both corners loaded, repair at its bound)
     - -
     - -
     - 103,653 cells after the tree
   * - r10-trunks
     - 1bd4c7c (RTL of 7935992)
     - clock tree, global route
     - 0.0 (setup, after repair with a 20 ps margin, both corners)
     - 0
     - +6.8 (both corners loaded, 7,539 hold buffers)
     - 0 at global route (549,641 um)
     - -
     - 103,247 cells after the tree
   * - r11-delay-cells
     - c32a328 (RTL of 7935992)
     - clock tree
     - 0.0 (setup, after repair with a 20 ps margin, both corners)
     - 0
     - +9.1 (both corners loaded, 286 hold cells)
     - -
     - -
     - 98,536 cells after the tree
   * - r12-sram-pick
     - 284faa7 (RTL of 7935992)
     - clock tree
     - 0.0 (setup, after repair with a 20 ps margin, both corners)
     - 0
     - +9.4 (both corners loaded, 230 hold cells)
     - -
     - -
     - SRAM clocks 20 to 30 ps after clk_div2's latest register
   * - r13-sram-reach
     - 5835fc7 (RTL of 7935992)
     - clock tree
     - 0.0 (setup, after repair with a 20 ps margin, both corners)
     - 0
     - +7.2 (both corners loaded, 268 hold cells)
     - -
     - -
     - eight SRAM clocks after clk_div2's latest register
   * - r15-sram-taps (r14 within)
     - 5bf50c1 (RTL of 7935992)
     - clock tree, global route
     - 0.0 (setup, after repair with a 20 ps margin, both corners)
     - 0
     - +8.9 (both corners loaded, 264 hold cells)
     - 0 at global route (542,370 um)
     - -
     - 98,163 cells after the tree
   * - r16-first-current-route
     - d9e0db7 (RTL of 9b6980f)
     - final database and GDS without the ECO; whole sign-off run
     - +45.6 (sign-off, func SS)
     - 0
     - -18.9 (shift SS), -2.7 (func FF)
     - 0 at global route (559,044 um)
     - 0 after the router; sign-off drc passes on the windows it ran
     - 12,429 (sign-off), 100,147 cells after the tree
   * - r17-outline-cap-padding
     - 406fd57 with the outline cap and cell padding
     - clock tree, global route
     - 0.0 (setup, after repair with a 20 ps margin, both corners)
     - 0
     - +8.7 (both corners loaded, 1,086 hold cells)
     - 0 at global route (596,436 um)
     - -
     - 100,431 cells after the tree
   * - r18-outline-cap
     - 7bb65ae
     - clock tree
     - 0.0 (setup, after repair with a 20 ps margin, both corners)
     - 0
     - +8.3 (both corners loaded, 647 hold cells)
     - -
     - -
     - 100,040 cells after the tree
   * - r19-grt-repair
     - 7b7b2b2 (first stages at a716b14, same inputs; RTL of 9b6980f)
     - ``make signoff`` in a fresh clone: GDS and whole sign-off run
       (SIGNOFF OPEN, rtl only)
     - +38.9 (sign-off, func SS)
     - 0
     - +6.5 (shift FF), +10.2 (func FF)
     - 0 at global route (560,138 um)
     - 0 after the router; sign-off drc passes on the windows it ran
     - 12,636 (sign-off), 102,124 cells placed
   * - r20-release
     - 6a80f32 (release 1.0; RTL of 9b6980f)
     - ``make signoff`` alone in a fresh clone, 4 h 47 min 55 s: GDS and
       whole sign-off run (SIGNOFF OPEN, rtl only), every own check passed
     - +38.9 (sign-off, func SS)
     - 0
     - +6.5 (shift FF), +10.2 (func FF)
     - 0 at global route
     - 0 after the router; sign-off drc passes on the windows it ran
     - 12,636 (sign-off), 102,124 cells placed
   * - r21-rerun
     - 6a80f32 (release 1.0)
     - ``make signoff`` again on a replaced machine, beside other
       simulations; RTL lockstep on its synthesized netlist
     - +38.9 (sign-off, func SS)
     - 0
     - +6.5 (shift FF), +10.2 (func FF)
     - 0 at global route
     - 0 after the router
     - 12,636 (sign-off), 102,124 cells placed
   * - r22-rebuild
     - 3a20a8c (RTL and flow of 6a80f32)
     - ``make gds`` in 95.0 min, then the whole sign-off run (SIGNOFF OPEN,
       rtl only), every figure equal to r20's
     - +38.9 (sign-off, func SS)
     - 0
     - +6.5 (shift FF), +10.2 (func FF)
     - 0 at global route
     - 0 after the router
     - 12,636 (sign-off), 102,124 cells placed
   * - r23-eco1-first
     - 4eb5f2f (ECO 1 on r22's final database)
     - ``make eco1`` in 60 min, block rerouted from its guides; sign-off
       stopped after 18 checks (slew, frozen placement, LVS wires failed)
     - +34.2 (sign-off, func SS)
     - 0
     - +6.7 (shift FF), +9.2 (func FF)
     - -
     - 0 after the router
     - 12,696 (sign-off), 102,655 cells placed
   * - r24-eco1-second
     - cb2aa4d (ECO 1 with leaf buffers)
     - ``make eco1`` in 63 min; sign-off stopped on names, port buffers and
       LVS wires
     - +3.1 (flow constraints, end of the ECO script)
     - -
     - +9.1 (flow constraints)
     - -
     - 0 after the router
     - -
   * - r25-eco1-release
     - c5b7e14 (release 1.0 rebuilt, then ECO 1 rerouted from the guides)
     - ``make gds`` 2 h 54.6 min, then ``make signoff``; release 1.0
       SIGNOFF OPEN (rtl), ECO 1 SIGNOFF FAIL (rtl, goals, and power and ir
       on a configuration fault, fixed and passed alone)
     - +39.1 (sign-off, func SS)
     - 0
     - +6.5 (shift FF), +8.6 (func FF)
     - -
     - 0 after the router
     - 12,696 (sign-off), 102,651 cells placed
   * - r26-eco1-signoff
     - 42d8520 (r25's databases)
     - ``make signoff`` in 1 h 15.6 min on r25's databases: release 1.0
       SIGNOFF OPEN (rtl), ECO 1 SIGNOFF OPEN (rtl, goals), own checks 0
       failed; a route against held wires stopped
     - +39.1 (sign-off, func SS)
     - 0
     - +6.5 (shift FF), +8.6 (func FF)
     - -
     - 0 after the router
     - 12,696 (sign-off), 102,651 cells placed
   * - r27-eco1-held-route
     - 4bd8fd6 (ECO 1 with ``ECO_REROUTE = held`` on r25's release 1.0)
     - ECO route: 711 nets routed against held wires in 100.2 min, 11
       violations left on them, so the route failed and no database was
       written
     - +4.9 (flow constraints, placed)
     - -
     - +6.4 (flow constraints, placed)
     - -
     - 11 on routed nets, 313 on held wiring and rails
     - -
   * - r28-eco1-held-release
     - 84ad673 (empty build folder: release 1.0 rebuilt, then ECO 1 with
       ``ECO_REROUTE = held``)
     - ``make signoff`` in 2 h 46.7 min: release 1.0 SIGNOFF OPEN (rtl), ECO
       1 SIGNOFF FAIL only on the pending row it closed (1,171 nets
       rerouted); route session 40.6 min; r29 (887da85, row removed):
       ``make signoff`` in 35.1 min, both SIGNOFF OPEN (rtl), own checks 0
       failed
     - +38.1 (sign-off, func SS)
     - 0
     - +6.3 (shift FF), +8.5 (func FF)
     - -
     - 0 on routed nets after the route, 0 after the router on the final
       database
     - 12,696 (sign-off), 102,651 cells placed
   * - r30 (in r28-eco1-held-release)
     - e9508c7 (ECO 1 again on r28's release 1.0)
     - ``make eco1`` in 57 min 57 s; every signal net's wires identical to
       r28's; held session 49.9 min (r28: 40.6)
     - +5.9 (flow constraints, routed)
     - -
     - +6.9 (flow constraints, routed)
     - -
     - 0 on routed nets
     - -
   * - r31 to r37 (in r31-eco2-release)
     - 4d74622 to 99c67f9 (ECO 1 again, then ECO 2 on it)
     - r31: ``make eco1`` 65 min 35 s, every net's wires identical to
       r28's; r34: ``make eco2`` 45 min 16 s, 853 nets routed; r35 and r37:
       sign-off FAIL (rtl, nets_rerouted 904 and 911 against 800, corner
       spacing: 2 pairs in r35, 1 after r36's repair)
     - +39.2 (sign-off, func SS)
     - 0
     - +6.3 (FF)
     - -
     - 2 corner-spacing pairs (r35), 1 (r37)
     - -
   * - r38 to r40 (in r38-release-1.4)
     - 32d6e21 (release 1.4 RTL), bench of 91da274
     - r38: ``make gds`` 104 min 9 s from an empty build folder; r39:
       sign-off without the bench; r40: whole sign-off, SIGNOFF OPEN
       (rtl random only)
     - +70.8 (sign-off, func SS)
     - 0
     - +10.8 (FF)
     - 0 (global route)
     - 0 (router and sign-off)
     - 12,566 (sign-off), 101,320 cells placed
   * - r41 and r42 (in r41-release-1.5)
     - 32d6e21 (RTL), 18b8eb8 (tree stage), final stage of 0eaaba5
     - r41: ``make gds`` from synthesis, second start from the tree stage
       96 min 22 s, final stage again after the net renaming; r42:
       ``make signoff``, SIGNOFF OPEN (rtl random only)
     - +64.9 (sign-off, func SS)
     - 0
     - +10.5 (FF)
     - 0 (global route)
     - 0 (router and sign-off)
     - 12,575 (sign-off), 101,402 cells placed

The hand-off views were built and compared beside several of these runs,
from r07's tree database to r20's final database. Those builds have one
record of their own, ``views-history``, titled "Hand-off views: builds and
comparisons from r07 to r25".
