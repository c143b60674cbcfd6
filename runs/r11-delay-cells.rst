r11: delay cells for hold repair
================================

Commit c32a328's flow (the RTL of 7935992), clock tree stage on r10's
placement, at 4 threads. The tree step now frees the kit's delay cells
(HB1xp67 to HB4xp67) for hold repair, which the platform bars with every
other xp cell, and it hangs the SRAM clocks after the divided trunks are
balanced.

Result
------

.. code-block:: text

   repair_timing -setup_margin 20 -hold_margin 10 -repair_tns 100 -hold -max_buffer_percent 8 -verbose
   [INFO RSZ-0032] Inserted 286 hold buffers.
   worst slack min 9.12

Hold repair, both corners loaded, placed 286 cells against r10's 7,539, in
131 s, and ended with +9.1 ps worst hold. The block has 4,711 cells fewer
(98,536 after the tree) and 57.7% utilization against 58.9%.

``make clock-report`` gives r10's figures, since the tree is r10's: clk_core
300.5 ps insertion and 44.1 ps skew, clk_div2 353.7 and 79.6, clk_div4 288.5
and 27.0, hclk skew 17.9, arrivals within 47.5 ps, SLVT 22.0%.
``make transfer-table`` (each corner alone, placement estimates):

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
     - 218.3
     - 89.0
     - 10.7
   * - clk_core
     - clk_div4
     - 224
     - 122.7
     - 96.8
     - 10.1
   * - clk_div2
     - clk_core
     - 42
     - 327.4
     - 62.7
     - 40.8
   * - clk_div2
     - clk_div4
     - 241
     - 1,560.1
     - 77.2
     - 13.3
   * - clk_div4
     - clk_core
     - 120
     - 476.0
     - 14.7
     - 10.4
   * - clk_div4
     - clk_div2
     - 516
     - 518.3
     - 94.1
     - 10.9

The SRAM clocks took the same tree nets as in r10. Their buffers add about
40 ps, not the 20 ps that the pick assumed, so the SRAMs span clk_div2's
whole skew budget (274.1 to 353.7 ps). r12 picks each net again with the
buffer's delay as estimated.

Not run: global route (stopped for r12), detailed routing.
