r09: large clock gates split, divider gates back at the root
============================================================

Commit 767850b's flow on r07's placed database (the RTL of 7935992), clock
tree stage only, at 4 threads.

Cause
-----

r07 missed the clk_core insertion limit by 2.4 ps. A trace of its tree
(placement-estimated wires, SS) showed two causes. The tree builder moves
each clock gate to the middle of its registers, so after the tree step had
put the divider gates back on the root net, that net ran 170 um west to
them, with 174 ps of slew at their clock pins. And every branch of clk_core
was padded with delay buffers to the latency of the deepest gated branch,
the configuration copy gate with 961 registers over 100 um:

.. code-block:: text

   net clk_core_root
     u_clocks/u_div4_gate/u_cell/CLK   (49.6,56.7)   arr 179.0 slew 174.5
     u_clocks/u_div2_gate/u_cell/CLK   (51.1,58.3)   arr 178.9 slew 174.2
     clkbuf_0_clk_core_root/A          (116.5,65.9)  arr 166.8 slew 141.7
     clk_core_root_buffer/Y            (169.6,109.1) arr 121.2 slew 24.7
   u_filter/u_transpose/rows[1].columns[2].value[11] clock path:
     clkbuf_1_1_0_clk_core_root/Y   149.3
     delaybuf_42 ... delaybuf_37    166.5 to 251.8   (six delay buffers)
     u_gate/u_cell/GCLK             312.8
     register                       350.6

Fix
---

``flow/cts_prepare.tcl`` splits every clock gate with more than 160
registers into clones, one for each group of its registers by location
(k-means): the copy gate into 7, the filter taps gate into 3, the sequencer
gate into 2. ``flow/cts.tcl`` puts the divider gates back beside the root
buffer, and the setup repair after the tree keeps a 20 ps margin
(``SETUP_SLACK_MARGIN``).

Result
------

``make clock-report`` on the tree database:

.. code-block:: text

   clock      registers  SRAMs  earliest (ps)  latest (ps)  skew (ps)
   clk_core        5016      0          256.5        300.5       44.1
   clk_div2        1975     24          332.5        411.2       78.6
   clk_div4         490      0          288.5        315.4       26.9
   hclk            1059      0          266.3        284.2       17.9
   FAIL launch and capture arrivals within 123.2 ps over 5482 pairs (limit 80 ps)
   PASS SLVT 21649 of 103653 cells, taps aside, 20.9% (limit 25%)

clk_core's insertion fell from 352.4 to 300.5 ps, but clk_div2 came 80 ps
after it. The divider gate now drove the 170 um to its tree alone:

.. code-block:: text

   u_clocks/u_div2_gate/u_cell/GCLK   125.1  (166.5,109.1)
   clkbuf_regs_1_clk_div2/Y           224.2  (51.1,58.0)

and the SRAM clocks, hung on tree nets with their wire, slowed the leaves
below those nets by up to 60 ps (clk_div2's registers spanned 331 to 351 ps
before the SRAMs were hung and 332 to 411 ps after). Setup was met. Hold
repair stopped at its bound, 7,970 buffers, with -86.6 ps left at a scan
input (``u_demux/assembly[2][45]``). r10 repeats the trunks and gives each
SRAM clock its own buffer.

Not run: routing, and the transfer table.
