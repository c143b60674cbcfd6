r01: first synthesis and the choice of TAPS
===========================================

The whole RTL was synthesized at the slow corner with the flow's settings
(LVT first, SLVT allowed, scan flops swapped in later), once at TAPS = 3 and
once with the top's parameter set to 2 in a build copy. The sign-off command's
size check counted the netlists (``signoff run --only size``):

.. list-table::
   :header-rows: 1

   * - TAPS
     - logic cells (buffers and ties aside)
     - all cells
     - registers
   * - 3
     - 80,957
     - 85,578
     - 9,016
   * - 2
     - 68,529
     - 72,693
     - 7,712

TAPS = 2 lands nearest the planned 50,000 cells, so the delivered TAPS is 2
and a frame leaves every 260 cycles. Both counts are well above the plan's
53,900. The filter and the IFFT are the cause: a 16 x 12 multiplier maps to
about 1,400 cells at the slow corner, against about 700 in the plan, and each
tap costs about 11,000 cells against the plan's 7,000.

At TAPS = 2 the design has 65 periods a frame, and the first testbench run
found that the demux dropped lane word 15 when the ends of words 15 and 16
fell on consecutive clk_div2 edges. The demux now holds the cut for one edge
while a word is pending. The fault was hidden at TAPS = 3, where the last word
holds two periods.

Cells by unit at TAPS = 2, from the flow's own synthesis of commit c045c2e
(``make synth-report``):

.. list-table::
   :header-rows: 1

   * - Unit
     - Logic cells
   * - filter
     - 23,669
   * - IFFT
     - 18,778
   * - demux
     - 6,956
   * - configuration
     - 5,718
   * - lanes (12)
     - 4,919
   * - AHB register bank
     - 4,077
   * - ingress
     - 1,785
   * - sequencer
     - 1,647
   * - symbol vector
     - 733
   * - top and clocking
     - 149
   * - total
     - 68,431
