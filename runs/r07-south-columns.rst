r07: south SRAM columns placed as the north ones
================================================

Commit a924677's flow (the RTL of 7935992), at 8 threads, from synthesis.
The south SRAM columns now stand unflipped, one M4 track (0.048 um) clear of
the core's edge and of each other, as the north ones do, and the column
pitch is r05's 19.116 um again (``flow/macros.tcl``). The floorplan check
passes 16 of 16 on the placed database.

.. code-block:: text

   macros: lane 10 fakeram7_64x28 R0 at 83.106 2.208
   macros: lane 10 fakeram7_64x21 R0 at 83.106 8.256

Synthesis by unit
-----------------

Synthesis gave 95,563 cells, as in r05 and r06. ``flow/report_synth.tcl``
on the synthesized database counts, by unit:

.. code-block:: text

   unit            logic  buffers   ties  srams   SLVT %
   lanes            5713      360      0     24     19.5
   top               266        8      1      0     81.2
   u_ahb            3881      190      0      0      5.6
   u_clocks           53        1      1      0     47.2
   u_config         5594      374      0      0      7.4
   u_demux          7410      477      1      0     10.3
   u_filter        41681      873      0      0     28.7
   u_ifft          22714      815      0      0     19.8
   u_ingress        2322       95      0      0     24.6
   u_sequencer      1605      128      0      0     16.0
   u_vector          974       26      0      0     10.6
   total           92213     3347      3     24     21.9
   report: 92213 logic cells, 95563 standard cells in all, SLVT 21.1% of all

Clock tree
----------

The balance added 2 buffers at the clk_div2 gate, 5 at clk_div4 and 7 at the
hclk mux (mean arrivals 324.1, 331.6 and 331.5 ps against clk_core's 322.7
ps). Nine SRAM clocks stayed on their nearest leaf and fifteen took an
earlier tree net. Setup met after repair; hold repair placed 7,955 buffers,
its bound, with -34.1 ps left with both corners loaded (a scan input of the
sequencer).

.. image:: r07-cts.png
   :width: 100%

The picture is drawn from the tree database by ``flow/picture.tcl``, which
colours each unit with an OpenROAD highlight group and writes the key below
the layout. The instance counts are those the script selected:

.. list-table::
   :header-rows: 1

   * - Colour
     - Unit
     - Instances
   * - green
     - filter (``u_filter``), its output transpose included
     - 42,147
   * - yellow
     - IFFT (``u_ifft``), its transpose included
     - 23,044
   * - cyan
     - demux (``u_demux``)
     - 7,990
   * - magenta, SRAMs pink
     - lanes (``lanes[0]`` to ``lanes[11]``), the 24 SRAMs included
     - 6,956
   * - red
     - register bank (``u_ahb``)
     - 5,041
   * - dark green
     - working config (``u_config``)
     - 7,003
   * - dark magenta
     - ingress (``u_ingress``)
     - 2,712
   * - blue
     - symbol vector (``u_vector``)
     - 1,482
   * - orange
     - sequencer (``u_sequencer``)
     - 2,356
   * - brown
     - clocking (``u_clocks``)
     - 57
   * - grey
     - top level: clock tree, hold, I/O and repair buffers, taps, glue
     - 8,601
   * - mauve square
     - keep-out
     -

The 57 clocking cells are too small to see at this scale. The symbol vector
is not where the floorplan plans it, just east of the keep-out (x = 64.6 to
84.6 um). Of its 1,482 cells, 888 lie wholly west of the keep-out and 227
wholly east of it, around a centroid at (55.1, 57.5) um.

``make clock-report`` on the tree database (SS, mode func,
placement-estimated parasitics):

.. code-block:: text

   clock      registers  SRAMs  earliest (ps)  latest (ps)  skew (ps)
   clk_core        5016      0          301.1        352.4       51.3
   FAIL clk_core insertion delay 352.4 ps (limit 350 ps)
   PASS clk_core skew 51.3 ps (limit 80 ps)
   clk_div2        1975     24          256.3        360.8      104.5
   PASS clk_div2 insertion delay 360.8 ps (limit 420 ps)
   FAIL clk_div2 skew 104.5 ps (limit 80 ps)
   clk_div4         490      0          325.3        347.8       22.5
   PASS clk_div4 insertion delay 347.8 ps (limit 420 ps)
   PASS clk_div4 skew 22.5 ps (limit 80 ps)
   hclk            1059      0          324.3        341.9       17.6
   PASS hclk skew 17.6 ps (limit 80 ps)
   PASS launch and capture arrivals within 59.0 ps over 5482 pairs (limit 80 ps)
   PASS SLVT 21530 of 103479 cells, taps aside, 20.8% (limit 25%)
   utilization 58.9% of the core less SRAMs and keep-out (no limit after placement)

``make transfer-table`` on the same database (each corner alone,
placement-estimated parasitics), in ps:

.. list-table::
   :header-rows: 1

   * - Launch
     - Capture
     - Endpoints
     - Setup, SS
     - Hold, SS
     - Hold, FF
   * - clk_core
     - clk_div2
     - 531
     - 254.4
     - 69.0
     - -6.0
   * - clk_core
     - clk_div4
     - 224
     - 139.6
     - 66.9
     - -9.9
   * - clk_div2
     - clk_core
     - 42
     - 325.4
     - 39.3
     - 30.6
   * - clk_div2
     - clk_div4
     - 241
     - 1,563.5
     - 49.1
     - -9.5
   * - clk_div4
     - clk_core
     - 120
     - 437.6
     - 26.2
     - 26.3
   * - clk_div4
     - clk_div2
     - 516
     - 984.2
     - 69.0
     - -5.4

Routing
-------

Global routing ended with no overflow, 546,982 um of wire and no antenna
violation:

.. code-block:: text

   Layer   Resource   Demand   Usage (%)   Overflow
   M2        582641   277958     47.71%    0
   M3        787492   224385     28.49%    0
   M4        607332   133178     21.93%    0
   M5        600032    26450      4.41%    0
   M6        402817    33899      8.42%    0
   M7        407240      662      0.16%    0
   Total    3387554   696532     20.56%    0

The detailed router's first pass (52 minutes, 25 GB) finished with no
DRT-0255, where r04 to r06 had stopped at once, and left 20,362 violations
for the later passes, most of them on M2 and M3:

.. code-block:: text

   Viol/Layer     M1   V1    M2   V2    M3   V3   M4   V4   M5   V5   M6   V6
   CutSpcTbl       0    0     0    0     0  193    0  100    0   14    0    5
   EOL             0    0   795    0   160    0  117    0    6    0    2    0
   Metal Spacing 112    0   543    0  1246    0  405    0   36    0   36    0
   Recheck        25    0  4799    0  2797    0  462    0   47    0   12    0
   Short           0    3  2087   61   408   15  282    7   21    7   32    0
   eolKeepOut      0    0  4356    0   648    0  483    0   28    0   12    0
   Total wire length = 401734 um (M2 127662, M3 139578, M4 100709, M5 14293,
   M6 19095, M7 395); 966,124 vias, 536,893 of them from M2 up.

The second pass took 73 minutes (30 GB) and left 2,236 violations, now
mostly end-of-line keep-out on M2 and metal spacing on M3:

.. code-block:: text

   Viol/Layer     M1    M2   V2    M3   V3   M4   V4   M5   V5   M6
   CutSpcTbl       0     0    0     0   44    0   12    0    5    0
   EOL             0   109    0    14    0   31    0    3    0    1
   Metal Spacing  43    50    0   414    0   83    0    7    0    3
   Recheck        12   252    0   184    0   22    0    0    0    0
   Short           0    84    4    78    1   41    0    1    0    0
   eolKeepOut      0   507    0    71    0  148    0    9    0    3

The third pass had just started when this record was written, two hours
and a quarter into detailed routing; the run has no routed database. Global routing had put 47.7% of M2's capacity to use and left M5 to
M7 nearly empty (4.4%, 8.4%, 0.2%), under the platform's flat 25% layer
adjustment; the router's violations follow that M2 crowding. The next run
should move wiring up before global routing (larger adjustments on M2 and
M3 than above) and judge it there.

Global route with more of M2 and M3 reserved
--------------------------------------------

To judge that at global route, the same tree database was routed globally
again (4 threads, in a folder of its own) with layer adjustments of 0.5 on
M2, 0.35 on M3 and 0.15 on M4 to M7 in place of the flat 0.25. Demand on M2
fell by a quarter and moved to M4 and M5, with no overflow, 547,971 um of
wire (+0.2%) and no antenna violation:

.. code-block:: text

   Layer   Demand, flat 0.25   Demand, 0.5 / 0.35 / 0.15   Usage of derated resource
   M2            277958               211639                  54.79%
   M3            224385               213291                  32.50%
   M4            133178               192524                  28.42%
   M5             26450                38724                   5.77%
   M6             33899                39077                   8.49%
   M7               662                 1323                   0.28%

These adjustments are in ``flow/route_layers.tcl`` for the next run; their
effect on detailed routing is not measured yet.

Restart count on the tree database
----------------------------------

``make restart-count`` on the tree database (the check and bench of commit
893bfc5) passed. The netlist written from ``4_cts.odb`` (103,479 cells, the
scan chains and the clock tree in place) ran the testbench's ``restart``
run under Icarus Verilog 13.0, with the kit's RVT Verilog models, the SRAM
models, 1 ps on every flop output, and test_mode and scan_en at 0. Each of
the ten core resets was asserted while the words of a frame were taken, and
every q of clk_div4 was met at a release:

.. list-table::
   :header-rows: 1

   * - Restart
     - q at assertion
     - q at release
     - in_ready (cycles)
     - First sample (cycles)
     - First clk_div2 / clk_div4 edge
   * - 0
     - 0
     - 0
     - 25
     - 53
     - 6 / 8
   * - 1
     - 1
     - 1
     - 25
     - 53
     - 6 / 8
   * - 2
     - 2
     - 2
     - 25
     - 53
     - 6 / 8
   * - 3
     - 3
     - 3
     - 25
     - 53
     - 6 / 8
   * - 4
     - 1
     - 3
     - 25
     - 53
     - 6 / 8
   * - 5
     - 2
     - 0
     - 25
     - 53
     - 6 / 8
   * - 6
     - 3
     - 1
     - 25
     - 53
     - 6 / 8
   * - 7
     - 0
     - 2
     - 25
     - 53
     - 6 / 8
   * - 8
     - 2
     - 1
     - 25
     - 53
     - 6 / 8
   * - 9
     - 3
     - 0
     - 25
     - 53
     - 6 / 8

The first sample came 53 cycles after the first word every time, as the
specification states. The divided clocks started 6 and 8 core edges after
every release, as after power-on, and the RTL gives the same table. All 25
frames that were sent matched the model in every sample. The simulation
took 2,864 s.

.. code-block:: text

   restart 6: asserted in cycle q = 3, frame 27 in progress with 56 of 145 words taken, frame 27 out for 6 cycles
   probe restart 6: released in cycle q = 1 of the stopped clk_div4
   probe restart 6: first clk_div2 edge 6 and first clk_div4 edge 8 core edges after the release
   restart 6: released in q = 1, in_ready after 25 cycles, first word taken after 25, first sample 53 cycles later
   restart-count: PASS 10 restarts, every q of clk_div4 at a release, first sample 53 cycles after the first word each time

A first attempt with 20 ps on the flop outputs, as in the scan shift
simulation, was stopped after four restarts. Their counts were the same, but
in_ready fell 20 ps after rst_core_n at every reset, later than the bench's
10 ps. The
netlist has no delays, so neither figure says anything about the timing of
the reset path, which this check does not cover.
