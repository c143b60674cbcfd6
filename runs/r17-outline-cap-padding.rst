r17: the outline capped at the specification's die, with cell padding
=====================================================================

Branch r17 of commit 406fd57, from an empty build folder at 6 threads
(global route at 4), judged at global route only. Two changes against r16:

- flow/outline.tcl shrinks the core until the die fits the specification's
  25,100 um2, since r16's synthesis asked for a 223.13 x 113.94 um die
  (25,423 um2) at 52% utilization. The die is now 221.62 x 113.13 um
  (25,071 um2, width over height 1.959), at 52.8%.
- One site of padding each side of every cell, in global and detailed
  placement (CELL_PAD_IN_SITES_GLOBAL_PLACEMENT and _DETAIL_PLACEMENT = 1),
  against the pin-access violations of r16's first detailed-route pass.

With the padding the placer's lower bound rose from 0.61 to 0.76 and its
target from 0.64 to 0.78.

.. list-table::
   :header-rows: 1

   * - Figure (placement estimate unless noted)
     - r16
     - r17
   * - hold cells after the tree
     - 209
     - 1,086
   * - clk_core insertion, skew (ps)
     - 275.4, 37.1
     - 289.5, 42.5
   * - clk_div2 skew, SRAMs counted (ps)
     - 55.2
     - 62.6
   * - launch and capture arrivals between core-derived clocks (ps, at
       most 80)
     - 74.4
     - 94.7 (fails)
   * - utilization after the tree
     - 57.6%
     - 58.7%
   * - global route wire (um), overflow
     - 559,044, 0
     - 596,436, 0
   * - M2 demand against its reduced capacity
     - 62.3%
     - 68.3%

The padding spread every unit: 6.7% more wire, more M2 demand, five times
the hold cells, and a tree whose crossing arrivals miss their limit. It is
not carried forward. The outline cap is: the next run is r16's flow with
the cap alone, whose detailed route measures the higher utilization.
