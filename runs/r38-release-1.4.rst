Runs r38 to r40: release 1.4, one full run from the repaired RTL
==================================================================

Release 1.3 carried five faults at the ports: a core reset pulse that no
or one clk_core edge samples let a held word in at the 3rd or 4th edge
after release; an underrun period mapped its old symbol whole, beyond the
period's bit load; a full-rate frame behind a late frame started its read
schedule while its first pairs waited in the demux, so its first periods
were sent old; a core reset could turn the ERROR of a refused table write
into OKAY, because the core side cleared access_error with access_ack and
the hclk side still saw the acknowledge; and after hresetn a table read or
CORE_STATUS waited for the next frame when a commit cut by the reset was
still waiting for one. The repairs are in ``rtl/`` (commit 32d6e21), which
now also carries ECO 1's and ECO 2's patches.

Putting the repairs in as ECO 3 on ECO 2's database would have made
``make signoff`` build four levels: release 1.0 (91.5 min in r28), ECO 1
(48 to 66 min), ECO 2 (about 67 min with its repair stage), ECO 3 and four
sign-offs, beyond the six hours that a clean build may take. This machine
had also started with an empty build folder. The release is therefore one
full run from ``rtl/``, with the ECO scripts kept in ``eco/`` at commit
99c67f9.

Before the layout
-----------------

Each repair has a bench step that fails on release 1.3's RTL (the frozen
RTL with ``eco/rtl.patch`` and ``eco/rtl2.patch``, in a copy) and passes on
``rtl/``. On release 1.3 the bench failed 4 of 17 items (runs bitload,
ingress, ahb and core_reset), for example:

.. code-block:: text

   ERROR in_ready first rose at edge 4 after rst_core_n was released, not 25, with a frame start offered
   ERROR frame 24 cycle 0: out_data 05f7fffa01040b0f, model ff071009d1eebadb
   ERROR frame 15 cycle 0: out_data 06090705f5fef6e8, model 0413f8fdf3e6f4f7
   ERROR table write to lane 8 entry 37, which every profile reaches, got OKAY with rst_core_n asserted 5.00 ns after its address phase
   ERROR read of 0x854 at R3 after hresetn of 1 cycles, with a commit waiting for its frame, not answered in 100 hclk cycles

13 of the 81 cut table writes got OKAY on release 1.3 and all 16 held
reads failed. On ``rtl/`` the bench passes 17 of 17, coverage reaches 924
of 924 lines and 351 of 351 branches, and 29 of 30 mutants and 20 of 20
control mutants are caught. The survivor (``table_write_pin`` with
``~read_slot`` stuck at 1 in a lane) is argued equivalent in
``tb/README.rst``. A second draw with another seed, run once, left four
survivors outside the repaired logic that have no better test yet: lane
5's table parity flag stuck at 0 (not equivalent: only lane 7 ever gets a
bad-parity entry), two inverted ``access_take`` enables and the demux's
``word_blocked``. The twelve runs take 7.7 s together.

``make hresetn-width`` passes on ``rtl/`` at every width from 1 to 8
cycles and 40 phases. Its bad input is now a copy with the held write
taken out (``tests/hresetn_width/bad_input.patch``). A first form of that
patch removed only the hold, and the check failed at every width, which
is not the B14 signature; the second form also lets the quiet count stop
refusing, and the check then fails as release 1.2 did:

.. code-block:: text

   hresetn-width-bad-input: the check fails on the copy without the held write at widths 1 and 2, as it must

The floorplan check now reports utilization against 52% and passes a
failed item only when ``signoff/pending`` lists it. Without the row it
failed on r38's placement, as it must:

.. code-block:: text

   check utilization            FAIL  52.4% of the core less SRAMs and keep-out, synthesized cells, against 52%
   check: 15 passed, 0 listed misses, 1 failed

Run r38: make gds
-----------------

Commit 32d6e21's sources, ``make gds NUM_CORES=8 ROUTE_CORES=12`` from an
empty build folder, 104 min 9 s. Synthesis gave 96,178 cells (97,684 in
r28), and the outline script kept the 221.62 x 113.13 um die with a
217.30 x 108.81 um core at 52.4%. Step times from the make log: synthesis
1.4 min, floorplan 0.5, placement 5.6, tree 7.5, global route 12.0,
detailed route 71.3 (peak 32.8 GB), final report 4.7.

Global route, with no overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              251325        163262           64.96%             0 /  0 /  0
   M3              522499        197136           37.73%             0 /  0 /  0
   M4              541661        222220           41.03%             0 /  0 /  0
   M5              676739         62863            9.29%             0 /  0 /  0
   M6              520156         75519           14.52%             0 /  0 /  0
   Total          3042754        725627           23.85%             0 /  0 /  0

The detailed router ended with 0 violations after 15,171 in its first
pass. ``runs/r38-route.png`` shows the routed database.

After r38, a ``make route-picture NUM_CORES=2`` saw the tree stage's key
change with the thread count and started the tree and routing again. It
was stopped during detailed routing, before the final stage. The final
database, its GDS and SPEF are r38's, but the intermediate databases of
the tree and routing stages were overwritten, so the picture was drawn
by ``flow/picture.tcl`` directly and the README now warns against thread
counts on stage targets.

Run r39: sign-off without the bench
-----------------------------------

``signoff run --only`` every check but bench, coverage, mutants, gatesim
and record, while the bench's new steps were still being written (13 min
11 s, -j 8). Every layout check passed, and the views and own checks were
started on its parasitics.

Run r40: the whole sign-off
---------------------------

``signoff run signoff/dsctx.toml --record -j 8`` on r38's database with
the bench of commit 91da274: SIGNOFF OPEN, every check passing but the
RTL comparison's random runs, which ``dsctx:rtl:random`` lists (469
differences, all at lane 9's table SRAM addr_in in cycle 0, and 25 of
26,668 compare points resting on the random runs). The 25 points (ingress
bit sums, demux prefixes, one written-sequence bit) were not traced on
this netlist.

.. code-block:: text

   setup   func SS +70.8 ps, TT +212.7, FF +292.4; shift SS +965.7 ps
   hold    func FF +10.8 ps, TT +19.3, SS +32.8; shift FF +10.8 ps
   worst setup: in_valid -> u_config/u_copy_gate/u_cell_clone5/ENA, arrival 978.4 ps, required 1049.1 ps
   worst hold:  u_ahb/g_tap_store[23].stored_tap[9] -> u_ahb/g_tap_store[10].stored_tap[1]
   slew 301.9 ps at place3699/A (limit 320), capacitance 15.67 fF at hold5620/Y (limit 23.04)
   IR drop 1.59% VSS, 1.64% VDD; power 62.21 mW on the workload run (estimates: typical-only SRAM views)
   clock slew 50.7 ps (limit 60); port skew hclk 17.4 ps, clk_core 13.2 ps at SS

Own checks on the same database
-------------------------------

``shift-hold-proof``, ``four-state`` (RTL), ``four-state-netlist``,
``scan-shift`` (8 chains of 1,065 to 1,110 flops), ``restart-count`` (ten
restarts, 53 cycles each, on the final netlist), ``hresetn-width`` and its
bad input pass, and so does the transfer table at SS and FF. The clock
report, on r39's parasitics, fails one of its ten items:

.. code-block:: text

   clk_core   5018 registers  earliest 218.9 ps  latest 263.8 ps  skew 45.0 ps
   clk_div2   1974 (24 SRAMs)          257.1          316.9        59.8
   clk_div4    490                     248.1          296.7        48.6
   hclk       1110                     230.9          260.9        30.1
   -83.7 ps  clk_core -> clk_div2  u_config/table_entry[0] -> lanes[6].u_lane/access_entry[0]
    83.1 ps  clk_div2 -> clk_core  lanes[6].u_lane/access_result[4] -> u_config/access_rdata[4]
   FAIL launch and capture arrivals within 83.7 ps over 5484 pairs (limit 80 ps)

61 pairs exceed 80 ps, all between the table registers of u_config
(table_lane, table_data, table_entry, access_rdata) and the access
registers of lanes 5, 6, 7 and 11, whose clk_div2 leaves are among the
latest. The pairs meet setup and hold. Release 1.2 was within
65.2 ps. The fix, a later clock on u_config's table registers in the tree
stage, needs a new tree and route and was not run; the miss stands as
``clock-report.arrivals`` in ``signoff/pending``.

The RTL lockstep, which stands in for the random runs, ran on r38's final
netlist beside the RTL under all twelve bench runs (86 min 20 s at ten
runs side by side, beside other jobs). It compares the 101 functional
outputs and, at every clock edge, the 25 registers that the rtl check
leaves to its random runs:

.. code-block:: text

   rtl-lockstep: test=commit_reset: 0 differences in 54123 samples, 6062979 bits compared (101 outputs, 25 registers); pass
   rtl-lockstep: PASS 12 runs, 543447 samples, no difference

In the four-state run on r38's final netlist, a CORE_STATUS read at
2,139.1 ns returns ``0x0000000X`` where the RTL returns ``0x00000000``. The
four-state check watches the control outputs only and passes. A probe of
the flag registers in the same netlist run shows the unknown bit to be
TABLE_PARITY_ERROR: from 1,233.5 ns the first frame after the run's COMMIT
maps table entries that the run never wrote, so the lanes' point parity is
unknown and each lane's ``table_parity_error`` with it. The RTL run keeps
the flag at 0 only because an ``if`` on an unknown event takes its else
branch. Unwritten table entries have power-up contents in silicon too, so
the flag's state there is unknown; the netlist shows it correctly.

Not run
-------

``make signoff`` as one run from a clean checkout: its parts (r38, r40,
the own checks and the lockstep) were run one by one, partly side by side.
