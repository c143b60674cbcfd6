r18: the outline capped, without padding, to the clock tree
===========================================================

main's flow at 7bb65ae (r16's flow with the outline capped at the
specification's die area), from r17's synthesis, at 6 threads, stopped
after the clock tree at the end of the session; its global route was
still in pin access and is not judged. The die is 221.62 x 113.13 um
(25,071 um2, width over height 1.959) at 52.8% starting utilization; the
placer's target was 0.65 against the cells' 0.62.

The tree step met setup with its 20 ps margin and hold at +8.3 ps with
both corners loaded, after 647 hold cells (r16: 209 at 52.0%; r17 with
padding: 1,086). ``make clock-report`` on the tree database, SS, mode func,
placement-estimated parasitics:

.. code-block:: text

   PASS clk_core insertion delay 295.0 ps, skew 55.6 ps
   PASS clk_div2 insertion delay 330.1 ps, skew 45.9 ps (SRAMs counted)
   PASS clk_div4 insertion delay 292.1 ps, skew 21.8 ps
   PASS hclk skew 23.8 ps
   PASS launch and capture arrivals within 72.2 ps over 5482 pairs (limit 80 ps)
   PASS SLVT 22040 of 100040 cells, taps aside, 22.0% (limit 25%)
   utilization 58.4% of the core less SRAMs and keep-out

Every clock target passes at the capped outline, so the next routed run
takes it as it is.
