r04: first clock tree
=====================

The clock tree was built on the r03 placement of commit 3230989 (the same
netlist with the ahb_rdata fix) at 8 threads, with both corners loaded, the
SRAM clock pins off the macro tree and hung on the nearest leaf of their
register tree after it was built, and the two divider gates moved onto the
root net at the entry mux (``flow/cts_prepare.tcl``, ``flow/cts.tcl``). The
constraints were read again with the tree in place, and timing was repaired
after it.

Setup met after repair at the slow corner: WNS went from -5.9 ps (one clock
gate enable in the configuration) to +11.1 ps with one cell swapped to SLVT.
Hold did not: 5,698 endpoints missed hold, nearly all at scan inputs (SI),
with the worst at -167.9 ps. The repair stopped at its 5% buffer budget with
-146.3 ps left. After the tree the design holds 99,714 cells of 12,170 um2,
21.8% of them SLVT.

.. image:: r04-cts.png
   :width: 100%

The worst hold miss in mode func at the slow corner is a scan link from a
gated register into a free one, with no logic between them:

.. code-block:: text

   Startpoint: u_filter/working_taps[318]$_SDFF_PP0_ (clk_core)
   Endpoint: u_ifft/ifft_samples[41]$_DFF_P_ (clk_core)
     329.41  clock network delay (propagated), launch
     384.32  data arrival time at SI
     437.28  clock network delay (propagated), capture
     432.35  data required time
     -48.03  slack (VIOLATED)

The launch branch sits behind the filter's tap clock gate and arrives 108 ps
before the free capture register, so the gated branches are the ones to bring
into balance.

Global route congestion on this tree:

.. code-block:: text

   Layer   Resource   Demand   Usage (%)   Overflow
   M2        576742   268099     46.49%    0
   M3        779920   213950     27.43%    0
   M4        600982   123486     20.55%    0
   M5        594479    18451      3.10%    0
   M6        399898    29653      7.42%    0
   M7        403869      217      0.05%    0
   Total    3355890   653856     19.48%    0

Two reports of the tree disagree. The tree step's own ``report_clock_skew``,
read in the step right after the tree was built, gave these figures (slow
corner, estimated wires):

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion, min to max (ps)
     - Skew (ps)
   * - clk_core
     - 186 to 442
     - 256
   * - clk_div2
     - 276 to 630
     - 355
   * - clk_div4
     - 275 to 621
     - 347
   * - hclk
     - 126 to 277
     - 152

The project's clock report (``make clock-report`` on the saved
``4_cts.odb``, slow corner, mode func, late arrival at every register clock
pin, placement-estimated parasitics) gave:

.. list-table::
   :header-rows: 1

   * - Clock
     - Registers
     - Insertion, earliest to latest (ps)
     - Skew (ps)
     - Limits (ps)
   * - clk_core
     - 5,016
     - 384.5 to 441.8
     - 57.3
     - 350 insertion, 80 skew: insertion missed
   * - clk_div2
     - 1,711 and 24 SRAMs
     - 362.5 to 414.5
     - 52.1
     - 420, 80: met
   * - clk_div4
     - 490
     - 351.2 to 403.8
     - 52.6
     - 420, 80: met
   * - hclk
     - 1,059
     - 256.3 to 277.1
     - 20.8
     - 80: met

Across the 5,482 flop pairs that exchange data among the three core-derived
clocks, launch and capture arrivals lie within 75.3 ps (limit 80 ps). The worst
pairs are the symbol vector into the IFFT's quarter registers, where the
clk_div4 launch comes 75 ps before the clk_core capture. That breaks the
plan's rule for the vector's hold, which wants the launch no earlier than the
capture.

The two reports measure different things. ``report_clock_skew`` works on
register pairs that have a path, with OCV and uncertainty added, and its worst
pairs were clock-gate enables whose capture pin is the gate's own clock pin
near the root (``u_clocks/div4_enable`` into ``u_div4_gate``, 434 ps against
140 ps). The project's report is the spread of the late arrivals over the
registers of each clock. Of the 441.8 ps on clk_core, 48.4 ps is the port's
driving cell and wire up to the entry mux. Neither figure explains hold misses
of 150 ps at scan inputs with both corners loaded. With the func constraints
alone at the slow corner the hold misses fall to -48.0 ps (756 endpoints),
mostly scan links from the filter into the IFFT and the ingress pairing
register, so part of the figure comes from loading both corners in one
session, which gives the divided clocks the slow latency at the fast corner.
The tree step's report also showed scan_clk reaching one configuration
register 4.5 ns late, which is the first thing to read in the next run, with
the shift constraints loaded alone.

Worst setup and hold slack between the core-derived clocks on the same
database (``make transfer-table``, estimated parasitics):

.. list-table::
   :header-rows: 1

   * - Launch
     - Capture
     - Setup, SS
     - Hold, SS
     - Hold, FF
   * - clk_core
     - clk_div2
     - 47.4
     - 50.5
     - -73.8
   * - clk_core
     - clk_div4
     - 155.5
     - 55.6
     - -69.6
   * - clk_div2
     - clk_core
     - 365.2
     - -58.8
     - 4.1
   * - clk_div2
     - clk_div4
     - 1,545.4
     - -37.9
     - -76.7
   * - clk_div4
     - clk_core
     - 456.9
     - -76.2
     - -9.0
   * - clk_div4
     - clk_div2
     - 871.8
     - -12.4
     - -88.5

These are before routing and before hold repair at the fast corner converged,
so the hold column is the work left, not a result.

Global routing on this tree had no overflow after three extra rounds, with
19.5% of the resources used (46.5% on M2) and 517,056 um of wire. Detailed
routing was started on it and stopped at 10% of its first iteration, with no
violation so far, because the pass had to end. The router had logged three
paths it could not find (DRT-0255) at lane 9's SRAM pins, one of them the
clock leaf ``clknet_leaf_57_div2_clk_regs``. Fill, the final database, the
GDS and the whole sign-off run were not reached.

After this run the lane registers its table read data before the
configuration takes it (commit after 28fe884), because the first attempt at
this tree, on the netlist before the ahb_rdata fix, had missed setup by 107 ps
on that path. The next run starts from synthesis.
