r12: SRAM clock nets picked again with the buffer's delay
=========================================================

Commit 284faa7's flow (the RTL of 7935992), clock tree stage on r10's
placement, at 4 threads. Each SRAM clock was hung in two passes: a first
pick with 20 ps taken for its buffer, then a second with the delay that
the first pass estimated, inside its clock's register window (clk_div2:
253.3 to 313.3 ps) and 20 ps before the registers around it where it could.

Result
------

The second pass found no tree net within 30 um that fitted the window, and
fell back to the nearest leaf. Buffer and wire add 30 to 45 ps, so the
SRAMs came 20 to 30 ps after the latest clk_div2 register. A trace of the
tree database:

.. code-block:: text

   buffer                net                          driver  SRAM pin  distance
   sram_clock_buffer_0   clknet_leaf_12_div2_clk_regs  302.1   334.6     5.4 um
   sram_clock_buffer_4   clknet_leaf_56_div2_clk_regs  313.1   343.2    11.6 um
   sram_clock_buffer_20  clknet_2_0_0_div2_clk_regs    235.9   279.6    34.7 um
   sram_clock_buffer_23  clknet_3_3__leaf_div2_clk_regs 272.9  309.8    13.7 um

Hold repair placed 230 cells and ended at +9.4 ps with both corners
loaded; setup was met with its margin. The SRAM clocks in the log run from
275.2 to 345.0 ps against registers from 293.7 to 313.3 ps before the SRAMs
were hung, so clk_div2's skew would exceed 70 ps once they are counted.
r13 lets the pick reach upper tree nets up to 60 um away and prefers the
window over distance.

Not run: the clock report, global route, detailed routing.
