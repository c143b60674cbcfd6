r08: detailed route of r07's tree
=================================

Commit f8f6967 on r07's tree database (the RTL of 7935992, the tree flow of
a924677), routing stage only, at 8 threads, with the global-route layer
adjustments of 7472b73 (0.5 on M2, 0.35 on M3, 0.15 on M4 to M7). It was
started at the top of the session from the cached tree database.

Global route took 11.6 minutes (most of it pin access), with no overflow,
547,971 um of wire and no antenna violation. The detailed router's passes:

.. list-table::
   :header-rows: 1

   * - Pass
     - Minutes
     - Violations left
     - Peak memory (GB)
   * - 0
     - 62
     - 17,769
     - 26.3
   * - 1
     - 87
     - 1,871
     - 29.9
   * - 2
     - 59
     - 895
     - 29.9
   * - 3
     - 31
     - 10
     - 29.9
   * - 4
     - 4
     - 1
     - 29.9
   * - 5 (guide tiles)
     - 0
     - 1
     - 29.9

After pass 0 (r07's first pass left 20,362):

.. code-block:: text

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0      0      0    234      0    128      0     12      0
   EOL                  0      0    487      0     94      0    126      0     17      0      5
   Metal Spacing      105      0    401      0   1054      0    558      0     71      0     31
   Recheck             22      0   4555      0   2612      0    581      0     67      0     13
   Short                0      2   1200     29    236      6    405     18     40      3     23
   eolKeepOut           0      0   3501      0    416      0    626      0     60      0     21

After pass 2:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0      0     26      0     10      0      5      0
   EOL                  0     26      0      5      0     12      0      1      0      0
   Metal Spacing       20     11      0    186      0     37      0      6      0      1
   Recheck              1     98      0     81      0      9      0      0      0      0
   Short                0     22      1     23      0     26      0      1      0      0
   eolKeepOut           0    183      0     30      0     71      0      3      0      0

The routed wire stays on M2 to M4 (103,000, 129,000 and 120,000 um after
pass 1) with 21,000 and 22,000 um on M5 and M6 and under 800 um on M7. The
adjustments cut the first pass's violations by 13% against r07 but did not
shorten it, on a machine that was also running the tree experiments. The
next routing setting reserves more of M2 to M4 (r15's global route).

Passes 4 and 5 left one violation, on M3 between a signal net and a VSS
shape of the power grid:

.. code-block:: text

   violation type: Metal Spacing
           srcs: net:u_config/_0831_ net:VSS
           bbox = (24.1050, 79.9030) - (24.1200, 79.9370) on Layer M3

Pass 6 (9 minutes) cleared it, and the router stopped with no violation,
after 4 h 11 min of detailed routing (4 h 26 min for the stage, 30.7 GB
peak): the floorplan routes.

Final database and sign-off checks
----------------------------------

The final and GDS steps of the same flow (commit 043d1bc's, run outside
make because the flow on main had moved on) wrote ``6_final.odb`` and
``6_final.gds``. The picture is the routed layout:

.. image:: r08-route.png
   :width: 100%

``signoff run`` was started in five parts with ``--only`` (each with its own
``--out``), since a whole run did not fit in the session; no part was run
with ``--record``. What each part gave (the failures on stale pending rows
aside):

.. list-table::
   :header-rows: 1

   * - Checks
     - Result
   * - size, structure, equiv, crossings
     - pass
   * - rtl
     - open: the demux and IFFT registers of ``signoff/pending``
   * - placement, grid, antenna (the kit has no antenna rules), lvs (no
       device extraction in the kit; metal and vias traced to the cells'
       pins, SRAMs as their LEF pins)
     - pass
   * - corners, parasitics
     - pass
   * - slack
     - setup met in both modes at SS, TT and FF (worst +49.7 ps, func SS;
       +197.9 at TT, +274.2 at FF); hold +20.4 ps in func at SS, missed by 14.2 ps in
       func at FF (64 endpoints, demux registers into SRAM write data) and
       by 40.7 ps in shift at SS (3 endpoints, scan_in[3] into a scan
       input; 68 endpoints at FF)
   * - electrical
     - 61 pins over the 320 ps slew limit at SS (worst 465.6 ps in the
       ingress), and 9 scan ports that meet logic with no buffer between
   * - power, ir
     - 62.0 mW on the workload run (42.6 mW of it the SRAMs' Liberty
       figures), static drop 1.64% (11.5 mV), both estimates because the
       SRAM views are typical only
   * - clocks, sdc, constrained, exceptions
     - pass (clock slew 59.2 ps at most; the exceptions check notes the two
       shift-mode false paths inside scan_clk, which ``make
       shift-hold-proof`` covers)
   * - routing, macros
     - pass (die 25,096 um2, cells 12,534 um2, 396,150 um of wire)
   * - drc
     - pass on the 56 of 276 windows that the deck ran (the SRAMs as their
       LEF pins; 35,354 markers in 16 rules that stock blocks break too,
       not judged)

``make clock-report`` with the flow's extracted parasitics
(``6_final.spef``) gives clk_core 335.8 ps insertion and 49.1 ps skew, so
the extracted tree is about 17 ps faster than its placement estimate
(352.4 ps). clk_div2 skew is 113.1 ps with the early SRAM clocks (r07's
tree), arrivals across the core-derived clocks are within 56.6 ps, and SLVT
is 20.8%. ``make transfer-table`` with the same parasitics misses FF hold
on three directions (clk_core to clk_div2 -11.6 ps, clk_core to clk_div4
-4.4 ps, clk_div2 to clk_div4 -6.1 ps), and the worst setup is 64.3 ps
(clk_core to clk_div4). The hold misses are of the kind the timing ECO
repairs. It was not run, because the session ended first, and r15's tree
shows all six directions with hold met before routing.

This database is not a result of the current flow, whose tree is r15's.
