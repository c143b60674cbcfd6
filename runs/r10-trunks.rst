r10: repeated trunks, SRAM clock buffers, shift-mode hold exception
===================================================================

Commit 1bd4c7c's flow (the RTL of 7935992), from the floorplan, since the
flow constraints changed, to the clock tree, at 4 threads. The placement
came out as r09's (the same register arrivals before the tree step's own
changes).

Changes
-------

- The divided clocks' trunks from their gates at the root to their trees
  carry a clock buffer every 70 um (two on clk_div2's, one on clk_div4's).
- Each SRAM clock pin is driven by its own buffer beside the tree net that
  it takes, so that the tree net sees one buffer input instead of the pin
  and up to 30 um of wire. The tree net is chosen so that the SRAM is
  clocked up to 40 ps before the registers around it, but never more than
  60 ps before its clock's latest register.
- hclk is no longer balanced against clk_core (it was for mode shift only).
- The hold checks from the AHB registers to the D inputs of the core
  registers, and back, are removed in mode shift (specification, Timing
  exceptions). Hold buffers traced forward to their endpoints in r07 showed
  why: 2,097 of 7,955 led only to the configuration registers that take
  the shadow registers, and 896 more to them and other flops.

.. code-block:: text

   hold buffers by endpoint     r07     r10
   flop D inputs              3,367   3,303
   configuration registers    2,097      86  (with other endpoints)
   SRAM inputs                1,111   3,052
   scan inputs                  199     224
   mixed and deeper           1,181     874
   total                      7,955   7,539

Result
------

``make clock-report`` on the tree database (SS, mode func,
placement-estimated parasitics):

.. code-block:: text

   clock      registers  SRAMs  earliest (ps)  latest (ps)  skew (ps)
   clk_core        5016      0          256.5        300.5       44.1
   clk_div2        1975     24          274.1        353.7       79.6
   clk_div4         490      0          261.5        288.5       27.0
   hclk            1059      0          231.4        249.4       17.9
   PASS launch and capture arrivals within 47.5 ps over 5482 pairs (limit 80 ps)
   PASS SLVT 21674 of 103247 cells, taps aside, 21.0% (limit 25%)
   utilization 58.9% of the core less SRAMs and keep-out

Every clock target passes, but clk_div2's skew only just: the SRAM window
was set before the trunk buffers made clk_div2 50 ps earlier, so two SRAMs
came 80 ps before the latest register. ``make transfer-table`` (each corner
alone) gives worst setup 117.2 ps (clk_core to clk_div4) and worst FF hold
10.2 ps, against -9.9 ps in r07. Setup is met with the 20 ps margin, and hold
repair ended within its bound with 7,539 buffers and +6.8 ps worst hold,
both corners loaded. With the configuration's hold buffers gone, the SRAM
inputs took 3,052, all of them plain buffers, because the platform bars the
kit's delay cells with every other xp cell. r11 sets the SRAM window after
the trunks and frees the delay cells for hold repair.

.. image:: r10-cts.png
   :width: 100%

The key is under the picture (``flow/picture.tcl``); the grey cells are the
top level's clock, hold and repair buffers, taps and glue.

Not run: detailed routing.
