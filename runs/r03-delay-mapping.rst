r03: delay mapping in synthesis
===============================

Run r02 missed clk_core by 52.9 ps at placement, in the filter multipliers
behind the IFFT output register. Its synthesis had used the flow's ABC speed
script. In this kit the area script (``ABC_AREA = 1``) is the one that maps for
delay, and a standalone synthesis of the filter had met 1 ns with it, so the
whole design was synthesized again with it and placed on a new outline.

.. list-table::
   :header-rows: 1

   * - Figure
     - r02 (speed script)
     - r03 (area script)
   * - Synthesized cells
     - 72,636
     - 94,676
   * - Standard-cell area at synthesis
     - 9,051 um2
     - 11,035 um2
   * - Core at 52% utilization
     - 197.75 x 99.09 um
     - 216.22 x 108.27 um
   * - Placed cells
     - 74,923
     - 97,002
   * - SLVT share, placed
     - 10.8%
     - 22.1%
   * - clk_core WNS, ideal clocks
     - -52.9 ps (30 endpoints)
     - +99.4 ps
   * - clk_div2, clk_div4, hclk
     - met
     - met

The worst clk_core path is now the ingress input (in_valid through the frame
acceptance decode into the pairing register), with 99.4 ps of slack, and the
filter multipliers are no longer among the worst paths. The price is 30% more
cells and twice the SLVT share, which stays under the specification's 25% but
leaves little room for repair after the clock tree. TAPS stays at 2, since it
was set by the first synthesis's count.

.. image:: r03-place.png
   :width: 100%

Local utilization, north row first (``flow/report_regions.tcl``, 6 x 3
regions of 36 x 36 um):

.. code-block:: text

   44.9   55.9   54.7   58.2   52.9   39.9
   61.1   63.5   65.4   68.0   63.5   53.4
   38.9   53.8   50.5   58.2   57.2   39.9

One multiply alone
------------------

To size a filter multiply apart from its unit, a registered 16 x 12 signed
multiply (both operands and the 27-bit product in flops, as in the filter)
was synthesized alone with the synthesis settings of ``flow/synth.mk`` and
the flow's don't-use list at 1 ns, once with each script (flow of commit
043d1bc, 2 threads). The test module is not kept in the repository.

.. list-table::
   :header-rows: 1

   * - Script
     - Cells
     - Flops
     - Buffers
     - Area (um2)
   * - speed (r01, r02)
     - 1,315
     - 55
     - 55
     - 164.1
   * - area, which maps for delay (r03 on)
     - 2,462
     - 55
     - 43
     - 271.1

The filter has eight such multiplies a tap, and the plan's 7,000 cells a tap
left about 800 for each.
