r22 and ECO 1: the four-state runs on the final netlists
=========================================================

The four-state check was run on gate netlists for the first time, to show
the fault of row B13 in the design review on release 1.0's final netlist
and its absence from ECO 1's. Until then the check ran only on the RTL,
which hides it. The netlist runs under Icarus 13 with the kit's Verilog
cell views and the SRAM models, in which every flop starts unknown. The
bench's new run ``unwritten_profiles`` makes a table write in the first
hclk cycle after hresetn is released, before any shadow profile has been
written. The run ``reset`` is the one that the check has always made.

Cause
-----

On release 1.0 the table write goes to the core side, whose reach test
reads the four shadow profiles of its lane. They have no reset, so the
test's result is unknown, and so are access_error and the response that
it selects. On r22's final netlist (release 1.0) ahb_readyout and ahb_resp
go unknown 30 ns after the release and stay so, and the bus stalls:

.. code-block:: text

   four-state: hresetn released at 81.820 ns, checking control outputs from here
   four-state: ahb_readyout is x at 112.000 ns
   four-state: ahb_resp is x at 112.000 ns
   four-state: 5084.120 ns table write lane 0 entry 1: x, data phase 5000.0 ns
   four-state: FAIL ahb_readyout unknown at 13923 checked edges, first at 112.000 ns
   four-state: FAIL ahb_resp unknown at 13923 checked edges, first at 112.000 ns
   four-state: FAIL traffic stalled, run stopped at 5084.1 ns
   four-state: unwritten_profiles run FAIL

The run ``reset`` fails the same way at its first table write, 624.5 ns,
and stops at the bench's 20 us limit.

Fix
---

ECO 1 adds a written flag to each shadow profile. A table write into a lane
whose four profiles are not all written since hresetn gets ERROR in two
cycles without a core access, and a COMMIT gets ERROR until all 48 are
written. On ECO 1's final netlist the first table write gets ERROR at once
and no control output is ever unknown:

.. code-block:: text

   four-state: hresetn released at 81.820 ns, checking control outputs from here
   four-state: 89.120 ns table write lane 0 entry 1: ERROR, data phase 5.0 ns
   four-state: 541.620 ns COMMIT write: ERROR, data phase 5.0 ns
   four-state: 1144.120 ns COMMIT write: OKAY, data phase 2.5 ns
   four-state: 1544.120 ns table write lane 5 entry 11: ERROR, data phase 5.0 ns
   four-state: 2476.620 ns table read lane 6 entry 13: OKAY, data phase 22.5 ns
   four-state: PASS ahb_readyout never unknown
   four-state: PASS ahb_resp never unknown
   four-state: unwritten_profiles run PASS
   four-state: PASS run reset unwritten_profiles

Results
-------

Both runs from one build each time, on a machine shared with placement
and routing. Times are wall-clock times of each simulation, and each
netlist's compilation took under a minute. r22's final netlist has 102,124
cells and ECO 1's 102,655. ECO 1's final database was the same file, byte
for byte, as its routed database, so the two rows show one netlist.

.. list-table::
   :header-rows: 1

   * - Design
     - ``reset``
     - ``unwritten_profiles``
   * - Release 1.0 RTL
     - PASS, 5 s
     - PASS, 1 s
   * - ECO 1 RTL (patched copy)
     - PASS, 2 s, 39 ERROR responses
     - PASS, 1 s
   * - r22 final netlist (release 1.0)
     - FAIL, ahb_readyout and ahb_resp unknown from 624.5 ns, 251 s
     - FAIL, ahb_readyout and ahb_resp unknown from 112.0 ns, 71 s
   * - ECO 1 synthesized netlist
     - PASS, 45 s
     - PASS, 45 s
   * - ECO 1 routed database
     - PASS, 80 s
     - PASS, 48 s
   * - ECO 1 final database
     - PASS, 66 s
     - PASS, 49 s

The run ``reset`` is weaker on ECO 1 than on release 1.0. It writes its 36
table entries before any profile and only profile 0 before its COMMIT, so
with ECO 1 all of these get ERROR (39 ERROR responses against 2 on release
1.0). It no longer makes a core table write, and its frames run under the
reset configuration, one word each with the rest discarded between
frames. It still checks the control outputs after both resets and through
frames, so it is kept as it is. ``unwritten_profiles`` writes the profiles
before the table writes and the commits that must go through, and on ECO
1's netlists its table writes into free entries, their read-back and both
later commits get OKAY.

Not checked
-----------

out_data, ahb_rdata and the CORE_STATUS parity flags are not judged. Both
runs map table entries that they never write, so on ECO 1's netlists
TABLE_PARITY_ERROR reads as unknown in the last CORE_STATUS read of
``unwritten_profiles`` (bit 2 of ``0x0000000X``). The runs do not cover an
hresetn shorter than six cycles (row B14 of the design review).
