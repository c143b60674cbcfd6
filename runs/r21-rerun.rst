Run r21: make signoff again from 6a80f32, and the RTL lockstep
==============================================================

``make signoff`` was run again from a fresh clone at commit 6a80f32 (release
1.0) with an empty build folder on a replaced machine, beside other
simulations, so its stage times are not a timing run (r20 is). It ended
with exit status 0 and every own check passing (checks: 0 failed); its
sign-off run is SIGNOFF OPEN with 27 passed and only rtl open, and rtl
reports the same 504 differences from lane 9's table SRAM addr_in in
cycle 0 as r19 and r20.

RTL lockstep (``scripts/rtl_lockstep``) on the synthesized netlist of
r21 (``1_synth.odb``, 97,317 cells), the bench's ten runs, six side by
side, 4,972 s of simulation, RTL of commit 20c579d (the bench before
5beaa2c):

.. code-block:: text

   test=workload: 0 differences in 43970 samples; pass
   test=bitload: 0 differences in 41047 samples; pass
   test=commit: 0 differences in 42514 samples; pass
   test=tables: 0 differences in 102159 samples; fail: the bench did not pass
   test=ingress: 0 differences in 41411 samples; pass
   test=ahb: ; fail: simulation status 139
   test=core_reset: 0 differences in 38755 samples; pass
   test=hclk_reset: 0 differences in 40330 samples; pass
   test=restart: 0 differences in 47743 samples; pass
   test=status: 0 differences in 100759 samples; fail: the bench did not pass
   rtl-lockstep: FAIL 3 of 10 runs

- ``test=ahb``: vvp crashed (status 139) on the RTL alone as well, on a
  wait on an array word in the AHB scenario; commit 5beaa2c polls it and
  the run then passes on the RTL under Icarus. It has not yet been run
  in lockstep.
- ``test=tables`` and ``test=status``: the bench's watchdog stopped both
  at 72 to 73 us (no progress since about 31 to 32 us), with no
  difference up to there. The cause is not found; both pass on the RTL
  under Icarus.
- Seen to fail: the same netlist with the drivers of out_data[0] and
  out_data[1] swapped, ``+test=workload``: differences from 23,842 ns
  on (out_data[0], out_data[1]), ``rtl-lockstep: FAIL 1 of 1 runs``.
- Not run: the lockstep on a final (routed) netlist.

The restart count (``scripts/restart_count``) passes on the RTL and on
r21's synthesized netlist: ten restarts, first sample 53 cycles after the
first word each time.
