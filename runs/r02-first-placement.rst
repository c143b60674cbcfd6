r02: first placement
====================

The flow ran from synthesis to detailed placement at 4 threads on commit
c045c2e (``make place``). The outline was drawn from the synthesized area: 72,636
standard cells of 9,051 um2 and 24 SRAMs of 1,794 um2 give a core of 197.75 x
99.09 um and a die of 202.07 x 103.41 um at 52.0% of the core less the SRAMs
and the keep-out. SLVT cells are 10.8% of the placed cells. Scan replacement
and stitching gave 8,250 scan flops in eight chains of about 1,030 flops, with
the hclk flops on a chain of their own.

.. image:: r02-place.png
   :width: 100%

The SRAM rows stand along the north and south edges with their pins to the
west, the keep-out sits a third of the way in on the midline, and the filter
fills the east. The register bank and the configuration were placed in the
north-middle band rather than under the AHB pins at the east end of the north
edge, because the placer pulled them toward the lanes and the IFFT that read
the committed copy.

Local utilization, standard cells (taps included) over the free area of each
region, north row first (``flow/report_regions.tcl``, 6 x 3 regions of 33 x
33 um):

.. code-block:: text

   42.8   56.8   54.3   54.1   63.4   43.9
   59.7   63.2   64.3   65.7   66.4   59.9
   43.7   59.4   53.5   54.1   61.4   31.3

Timing with ideal clocks, scan flops and clock gates in, 5% derate and 30 ps
uncertainty (``make place-report``):

.. list-table::
   :header-rows: 1

   * - Clock
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
   * - clk_core
     - -52.9
     - -465.2
     - 30
   * - clk_div2
     - met
     - 0
     - 0
   * - clk_div4
     - met
     - 0
     - 0
   * - hclk
     - met
     - 0
     - 0

Every failing path is a filter multiply from the IFFT output register into a
product register, for example:

.. code-block:: text

   Startpoint: u_ifft/ifft_samples[65]$_DFF_P_
   Endpoint: u_filter/product_re[0][52]$_DFF_P_
     80.12 v u_ifft/ifft_samples[65]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    177.11 ^ place8010/Y (BUFx3_ASAP7_75t_L)
    231.81 ^ place8008/Y (BUFx2_ASAP7_75t_L)
    ...
    992.07 data arrival, 939.19 required, -52.88 slack (VIOLATED)

The synthesis used the flow's speed script for ABC. A standalone synthesis of
the filter with the area script, which maps for delay, met 1 ns with +127 ps,
so the next run synthesizes with it. Global placement reported that it did
not reach its congestion target, which global routing has to show.

The early sign-off run on this database (``signoff run --early``) passed
lock, placement (taps), constrained, exceptions and sdc in both modes, with
35,038 timed endpoints and 16 exceptions. The floorplan check
(``make check-floorplan``) passed its 16 items, and it failed 4 of them on a
copy of this database with the keep-out moved 10 um east. Not run here: clock
tree, routing and every check after them.
