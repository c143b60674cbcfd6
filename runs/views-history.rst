Hand-off views: builds and comparisons from r07 to r25
======================================================

``make views`` and ``make views-compare`` ran on r07's tree database before
any routed database existed, and later on the final databases of r08, r16,
r19 and r20, on r22, release 1.0's rebuilt database, and on r25, release
1.1's database. Each build ran beside a run of the flow rather than as a run of
its own, so the builds are recorded here together. The views as released
are described in "Restharrow-DSCTX hand-off views".

Tree database of r07, test mode
-------------------------------

The targets first ran on a copy of r07's tree database (``4_cts.odb``) at
commit f0aa90d, at 2 threads, in the test mode (parasitics estimated from
placement). It showed three faults of the abstracts, and the view sessions
now work around the first two:

- ``write_timing_model`` added the output load twice, once in the
  clock-to-output delay and again from the load table, which put
  clock-to-output up to 12 ps late at SS. It also counted the clock port's
  driving cell into every arc. The sessions since read copies of the mode
  SDC without ``set_driving_cell`` and ``set_load``.
- Without the clock gate repair, the shift abstract at SS lost the setup
  and hold arcs of scan_in[1] to scan_in[7] and the clock-to-output of
  scan_out[0], [2], [4], [6] and [7]. The comparison can't see this, since
  the flat side reads the same libraries.
- An output's load table counts the driver alone, so scan_out[5] and
  scan_out[7] came out 10 ps early in shift. This was not fixed.

The earliest clock-to-output failed the check at every corner, by up to
124 ps at in_ready, as the table under "Figures by run" shows.

At 2 threads, ``make views`` took 8 minutes for both modes at both corners
in the test mode, and 5.3 minutes for func alone with the SPEF, whose
reading adds about half a minute a session. ``make views-compare`` took 10
minutes for the four runs in the test mode, nearly all of it on the flat
side (2 to 3 minutes a run, 4 with the SPEF).

SPEF path and a seeded fault, commit 70be64e
--------------------------------------------

The SPEF path was run once on the same database at commit 70be64e, with a
stand-in for the sign-off parasitics, written by ``estimate_parasitics
-placement -spef_file`` from the renamed block and given the sign-off
export's ``*DIVIDER |``. Every loaded net was annotated. A copy of that
SPEF without one loaded net (``_000_``) stopped the session with:

.. code-block:: text

   1 loaded nets have no parasitics

With the SDC's derates kept on the flat side, the same run found the
abstract's setup 18 to 51 ps and hold 18 to 24 ps smaller than the flat
block's, and its latest clock-to-output 21 to 31 ps earlier.

The check was seen to fail on a bad input. A copy of ``dsctx_func_SS.lib``
with the rise setup of in_valid raised from 170.38 to 190.38 ps gave the
line below, and 102 figures failed in place of 101:

.. code-block:: text

   setup in_valid clk_core: view 190.38 ps, flat 170.38 ps, +20.00 ps

r08: the earliest clock-to-output
---------------------------------

``make views-compare`` on r08's final database read the earliest
clock-to-output of in_ready 85.8 ps late in mode func at SS.
``write_timing_model`` writes one clock-to-output arc for each output, the
latest, so a top that reads the abstract for hold at the block's outputs
sees each output late by the block's spread between its shortest and
longest path to it. That hides a hold miss at the top.

Three remedies were weighed. An early model read as the ``-min`` library
needs ``write_timing_model`` to write the earliest arcs, which it does not.
Outputs driven straight from a register would change the RTL and the
floorplan for every output after the RTL freeze, to fix a view. The flat
block's earliest clock-to-output is measured already by the flat side of
``make views-compare``, at each corner alone with the sign-off parasitics.
The project took the third. ``make views-compare`` now copies its flat
tables into the views as ``dsctx_ports_MODE_CORNER.tsv``, ``make
port-budgets`` tabulates them by bus for the integration notes, and the
views_compare row stays listed with its figure.

Final databases of r16, r19 and r20
-----------------------------------

On r16's final database (built without the timing ECO) the targets ran with
the parasitics of r16's whole sign-off run, at 2 threads, at commit d64cc37.
The shift pair was included for the first time. ``make views`` took 12
minutes for both modes at both corners, and ``make views-compare`` 17.7
minutes for the four runs (5.7 to 6.1 minutes of flat side a run). Setup,
hold and the latest clock-to-output agreed within 4.3 ps in every mode and
corner.

On r19's final database with its sign-off parasitics, at 2 threads beside
the sign-off run, at commit 7b7b2b2, ``make views`` took 10.1 minutes and
``make views-compare`` 12.2 minutes.

The release run r20 (commit 6a80f32, release 1.0) has the same final database
figures as r19. The three targets ran in its clone on its final database
and sign-off parasitics, at 2 threads beside its sign-off run. ``make
views`` took 9.0 minutes and ``make views-compare`` 11.8 minutes. Every
figure of the comparison equals r19's, and ``make port-budgets`` wrote the
same table as on r19.

r22: an early view and the block's derates
-------------------------------------------

The release 1.0 abstracts left two gaps that a top could not close with
its own timer. ``write_timing_model`` writes one clock-to-output arc for
each output, from the latest arrival, so a top that reads the abstract for
hold sees every output late by the block's spread. It also sets the SDC's
derates aside, and a top's ``set_timing_derate`` reaches the
clock-to-output arcs but not the setup and hold arcs. The port budgets
covered the first gap outside the timer, and the second was open.

The views are now written in three steps in each corner's session.
``write_timing_model`` gives the cell's pins, buses, capacitances and
arcs. The session then times the flat block's ports with the sign-off SPEF
and the SDC's derates: setup and hold for each data edge, and the
clock-to-output and transition of each output edge at each of the seven
loads of the arc tables. It last rewrites every clocked arc, the latest
figures into the late view and the earliest into the early view
(``dsctx_MODE_CORNER_early.lib``). ``make views-compare`` reads the early
view as the min library, compares each edge, keeps the derates on the flat
side, and derates its top by 5% with the block's cell exempt.

Two traps of the timer showed up on the way. A load set on an output after
the SPEF has been read is missed until the SPEF is read again. With
in_ready's load moved from 4 to 92.16 fF without that, its earliest rise
read 567.70 ps in place of 576.30 ps, and a further move to 1.44 fF changed
nothing. The session therefore reads the SPEF after every change of load.
The timer also adds an output pin's capacitance in the view to the load of
its arcs: ahb_resp has 11.85 fF, its wire inside the block, so the release
1.0 comparison read its table at 15.85 fF for a 4 fF load. The rewritten
tables are indexed by the load outside the pin plus that capacitance.

The three steps ran at 4 threads beside the sign-off run on the same
database, on its parasitics, first at commit 9c27033 (the early view,
figures without derates) and then at 8e44673 (both views with the block's
derates), and the comparison again at 6420255, which adds the transitions.
Lines from the last runs:

.. code-block:: text

   views func SS: 3211 port figures to build/views/work/ports_func_SS.tsv in 239 s
   views func SS: wrote build/views/dsctx_func_SS.lib, 3144 figures from the flat block, 49 tables as the abstract gave them
   compare-views: func  SS earliest            worst difference   -0.10 ps at ahb_rdata[24] (hclk, fall)
   compare-views: PASS func SS, 1124 port figures within 5 ps
   compare-views: shift SS earliest            worst difference   -0.10 ps at out_data[49] (scan_clk, fall)
   compare-views: PASS shift SS, 1220 port figures within 5 ps
   views-compare: 0 of 4 mode and corner runs failed

The latest and earliest clock-to-output, as the worst difference in ps,
before (the release 1.0 scripts at commit efa987a, on the same database)
and after:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Latest, efa987a
     - Earliest, efa987a
     - Latest, 9c27033
     - Earliest, 9c27033
     - Latest, 8e44673
     - Earliest, 8e44673
   * - func, SS
     - -2.60 (ahb_resp)
     - +116.25 (in_ready)
     - -0.10 (out_data[49])
     - -0.10 (ahb_rdata[24])
     - -0.11 (ahb_rdata[24])
     - -0.10 (ahb_rdata[24])
   * - func, FF
     - -3.17 (ahb_resp)
     - +66.40 (in_ready)
     - +0.11 (ahb_rdata[18])
     - +0.12 (ahb_rdata[12])
     - +0.11 (ahb_rdata[18])
     - +0.12 (ahb_rdata[18])
   * - shift, SS
     - -2.59 (ahb_resp)
     - +117.07 (in_ready)
     - -0.11 (ahb_rdata[24])
     - -0.10 (ahb_resp)
     - -0.11 (out_data[49])
     - -0.10 (out_data[49])
   * - shift, FF
     - -3.18 (ahb_resp)
     - +66.74 (in_ready)
     - +0.11 (ahb_rdata[18])
     - +0.12 (ahb_rdata[12])
     - -0.11 (ahb_rdata[21])
     - +0.11 (ahb_rdata[12])

Before, 101 to 109 figures of each run failed, all earliest. After, none
fails, and setup and hold agree exactly. At efa987a each figure was the
worse of the two edges; since 9c27033 each edge is a figure of its own.
The release 1.0 abstracts, checked by the comparison of 8e44673 against
the flat block with its derates, were up to 47.65 ps optimistic in setup
(ahb_addr[2], shift at SS), 28.41 ps in hold (scan_in[5]) and 29.21 ps in
the latest clock-to-output (scan_out[6]), and every one of their figures
failed. Their transitions were up to 38.36 ps fast (ahb_rdata[15], FF).

``make views`` took 4.2 minutes at efa987a and 19.5 minutes at 8e44673,
where each session spends 3.6 to 4.3 minutes timing the ports, most of it
reading the SPEF eight times. ``make views-compare`` took 5.0 minutes at
efa987a, 6.2 minutes at 8e44673 and 7.5 minutes at 6420255.

The check was seen to fail on a bad input. A copy of the func SS early
view with in_ready's rise made 10 ps later at every load, made and checked
with:

.. code-block:: sh

   mkdir -p build/seeded
   cp build/views/dsctx_func_SS.lib build/seeded/
   awk '/pin\("in_ready"\)/ { port = 1 } port && /cell_rise/ { table = 1 }
     table && /values\(/ { match($0, /"[^"]*"/); n = split(substr($0, RSTART + 1, RLENGTH - 2), v, ","); s = "";
       for (i = 1; i <= n; i++) s = s (i > 1 ? "," : "") sprintf("%.5f", v[i] + 10);
       $0 = substr($0, 1, RSTART) s substr($0, RSTART + RLENGTH - 1); table = port = 0 } { print }' \
     build/views/dsctx_func_SS_early.lib > build/seeded/dsctx_func_SS_early.lib
   make views-compare VIEWS_MODES=func VIEWS_CORNERS=SS COMPARE_VIEWS=build/seeded COMPARE_DIR=build/seeded/compare

gave, at commit 6420255:

.. code-block:: text

   compare-views: func  SS earliest            worst difference   +9.99 ps at in_ready (clk_core, rise)
   compare-views: earliest in_ready clk_core rise: view 365.29 ps, flat 355.30 ps, +9.99 ps
   compare-views: FAIL func SS, 1 of 1124 port figures differ by more than 5 ps or are missing
   views-compare: 1 of 1 mode and corner runs failed

The test mode (``VIEWS_PARASITICS=placement-estimate``) ran once at
6420255 on the same final database, for func at SS alone. ``make views``
took 3.0 minutes and ``make views-compare`` 1.6 minutes, which passed with
1,124 figures within 0.39 ps.

Not checked on r22: the views take their figures from the same kind of
timing as the comparison's flat side, so the comparison shows that the
views read back as the flat block, not that the flat timing is right. The
views were read only by OpenSTA. Every figure was timed with ideal edges at
the block's pins, and the bounded ports and the clock pins' insertion
delays keep the abstract's figures without derate.

Figures by run
--------------

The differences are the abstract's or view's figure minus the flat
block's, in ps, with the largest magnitude of each kind. r07's rows are in
the test mode, and the row at commit 70be64e is the SPEF stand-in, for
which no count of failing figures was kept. The rows at 8e44673 compare
each edge against the flat block with its derates, and their latest and
earliest columns are those of 6420255, which also compares the
transitions.

.. list-table::
   :header-rows: 1

   * - Run
     - Mode, corner
     - Setup
     - Hold
     - Latest
     - Earliest
     - Figures over 5 ps
   * - r07, f0aa90d
     - func, SS
     - +0.00
     - +0.01
     - -3.29
     - +123.20
     - 101 of 360, all earliest
   * - r07, f0aa90d
     - func, FF
     - +0.00
     - +0.01
     - -4.87
     - +86.39
     - 101 of 360, all earliest
   * - r07, f0aa90d
     - shift, SS
     - -0.01
     - +0.00
     - -10.13
     - +124.05
     - 112 of 392, 3 latest
   * - r07, f0aa90d
     - shift, FF
     - +0.00
     - +0.00
     - -10.70
     - +86.76
     - 109 of 392, 3 latest
   * - r07, 70be64e
     - func, SS
     - +0.00
     - +0.00
     - -4.49
     - +122.95
     -
   * - r16, d64cc37
     - func, SS
     - +0.00
     - +0.00
     - -3.05
     - +116.81 (in_ready)
     - 101 of 360, all earliest
   * - r16, d64cc37
     - func, FF
     - +0.00
     - +0.00
     - -4.23
     - +73.85 (in_ready)
     - 100 of 360, all earliest
   * - r16, d64cc37
     - shift, SS
     - +0.00
     - -0.01
     - -3.06
     - +117.63 (in_ready)
     - 109 of 392, all earliest
   * - r16, d64cc37
     - shift, FF
     - +0.00
     - +0.00
     - -4.22
     - +74.19 (in_ready)
     - 108 of 392, all earliest
   * - r19, 7b7b2b2, r20, 6a80f32, and r22, efa987a
     - func, SS
     - +0.00
     - +0.00
     - -2.60
     - +116.25 (in_ready)
     - 101 of 360, all earliest
   * - r19, 7b7b2b2, r20, 6a80f32, and r22, efa987a
     - func, FF
     - +0.00
     - +0.00
     - -3.17
     - +66.40 (in_ready)
     - 101 of 360, all earliest
   * - r19, 7b7b2b2, r20, 6a80f32, and r22, efa987a
     - shift, SS
     - +0.00
     - +0.00
     - -2.59
     - +117.07 (in_ready)
     - 109 of 392, all earliest
   * - r19, 7b7b2b2, r20, 6a80f32, and r22, efa987a
     - shift, FF
     - +0.00
     - +0.00
     - -3.18
     - +66.74 (in_ready)
     - 109 of 392, all earliest
   * - r22, 8e44673
     - func, SS
     - 0.00
     - 0.00
     - -0.11
     - -0.10
     - 0 of 1,124
   * - r22, 8e44673
     - func, FF
     - 0.00
     - 0.00
     - +0.11
     - +0.12
     - 0 of 1,124
   * - r22, 8e44673
     - shift, SS
     - 0.00
     - 0.00
     - -0.11
     - -0.10
     - 0 of 1,220
   * - r22, 8e44673
     - shift, FF
     - 0.00
     - 0.00
     - -0.11
     - +0.11
     - 0 of 1,220

Not resolved or not checked
---------------------------

``make views-compare`` failed on every database up to r20, each time on
the earliest clock-to-output. On r22 at commit 8e44673 it passes in every
mode and corner, and its row is closed. Of r08's comparison only the
figure at in_ready is kept. The loss of shift arcs without the clock gate
repair is outside what the comparison can see.

Release 1.1, r25's database
---------------------------

``make views`` and ``make views-compare`` ran on ECO 1's final database of
run r25 with the parasitics of its sign-off run. Each line gives the view's
figure minus the flat block's, in ps, with the largest magnitude of each
kind:

.. code-block:: text

   func  SS setup               worst difference   +0.00 ps at ahb_ready (hclk, fall)
   func  SS hold                worst difference   +0.00 ps at ahb_ready (hclk, fall)
   func  SS latest              worst difference   -0.10 ps at out_data[49] (clk_core, fall)
   func  SS earliest            worst difference   -0.09 ps at out_data[49] (clk_core, fall)
   func  SS latest_transition   worst difference   +0.39 ps at ahb_rdata[14] (hclk, fall)
   func  SS earliest_transition worst difference   +0.39 ps at ahb_rdata[14] (hclk, fall)
   PASS func SS, 1124 port figures within 5 ps
   func  FF setup               worst difference   +0.00 ps at ahb_ready (hclk, fall)
   func  FF hold                worst difference   +0.00 ps at ahb_ready (hclk, fall)
   func  FF latest              worst difference   -0.11 ps at ahb_rdata[21] (hclk, fall)
   func  FF earliest            worst difference   -0.09 ps at ahb_rdata[23] (hclk, fall)
   func  FF latest_transition   worst difference   +0.22 ps at ahb_rdata[12] (hclk, fall)
   func  FF earliest_transition worst difference   +0.22 ps at ahb_rdata[14] (hclk, rise)
   PASS func FF, 1124 port figures within 5 ps
   shift SS setup               worst difference   +0.00 ps at ahb_ready (scan_clk, fall)
   shift SS hold                worst difference   +0.00 ps at ahb_ready (scan_clk, fall)
   shift SS latest              worst difference   -0.11 ps at out_data[49] (scan_clk, fall)
   shift SS earliest            worst difference   -0.09 ps at out_data[49] (scan_clk, fall)
   shift SS latest_transition   worst difference   +0.39 ps at ahb_rdata[14] (scan_clk, fall)
   shift SS earliest_transition worst difference   +0.39 ps at ahb_rdata[14] (scan_clk, fall)
   PASS shift SS, 1220 port figures within 5 ps
   shift FF setup               worst difference   +0.00 ps at ahb_ready (scan_clk, fall)
   shift FF hold                worst difference   +0.00 ps at ahb_ready (scan_clk, fall)
   shift FF latest              worst difference   -0.11 ps at ahb_rdata[21] (scan_clk, fall)
   shift FF earliest            worst difference   -0.09 ps at ahb_rdata[23] (scan_clk, fall)
   shift FF latest_transition   worst difference   +0.22 ps at ahb_rdata[12] (scan_clk, fall)
   shift FF earliest_transition worst difference   +0.22 ps at ahb_rdata[14] (scan_clk, rise)
   PASS shift FF, 1220 port figures within 5 ps

Release 1.2 replaced these views; its results are in "Restharrow-DSCTX
hand-off views", section "Results on r28, release 1.2".
