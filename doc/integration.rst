Restharrow-DSCTX integration notes
==================================

``dsctx`` is a flat hard block in ASAP7 with 24 SRAMs inside. The chip places
44 copies, 22 per polarization, and in each copy a process and thermal monitor
of its own in the block's keep-out. The ports and registers are specified in
the interface document, and the frame format, clocks and resets in the
specification.

These notes describe release 1.5, one full run from the RTL (run r41,
``make gds``) judged by ``make signoff`` in run r42. The block is not
signed off, because r42's verdict is SIGNOFF OPEN with the RTL comparison's
random runs open. Every figure below is read from r41's final database
(``build/dsctx/results/6_final.odb``) with r42's sign-off parasitics
(``build/signoff/dsctx/parasitics/``), unless a section names another run.
The two runs are recorded in "Runs r41 and r42: release 1.5, crossing
arrivals within 80 ps", and earlier releases in "Runs".

Outline
-------

The outline is a rectangle with its origin at the lower left corner. All
coordinates in these notes are in um from that origin.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Die
     - 221.616 x 113.130 um (25,071 um2, aspect ratio 1.959)
   * - Core
     - 2.160 to 219.456 in x, 2.160 to 110.970 in y (217.296 x 108.810 um)
   * - Signal layers
     - M1 to M7
   * - Supply layers
     - M8 and M9, pins on M9
   * - SRAMs
     - 12 columns of two, six along the north core edge (from y = 93.696)
       and six along the south one (up to y = 19.456), from x = 6.642 to
       116.852

The specification's limits hold the die at most 25,100 um2 with an aspect
ratio of 1.95 to 2.05.

Pins
----

Signal pins sit on the die edge, 0.192 um apart (four tracks). West and east
pins are 0.192 x 0.024 um on M4, north and south pins 0.024 x 0.192 um on M5.
The table lists each edge's ports from south to north or from west to east,
each bus in one piece with its highest bit first. The spans give the pin
centres.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports, in order
     - Span (um)
   * - west
     - M4
     - in_data[31:0], in_lead_profile[1:0], in_profile[1:0], in_ready,
       in_sof, in_valid
     - y = 52.908 to 60.204
   * - east
     - M4
     - out_data[63:0], out_sof, out_valid
     - y = 50.316 to 62.796
   * - north
     - M5
     - ahb_addr[11:0], ahb_ready, ahb_sel, ahb_size[2:0], ahb_trans[1:0],
       ahb_wdata[31:0], ahb_write, clk_core, hclk, hresetn, rst_core_n,
       scan_clk, ahb_rdata[31:0], ahb_readyout, ahb_resp
     - x = 159.468 to 176.748
   * - south
     - M5
     - scan_en, scan_in[7:0], scan_out[7:0], test_mode
     - x = 166.476 to 169.740

The west and east pins are centred on the core's horizontal midline. The
north and south pins are centred on the gap between the east end of the SRAM
rows and the core's east edge, above the clock root and the register bank.
The ingress abuts the framer on the west, and the egress faces the DAC
interface across a channel on the east.

Keep-out
--------

The keep-out is 20 x 20 um at x = 64.584 to 84.584 and y = 46.440 to 66.440,
centred on the core's horizontal midline (to the row grid) a third of the way
in from the core's west edge. You place the monitor in it. The block holds no
cell, tap or endcap there (a hard placement blockage, with the rows cut around
it) and no wiring on M1 to M7 (obstructions on each layer). Its M8 and M9
supply mesh crosses the keep-out, two VDD and two VSS straps on each layer.
The block makes no connection to the monitor.

Clocks
------

Every clock enters on the north edge. clk_core and hclk each pass a clock mux
placed at their pin, which test_mode switches to scan_clk. The clock root
stands at the pins: the clk_core mux drives a root buffer beside it, and the
two divider gates that make clk_div2 and clk_div4 sit about 16 um below it, so
the three core-derived trees start at one point. clk_div2 and clk_div4 never
leave the block. hclk is asynchronous to clk_core.

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin x (um)
     - Period
     - Uncertainty, setup / hold
     - Insertion delay, limit
     - Arrival at registers
   * - clk_core
     - 169.452
     - 1.000 ns
     - 30 / 8 ps
     - 350 ps
     - 218.5 to 276.7 ps
   * - clk_div2
     - (clk_core)
     - 2.000 ns
     - 30 / 8 ps
     - 420 ps
     - 255.6 to 314.8 ps
   * - clk_div4
     - (clk_core)
     - 4.000 ns
     - 30 / 8 ps
     - 420 ps
     - 249.5 to 295.7 ps
   * - hclk
     - 169.644
     - 2.500 ns
     - 75 / 8 ps
     - none
     - 232.8 to 259.7 ps
   * - scan_clk
     - 170.220
     - 10.000 ns
     - 30 / 8 ps
     - none
     - not reported

The arrivals are the latest from the port to the register clock pins at SS
in mode func, with the sign-off parasitics (``make clock-report`` on r41's
database with r42's SPEF). clk_div2's range counts its 24 SRAM clock pins,
which the tree clocks early for their input hold. Every clock meets its
insertion limit and the 80 ps skew limit, with a skew of 58.1 ps
(clk_core), 59.1 ps (clk_div2), 46.2 ps (clk_div4) and 26.9 ps (hclk).
clk_core reaches its entry mux 1.8 ps after its pin and hclk 48.6 ps after
its pin.

The timing views give no separate clock latency. Each arc counts from the
edge at the block's clock pin with the tree inside it. In mode func at SS,
in_ready's clock-to-output in the flat block with 4 fF outside the pin is
664.6 ps at the latest and 332.6 ps at the earliest (the port budget table
in section "Hand-off views"), and the late and early views carry these
figures. A top therefore balances its own flops to the clock pins, and
times the block's ports from the views.

Port budgets
------------

Budgets count from the mean clock arrival at the block's port registers, not
from the clock pin. Your launch and capture flops should therefore see the
clock edge when the block's registers do, which is the insertion delay above
after the edge at the clock pin. Sign-off measured the means at SS in run
r42, in mode func for clk_core and hclk and in mode shift for scan_clk:

.. list-table::
   :header-rows: 1

   * - Clock
     - Port registers
     - Mean arrival at SS
     - Port skew (furthest register from the mean)
   * - clk_core
     - 265
     - 228.3 ps
     - 21.6 ps
   * - hclk
     - 1,100
     - 224.7 ps
     - 15.1 ps
   * - scan_clk (mode shift)
     - 1,378
     - 289.6 ps
     - 71.2 ps

Every input is driven in the constraints by a BUFx4_ASAP7_75t_L, and every
output drives 4 fF. Every output except in_ready comes straight from a
register. in_ready is a register gated by the core reset, which forces it
low from the assertion of rst_core_n until the internal core reset ends.

.. list-table:: Mode func
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, max / min
     - Output delay, max / min
   * - in_valid, in_sof, in_profile, in_lead_profile, in_data
     - clk_core
     - 400 / 0 ps
     -
   * - in_ready
     - clk_core
     -
     - 400 / 0 ps
   * - out_valid, out_sof, out_data
     - clk_core
     -
     - 500 / 0 ps
   * - hresetn, ahb_sel, ahb_addr, ahb_trans, ahb_write, ahb_size,
       ahb_ready, ahb_wdata
     - hclk
     - 1,100 / 0 ps
     -
   * - ahb_readyout, ahb_resp, ahb_rdata
     - hclk
     -
     - 1,100 / 0 ps
   * - rst_core_n
     - asynchronous
     - at most 1,000 ps from the pin, no hold check
     -
   * - scan_in, scan_out
     - static in this mode
     - at most 1,000 ps, no hold check
     - at most 1,000 ps, no hold check
   * - test_mode, scan_en
     - held at 0
     -
     -

.. list-table:: Mode shift
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, max / min
     - Output delay, max / min
   * - test_mode, scan_en, scan_in and every functional input
     - scan_clk
     - 3,300 / 0 ps
     -
   * - scan_out and every functional output
     - scan_clk
     -
     - 3,300 / 0 ps
   * - rst_core_n
     - asynchronous
     - at most 1,000 ps, no hold check
     -

In mode shift the tester and the package take a third of the 10 ns period on
each side, and the chain ends have the middle third to cross the die.

Resets
------

Each reset can be asserted alone at any time, and the block keeps the other
side running. No port accepts a transfer while the logic behind it is in
reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Asserted
     - While asserted
     - After release
   * - rst_core_n (clk_core side and both divided clocks)
     - asynchronously, and released through a synchronizer on clk_core
     - in_ready is low at once, and stays low until the internal reset has
       ended, whatever the width of the pulse. The frame in progress ends.
       out_valid, out_sof and out_data are 0 from the fifth rising clk_core
       edge after rst_core_n falls, and carry the frame's samples up to it.
       The divided clocks stop after a whole period. Frame state, flags, the
       committed copy and every working copy return to reset values. An
       outstanding core access from the AHB side gets ERROR, unless the core
       side finished it before the reset (interface, "Where requests
       meet"). SRAM contents are kept.
     - The internal reset holds 16 more core cycles while the dividers start
       from phase zero. Counting the first clk_core edge after release as
       edge 1, a frame start offered at once is taken at edge 25 and a held
       word with in_sof low at edge 24, the same at every release offset and
       pulse width (specification, "First sample latency"). The slice sends
       zero samples until software commits again.
   * - hresetn (hclk side)
     - synchronously, released in step with hclk as AHB-Lite requires
     - The AHB port, status and handshake flops are reset. Shadow registers
       and the core-access holding registers are not, so a commit or table
       write in flight is taken whole or not at all. Transmission goes on.
       hresetn also clears the shadow profiles' written flags.
     - Reads are answered in the first cycle. Shadow writes and core
       accesses in the first six cycles are held with wait states, and
       CORE_BUSY reads 1 there. The port then refuses shadow writes and
       sends no new commit until the core side has ended any request that
       the reset cut. A core access waits only for a core access that the
       reset cut. A table write or a COMMIT gets ERROR until the profiles
       it needs have been written again.

The testbench's restart run asserts rst_core_n ten times in mid-traffic and
requires the same counts after every release. In sign-off run r42 it passes
on the RTL, with 53 cycles from a frame's first payload word to its first
sample after every release, and on the synthesized and final netlists. ``make
restart-count`` on r41's final netlist, which also probes the divider
phases, passes ten restarts released in all four clk_div4 phases. In each,
in_ready rises and the first word is taken 25 cycles after the release, the
first sample follows 53 cycles after that word, and clk_div2 and clk_div4
first rise 6 and 8 core edges after the release.

After power-on and after every hresetn, software must write every shadow
profile before its first table write or commit. hresetn of any width from one
hclk cycle is safe during a COMMIT, and the interface document gives each
case ("hresetn during a COMMIT").

A table read or CORE_STATUS after hresetn is answered once the six-cycle
count has run out and any core access that the reset cut has ended, also
when the reset cut a COMMIT that still waits for its frame. You need not
poll STATUS before it. The profiles, however, can be written again only once
the cut commit has ended, which takes the next frame, so read STATUS until
CORE_BUSY is low before you write them.

Scan and test mode
------------------

The block is fully scanned with eight chains, stitched by location after
global placement. In mode shift, test_mode and scan_en are 1, both entry muxes
select scan_clk (100 MHz), and every clock gate is held open by its test
enable, so every register shifts on scan_clk. In mode func, tie or drive
test_mode and scan_en to 0. No chain crosses between the hclk tree and the
core trees, so no lockup latch is needed, and the reset synchronizer flops
are not on any chain.

Each chain runs from scan_in[k] to scan_out[k]. Every flop on a chain passes
its inverted output (QN) to the next flop, so a bit comes out at scan_out[k]
inverted after a chain of odd length and true after one of even length. The
lengths below are from the scan shift simulation (``make scan-shift``) on
r41's final netlist.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock tree
     - Flops
     - Bit at scan_out
   * - 0
     - clk_core and its divided clocks
     - 1,066
     - true
   * - 1 to 6
     - clk_core and its divided clocks
     - 1,065 each
     - inverted
   * - 7
     - hclk
     - 1,110
     - true

The eight chains hold all 8,566 scan flops, so a full load takes 1,110
scan_clk cycles.

Power
-----

VDD and VSS are pins on M9, 20 vertical straps each, 1.6 um wide at a
10.8 um pitch, from y = 2.15 to 110.98. Their west edges are at
x = 3.36 + 10.8k for VSS and x = 6.56 + 10.8k for VDD (k = 0 to 19). They
are the top of the block's mesh on M8 and M9, which reaches the M1 and M2
rails through straps on M5, M6 and M7 and the SRAMs' M4 supply pins through
M5 straps over each macro.

The block takes 3% of the supply as static IR drop on each rail, the
specification's limit, from its M9 pins to the cell rails with each SRAM
taken at 0.3 mW. The drop in your grid up to those pins adds to it, so the
chip's limit less 3% is what is left for your grid. On r41's final
database, sign-off run r42 read a static drop of 1.59% (11.1 mV) on VSS and
1.64% (11.5 mV) on VDD with ideal supplies at the M9 pins, both worst at a
symbol buffer SRAM. It read 62.23 mW on the workload run at TT, of which
42.61 mW are the SRAMs' Liberty figures. Both figures are estimates, since
the SRAM views are typical only.

Transfers among the core-derived clocks
---------------------------------------

The table gives the worst slack in mode func for each of the six transfer
directions among clk_core, clk_div2 and clk_div4. Each is a plain
synchronous path of one or two clk_core periods with no multicycle path,
and the block's constraints set no exception among these clocks.

The figures below are from r41's final database with r42's sign-off
parasitics (``make transfer-table`` with ``SLOW_SPEF`` and ``FAST_SPEF`` from
that run's ``parasitics`` folder), in ps. Each corner is read in an OpenROAD
session of its own, as sign-off does, because with both corners loaded a
divided clock's latency mixes them. The script reports setup at SS only.
Every direction is met. The least margins are setup from clk_core to
clk_div4 at SS, 125.4 ps, and hold from clk_div4 to clk_core at FF,
37.3 ps. Over all paths, sign-off run r42 gives a worst setup slack of
+64.9 ps in mode func at SS (from in_valid to the copy gate's enable).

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
     - 149.4
     - 168.3
     - 82.9
   * - clk_core
     - clk_div4
     - 224
     - 125.4
     - 157.5
     - 90.9
   * - clk_div2
     - clk_core
     - 42
     - 304.1
     - 94.2
     - 48.2
   * - clk_div2
     - clk_div4
     - 241
     - 1,341.1
     - 194.0
     - 95.4
   * - clk_div4
     - clk_core
     - 120
     - 451.1
     - 89.0
     - 37.3
   * - clk_div4
     - clk_div2
     - 516
     - 454.0
     - 215.2
     - 94.2

The launch and capture arrivals of these transfers must lie within the
specification's 80 ps. The clock tree therefore clocks the clk_core
registers that exchange data with the latest divided-clock registers
(u_config's table access registers and the stored words of the two ingress
pairs) through delay buffers of their own. Over the 5,484 flop pairs that
the clock report compares, the widest gap between launch and capture
arrivals is 63.4 ps. The report's ten worst pairs, 63.0 to 63.4 ps apart,
lie between u_ingress registers on clk_core (pair_fill, frame_sequence and
start_ready) and u_demux registers on clk_div2.

Hand-off views
--------------

``make views`` builds the views from the final database and the sign-off
run's parasitics, and "Restharrow-DSCTX hand-off views" describes them. For
each mode and corner there is a late and an early Liberty view of the cell
``dsctx``. Both carry the block's own derates (5% on cells and nets, 10% on
the SRAMs) in every clocked arc. The late view holds the latest
clock-to-output and the early view the earliest, and both hold the setup
and hold that the inputs need. You read the early view as the min library
of its corner:

.. code-block:: tcl

   define_corners SS FF
   read_liberty -corner SS dsctx_func_SS.lib
   read_liberty -corner SS -min dsctx_func_SS_early.lib
   read_liberty -corner FF dsctx_func_FF.lib
   read_liberty -corner FF -min dsctx_func_FF_early.lib

Your own derate must not reach the block's cell, because its
clock-to-output arcs already carry the block's derate and would count a
second one. Exempt the cell, and keep your derate on every other cell and
on every wire, those to and from the block's pins included:

.. code-block:: tcl

   set_timing_derate -early 0.95
   set_timing_derate -late 1.05
   set_timing_derate -cell_delay -early 1.0 [get_lib_cells */dsctx]
   set_timing_derate -cell_delay -late 1.0 [get_lib_cells */dsctx]

``set_timing_derate`` leaves the setup and hold arcs alone unless you give
it ``-cell_check``. If you derate checks, exempt the block's in the same
way. The clock pins' insertion delays in the views (``min_clock_tree_path``
and ``max_clock_tree_path``) are nominal, without derate.

On r41's final database with r42's sign-off parasitics, the views read in
this way give the flat block's setup and hold within 0.01 ps, its
clock-to-output within 0.14 ps and its output transitions within 0.46 ps,
in both modes at SS and FF (``make views-compare``, with the details in
"Restharrow-DSCTX hand-off views", section "Results on r41"). The port
budgets below are the flat block's port timing in mode func on the same
database, with its derates, by bus and corner (``make port-budgets`` after
``make views-compare``), and they are the figures that the views carry.

.. include:: port_budgets_func.rst

.. list-table::
   :header-rows: 1

   * - View
     - Made from
     - Rests on
   * - GDS
     - the final database with the kit's cell layouts
     - The kit ships no layout for the fakeram7 SRAMs, so the GDS holds each
       as an empty cell of its name.
   * - LEF abstract
     - the final database
     - the kit's SRAM LEF
   * - Netlist
     - the final database, scan chains inserted
     - the kit's cell and SRAM names
   * - SPEF at SS and at FF
     - extraction of the final database
     - the kit's one set of extraction rules
   * - SDC for func and for shift
     - the block's mode constraints
     - the budgets in these notes
   * - Liberty late and early views at SS and at FF
     - the final database, that corner's SPEF and the block's derates
     - the kit's SS and FF cell Liberty, and the SRAMs' typical Liberty

The SRAMs have typical-only timing views, which the constraints derate by
10% at every corner. Every figure that rests on them is an estimate: the
timing of every path that starts or ends at an SRAM, the clk_div2 tree
figures, the power and the IR drop (0.3 mW taken for each SRAM), and any
check of the GDS inside an SRAM.
