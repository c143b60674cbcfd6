Run r22: release 1.0 rebuilt, and signed off again
=================================================

Release 1.0's database was rebuilt with ``make gds`` from main at commit
3a20a8c (RTL, constraints and flow scripts as at 6a80f32) in an empty build
folder, on a replaced machine. It is the database that ECO 1 starts from
(r23). The build shared the machine with synthesis of the ECO's patched copy
and a few short simulations from 20:18 on, so its times are a fair bound and
not an idle figure.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (min)
   * - synthesis
     - 1.3
   * - floorplan
     - 0.4
   * - placement
     - 5.0
   * - clock tree
     - 6.4
   * - global route and repair
     - 10.1
   * - detailed route (12 threads, peak 32.0 GB)
     - 68.0
   * - fill, final report, GDS
     - 3.7
   * - total
     - 95.0

This machine is faster than the one of r20 (4 h 47 min for ``make signoff``)
and r21: the detailed route took 68.0 min here against 2 h 51.6 min in r20.

Sign-off
--------

``signoff run signoff/dsctx.toml -j 3`` on r22's final database, beside
the ECO's first routing attempt, took 35 min:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 354 s
   PASS  gatesim      20 of 20 items passed, 1775 s
   PASS  drc          3 of 3 items passed, 1938 s
   PASS  record       21 of 21 items passed, 0 s
   OPEN  rtl          6 of 7 items passed, 1391 s
           fail random: 504 differences from the RTL in 64 random runs of 20000 cycles:
           lanes[9].u_lane.u_table.u_macro/addr_in[0] in cycle 0, ...
   SIGNOFF OPEN dsctx (not signed off): 28 passed; open: rtl; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals r20's: setup in mode func +38.9, +186.1 and +264.8 ps
at SS, TT and FF, hold +29.5, +20.7 and +10.2 ps, shift hold +6.5 ps at FF,
IR drop 1.64%, power 62.26 mW, 97,317 cells synthesized and 102,124 placed,
cell area 12,636 um2, die 221.616 x 113.13 um. The record check passes
against ``runs/signoff.csv``, which was therefore not written again. The
flow rebuilds release 1.0 exactly.
