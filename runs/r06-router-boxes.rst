r06: SRAM columns on router boxes, routing stopped at lane 7
============================================================

Commit f203cec (the RTL of 7935992), at 8 threads, from synthesis through
global routing and into the detailed router's first pass. It repeats r05
with the SRAM columns a whole number of the detailed router's boxes apart
(``flow/macros.tcl``), since r05's routing stopped at lane 9's SRAM pins, 0.15
um from a box edge. The router stopped again, at lane 7, whose pins now lay
2.6 um inside a box, so the box theory of r05 was wrong.

Floorplan and placement
-----------------------

Synthesis gave the same netlist as r05: 95,563 cells of 11,163.9 um2 and 24
SRAMs of 1,793.9 um2; core 217.51 x 108.81 um, die 221.83 x 113.13 um at
52.0% of the free area. The column pitch went from 19.116 to 19.926 um, so
each column's pins lie 2.53 to 2.65 um inside a router box:

.. code-block:: text

   macros: 65 inputs a column, channels 4.482 um, column pitch 19.926 um
   macros: lane  0 fakeram7_64x28 R0 at 6.642 104.928, pins 2.652 um into a router box
   macros: lane  3 fakeram7_64x28 R0 at 66.420 104.928, pins 2.580 um into a router box
   macros: lane 11 fakeram7_64x28 MX at 106.272 2.160, pins 2.532 um into a router box

Clock tree
----------

The tree step is r05's (``flow/cts_prepare.tcl``, ``flow/cts.tcl``). Its
balance added 4 buffers at the clk_div2 gate, 5 at clk_div4 and 8 at the
hclk mux. Setup met after repair (0.0 ps with both corners loaded). Hold
repair placed 7,954 buffers, its bound of 8% of the cells, with -58.5 ps
left with both corners loaded.

The project's clock report on the tree database (``make clock-report``, SS,
mode func, placement-estimated parasitics):

.. code-block:: text

   clock      registers  SRAMs  earliest (ps)  latest (ps)  skew (ps)
   clk_core        5016      0          322.4        379.8       57.4
   FAIL clk_core insertion delay 379.8 ps (limit 350 ps)
   PASS clk_core skew 57.4 ps (limit 80 ps)
   clk_div2        1975     24          286.4        387.2      100.8
   PASS clk_div2 insertion delay 387.2 ps (limit 420 ps)
   FAIL clk_div2 skew 100.8 ps (limit 80 ps)
   clk_div4         490      0          333.1        354.3       21.3
   PASS clk_div4 insertion delay 354.3 ps (limit 420 ps)
   PASS clk_div4 skew 21.3 ps (limit 80 ps)
   hclk            1059      0          336.8        353.8       17.0
   PASS hclk skew 17.0 ps (limit 80 ps)
   PASS launch and capture arrivals within 42.7 ps over 5482 pairs (limit 80 ps)
   PASS SLVT 21521 of 103501 cells, taps aside, 20.8% (limit 25%)
   utilization 58.9% of the core less SRAMs and keep-out (no limit after placement)

The clk_div2 skew counts the SRAM clock pins, which the tree step clocks
early on purpose (r05); the report judges every clock pin of the clock, and
the spread over the flops alone was not measured.

The latest clk_core pin is a transpose cell of the IFFT. Its clock path
(slow corner, placement-estimated wires) shows where the 379.8 ps go: 41 ps
to the root buffer at the port, then the tree builder's own chain of eight
delay buffers (105 ps) on the branch that feeds the transpose clock gates,
put there to match the deepest gated branch, and two levels below the gate:

.. code-block:: text

      2.0    2.0 ^ clk_core (in)
     20.5   22.5 ^ u_clocks/u_core_mux/u_cell/Y (AO22x2_ASAP7_75t_SL)
     18.6   41.1 ^ clk_core_root_buffer/Y (BUFx12f_ASAP7_75t_SL)
     66.7  107.8 ^ clkbuf_0_clk_core_root/Y (BUFx12f_ASAP7_75t_SL)
     21.4  129.1 ^ clkbuf_1_1_0_clk_core_root/Y (BUFx12f_ASAP7_75t_SL)
     ...   248.7 ^ delaybuf_25_clk_core/Y   (eight delay buffers from 129.1 ps)
     16.7  265.4 ^ clkbuf_leaf_7_clk_core_root/Y (BUFx12f_ASAP7_75t_SL)
     19.1  284.5 ^ u_ifft/u_transpose/rows[3].columns[3].u_gate/u_cell/GCLK (ICGx2_ASAP7_75t_SL)
     19.5  304.0 ^ clkbuf_0_u_ifft/u_transpose/rows[3].columns[3].gated_clk/Y
     20.1  324.0 ^ clkbuf_2_1__f_u_ifft/u_transpose/rows[3].columns[3].gated_clk/Y
      1.5  325.5 ^ u_ifft/u_transpose/rows[3].columns[3].value[33]$_DFF_P_/CLK

(This hold-path report gives 325.5 ps at the early launch; the late arrival
at the same pin is the 379.8 ps of the clock report.) The insertion delay is
set by the deepest gated branch, not by the wire: the configuration's copy
gate alone clocks 961 registers. Splitting the large gated banks, or
building the gated branches so that the free tree needs no delay chain, is
what the 350 ps limit needs.

Worst slack between the core-derived clocks on the tree database
(``make transfer-table``, each corner alone, placement-estimated
parasitics), in ps:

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
     - 201.1
     - 82.5
     - -5.1
   * - clk_core
     - clk_div4
     - 224
     - 76.8
     - 44.1
     - -28.0
   * - clk_div2
     - clk_core
     - 42
     - 378.9
     - 49.8
     - 36.0
   * - clk_div2
     - clk_div4
     - 241
     - 1,594.2
     - 52.5
     - -12.1
   * - clk_div4
     - clk_core
     - 120
     - 480.1
     - 18.8
     - 22.6
   * - clk_div4
     - clk_div2
     - 516
     - 1,029.2
     - 55.9
     - -34.2

With one corner loaded (the same probe session as in r05), hold at FF on the
tree database was -38.8 ps in mode func (total -2,483.6 ps; the worst at
lane 5's table SRAM inputs, whose clock stayed on a leaf) and -40.2 ps in
mode shift (total -84.5 ps; scan_in into its first flop).

The scan shift simulation (``make scan-shift`` on the tree database, the
chains as stitched by clock group) passed: all 8,514 scan flops lie on the
eight chains (1,065 flops on each core chain, 1,059 on the hclk chain), and
a pattern flushed through every chain came out right at its scan_out.

Global routing
--------------

Global routing ended with no overflow, 547,304 um of wire and no antenna
violation:

.. code-block:: text

   Layer   Resource   Demand   Usage (%)   Overflow
   M2        581516   278513     47.89%    0
   M3        788063   222188     28.19%    0
   M4        606429   136636     22.53%    0
   M5        599824    25459      4.24%    0
   M6        402817    33805      8.39%    0
   M7        407240      836      0.21%    0
   Total    3385889   697437     20.60%    0

Detailed routing
----------------

The router's first pass stopped on two nets of lane 7's south column:

.. code-block:: text

   [ERROR DRT-0255] Maze Route cannot find path of net clknet_3_0_0_div2_clk_regs
                    in worker of routeBox ( 23940 0 ) ( 27930 3990 ).
   Failed to find a path between pin lanes[7].u_lane/u_symbol_buffer/u_macro/rd_out[2] and source aps:
   ( 307 365 3 ) (Idx) / ( 23940 7980 ) (coords)  ... 11 access points on y = 7.98 um
   [ERROR DRT-0255] Maze Route cannot find path of net lanes[7].u_lane/buffer_read[2]
                    in worker of routeBox ( 23940 7980 ) ( 27930 11970 ).

Every failure in r04, r05 and r06 was at a south column (lanes 7 and 9),
never at a north one. The columns differ in three ways: the south ones are
flipped (MX), flush with the core's edge, and their two SRAMs abut (table at
y = 8.16 um on a symbol buffer ending at 8.16 um), while the north ones are
unflipped, with a 0.032 um gap between the SRAMs and 0.042 um to the edge.
rd_out[2] of lane 7's symbol buffer lies just below that shared edge. The
next run (r07) places the south columns as the north ones, and goes back to
the first column pitch.
