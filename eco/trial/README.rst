Trial: routing ECO 1's nets against held wires
==============================================

Not used by make. These files are the route that run r26 tried in place
of ECO 1's full reroute (``runs/r26-eco1-signoff.rst``), kept so that the
try can be repeated; the ECO's default route stays ``ECO_REROUTE = all``.

- ``eco1-held.patch`` adds ``ECO_REROUTE = held`` to ``eco/eco1.tcl``
  (``patch -p1`` on a scratch copy; with ``ECO_STOP = patched`` the script
  stops after writing the patched database).
- ``held_route.py`` takes the patched database in a session of its own,
  takes out the cells more than 10 um from the nets to route, runs pin
  access, turns every other routed net into special wiring of the same
  shapes, and routes the unrouted nets with ``detailed_route
  -no_pin_access``. It writes their wires as the wire decoder's operations.
- ``held_wires.tcl`` encodes those wires again into the ECO's database.

On r26 the pin access took 3 min at 8 threads on 29,709 kept cells, but the
router's first pass over the block then took about as long as the flow's
(80% after 21 min) and reported 207,294 violations, with 23.8 GB in use,
so the run was stopped. A later run stopped after the first pass, with
its DRC report (240,480 violations; the report lists 10,878). Of those
listed, 10,000 are Min Area and 616 Metal Spacing on held nets alone, where
the crop and the cull left short pieces of held wiring on M1 without their
cells, and the router counts markers on fixed wiring too; 220 involve the
routed nets (75 shorts, 46 and 12 end-of-line, 27 spacing, 57 rechecks).
The next try would keep every held shape and every cell that touches the
kept area whole. The wire copy in ``held_wires.tcl`` was never run.
