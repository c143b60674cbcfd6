Runs r31 to r37: ECO 2 on release 1.2's database
===============================================

Release 1.2 left design review B14 open: hresetn of one or two hclk cycles
right after a COMMIT raised its request let a shadow write in the first
cycles after release get OKAY, and the commit then copied it. ECO 2 holds
a shadow write made in the six cycles after hresetn with wait states and
judges it once the quiet count has run out, when a request cut by the
reset shows in CORE_BUSY, and STATUS reads CORE_BUSY as 1 meanwhile
(``eco/rtl2.patch``). It is made on release 1.2's routed database by
``eco/eco2.tcl``, which shares its procedures with ECO 1
(``eco/eco_procs.tcl``), and routed on its own nets with the held clock
nets keeping their non-default rule. All runs were made on this machine
with the pinned thread counts (8, 12 for routing, 6 for a sign-off run).

The change before the layout
----------------------------

``make hresetn-width`` (40 phases of commit_req's edge against clk_core,
both synchronizer timings, a GAIN write in each of the first eight cycles
after release) on ECO 2's copy and on ECO 1's, which is the check's bad
input (``make hresetn-width-bad-input``):

.. code-block:: text

   width  held nominal  held late  OKAY slots (nominal / late)  half-written commits
   ECO 2, every width 1 to 8
   1-8    40/40         40/40      none / none                  0/640
   ECO 1
   1      0/40          0/40       1,2 / 1,2,3                  200/640
   2      0/40          0/40       1 / 1,2                      120/640
   3      40/40         0/40       none / 1                     40/640
   4-8    40/40         40/40      none / none                  0/640

A shadow write in slot k waits 7 - k cycles on ECO 2 and then gets ERROR,
since the commit cut by the reset still waits for its frame. The review
of the change (design review, "Review of ECO 2") found no shadow write
that got OKAY copied by a commit sent before the reset; its finding F1
(STATUS showed CORE_BUSY after a short reset later than after a long one)
was fixed by the STATUS change above. The bench gained the run
``commit_reset`` (18 steps: hresetn at each COMMIT point, the lost and the
cancelled edges, idle resets, held writes of every kind, outputs against
the model), and every run checks CORE_BUSY at R1 to R6 after each
hresetn and the held writes' wait states. On the patched RTL, signoff's
bench, coverage and mutants pass. A mutant in the new logic
(``write_ctrl`` judged while the count runs) survived the first form of
the bench and is caught by a step in which a held CTRL write is refused;
the one survivor left, in a lane's table write enable, is equivalent in
functional use (``tb/README.rst`` in the ECO's copy). The four-state run on
the patched RTL passes.

Run r31: ECO 1 again through the shared procedures
--------------------------------------------------

ECO 1's script was cut into procedures that ECO 2 shares, so ``make eco1``
redid ECO 1 on r28's release 1.0 (commit 4d74622, 65 min 35 s, beside
simulations and a mutation run). ``eco/wire_digest.py`` on its final
database gives every one of the 102,740 signal and clock nets the same
wires as r28's (the two digest files are identical). The held session took
3,413 s, longer than r28's 2,436 s and r30's 2,994 s, with the other jobs
beside it.

Run r32: ECO 2, first form
--------------------------

``make eco2`` (commit ee46b3a, 47 min 8 s) synthesized the patched copy
and copied the cones of the six response registers (301 gates) into
release 1.2's database. 303 cells were added (two of them hold buffers) and
59 gates of the old cones removed. The held route released 393 routed nets
that the new cells block, among them five clock nets, and routed 849 nets.

.. code-block:: text

   eco2: step parasitics      108 s
   eco2: step netlist, sweep, place, hold, legalize   22 s
   held route session       2,311 s   (selection 26 s, pin access 90 s,
                                       route 2,194 s, 5 passes)
   violations per pass      2,300   415   351   322   318
   left after the route     0 on routed nets or new cells,
                            318 on held wiring, cells and rails alone
   flow slack (setup/hold)  +5.9 / +6.9 ps placed, +5.6 / +8.9 ps extracted

The 235 held nets with the tree's rule kept it in the session, and the
five released clock nets were routed with it. ``make eco2-ndr-probe`` on
the final database found no shape of the 849 routed nets nearer than the
rule's spacing to any of the 320 nets that carry it. On release 1.2's
database the same probe fails, as it must, on six M2 pairs at the layer's
spacing beside the hclk root (``make ndr-probe-bad-input``).

Run r33: sign-off of r32, stopped
---------------------------------

``signoff run signoff/dsctx_eco2.toml`` on r32's database was stopped
after 20 minutes, once three faults were plain. Equivalence failed on
``u_ahb.ahb_rdata[2]``: the register list of the cones was written before
review item F1 changed STATUS, so the read data kept its old cone.
Gate-level simulation failed the CORE_BUSY checks of ``hclk_reset``,
``profile_flags`` and ``commit_reset`` on the final netlist for the same
cause. The routing check found one corner-spacing pair on M3 at (128.439,
80.253) um between ``net4633``, released and routed by the ECO, and
``net4632``, held; the router's own report of the session did not list it.
Lock, placement, size, structure, design, grid, crossings, frozen,
parasitics, electrical, slack, corners, bench, LVS, coverage,
constraints, clocks, exceptions, SDC, power, macros and IR drop had
passed.

Copying bit 2 of the read data's cone would have added 329 gates. Every
other use of core_busy_seen in the patched RTL is masked by the count, so
ECO 2 now gives every reader of the busy synchronizer the OR with the
running count through one AND4 gate on the synchronizer's complement
output (commit a147e5d). Equivalence, run alone on a placed trial of that
form, passed 6 of 6.

Run r34: ECO 2 with the CORE_BUSY gate
--------------------------------------

``make eco2`` (commit a147e5d, 45 min 16 s): 304 cells added (301 cone
gates, the AND4 and two hold buffers), 59 removed, 396 routed nets
released and 853 routed in five passes (2,327, 445, 370, 320 and 318
violations, none left on a routed net or new cell), held session 2,227 s
of routing.

.. image:: r34-route.png
   :width: 600

The picture is r34's final database (``make eco2-picture``). The new gates
sit in the AHB bank, x 102 to 159 um and y 75 to 109 um.

Run r35: sign-off of r34
------------------------

``signoff run signoff/dsctx_eco2.toml --record`` (23 min 43 s): SIGNOFF
FAIL, 26 checks passed, failed rtl, routing and goals. Equivalence now
passes 6 of 6 and gate-level simulation 24 of 24.

.. code-block:: text

   FAIL  rtl      650 differences from the RTL in 64 random runs, lane 9's
                  table SRAM addr_in in cycle 0 (the cause of the 'tool:'
                  rows of releases 1.0 and 1.2)
   FAIL  routing  Corner_Spacing/M3: net4632 and net4633 at 128.439 80.253 um
                  Corner_Spacing/M4: eco1_n9797 and eco2_n9813 at 126.154 89.604 um
   FAIL  goals    nets_rerouted: 904 (at most 800)
   setup slack +39.2 ps, hold slack +6.3 ps, 62.35 mW (figures line)

Own checks on r34's database, all passed (``checks: 0 failed``):
shift-hold-proof, four-state on the RTL and the netlist, scan-shift,
restart-count, hresetn-width, hresetn-width-bad-input, eco2-ndr-probe and
ndr-probe-bad-input. ``make eco2-rtl-lockstep`` passed all twelve runs
with no difference (520,101 samples). The clock report and the transfer
table were not run on these parasitics.

Each corner-spacing pair has one net that the held session held as
special wiring, and the router's report of the session listed neither.
The repair stage (``eco/eco2_repair.tcl``) routes both nets of each pair
again in a second held session.

Run r36: the repair
-------------------

``make eco2`` (21 min 53 s) routed the four nets of ``eco/eco2_repair.txt``
and 7 held nets that their drivers block, 11 in all, in 5 passes (264,
173, 168, ... violations, none left on a routed net, 166 on held wiring
alone; 1,042 s). ``make eco2-ndr-probe`` on the repaired database: no
shape of the 860 routed nets nearer than a non-default rule's spacing.
The netlist is r34's, so the lockstep result stands for it.

Run r37: sign-off of the repaired database
------------------------------------------

``signoff run signoff/dsctx_eco2.toml --record -j 8`` on r36's database:
the two pairs of r35 are gone, and one new corner-spacing pair stands on
M5 at (124.788, 99.222) um, between
``eco1_u_ahb_profile_written_40___SDFFE_PN0P__QN`` (routed again by the
repair) and ``ifft_samples[15]`` (held). rtl and goals fail as in r35;
every other check passes. The repair session has the same blind spot as
the ECO's route, so the next step is to hold no special wiring near the
repaired nets' corners, or to route each pair's held partner as well until
sign-off finds none. Own checks, the clock report, the transfer table and
the views were not run on r36's database.
