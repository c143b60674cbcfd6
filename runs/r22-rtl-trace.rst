r22: the last random-run difference of the RTL comparison
==========================================================

With the merged groups of the earlier probes made distinct, sign-off's rtl
check was left with one random-run difference, ``u_ifft.column[35]`` in
cycle 11. It comes from one more group of the same kind, in the IFFT's
transpose. Bits 34 and 35 of cell (0, 0) always hold the same sign bit.
Release 1.0's synthesized netlist has a flop for each of them, and the RTL
as the check reads it has one. Neither the netlist nor the RTL is at fault.

Cause
-----

The IFFT writes slot 0 of each product row into the lowest 36 bits of the
transpose. Its imaginary half is ``pass_im`` widened from 17 to 18 bits
(``turned[35:18] = 18'(pass_im)``), so ``write_data[35]`` and
``write_data[34]`` are both ``pass_im[16]``. Cell (0, 0) takes slot 0 in
both directions, as column 0 of row 0 and as row 0 of column 0. Its bits 34
and 35 therefore have one next state and one gated clock, and the cell is
written only when the transpose's index is 0.

Synthesis keeps every module (``SYNTH_HIERARCHICAL``,
``SYNTH_MINIMUM_KEEP_SIZE = 0``). Inside ``dsctx_transpose`` the two bits
come from separate ports, so the release's synthesized netlist keeps both
flops, and the IFFT drives both ports from one net. A final database built
from this netlist keeps both as well, as scan flops (``SDFHx1``):

.. code-block:: text

   DFFHQNx1_ASAP7_75t_L \rows[0].columns[0].value[34]$_DFF_P_  (
     .CLK(\rows[0].columns[0].gated_clk ),
     .D(write_data[34]),
   DFFHQNx1_ASAP7_75t_L \rows[0].columns[0].value[35]$_DFF_P_  (
     .CLK(\rows[0].columns[0].gated_clk ),
     .D(write_data[35]),

   .write_data({ ... \pass_im[16] , \pass_im[16] , \pass_im[15] , ...

The check reads the RTL in two ways: as written, and flattened and
optimised by Yosys (``synth -run coarse:fine``, then ``opt -full``). Its
optimised script, run here on the same RTL, drops bit 35 from the cell's
36-bit flop word in ``wreduce``, because after flattening it is a copy of
the bit below it at the top of the word, and reads bit 35 from bit 34:

.. code-block:: text

   Removed top 1 bits (of 36) from FF cell dsctx.$flatten\u_ifft.\u_transpose.$driver$rows[0].columns[0].value ($dff).

   assign \u_ifft.u_transpose.rows[0].columns[0].value [35] = \u_ifft.u_transpose.rows[0].columns[0].value [34];

Bits 16 and 17 carry ``pass_re[16]`` in the same way, but they sit in the
middle of the word and keep a flop each. The written reading shares no flop
between registers. The optimised reading shares the groups that the earlier
probes found, this pair, and one pair that synthesis merges as well. Every
member of the other groups has a flop of its own in the release's
synthesized netlist:

.. list-table::
   :header-rows: 1

   * - Registers
     - Flops, optimised RTL
     - Flops, synthesized netlist
   * - ``read_slot`` of the 12 lanes
     - 1
     - 12
   * - ``reset`` of the 12 lanes and of the demux
     - 1
     - 13
   * - ``reset`` of the configuration unit and the ingress, ``reset_q`` of
       the filter and the IFFT
     - 1
     - 4
   * - ``reset`` of the sequencer, ``reset_q`` of the vector unit
     - 1
     - 2
   * - ``u_ifft.u_transpose.rows[0].columns[0].value[34]`` and ``[35]``
     - 1
     - 2
   * - ``u_config.selected_live[8]`` and ``[9]``
     - 1
     - 1

The check pairs flops by name. The netlist's ``value[34]`` takes the RTL's
flop and ``value[35]`` is left without a partner, so every random run starts
it at a value of its own. During the 200 cycles of reset the phase counter
is held and the transpose's index settles at 1, so cell (0, 0) keeps its
start value unless the index pipeline's first random values included 0.
After the release the index first reaches 0 at the twelfth clk_core edge.
In that cycle the netlist's ``column_read[35]`` reads its own ``value[35]``
and the RTL's reads ``value[34]``. The same cycle writes the cell, so both
designs agree again from the next edge. The result is one point, once per
run, in the runs in which the cell escaped the reset and its two start
values differ.

Synthesis merges registers inside the IFFT as well. ``product_index[1]``
has no flop, and the transpose's ``index[1]`` comes from the flop named
``carry_im[2]``, whose next state is also ``spread_index[1]``:

.. code-block:: text

   .index({ \carry_im[2] , \product_index[0]  }),

With the constant carry and term bits, 17 RTL bits of the IFFT have no
netlist flop. The check starts such bits unknown, and they take their value
at the first edge of the reset, so they cause no difference (first row of
the table below).

Experiment
----------

A bench in the build folder, not committed, simulates the IFFT's RTL beside
the IFFT modules of a netlist under Icarus. The RTL is read by the check's
Yosys scripts, and the netlist uses the kit's views for its gates and plain
models for the flop and the clock gate. Each run starts every netlist flop
and clock-gate latch at random, gives each RTL register with a partner of
the same name the same value, and leaves the other RTL registers unknown,
as the check does. ``rst`` and ``phase`` follow the clock unit through 200
cycles of reset and the release, and the data inputs are random. After each
edge every pair is compared, an unknown RTL value matching either, and the
RTL's paired registers are then set to the netlist's values, so that each
edge compares next states. For the last two rows a scratch copy of the IFFT
with ``turned[35:18] = {~pass_im[16], pass_im}`` was synthesized alone with
the flow's synthesis settings. The change alters the IFFT's output and only
serves to give bit 35 a next state of its own. The same RTL synthesized
alone has the same flops as the IFFT in the release's synthesized netlist.

.. list-table::
   :header-rows: 1

   * - RTL reading
     - Netlist
     - Netlist flops without an RTL partner
     - Differences in 64 runs
   * - as written
     - release 1.0, synthesized
     - 124 (names that the written reading spells differently)
     - none, 500 cycles a run
   * - optimised
     - release 1.0, synthesized
     - 1 (``value[35]``)
     - ``column[35]`` at the 13th edge after the release, in 7 runs (100
       cycles a run)
   * - optimised
     - release RTL synthesized alone
     - 1 (``value[35]``)
     - ``column[35]`` at the 13th edge, in 7 runs with 100 cycles a run,
       and in 7 runs with 500 cycles a run from other seeds
   * - optimised, scratch copy
     - scratch copy synthesized alone
     - 0
     - none, with 100 and with 500 cycles a run

The bench's lines for the release's netlist and for the scratch copy:

.. code-block:: text

   lockstep: 1718 pairs, 17 RTL-only bits, 1 netlist-only flops, orphans X, reset 200 cycles
   lockstep: column[35] first at edge 13 after release, in 7 of 64 runs
   lockstep: 1719 pairs, 17 RTL-only bits, 0 netlist-only flops, orphans X, reset 200 cycles
   lockstep: done

The read lies between the 12th and 13th edges after the release. Counted
from 0 at the first edge, as the check counts, that is cycle 11.

Not checked
-----------

- Sign-off's rtl check was not run. The bench reproduces the point and its
  cycle, not the check's own runs.
- Which reading the check used on r20 and on the probes is inferred from
  the groups, which are those of the optimised reading. It was not read from
  the check's report, which was not kept.
- Whether ``column[35]`` is among r20's 504 differences is not known.
- The bench covers the IFFT alone, with its data inputs at random. The
  other groups were not simulated this way.
