r05: balanced clock tree, routing stopped at lane 9
===================================================

Commit 7b0e7ec (the RTL of 7935992, where the lane registers its table read
data), at 8 threads, from synthesis through global routing; detailed routing
stopped on an error at lane 9's SRAM pins, as in r04. The clock tree
figures below are the first measured on this RTL; the next run (r06)
changes the SRAM column pitch and repeats the flow from the floorplan.

Synthesis and placement
-----------------------

The flow started from synthesis, since the RTL had changed after r04.
Synthesis gave 95,563 cells of 11,163.9 um2 and 24 SRAMs of 1,793.9 um2.
The outline script sized the core at 52.0% of the free area: core 217.51 x
108.81 um, die 221.83 x 113.13 um. Scan replacement and the chains were as
before, except that each stripe of a chain now keeps the flops of one clock
net together (``flow/scan_stitch.tcl``): 8 chains, 7 on the core tree
(1,027 or 1,028 flops each) and 1 on the hclk tree (1,059 flops).

Clock tree
----------

Three things changed from r04, each from a path read there:

- The entry muxes now stand at their clock ports, with an SLVT clock buffer
  after the clk_core mux. On r04's tree the mux had been placed 60 um from the
  port, and the port's driver and the mux (an LVT AO22x2 driving 26 fF at a
  170 ps slew) took 150 ps before the first tree buffer.
- The clock gates, the entry mux cells and the tree buffers are SLVT.
- After the tree is built, clock buffers go in at the roots of the divided
  trees and of the hclk tree until each one's mean register arrival reaches
  clk_core's (4 on clk_div2, 5 on clk_div4, 8 on hclk). The hclk tree needs
  it because scan_clk drives both trees in mode shift, and the scan flops'
  functional input keeps a hold check that the scan enable does not turn off
  (the flop's Liberty has an unconditional hold arc on D). The tree builder's
  delay chain for the divider gates (20 buffers driving nothing once the
  gates are moved to the root) is removed.
- Each SRAM clock pin hangs on a tree net within 30 um whose clock comes
  closest to 70 ps before the nearest leaf's, or on the nearest leaf where no
  such net is near. Twelve SRAMs took an earlier net (35 to 82 ps early),
  twelve stayed on a leaf.

Two tries of this stage were stopped before the one recorded here: the
first on a script error in the new hook (the arrival it measured was
test_mode's input delay reaching the clock pins through the entry mux
select, see below), the second by hand after its hold repair had placed
7,946 buffers with -82 ps left, nearly all on crossings between the hclk
and core trees under scan_clk. The third added the hclk balance.

The tree step (22 minutes) ended with setup met at both corners (WNS 0.0 ps
after 3 buffers) and hold not met: 3,429 endpoints missed hold with both
corners loaded (worst -90.0 ps), and repair stopped at its bound of 8%
of the cells after 7,962 buffers with -30.6 ps left, at a scan input of the
IFFT transpose.

With one corner loaded, as sign-off times it, the hold misses left on the
tree database were far smaller (a timing session of the saved database at
FF alone, with the sign-off modes' constraints and placement-estimated
parasitics; a probe, not a committed script):

.. code-block:: text

   mode func,  FF: worst hold -14.8 ps, total -1,493.5 ps
                   (SRAM write data of lanes 0 and 6, whose clocks stayed on a leaf;
                    scan inputs of the IFFT transpose, -5.9 ps)
   mode shift, FF: worst hold -13.7 ps, total -24.6 ps (scan_in[0] to its first flop)

.. image:: r05-cts.png
   :width: 100%

The project's clock report on the saved tree database (``make clock-report``,
slow corner, mode func, placement-estimated parasitics):

.. code-block:: text

   clk_core reaches its entry mux at 2.2 ps, port driver and wire
   hclk reaches its entry mux at 45.5 ps, port driver and wire
   clock      registers  SRAMs  earliest (ps)  latest (ps)  skew (ps)
   clk_core        5016      0          309.4        372.4       63.1
   FAIL clk_core insertion delay 372.4 ps (limit 350 ps)
   PASS clk_core skew 63.1 ps (limit 80 ps)
   clk_div2        1975     24          284.9        397.7      112.8
   PASS clk_div2 insertion delay 397.7 ps (limit 420 ps)
   FAIL clk_div2 skew 112.8 ps (limit 80 ps)
   clk_div4         490      0          324.9        338.2       13.4
   PASS clk_div4 insertion delay 338.2 ps (limit 420 ps)
   PASS clk_div4 skew 13.4 ps (limit 80 ps)
   hclk            1059      0          334.3        355.9       21.5
   PASS hclk skew 21.5 ps (limit 80 ps)
   PASS launch and capture arrivals within 61.4 ps over 5482 pairs (limit 80 ps)
   PASS SLVT 21525 of 103524 cells, taps aside, 20.8% (limit 25%)
   utilization 58.9% of the core less SRAMs and keep-out (no limit after placement)

clk_core's insertion delay fell from 441.8 ps (r04) to 372.4 ps and still
misses the 350 ps limit. The clk_div2 skew fails because the early SRAM
clocks count in it: the earliest clk_div2 pin is an SRAM's. The SRAM lead
was chosen for their 50 ps input hold, and this figure shows that it
breaks the skew limit as the report measures it; the next tree needs a
lead that keeps the spread within 80 ps, or the SRAM inputs' hold met with
buffers instead.

Worst slack between the core-derived clocks on the same database
(``make transfer-table``, each corner loaded alone, placement-estimated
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
     - 234.7
     - 79.6
     - -10.1
   * - clk_core
     - clk_div4
     - 224
     - 230.3
     - 63.7
     - -15.3
   * - clk_div2
     - clk_core
     - 42
     - 347.9
     - 63.8
     - 41.9
   * - clk_div2
     - clk_div4
     - 241
     - 1,587.9
     - 61.6
     - 7.6
   * - clk_div4
     - clk_core
     - 120
     - 476.5
     - 20.1
     - 17.9
   * - clk_div4
     - clk_div2
     - 516
     - 1,047.9
     - 63.5
     - -13.1

The worst fast-corner hold between the core-derived clocks went from
-88.5 ps (r04) to -15.3 ps.

r04 recorded scan_clk reaching a configuration register 4.5 ns late in the
tree step's latency report. It is not a clock path: the flow constraints
leave test_mode free so that shift paths are repaired, and test_mode's input
delay (3.3 ns after scan_clk's mean arrival) reaches the register clock
pins through the entry muxes' select input. The sign-off modes hold
test_mode by case analysis, so it does not arise there. The balance in
``flow/cts.tcl`` holds test_mode at 0 while it measures arrivals.

Routing
-------

Global routing on this tree (13 minutes) ended with no overflow, 545,190 um
of wire and no antenna violation:

.. code-block:: text

   Layer   Resource   Demand   Usage (%)   Overflow
   M2        582615   276324     47.43%    0
   M3        788214   222533     28.23%    0
   M4        607328   134297     22.11%    0
   M5        600140    24900      4.15%    0
   M6        402817    36374      9.03%    0
   M7        407240      730      0.18%    0
   Total    3388354   695158     20.52%    0

Detailed routing stopped in its first pass, as in r04, on three nets at
lane 9's SRAMs:

.. code-block:: text

   [ERROR DRT-0255] Maze Route cannot find path of net clknet_leaf_65_div2_clk_regs
                    in worker of routeBox ( 63840 0 ) ( 67830 3990 ).
   [ERROR DRT-0255] Maze Route cannot find path of net clknet_3_2_0_div2_clk_regs
                    in worker of routeBox ( 63840 7980 ) ( 67830 11970 ).
   [ERROR DRT-0255] Maze Route cannot find path of net lanes[9].u_lane/table_read[13]
                    in worker of routeBox ( 63840 15960 ) ( 67830 19950 ).

Each failure joins a box edge at x = 63.84 um to a pin of lane 9's SRAMs,
whose west edge is at 63.99 um: the router's first pass works in boxes of
seven 0.57 um routing cells (3.99 um) from the die's west edge, and lane 9
is the only column whose pins lie so close (0.15 um) east of a box edge. The
other columns' pins lie 0.98 to 3.31 um into their boxes and routed. Two
tries to move the boxes without moving the SRAMs changed nothing: moving the
global routing grid's origin by 3.49 um (``-grid_origin``), and adding a
line to the stored routing grid before detailed routing; the router's boxes
stayed at multiples of 3.99 um from the die's edge and the same three nets
failed. The fix is in the floorplan (r06): the SRAM column pitch becomes a
whole number of boxes, so that every column's pins lie where lane 0's do.
