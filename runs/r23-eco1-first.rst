Run r23: ECO 1, first run on release 1.0's routed database
=========================================================

ECO 1 (written flags on the shadow profiles, ``eco/rtl.patch``) was applied
by ``make eco1`` to r22's final database, the rebuilt release 1.0. The patch
was synthesized alone with release 1.0's settings (1.6 min), and
``eco/cones.py`` copied the cones of the 56 registers that it adds or
changes: the 48 written flags and the 8 response registers of the AHB
bank that read the new error term. The script left every old cell where it
was. Commits: 91136d7 for the first try, 4eb5f2f for the run below.

.. code-block:: text

   eco1: 500 gates and 56 registers in the cones
   eco1: 48 registers created
   eco1: 30 cells of the old cones removed
   eco1: 48 flops spliced in front of u_ahb/ahb_rdata\[31\]$_SDFFE_PN0P_
   [INFO RSZ-0046] Found 56 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 13 hold buffers.
   eco1: 561 cells added, 0 moved or resized, wires of 77 nets cleared

Routing
-------

The first try cleared only the 77 touched nets and called the detailed
router on the routed block. The router still ran pin access for every
instance, took all 413,254 vertical and 288,629 horizontal guides through
track assignment, and reported 725,481 violations at 30% of its first
pass, against 2,523 at that point in the flow's own route. That run was
also stopped by the kernel at 34 GB while a sign-off run shared the
machine, and a second try was stopped by hand at 50% of the first pass.
The old wires are evidently not taken as routed. Design review B12 saw the
same cold start in the timing ECO.

The run below clears every signal and clock wire after the incremental
global route and routes the block again from its guides, as the flow's
route stage does. It converged like the flow's route (14,986 violations
after the first pass, 1,209 after the second, 0 at the end).

.. list-table::
   :header-rows: 1

   * - Step
     - Time (s)
   * - extraction of release 1.0
     - 102
   * - netlist edit, sweep, placement, scan splice
     - 4
   * - hold repair on the new paths
     - 12
   * - legalization
     - 3
   * - detailed route (12 threads)
     - 3,210
   * - fill, final report, GDS (``make eco1`` final step)
     - 193
   * - total
     - 3,603

Sign-off
--------

``signoff run signoff/dsctx_eco1.toml`` was stopped after its first 18
checks to start the next run; what it had judged:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 86 s
   PASS  equiv        6 of 6 items passed, 166 s
   PASS  crossings    8 of 8 items passed, 195 s
   PASS  slack        42 of 42 items passed, 226 s
   FAIL  electrical   6 of 13 items passed, 223 s
           fail slew/func/SS: 67 pins over; worst u_ahb/profile_written[17]$_SDFFE_PN0P_/SE 0.6022 ns (at most 0.32)
   FAIL  frozen       6 of 7 items passed, 231 s
           fail placement: 30 changes: u_ahb._5383_ (removed), ... and 25 more
   FAIL  lvs          6 of 7 items passed, 301 s
           fail gds/wires: 3 wires, vias or pins of the database are missing from the GDS:
           on M2 at 118.554 35.217 um, on M2 at 128.814 67.617 um, on M2 at 60.996 78.417 um

.. list-table::
   :header-rows: 1

   * - Figure
     - r22 (release 1.0)
     - r23 (ECO 1)
   * - setup, func SS / TT / FF (ps)
     - +38.9 / +186.1 / +264.8
     - +34.2 / +186.7 / +264.6
   * - hold, func SS / TT / FF (ps)
     - +29.5 / +20.7 / +10.2
     - +30.4 / +20.2 / +9.2
   * - hold, shift FF (ps)
     - +6.5
     - +6.7
   * - cells placed
     - 102,124
     - 102,655
   * - cell area (um2)
     - 12,636
     - 12,696
   * - cells added / removed / moved / resized
     - 
     - 561 / 30 / 0 / 0
   * - nets rerouted
     - 
     - 82,167

The equivalence check proves the ECO's final netlist equal to the patched
copy's synthesized netlist, and the bench's eleven runs pass on the
patched RTL.

Causes and fixes
----------------

- Slew: every new flop took the clock and scan enable nets of its nearest
  neighbour, and the 48 flops lie close together, so one scan enable net
  took most of them. The next run gives each group of eight new flops a
  leaf buffer beside its nearest neighbour's, on the same parent net, and
  lets each scan enable net take at most two new flops (commit 96b6da7).
- Frozen placement: the 30 gates swept from the response registers' old
  cones count as removed start cells. They are listed under
  ``frozen.except`` with their reason, together with the new leaf buffers.
- LVS wires: at each of the three points the router left a 3 nm M2
  segment with no extension (DEF ``VIA23 ( 118560 * ) ( 118557 * 0 )`` on
  u_ifft/_00505_), which the GDS does not carry. Release 1.0's route had
  none. Not fixed in the next run; it will show whether the router leaves
  such segments again.
- Not judged before the stop: gatesim, coverage of the final netlist's
  runs, rtl, power, ir, drc, clocks, goals, record.
