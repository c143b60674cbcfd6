r15: SRAM clocks tapped at leaf buffer inputs
=============================================

Commit 5bf50c1's flow (the RTL of 7935992), clock tree stage on r10's
placement, at 4 threads.

r14 (commit 2436ac1, stopped after the SRAM step) modelled the SRAM clock
buffer's delay as 25 ps and 0.55 ps a micron of wire. Eight SRAMs still
came after clk_div2's latest register (332.6 to 348.7 ps): within 60 um of
them no tree driver was early enough once the buffer was added, since the
leaves near them are at 300 to 315 ps and the upper nets' drivers stand far
off. The taps now include the input of every clock buffer on the tree, so
that a buffer can stand beside the leaf buffer nearest an SRAM and take the
clock one stage earlier. The window is the registers' span widened by 15 ps
each way, and the target the registers' mean less 10 ps.

Result
------

.. code-block:: text

   cts: clk_div2 registers from 293.7 to 313.3 ps, mean 302.7 ps
   SRAM clocks: 288.6 288.8 289.1 289.2 289.9 290.9 291.0 291.1 292.6 293.2 294.1 294.8
                296.6 296.8 299.0 299.2 301.9 302.7 304.2 305.9 306.1 307.0 308.1 313.1
   [INFO RSZ-0032] Inserted 264 hold buffers.
   worst slack min 8.94

``make clock-report`` on the tree database (SS, mode func,
placement-estimated parasitics):

.. code-block:: text

   clock      registers  SRAMs  earliest (ps)  latest (ps)  skew (ps)
   clk_core        5016      0          256.5        300.5       44.1
   clk_div2        1975     24          289.0        326.9       37.9
   clk_div4         490      0          261.5        288.5       27.0
   hclk            1059      0          231.4        249.4       17.9
   PASS launch and capture arrivals within 57.8 ps over 5482 pairs (limit 80 ps)
   PASS SLVT 21674 of 98163 cells, taps aside, 22.1% (limit 25%)
   utilization 57.5% of the core less SRAMs and keep-out

.. list-table:: ``make transfer-table``, each corner alone, placement estimates (ps)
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
     - 221.2
     - 101.9
     - 11.0
   * - clk_core
     - clk_div4
     - 224
     - 123.3
     - 96.8
     - 10.1
   * - clk_div2
     - clk_core
     - 42
     - 323.6
     - 72.6
     - 45.9
   * - clk_div2
     - clk_div4
     - 241
     - 1,556.1
     - 72.4
     - 13.0
   * - clk_div4
     - clk_core
     - 120
     - 476.0
     - 14.7
     - 10.4
   * - clk_div4
     - clk_div2
     - 516
     - 581.7
     - 109.7
     - 10.9

.. list-table:: Clock figures before and after, placement estimates
   :header-rows: 1

   * - Figure
     - r07
     - r15
   * - clk_core insertion, skew (ps)
     - 352.4, 51.3
     - 300.5, 44.1
   * - clk_div2 insertion, skew (ps)
     - 360.8, 104.5
     - 326.9, 37.9
   * - Arrivals across core-derived clocks (ps)
     - 59.0
     - 57.8
   * - Worst FF hold between them (ps)
     - -9.9
     - 10.1
   * - Hold cells, worst hold with both corners
     - 7,955, -34.1 ps
     - 264, +8.9 ps
   * - Cells after the tree
     - 103,479
     - 98,163

Every clock target passes on placement estimates. This is the tree that the
next routing run takes. The scan chains are not reordered after the tree:
in r10 the scan hops took 224 of 7,539 hold buffers, and with the delay
cells the whole hold repair is 264 cells.

.. image:: r15-cts.png
   :width: 100%

``make scan-shift`` on the tree database passes: all 8,514 scan flops lie on
the eight chains (1,065 flops each, 1,059 on the hclk chain), and the
simulation flushes every chain.

Global route
------------

``make global-route`` on this tree, with the layer adjustments of
``flow/route_layers.tcl`` (0.65 on M2, 0.5 on M3, 0.3 on M4, 0.1 above),
26 minutes at 4 threads, most of it in pin access:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              252555        153737           60.87%             0 /  0 /  0
   M3              523090        190990           36.51%             0 /  0 /  0
   M4              543224        213372           39.28%             0 /  0 /  0
   M5              677527         58896            8.69%             0 /  0 /  0
   M6              521725         71172           13.64%             0 /  0 /  0
   M7              530965          3674            0.69%             0 /  0 /  0
   Total          3049086        691841           22.69%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 542370 um
   [INFO ANT-0002] Found 0 net violations.

No overflow and no antenna violation, with 1% less wire than r07's tree
(547,971 um in r08), since the hold cells are gone.

Not run: detailed routing and sign-off. This is the tree and the routing
setting that the next detailed route takes.
