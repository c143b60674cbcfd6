Run r24: ECO 1, second run, with leaf buffers for the new flops
===============================================================

``make eco1`` on r22's final database (release 1.0) with the fixes that
r23 asked for (commit 96b6da7): each group of eight new flops gets a leaf clock buffer of its own
(``eco1_clock_leaf_0`` to ``_5``) beside the leaf buffer of its nearest
neighbour, on the same parent net, and each scan enable net takes at most
two new flops. The swept gates and the new leaf buffers are listed under
``frozen.except`` in ``signoff/dsctx_eco1.toml``.

The run took 3,806 s in all at 12 threads, most of it in the detailed route
of the whole block from its guides, as in r23. Its layout picture is
``r24-route.png``. With the flow's constraints after the route, the script
reported a setup slack of +3.1 ps and a hold slack of +9.1 ps (both corners
loaded together, wires of the one extraction read for both).

Sign-off
--------

``signoff run signoff/dsctx_eco1.toml`` was stopped once the following had
failed, to fix the script; the other checks that it had passed are not
listed here, since the next run repeats them.

.. code-block:: text

   FAIL  parasitics   the SPEF names nodes eco1_clock_leaf_N:N of six nets whose
                      driver instance has the same name
   FAIL  electrical   port_buffers: 11 ahb_* input ports meet copied cone logic
                      directly, not behind their port buffer
   FAIL  lvs          gds/wires: 6 wires of the database are missing from the
                      GDS, all short M2 segments without extension (the three
                      points of r23 and three more)

The scan shift check did not compile the final netlist, which declared
``eco1_clock_leaf_0`` to ``_5`` both as instances and as nets.

Causes and fixes
----------------

- Names: each leaf buffer and its output net were created with the same
  name. The nets are now ``eco1_clock_leaf_net_N`` (commit 7d44044).
- Port buffers: the cone copier took an input that comes from a port
  straight from the port's net, so the copied gates hung on the port next
  to its buffer. The old cones read the buffer's output; the copier now
  does the same and stops if a port has no buffer (commit acd187e).
- LVS wires: the script extracted the routed block and then wrote the
  database. ``extract_parasitics`` encodes every routed wire again and in
  doing so turns the router's patches (``RECT`` in the DEF) into short
  path segments without extension; release 1.0's final DEF carries about
  180,000 patches, the ECO's carried 6. The GDS is streamed from the DEF
  and lacks the shortest of those segments. The same effect was shown on
  the flow's small example design: its final database wrote 510 patches
  and 48 zero-extension segments to DEF, and the same database after
  ``extract_parasitics`` wrote 3 patches and 52 such segments. The script
  now writes the database before its last extraction, which only reports
  timing (commit 37d3a55).

r25 runs with all three fixes.
