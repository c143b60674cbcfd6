Restharrow-DSCTX hand-off views
===============================

The chip is assembled from 44 copies of ``dsctx``, so the top sees the block
through its views rather than its layout. ``make views`` writes them into
``build/views`` from the final database, and ``make views-compare`` checks
the timing abstracts against the flat block. Neither output is committed.

Views
-----

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Made from
   * - ``dsctx.gds``
     - layout
     - a copy of the flow's ``6_final.gds`` (``make gds``)
   * - ``dsctx.lef``
     - abstract, pins on their metal and each used layer blocked in full
     - ``write_abstract_lef -bloat_occupied_layers``
   * - ``dsctx.v``
     - final netlist with scan, without cells that have no signal pins (taps, fill)
     - ``write_verilog``
   * - ``dsctx_SS.spef``, ``dsctx_FF.spef``
     - parasitics at each corner
     - copies of the sign-off run's ``parasitics/SS.spef`` and ``FF.spef``
   * - ``dsctx_func.sdc``, ``dsctx_shift.sdc``
     - constraints of both modes
     - copies of ``constraints/func.sdc`` and ``constraints/shift.sdc``
   * - ``dsctx_MODE_CORNER.lib``
     - timing abstract (cell ``dsctx``) for each mode at SS and FF
     - ``write_timing_model``, one session for each

The netlist and the SPEF use the sign-off export's names. Where any name in
the database holds a plain slash, that export turns every escaped slash
(``\/``, as in the tree builder's ``clknet_0_u_ahb\/gain_clk[1]``) into a plain
one, and the views do the same, so that the sign-off SPEF annotates every
net. A session that finds a loaded net without parasitics stops.

The SDC files source ``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``, as
the block's own timing does.

Building the views
------------------

The views need the routed database, its GDS and a sign-off run on them:

.. code-block:: sh

   make gds
   signoff run signoff/dsctx.toml --out build/signoff/dsctx
   make views NUM_CORES=8
   make views-compare NUM_CORES=8

``make views`` stops with a message when the database, the GDS or either
SPEF is missing, or when a SPEF is older than the database. Every sign-off
run empties its folder first, so build the views before another run writes
into ``build/signoff/dsctx``. It never
extracts parasitics of its own, so the abstracts always time the block as
sign-off did. ``VIEWS_ODB``, ``VIEWS_GDS`` and ``SIGNOFF_RUN`` name other
inputs, and ``VIEWS_MODES`` and ``VIEWS_CORNERS`` narrow the set.

For a database that is not routed yet, ``VIEWS_PARASITICS=placement-estimate``
estimates parasitics from placement. This test mode writes no GDS and no
SPEF, and each session prints ``TEST MODE``:

.. code-block:: sh

   make views VIEWS_ODB=build/dsctx/results/4_cts.odb VIEWS_PARASITICS=placement-estimate
   make views-compare VIEWS_ODB=build/dsctx/results/4_cts.odb VIEWS_PARASITICS=placement-estimate

How the abstracts are written
-----------------------------

Each abstract is written in an OpenROAD session that loads a single corner.
With both corners loaded, the fast abstract takes the slow clock-to-output,
which hides hold misses at the top. The SRAMs have a typical view only,
which serves at SS and FF, so any arc whose paths pass through an SRAM is
an estimate.

The sessions read copies of the mode SDC without ``set_driving_cell`` and
``set_load`` (``build/views/work/MODE_views.sdc``). ``write_timing_model``
counts the clock port's driving cell into every arc, so each arc would
carry the driver's delay once more at the top. It also adds the output load
twice, once in the clock-to-output delay and again from the load table,
which put clock-to-output up to 12 ps late at SS on the tree database.

The kit's ICG view passes no rising edge once SE or ENA is held at 1,
because the condition of a falling-only arc disables the default arc. In
shift every clock gate is held open, so the sessions read copies of the
register libraries without that condition, as the sign-off timer does.

``write_timing_model`` sets the SDC's derates aside. The abstracts carry no
derate, and the top applies its own.

Checking the abstracts
----------------------

``make views-compare`` times the ports of the flat block and of the
abstract, each in its own session at one corner, and compares them. The
flat session reads the final netlist, the same SPEF and the view SDC
without port delays. The abstract is wrapped in a top with the block's
ports. Both sides then get the same boundary: each root clock in turn
times every input and output from its rising edge with zero delay, every
output has a 4 fF load (the SDC's ``set_load``), and no derate applies.
The figures, for each port and root clock, are:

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

Registers on clk_div2 and clk_div4 count with clk_core, whose edges they
take. A figure that differs by more than 5 ps, or that only one side has,
fails the check. The tolerance is half the hold margin that the flow
repairs to (``HOLD_SLACK_MARGIN``, 10 ps), so a block closed with that
margin keeps at least 5 ps at the top. Ports that the SDC bounds by
``set_max_delay`` alone (rst_core_n and the scan chain ends in func) have
no clocked timing in the flat block, and the abstract turns the bound
into an ordinary arc. The check lists those arcs as notes.

The check prints the worst difference for each figure, the ten largest
failures of each kind and a ``PASS`` or ``FAIL`` line for each mode and
corner, and fails when it can't run. The port tables are in
``build/views/work/compare``.

Known limits
------------

``write_timing_model`` writes a single clock-to-output for each output, from
the latest arrival, and the top reads the earliest arrival at that output
as the same value. Hold at a register that an output feeds then looks
better than it is. The check fails on this at every corner, by up to 124
ps at in_ready on the tree database (see below). Until the top reads an
early view of the block or times hold flat, it needs that much hold margin
at those receivers.

The abstracts carry no derate. The top's own 5% derate on the block's cells
reaches the clock-to-output arcs but not the setup and hold arcs, and
against the flat block with the SDC's derates the abstract's setup and hold
are 18 to 51 ps optimistic at SS (see below).

An output's load table counts the driver alone, so the resistance of the
wire from the last buffer to the pin is missed. scan_out[5] and
scan_out[7] came out 10 ps early in shift.

Results on the tree database
----------------------------

No routed database exists yet, so the target was run on a copy of r07's
tree database (``4_cts.odb``) at commit f0aa90d, with 2 threads, in the test
mode. The differences are the abstract's figure minus the flat block's, in
ps, with the largest magnitude of each kind:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
     - Latest
     - Earliest
     - Figures over 5 ps
   * - func, SS
     - +0.00
     - +0.01
     - -3.29
     - +123.20
     - 101 of 360, all earliest
   * - func, FF
     - +0.00
     - +0.01
     - -4.87
     - +86.39
     - 101 of 360, all earliest
   * - shift, SS
     - -0.01
     - +0.00
     - -10.13
     - +124.05
     - 112 of 392, 3 latest
   * - shift, FF
     - +0.00
     - +0.00
     - -10.70
     - +86.76
     - 109 of 392, 3 latest

The SPEF path was run once on the same database at commit 70be64e, with a
stand-in for the sign-off parasitics, written by ``estimate_parasitics -placement
-spef_file`` from the renamed block and given the sign-off export's
``*DIVIDER |``. Every loaded net was annotated, and mode func at SS gave
+0.00, +0.00, -4.49 and +122.95 ps. A copy of that SPEF without one loaded
net (``_000_``) stopped the session with ``1 loaded nets have no parasitics``.
With the SDC's derates kept on the flat side, the same run found the
abstract's setup 18 to 51 ps and hold 18 to 24 ps smaller than the flat
block's, and its latest clock-to-output 21 to 31 ps earlier.

The check was seen to fail on a bad input at commit 70be64e. A copy of ``dsctx_func_SS.lib``
with the rise setup of in_valid raised from 170.38 to 190.38 ps gave
``setup in_valid clk_core: view 190.38 ps, flat 170.38 ps, +20.00 ps``, and
102 figures failed in place of 101.

Without the clock gate repair, the shift abstract at SS lost the setup and
hold arcs of scan_in[1] to scan_in[7] and the clock-to-output of scan_out[0],
[2], [4], [6] and [7]. The comparison can't see this, since the flat side
reads the same libraries.

At 2 threads, ``make views`` took 8 minutes for both modes at both corners
in the test mode, and 5.3 minutes for func alone with the SPEF, whose
reading adds about half a minute a session. ``make views-compare`` took 10
minutes for the four runs in the test mode, nearly all of it on the flat
side (2 to 3 minutes a run, 4 with the SPEF).

Earliest clock-to-output
------------------------

write_timing_model writes one clock-to-output arc for each output, the
latest. A top that reads the abstract for hold at the block's outputs then
sees each output late by the block's spread between its shortest and
longest path to that output (85.8 ps at in_ready in mode func at SS on
r08), which hides a hold miss at the top. Of the three remedies, the
project takes the flat block's figures as budgets:

- an early model, written and read as the -min library, needs
  write_timing_model to write the earliest arcs, which it does not;
- ports driven straight from a register would change the RTL and the
  floorplan for every output, after the RTL freeze, to fix a view;
- the flat block's earliest clock-to-output is measured already, by the
  flat side of ``make views-compare``, at each corner alone with the
  sign-off parasitics.

``make views-compare`` copies those flat tables into the views as
``dsctx_ports_MODE_CORNER.tsv``, and ``make port-budgets`` writes their
earliest and latest clock-to-output and the inputs' setup and hold by bus
as ``doc/port_budgets_func.rst`` for the integration notes. A top uses the
earliest figure, not the abstract's arc, for hold at the block's outputs.
The views-compare row stays listed with its figure, since the abstracts
still differ from the flat block by that spread.

Results on run r16's final database
-----------------------------------

``make views`` and ``make views-compare`` ran on run r16's final database
(built without the timing ECO) with the parasitics of r16's whole sign-off
run, at 2 threads, at commit d64cc37. ``make views`` took 12 minutes for
both modes at both corners, and ``make views-compare`` 17.7 minutes for the
four runs, the shift pair included for the first time (5.7 to 6.1 minutes
of flat side a run). The differences are the abstract's figure minus the
flat block's, in ps:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
     - Latest
     - Earliest
     - Figures over 5 ps
   * - func, SS
     - +0.00
     - +0.00
     - -3.05
     - +116.81 (in_ready)
     - 101 of 360, all earliest
   * - func, FF
     - +0.00
     - +0.00
     - -4.23
     - +73.85 (in_ready)
     - 100 of 360, all earliest
   * - shift, SS
     - +0.00
     - -0.01
     - -3.06
     - +117.63 (in_ready)
     - 109 of 392, all earliest
   * - shift, FF
     - +0.00
     - +0.00
     - -4.22
     - +74.19 (in_ready)
     - 108 of 392, all earliest

Setup, hold and the latest clock-to-output agree within 4.3 ps in every
mode and corner; only the earliest clock-to-output differs, as above.

Results on run r19's final database
-----------------------------------

The same targets ran on run r19's final database with its sign-off
parasitics, at 2 threads beside the sign-off run, at commit 7b7b2b2:
``make views`` took 10.1 minutes and ``make views-compare`` 12.2 minutes.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
     - Latest
     - Earliest
     - Figures over 5 ps
   * - func, SS
     - +0.00
     - +0.00
     - -2.60
     - +116.25 (in_ready)
     - 101 of 360, all earliest
   * - func, FF
     - +0.00
     - +0.00
     - -3.17
     - +66.40 (in_ready)
     - 101 of 360, all earliest
   * - shift, SS
     - +0.00
     - +0.00
     - -2.59
     - +117.07 (in_ready)
     - 109 of 392, all earliest
   * - shift, FF
     - +0.00
     - +0.00
     - -3.18
     - +66.74 (in_ready)
     - 109 of 392, all earliest

Results on run r20's final database (release)
---------------------------------------------

The release run r20 (commit 6a80f32, tag v1.0) has the same final database
figures as r19. ``make views``, ``make views-compare`` and ``make
port-budgets`` ran in its clone on its final database and sign-off
parasitics, at 2 threads beside its sign-off run: ``make views`` took 9.0
minutes and ``make views-compare`` 11.8 minutes. Every figure of the
comparison equals r19's table above: setup and hold +0.00 ps, latest
clock-to-output -2.60 (func SS), -3.17 (func FF), -2.59 (shift SS) and
-3.18 ps (shift FF), earliest +116.25, +66.40, +117.07 and +66.74 ps (all
at in_ready), with 101 of 360 (func) and 109 of 392 (shift) port figures
over 5 ps, all of them earliest figures. ``make views-compare`` therefore
ends failed, as its project row in ``signoff/pending`` records.

``doc/port_budgets_func.rst`` (generated by ``make port-budgets``) holds
r20's flat figures for mode func by bus and corner, the same as r19's.
