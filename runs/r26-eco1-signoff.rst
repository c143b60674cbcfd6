Run r26: the whole sign-off of release 1.1, and a held-wire route tried
======================================================================

r25's build folder was still in place, so ``make signoff`` at commit
42d8520 found release 1.0's database and ECO 1's database up to date (their
keys follow the inputs' contents) and ran only what follows them: both
sign-off runs with ``--record`` at 6 threads each, side by side, the own
checks on the ECO's final netlist beside them, then the clock report and
the transfer table on the ECO's sign-off parasitics. The layout is r25's
(``r25-route.png``).

Verdicts
--------

.. code-block:: text

   SIGNOFF OPEN dsctx (not signed off): 27 passed; open: rtl; not applicable:
     frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN dsctx_eco1 (not signed off): 27 passed; open: rtl, goals; not
     applicable: antenna, rebuilt, levels, faults, record
     fail random: 636 differences from the RTL in 64 random runs of 20000 cycles
     fail nets_rerouted: 29715 (at most 1200)
   checks: 0 failed; signoff exit 0 (release 1.0), 0 (ECO 1)
   Elapsed (wall clock) time: 1:15:38

Both open items are rows of ``signoff/pending`` (``dsctx_eco1:rtl``, a
'tool:' row with the same cause as release 1.0's, and
``dsctx_eco1:goals:nets_rerouted``). power and ir, which r25's ECO run
failed on the workload name, pass in the whole run.

ECO 1's figures, from its sign-off report:

.. code-block:: text

   setup func SS / TT / FF     +39.1 / +186.2 / +264.8 ps
   hold  func SS / TT / FF     +32.1 /  +20.5 /   +8.6 ps
   hold  shift SS / TT / FF    +12.2 /  +15.1 /   +6.5 ps
   cells added / removed / moved / resized     557 / 30 / 0 / 0
   cells placed 102,651; cell area 12,696 um2; die 25,071 um2
   nets rerouted 29,715; wire 412,130 um
   power 62.34 mW (macros 42.61, clock 5.55, leakage 3.49)
   IR drop 1.637% (11.46 mV)
   mutants 29 of 30 caught (the survivor is the one that tb/README.rst
     explains), control 20 of 20
   frozen 7 of 7, lvs 7 of 7, drc 3 of 3 (56 of 276 windows), electrical
     13 of 13, slack 42 of 42, equiv 6 of 6, gatesim 22 of 22

Worst hold paths (sign-off's reports):

.. code-block:: text

   func FF:  u_filter/working_taps[367] -> u_filter/coefficient[1][7]   +0.0086 ns
   shift FF: in_valid (scan_clk) -> u_ingress/remaining[1]              +0.0065 ns

Own checks on the ECO's final netlist, all passed: shift-hold-proof (96 scan
flop views); four-state on the RTL and on the netlist, with
``unwritten_profiles`` showing ahb_readyout and ahb_resp never unknown;
scan-shift (8,562 scan flops on eight chains, chain 7 with 1,107);
restart-count (10 restarts, first sample 53 cycles after the first word each
time, simulation 3,219 s); hresetn-width (every width from 6 to 8 cycles
held the lock on both RTL copies); clock-report (clk_core skew 54.3 ps,
insertion 282.8 ps; clk_div2 59.7 and 310.2 ps; clk_div4 20.8 and
277.5 ps; hclk skew 34.5 ps; launch and capture within 64.4 ps over 5,482
pairs; SLVT 21.6%); transfer-table (six clock pairs).

The make signoff time
---------------------

Not measured in one run from a clean checkout. Its parts, on this machine
at 8 threads (12 for routing): release 1.0 to GDS 2 h 54.6 min (r25), ECO 1
2 h 16.6 min (r25, detailed route 7,220 s of it), the sign-off runs and
own checks 1 h 15.6 min (r26). Together that is 6 h 26.8 min, over the
6-hour bound; the ECO's full reroute is what pushes it over. The slowest
parts of the last 75 minutes are mutants (2,072 s) and the restart-count
simulation (3,219 s), which run side by side.

A route against held wires
--------------------------

To bring the ECO's route under the 45-minute aim and its rerouted nets under
1,200, the unrouted nets were routed in a session of their own with every
other net's wires turned into special wiring of the same shapes
(``eco/trial``, not used by make):

- The patched database (r25's netlist and placement steps again, 557 cells
  added, 102 nets cleared) had 659 nets to route.
- Turning 102,069 routed nets into special wiring took 27 s (1,700,001
  shapes).
- With every cell in place, pin access ran on one thread and had done
  10,000 of the block's 57,039 instance groups after 15 min, when it was
  stopped: the Python interface's design does not take the session's
  ``-threads``.
  With the thread count set, and the cells more than 10 um from the nets to
  route taken out (29,709 kept, 76,852 out), pin access took 3.0 min at
  8 threads.
- The router then stopped at once on DRT-0222, pins not visited by any
  guide: it reads the guides of special nets too. Those guides were
  cleared.
- The first pass then ran over the whole block at about the flow's pace
  (10% after 2 min 44 s) and reported 93,964 violations at 30%. With only
  the held shapes near the nets to route kept (478,132), it ran no faster
  (10% after 2 min 49 s) and reported 207,294 violations at 80% after
  21 min, with 23.8 GB in use. It was stopped.

Why the held wiring gives so many violations was not traced, and the wire
copy back into the ECO's database was never run. The ECO keeps its full
reroute from the guides.

The RTL lockstep on both releases' routed netlists
--------------------------------------------------

``make eco1-rtl-lockstep`` ran the patched bench's 11 runs (the ten of
release 1.0 and ``profile_flags``) side by side, 10 at a time, on ECO 1's
final routed netlist beside the patched RTL, comparing the 101 functional
outputs and the 25 listed registers at every clk_core and hclk edge. Each
run first passed on the RTL alone. All 11 pass with no difference, in
4,469 s of simulation:

.. code-block:: text

   test            samples   bits compared   differences
   workload         43,970       4,783,701             0
   bitload          41,047       4,415,403             0
   commit           42,514       4,600,245             0
   tables           46,003       5,039,859             0
   ingress          41,411       4,461,267             0
   ahb              37,155       3,925,011             0
   core_reset       38,755       4,126,611             0
   hclk_reset       42,206       4,561,437             0
   restart          47,743       5,259,099             0
   status           44,162       4,807,893             0
   profile_flags    41,037       4,398,471             0
   rtl-lockstep: PASS 11 runs, 466003 samples, no difference

The status run, which r25 left running on release 1.0's final routed
netlist, was run again alone on that netlist (``LOCKSTEP_RUNS=+test=status``)
and passes with no difference in 44,162 samples (3,935 s), so all ten of
release 1.0's runs now pass in lockstep on its routed netlist (nine of them
in r25). tables and status, which stopped at the bench's watchdog in r21,
pass on both netlists with the bench's fix (``runs/r22-lockstep.rst``).
