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

From pass 4 on, one violation is left, on M3 between a signal net and a
VSS shape of the power grid:

.. code-block:: text

   violation type: Metal Spacing
           srcs: net:u_config/_0831_ net:VSS
           bbox = (24.1050, 79.9030) - (24.1200, 79.9370) on Layer M3

The router works on it in every later pass (pass 6 took about 8 minutes
with that one violation), and the stage runs up to 20 passes, so the run
could not reach its routed database before the session's work was landed.
The floorplan routes: about 4.3 hours of detailed routing at 8 threads took
17,769 violations to one. The single spacing to the grid is the next
routing run's to watch; if it stays, the ECO stage can reroute that net.
This database is not a result of the current flow, whose tree is r15's.
