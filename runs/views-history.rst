Hand-off views: builds and comparisons from r07 to r20
======================================================

``make views`` and ``make views-compare`` ran on r07's tree database before
any routed database existed, and later on the final databases of r08, r16,
r19 and r20. Each build ran beside a run of the flow rather than as a run of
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

The release run r20 (commit 6a80f32, tag v1.0) has the same final database
figures as r19. The three targets ran in its clone on its final database
and sign-off parasitics, at 2 threads beside its sign-off run. ``make
views`` took 9.0 minutes and ``make views-compare`` 11.8 minutes. Every
figure of the comparison equals r19's, and ``make port-budgets`` wrote the
same table as on r19.

Figures by run
--------------

The differences are the abstract's figure minus the flat block's, in ps,
with the largest magnitude of each kind. r07's rows are in the test mode,
and the row at commit 70be64e is the SPEF stand-in, for which no count of
failing figures was kept.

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
   * - r19, 7b7b2b2, and r20, 6a80f32
     - func, SS
     - +0.00
     - +0.00
     - -2.60
     - +116.25 (in_ready)
     - 101 of 360, all earliest
   * - r19, 7b7b2b2, and r20, 6a80f32
     - func, FF
     - +0.00
     - +0.00
     - -3.17
     - +66.40 (in_ready)
     - 101 of 360, all earliest
   * - r19, 7b7b2b2, and r20, 6a80f32
     - shift, SS
     - +0.00
     - +0.00
     - -2.59
     - +117.07 (in_ready)
     - 109 of 392, all earliest
   * - r19, 7b7b2b2, and r20, 6a80f32
     - shift, FF
     - +0.00
     - +0.00
     - -3.18
     - +66.74 (in_ready)
     - 109 of 392, all earliest

Not resolved or not checked
---------------------------

``make views-compare`` has failed on every database, each time on the
earliest clock-to-output, so its row stays open. The derate gap was
measured only with the stand-in SPEF at commit 70be64e, not on a final
database. Of r08's comparison only the figure at in_ready is kept. The
loss of shift arcs without the clock gate repair is outside what the
comparison can see.
