Restharrow-DSCTX hand-off views
===============================

The chip places 44 copies of ``dsctx`` and sees each of them through its
hand-off views rather than its layout. Release 1.0 hands off the views of
the release run r20 (commit 6a80f32, tag v1.0), built from its final
database and the parasitics of its sign-off run. ``make views`` writes the
views into ``build/views``, and ``make views-compare`` checks the timing
abstracts against the flat block. The views are build outputs and are not
committed. Only the table of port budgets in mode func is kept in the
repository, in the integration notes.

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
     - Liberty timing abstract (library ``dsctx_MODE_CORNER``, cell
       ``dsctx``) for modes func and shift at SS and FF
     - ``write_timing_model``, one OpenROAD session for each
   * - ``dsctx_ports_MODE_CORNER.tsv``
     - port budgets of the flat block: setup and hold needed at each input,
       earliest and latest clock-to-output at each output
     - the flat side of ``make views-compare``
   * - ``doc/port_budgets_func.rst``
     - the port budgets of mode func by bus, at SS and FF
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

The views need the routed database, its GDS and a sign-off run on them.
``make signoff`` leaves all three in the places that ``make views`` reads,
so after it you run:

.. code-block:: sh

   make views
   make views-compare
   make port-budgets

Without ``make signoff``, run ``make gds`` and then ``signoff run
signoff/dsctx.toml --out build/signoff/dsctx`` first.

``make views`` stops with a message when the database, the GDS or either
SPEF is missing, or when a SPEF is older than the database. It extracts no
parasitics of its own, so the abstracts time the block exactly as sign-off
did. Every sign-off run empties its folder first, so build the views before
another run writes into ``build/signoff/dsctx``. ``VIEWS_ODB``,
``VIEWS_GDS`` and ``SIGNOFF_RUN`` name other inputs, and ``VIEWS_MODES``
and ``VIEWS_CORNERS`` narrow the set.

For a database that is not routed yet, ``VIEWS_PARASITICS=placement-estimate``
estimates parasitics from placement. This test mode writes no GDS and no
SPEF, and each session prints ``TEST MODE``:

.. code-block:: sh

   make views VIEWS_ODB=build/dsctx/results/4_cts.odb VIEWS_PARASITICS=placement-estimate
   make views-compare VIEWS_ODB=build/dsctx/results/4_cts.odb VIEWS_PARASITICS=placement-estimate

How the abstracts are written
-----------------------------

Each abstract is written in a session that loads a single corner. With both
corners loaded, the fast abstract would take the slow clock-to-output and
hide hold misses at the top. A session stops when it finds a net with a
load but no parasitics.

The sessions read copies of the mode SDC without ``set_driving_cell`` and
``set_load`` (``build/views/work/MODE_views.sdc``). ``write_timing_model``
would otherwise count the clock port's driving cell into every arc, which
the top then adds again, and count the output load twice in each
clock-to-output, once in its delay and again from its load table.

The kit's ICG view passes no rising edge once SE or ENA is held at 1,
because the condition of a falling-only arc disables the default arc. In
mode shift every clock gate is held open, so the sessions read copies of
the register libraries without that condition, as the sign-off timer does.
Without them the shift abstract loses arcs of scan ports, and the
comparison below can't see the loss because its flat side reads the same
libraries.

Each arc counts from the edge at the block's clock pin with the clock tree
inside it. The abstracts hold no separate clock latency.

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
fails the check. The tolerance is half the 10 ps hold margin that the flow
repairs to (``HOLD_SLACK_MARGIN``), so a block closed with that margin keeps
at least 5 ps at the top. Ports that the SDC bounds by ``set_max_delay``
alone (rst_core_n, and the scan chain ends in func) have no clocked timing
in the flat block, and the abstract turns the bound into an ordinary arc.
The check lists those arcs as notes.

The check prints the worst difference for each figure, the ten largest
failures of each kind and a ``PASS`` or ``FAIL`` line for each mode and
corner. It fails when it can't run. The port tables are kept in
``build/views/work/compare``, and the flat ones are copied into the views.

Results on the release run
--------------------------

``make views``, ``make views-compare`` and ``make port-budgets`` ran in the
clone of run r20 at commit 6a80f32, on its final database and sign-off
parasitics, at 2 threads beside its sign-off run. ``make views`` took 9.0
minutes and ``make views-compare`` 11.8 minutes. The differences are the
abstract's figure minus the flat block's, in ps, with the largest magnitude
of each kind:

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

Setup, hold and the latest clock-to-output agree within 3.2 ps in every
mode and corner. Only the earliest clock-to-output differs, for the reason
given under "Limits", so ``make views-compare`` ends failed. That failure
stands as the project row views_compare among the pending sign-off rows. The
port budgets of r20 equal those of r19, whose flow inputs were the same.

The builds on earlier databases, from r07's tree database to r19, are
recorded in the run record "Hand-off views: builds and comparisons from r07
to r20".

Limits
------

``write_timing_model`` writes one clock-to-output arc for each output, from
the latest arrival. A top that reads the abstract takes that value as the
earliest arrival as well, so each output looks late by the block's spread
between its shortest and longest path to it, up to 117.07 ps at in_ready on
r20. Hold at a register that a block output feeds then looks better than it
is. Hold at the top can't be timed from the abstracts for this reason. You
time it from the port budgets instead, with the flat block's earliest
clock-to-output at each corner (``dsctx_ports_MODE_CORNER.tsv``, or by bus
in the integration notes, section "Hand-off views").

The port budgets were chosen over the other remedies. An early model read
as the ``-min`` library needs ``write_timing_model`` to write the earliest
arcs, which it does not. Outputs driven straight from a register would
change the RTL and the floorplan after the RTL freeze to fix a view. The
flat block's earliest figures are measured anyway, by the flat side of the
comparison at each corner alone with the sign-off parasitics.

The abstracts carry no derate, because ``write_timing_model`` sets the
SDC's derates aside. This includes the 10% that the constraints put on the
SRAMs' typical-only views. Your top's own 5% derate on the block's cells
reaches the clock-to-output arcs but not the setup and hold arcs. The gap
was measured once, on run r07's tree database at commit 70be64e with a
placement-estimated stand-in for the sign-off SPEF. Against the flat block
with the SDC's derates, the abstract's setup was 18 to 51 ps and its hold
18 to 24 ps smaller, and its latest clock-to-output 21 to 31 ps earlier,
all of which is optimistic at the top. It has not been measured on r20.

An output's load table counts the driver alone, so the resistance of the
wire from the last buffer to the pin is missed. On r20 the abstract's
latest clock-to-output is at most 3.18 ps earlier than the flat block's
(mode shift, FF).

The SRAMs have a typical timing view only, which serves at SS and FF. Every
arc whose paths pass through an SRAM is therefore an estimate.
