Restharrow-DSCTX hand-off views
===============================

The chip places 44 copies of ``dsctx`` and sees each of them through its
hand-off views rather than its layout. ``make views`` writes the views into
``build/views`` from the final database and the parasitics of its sign-off
run, and ``make views-compare`` checks the timing views against the flat
block. The views are build outputs and are not committed. Only the table
of port budgets in mode func is kept in the repository, in the integration
notes.

For each mode and corner there is a late and an early Liberty view. Both
carry the block's own derates, and the early one carries the earliest
clock-to-output of each output, so your top can time setup and hold at the
block's ports from the views alone. The figures below are from release
1.5's runs r41 and r42 ("Runs r41 and r42: release 1.5, crossing arrivals
within 80 ps"), and the records of earlier releases are in "Runs" (their
views up to release 1.1 in "Hand-off views: builds and comparisons from r07
to r25").

Views
-----

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Made from
   * - ``dsctx.gds``
     - layout, with each SRAM as an empty cell of its name because the kit
       ships no SRAM layout
     - a copy of the flow's ``6_final.gds`` (``make gds``)
   * - ``dsctx.lef``
     - abstract, pins on their metal and each used layer blocked in full
     - ``write_abstract_lef -bloat_occupied_layers``
   * - ``dsctx.v``
     - final netlist with scan, without cells that have no signal pins
       (taps, fill)
     - ``write_verilog``
   * - ``dsctx_SS.spef``, ``dsctx_FF.spef``
     - parasitics at each corner
     - copies of the sign-off run's ``parasitics/SS.spef`` and ``FF.spef``
   * - ``dsctx_func.sdc``, ``dsctx_shift.sdc``
     - constraints of both modes
     - copies of ``constraints/func.sdc`` and ``constraints/shift.sdc``
   * - ``dsctx_MODE_CORNER.lib``
     - late timing view (library ``dsctx_MODE_CORNER``, cell ``dsctx``)
       for modes func and shift at SS and FF: setup and hold at the inputs,
       latest clock-to-output, with the block's derates
     - ``write_timing_model``, its clocked arcs replaced by the flat
       block's port timing, one OpenROAD session for each
   * - ``dsctx_MODE_CORNER_early.lib``
     - early timing view (library ``dsctx_MODE_CORNER_early``, cell
       ``dsctx``), the same with the earliest clock-to-output
     - the same session as the late view
   * - ``dsctx_ports_MODE_CORNER.tsv``
     - port timing of the flat block at 4 fF for each edge: setup and hold
       needed at each input, earliest and latest clock-to-output and the
       transition at each output
     - the flat side of ``make views-compare``
   * - ``doc/port_budgets_func.rst``
     - the port timing of mode func by bus, at SS and FF
     - ``make port-budgets``, from the func tables above

The netlist and the SPEF use the names of the sign-off export. Where any
name in the database holds a plain slash, that export turns every escaped
slash (``\/``, as in the tree builder's ``clknet_0_u_ahb\/gain_clk[1]``)
into a plain one. The views do the same, so that the sign-off SPEF
annotates every net.

The SDC files source ``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``, as
the block's own timing does.

Building the views
------------------

The views are those of release 1.5, run r41's final database. They need
that database, its GDS and a sign-off run on them. ``make signoff`` leaves
all three in the places that ``make views`` reads (``build/dsctx/results``
and ``build/signoff/dsctx``), so after it you run:

.. code-block:: sh

   make views
   make views-compare
   make port-budgets

Without ``make signoff``, run ``make gds`` and then ``signoff run
signoff/dsctx.toml --out build/signoff/dsctx`` first. Release 1.5's views
were built with the default ``SIGNOFF_RUN=build/signoff/dsctx``, the folder
of sign-off run r42 on r41's database.

``make views`` stops with a message when the database, the GDS or either
SPEF is missing, or when a SPEF is older than the database. It extracts no
parasitics of its own, so the views time the block exactly as sign-off
did. Every sign-off run empties its folder first, so build the views before
another run writes into the folder that ``SIGNOFF_RUN`` names. ``VIEWS_ODB``,
``VIEWS_GDS`` and ``SIGNOFF_RUN`` name other inputs, and ``VIEWS_MODES``
and ``VIEWS_CORNERS`` narrow the set.

For a database that is not routed yet, ``VIEWS_PARASITICS=placement-estimate``
estimates parasitics from placement. This test mode writes no GDS and no
SPEF, and each session prints ``TEST MODE``:

.. code-block:: sh

   make views VIEWS_ODB=build/dsctx/results/4_cts.odb VIEWS_PARASITICS=placement-estimate
   make views-compare VIEWS_ODB=build/dsctx/results/4_cts.odb VIEWS_PARASITICS=placement-estimate

How the timing views are written
--------------------------------

Each mode and corner is written in a session that loads that corner alone.
With both corners loaded, the fast views would take the slow
clock-to-output and hide hold misses at the top. A session stops when it
finds a net with a load but no parasitics.

The sessions read copies of the mode SDC without ``set_driving_cell``,
``set_load`` and the port delays (``build/views/work/MODE_views.sdc``).
``write_timing_model`` would otherwise count the clock port's driving cell
into every arc, which the top then adds again, and count the output load
twice in each clock-to-output, once in its delay and again from its load
table. The port delays do not change its output.

``write_timing_model`` writes the pins, buses, capacitances and arcs of the
cell, but only one clock-to-output for each output, the latest, and it sets
the SDC's derates aside. Each session therefore times the flat block's
ports itself, with the sign-off SPEF and the SDC's derates (5% on cells and
nets, 10% on the SRAMs' typical views), and replaces the abstract's clocked
arcs with what it measures:

.. list-table::
   :header-rows: 1

   * - Arc
     - Late view
     - Early view
   * - setup and hold at an input, for each data edge
     - the largest needed at any register
     - as the late view
   * - clock-to-output delay, for each output edge
     - the latest arrival at the pin
     - the earliest arrival at the pin
   * - clock-to-output transition, for each output edge
     - the largest transition at the pin
     - the smallest transition at the pin

Each root clock times every port from its rising edge with zero external
delay. Registers on clk_div2 and clk_div4 count with clk_core, whose edges
they take. The inputs are timed with 4 fF on every output, and the outputs
at each of the seven loads of the arc's table, so the tables also count
the wire from the last cell to the pin. The timer adds an output pin's own
capacitance in the view (its wire inside the block) to the load of its
arcs, so each table's index is the load outside the pin plus that
capacitance. The timer keeps a net's reduced parasitics until the SPEF is
read again, and would miss a load set after them, so the session reads the
SPEF again after each change of load. That takes most of its time.

Ports that the SDC bounds by ``set_max_delay`` alone (rst_core_n, and the
scan chain ends in func) have no clocked timing in the flat block. Their
arcs keep ``write_timing_model``'s figures, without derate. So do the
clock pins' ``min_clock_tree_path`` and ``max_clock_tree_path``, which the
timer reports as insertion delay but adds to no path.

The kit's ICG view passes no rising edge once SE or ENA is held at 1,
because the condition of a falling-only arc disables the default arc. In
mode shift every clock gate is held open, so the sessions read copies of
the register libraries without that condition, as the sign-off timer does.
Without them the shift views lose arcs of scan ports, and the comparison
below can't see the loss because its flat side reads the same libraries.

Each arc counts from the edge at the block's clock pin with the clock tree
inside it. The views hold no separate clock latency.

Reading the views at the top
----------------------------

Read each corner's late view as its library and its early view as its min
library (``read_liberty -min``). A top that reads the late view alone times
hold at the block's outputs from the latest clock-to-output, which on r41
is up to 337.11 ps later than the earliest (in_ready, falling edge, shift at
SS). The largest gap is at in_ready in every mode and corner, 332.02 ps in
func at SS, 198.65 ps in func and 202.10 ps in shift at FF, read from the
flat block's port tables that ``make views-compare`` wrote
(``dsctx_ports_MODE_CORNER.tsv`` in the views folder).

Both views already carry the block's derates. Your top's
``set_timing_derate`` reaches the block's clock-to-output arcs, which would
then count a second derate, but not its setup and hold arcs. You therefore
exempt the block's cell from your cell derate and keep it on your own cells
and wires. The commands are in the integration notes, section "Hand-off
views".

Checking the views
------------------

``make views-compare`` times the ports of the flat block and of the views,
each in its own session at one corner, and compares them. The flat session
reads the final netlist, the same SPEF and the view SDC, with its derates.
The views are wrapped in a top with the block's ports, the late view read
as the library and the early one as the min library, and the top is
derated by 5% with the block's cell exempt, as the integration notes say.
Both sides then get the same boundary: each root clock in turn times every
input and output from its rising edge with zero delay, and every output
has a 4 fF load (the SDC's ``set_load``). The figures, for each port, root
clock and edge, are:

.. list-table::
   :header-rows: 1

   * - Figure
     - At
     - Flat block
   * - setup
     - inputs
     - largest data arrival minus clock arrival plus setup time
   * - hold
     - inputs
     - largest clock arrival plus hold time minus data arrival
   * - latest
     - outputs
     - latest arrival after the clock edge
   * - earliest
     - outputs
     - earliest arrival after the clock edge
   * - latest transition
     - outputs
     - largest transition at the pin
   * - earliest transition
     - outputs
     - smallest transition at the pin

A figure that differs by more than 5 ps, or that only one side has, fails
the check. The tolerance is half the 10 ps hold margin that the flow
repairs to (``HOLD_SLACK_MARGIN``), so a block closed with that margin keeps
at least 5 ps at the top. The bounded ports above are listed as notes.

The views take their figures from the same kind of timing as the flat
side, so the check does not measure the block a second way. It shows that
a timer that reads the views as your top does gets the flat block's port
timing back: the early view as the min library, the load index, the
interpolation at 4 fF (between the table's 2.88 and 5.76 fF) and the
derate exemption.

The check prints the worst difference for each figure, the ten largest
failures of each kind and a ``PASS`` or ``FAIL`` line for each mode and
corner. It fails when it can't run. Its tables and logs are kept in
``build/views/work/compare``, and the flat tables are copied into the
views. ``COMPARE_VIEWS`` names another folder of Liberty views to check,
and ``COMPARE_DIR`` another folder for the tables.

Results on r41
--------------

``make views``, ``make views-compare`` and ``make port-budgets`` ran on
r41's final database with the parasitics of sign-off run r42 on it
(``SIGNOFF_RUN=build/signoff/dsctx``), at 4 threads beside other jobs, in
37 minutes together. Each line gives the view's figure minus the flat
block's, in ps, with the largest magnitude of each kind:

.. code-block:: text

   func  SS setup               worst difference   +0.00 ps at ahb_ready (hclk, fall)
   func  SS hold                worst difference   +0.00 ps at ahb_ready (hclk, fall)
   func  SS latest              worst difference   -0.12 ps at ahb_rdata[15] (hclk, fall)
   func  SS earliest            worst difference   -0.10 ps at ahb_rdata[15] (hclk, fall)
   func  SS latest_transition   worst difference   -0.46 ps at ahb_rdata[11] (hclk, fall)
   func  SS earliest_transition worst difference   -0.44 ps at ahb_rdata[11] (hclk, fall)
   PASS func SS, 1124 port figures within 5 ps
   func  FF setup               worst difference   +0.00 ps at ahb_ready (hclk, fall)
   func  FF hold                worst difference   +0.00 ps at ahb_ready (hclk, fall)
   func  FF latest              worst difference   +0.14 ps at ahb_rdata[2] (hclk, fall)
   func  FF earliest            worst difference   -0.12 ps at ahb_readyout (hclk, rise)
   func  FF latest_transition   worst difference   +0.29 ps at ahb_rdata[9] (hclk, fall)
   func  FF earliest_transition worst difference   +0.24 ps at ahb_rdata[2] (hclk, fall)
   PASS func FF, 1124 port figures within 5 ps
   shift SS setup               worst difference   +0.00 ps at ahb_ready (scan_clk, fall)
   shift SS hold                worst difference   +0.00 ps at ahb_ready (scan_clk, fall)
   shift SS latest              worst difference   -0.12 ps at ahb_rdata[15] (scan_clk, fall)
   shift SS earliest            worst difference   -0.10 ps at ahb_rdata[15] (scan_clk, fall)
   shift SS latest_transition   worst difference   -0.46 ps at ahb_rdata[11] (scan_clk, fall)
   shift SS earliest_transition worst difference   -0.44 ps at ahb_rdata[11] (scan_clk, fall)
   PASS shift SS, 1220 port figures within 5 ps
   shift FF setup               worst difference   +0.00 ps at ahb_ready (scan_clk, fall)
   shift FF hold                worst difference   +0.00 ps at ahb_ready (scan_clk, fall)
   shift FF latest              worst difference   +0.14 ps at ahb_rdata[2] (scan_clk, fall)
   shift FF earliest            worst difference   +0.13 ps at ahb_rdata[2] (scan_clk, fall)
   shift FF latest_transition   worst difference   +0.29 ps at ahb_rdata[9] (scan_clk, fall)
   shift FF earliest_transition worst difference   +0.24 ps at ahb_rdata[2] (scan_clk, fall)
   PASS shift FF, 1220 port figures within 5 ps

Every mode and corner passes. Every clock-to-output lies within 0.14 ps of
the flat block's, every output transition within 0.46 ps and every setup
and hold within 0.01 ps, against the check's 5 ps. The bounded ports
(rst_core_n in both modes, and the scan chain ends in func) appear as notes.

Limits
------

The setup and hold arcs are scalars and the clock-to-output tables have no
index of input transition, as ``write_timing_model`` writes them. Every
figure was timed with an ideal edge at the block's data and clock pins, so
a slow edge from your top is not counted inside the block.

The arcs of the bounded ports and the clock pins' insertion delays carry
no derate. Neither is part of a clocked path at the top.

The SRAMs have a typical timing view only, which serves at SS and FF. Every
arc whose paths pass through an SRAM is therefore an estimate.
