r16: the current flow from a clean build, routed
================================================

The first run of the whole flow on one commit since r08, and the first
detailed route of the current clock-tree step (r15's, commit 5bf50c1). It
started from an empty build folder on commit d9e0db7 (the RTL of 9b6980f,
which packs the demux's and the IFFT's registered arrays), with these
changes against r15:

- the scan ports get their buffers in the stitch (16 added);
- slew and capacitance are repaired to 80% of their limits (SLEW_MARGIN and
  CAP_MARGIN of 20);
- the placer aims at the cells' density plus 5% of the rest, 0.64 against
  their own 0.61 (it was 0.70 at PLACE_DENSITY_LB_ADDON = 0.2);
- the routing stage runs at 12 threads with nothing heavy beside it
  (ROUTE_CORES), the rest at 8.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Threads
   * - synthesis
     - 2.8
     - 1
   * - floorplan (netlist, outline, macros, taps, grid, scan flops)
     - 1.3
     - 8
   * - placement (global 7.6, repair 0.6, detailed 1.0)
     - 9.4
     - 8
   * - clock tree, with setup and hold repair
     - 7.4
     - 8
   * - global route (pin access 4.7)
     - 6.0
     - 12
   * - detailed route (7 passes)
     - 171.7
     - 12
   * - timing ECO (extraction and repair 10, then the incremental route,
       stopped at 20% after 17 minutes)
     - stopped
     - 8
   * - final report and GDS, without the ECO
     - 12.0
     - 8

The tree step (commit d9e0db7's tree flow, r15's) met setup with its 20 ps
margin and hold at +8.8 ps with both corners loaded, after 209 hold cells
(r15: 264). ``make clock-report`` on the tree database, SS, mode func,
placement-estimated parasitics:

.. code-block:: text

   clock      registers  SRAMs  earliest (ps)  latest (ps)  skew (ps)
   clk_core        5017      0          238.3        275.4       37.1
   clk_div2        1974     24          270.2        325.4       55.2
   clk_div4         490      0          274.7        315.1       40.3
   hclk            1059      0          223.4        251.3       27.8
   PASS launch and capture arrivals within 74.4 ps over 5482 pairs (limit 80 ps)
   PASS SLVT 22025 of 100147 cells, taps aside, 22.0% (limit 25%)
   utilization 57.6% of the core less SRAMs and keep-out

Global route: no overflow, 559,044 um of wire (r15: 542,370 um), no
antenna violation. M2 carries 62.3% of its reduced capacity, M3 36.9%, M4
40.4%, M5 to M7 under 15%.

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - Pass
     - Minutes
     - Violations left
     - r08's (8 threads)
   * - 0
     - 31
     - 15,955
     - 17,769 in 62 min
   * - 1
     - 56
     - 1,080
     - 1,871 in 87 min
   * - 2
     - 32
     - 541
     - 895 in 59 min
   * - 3
     - 20
     - 18
     - 10 in 31 min
   * - 4 (guide tiles)
     - 12
     - 3
     - 1 in 4 min
   * - 5 and 6 (guide tiles)
     - 6
     - 1, then 1
     - 1
   * - 7 (stubborn tiles)
     - 8
     - 0
     - 0 (its pass 6, 9 min)

The stage took 2 h 52 min (2 h 45 min of detailed routing), with a peak of
34.7 GB at 12 threads. The lower density cut the first pass's violations
by 10% against r08, and the thread count halved its time, but the second
pass still took 56 minutes: G2's two-hour bound on detailed routing is not
met. After the first pass, 7,210 of the 15,955 violations are Recheck and
eolKeepOut on M2, which is pin access between neighbouring cells:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    243      0    120      0     35      0     12      0
   EOL                  0    334      0     57      0     96      0     17      0     12      0      1
   Metal Spacing      113    281      0    843      0    491      0     98      0    110      0      1
   Recheck             24   4252      0   2673      0    775      0    108      0     16      0      1
   Short                0    705     21    167      5    252     20     93      3    100      3      3
   eolKeepOut           0   2958      0    264      0    510      0     93      0     42      0      3

Timing ECO
----------

``make eco`` (flow/eco.tcl) ran on the routed database for the first time.
It stopped twice before repairing anything (the layer setup needed
PLATFORM_DIR, and a parasitics file name held spaces; both fixed in
406fd57). On the third start, with its own extraction read at both
corners:

.. code-block:: text

   eco: routed, before the repair
   worst slack max 36.3
   worst slack min -2.7
   [INFO RSZ-0034] Found 13 slew violations.        (at 80% of the limit)
   [INFO RSZ-0038] Inserted 21 buffers in 13 nets.
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 40 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 31 hold buffers.
   eco: 52 cells added, 3 moved or resized, wires of 52 nets cleared

The repair and legalization took ten minutes. The incremental detailed
route of those 52 nets then worked through every routing tile of the
block: after pin access (about 20 minutes at 8 threads) it reached 20% of
its first pass in 17 minutes with no violation, which put its end an hour
past the point where the sign-off run had to start. It was stopped, and
the final database and GDS were built from the routed database without the
ECO (``TIMING_ECO=0``), in a build folder of their own. The ECO's reroute
needs to be bounded to the touched nets' region before it can stand in the
flow.

The routed layout, final database without the ECO:

.. image:: r16-route.png
   :width: 100%

Whole sign-off run
------------------

``signoff run signoff/dsctx.toml --record -D odb=... -D gds=...`` on the
final database and GDS without the ECO, at 10 threads beside the own
checks: 40 min 47 s. It wrote ``runs/signoff.csv``. Verdict: SIGNOFF FAIL,
whose one failed item was the pending row for the record itself (nothing
failed under it once the run wrote the table; the row is removed). Open:
rtl, slack, electrical, goals. Passed: lock, design, bench, coverage,
mutants, gatesim (20 of 20, synthesized and final netlists), size,
structure, equiv, crossings (8 of 8), placement, macros, grid, routing,
drc, lvs, power, ir, corners, parasitics, clocks, sdc, constrained,
exceptions.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Hold misses
   * - func SS
     - +45.6
     - +22.0
     - 0
   * - func TT
     - +195.5
     - +6.0
     - 0
   * - func FF
     - +272.6
     - -2.7
     - 3 endpoints, 5.7 ps in all
   * - shift SS
     - +964.1
     - -18.9
     - 3 endpoints, 44.7 ps in all
   * - shift TT
     - +972.7
     - -9.2
     - 2 endpoints, 16.7 ps in all
   * - shift FF
     - +979.7
     - -4.9
     - 5 endpoints, 13.8 ps in all

Setup TNS is 0 everywhere. The hold misses:

.. code-block:: text

   fail hold/func/FF: -0.002672 ns, u_config/committed_taps[5]$_SDFF_PP0_/QN
        to u_config/committed_taps[17]$_SDFF_PP0_/SI; 3 of 17931 endpoints miss
   fail hold/shift/SS: -0.018911 ns, scan_in[5] to
        u_demux/entries[2].stored[13]$_DFF_P_/SI; 3 of 17939 endpoints miss
   fail slew/func/SS: 27 pins over; worst u_ingress/lead_sum[0]$_DFFE_PP_/SI
        0.4802 ns (at most 0.32), u_clocks/u_hold_sync/_2_/A 0.4629 ns
   fail slew/func/TT: 1 pins over; worst u_ingress/lead_sum[0]$_DFFE_PP_/SI 0.3312 ns
   fail die_area_um2: 25423 (at most 25100)

The slew misses lie on scan links and on the scan enable and reset nets of
the clocking unit, which the tree step and routing lengthened after
placement's repair; the ECO's repair_design had buffered 13 nets at 80% of
the limit before it was stopped. The die is over the specification's area
because the outline was sized at 52% from this synthesis (r17 caps it).

Other figures of the run: power 62.1 mW on the workload run (42.6 mW the
SRAMs' Liberty figures, 5.4 mW clock), static IR drop 2.20% on VSS
(15.4 mV) and 1.96% on VDD; 403,666 um of wire, most on M2 to M4; cell
area 12,429 um2; 97,317 cells at synthesis; clock slew at most 36.7 ps.
The RTL comparison is as in ``signoff/pending``: every register paired,
all SRAM inputs proved, and 612 differences in the random runs at lane 9's
table SRAM inputs in cycle 0.

Own checks on the final database with the sign-off run's parasitics (SS):

.. code-block:: text

   clock      registers  SRAMs  earliest (ps)  latest (ps)  skew (ps)
   clk_core        5017      0          219.0        263.1       44.0
   clk_div2        1974     24          240.7        309.5       68.8
   clk_div4         490      0          265.0        305.6       40.6
   hclk            1059      0          216.8        243.8       26.9
   PASS launch and capture arrivals within 71.4 ps over 5482 pairs (limit 80 ps)
   PASS SLVT 22025 of 100147 cells, taps aside, 22.0% (limit 25%)

The transfer table (``doc/integration.rst``) meets every direction; its
least margin is FF hold from clk_div2 to clk_div4, 1.1 ps.
