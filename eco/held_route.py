# Detailed route of an ECO's unrouted nets, with every other net held
#
# Run by eco/eco1.tcl (ECO_REROUTE = held) in an OpenROAD session of its
# own:  openroad -python -threads N -exit eco/held_route.py
#
#   HELD_IN       the patched database: the touched nets without wires, their
#                 guides updated by the incremental global route
#   HELD_OUT      text file that receives the routed nets' wires, decoded
#   HELD_REPORTS  folder for the router's DRC report
#   HELD_LAYERS   bottom and top routing layer, e.g. "M2 M7"
#   HELD_THREADS  thread count (the session's -threads does not reach the
#                 design that the Python interface creates)
#   HELD_NEW_CELLS  file naming the cells that the ECO added or changed
#   HELD_END_ITER the router's last pass (default 5)
#   HELD_MARGIN   how far around the nets to route the session keeps the
#                 block, in um (default 10)
#   HELD_KEEP_RULES  1 to keep the held nets' non-default rules (default 0)
#
# The session keeps the block near the nets to route. Every signal and
# clock net there that has wires becomes a special net, its wires turned
# into special wiring of the same shapes, so that the router
# takes them as fixed and neither rips them up nor moves them. The nets
# without wires are then routed against them, and their wires are written
# out as the wire encoder's operations, for eco/held_wires.tcl to encode
# again into the patched database, in which every other net keeps the wires
# that it had. This session's database is thrown away.

import os
import sys
import time

import odb
from openroad import Design, Tech

D = odb.dbWireDecoder


def fail(message):
    print(f"held_route: ERROR {message}", flush=True)
    sys.exit(1)


for name in ("HELD_IN", "HELD_OUT", "HELD_REPORTS", "HELD_LAYERS", "HELD_THREADS", "HELD_NEW_CELLS"):
    if not os.environ.get(name):
        fail(f"{name} is not set")
layers = os.environ["HELD_LAYERS"].split()
if len(layers) != 2:
    fail(f"HELD_LAYERS must name two layers, not {os.environ['HELD_LAYERS']!r}")

started = time.time()
tech = Tech()
design = Design(tech)
design.readDb(os.environ["HELD_IN"])
design.evalTclString(f"set_thread_count {int(os.environ['HELD_THREADS'])}")
block = design.getBlock()


def wire_shapes(wire):
    """Every shape of a wire: segments and vias as the path iterator gives
    them (with the wire's extensions and widths), and the patches (RECT),
    which the path iterator skips, from the decoder."""
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            item = shape.shape
            if item.isVia():
                via = item.getTechVia()
                if via is None:
                    via = item.getVia()
                shapes.append(("via", via, shape.point.x(), shape.point.y()))
            else:
                box = item.getBox()
                shapes.append(("rect", item.getTechLayer(),
                               box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    decoder = D()
    decoder.begin(wire)
    x = y = None
    while True:
        op = decoder.next()
        if op == D.END_DECODE:
            break
        if op == D.POINT:
            x, y = decoder.getPoint()
        elif op == D.POINT_EXT:
            x, y, _ = decoder.getPoint_ext()
        elif op == D.RECT:
            if x is None:
                fail(f"{wire.getNet().getName()}: a patch before any point")
            index = decoder.getJunctionId()
            dx1, dy1, dx2, dy2 = (wire.getData(index + k) for k in range(4))
            shapes.append(("rect", decoder.getLayer(),
                           x + dx1, y + dy1, x + dx2, y + dy2))
    return shapes


# the nets that the router is to route: those without wires
to_route = []
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.isSpecial():
        continue
    if net.getWire() is None and net.getITermCount() + net.getBTermCount() >= 2:
        to_route.append(net.getName())
if not to_route:
    fail("no net to route")
unrouted_count = len(to_route)

# Routed nets that the new or changed cells (HELD_NEW_CELLS, one name a
# line) now block: a held wire that overlaps such a cell's obstruction or
# another net's pin, or comes closer to it than the layer's minimum
# spacing, cannot be held, since the router may not move it: in r27's
# tries, held M2 wires ran through the new flops (32 shorts). These nets
# lose their wires here and are routed with the others; the ECO's database
# drops their wires before it takes the new ones ("release" below).
with open(os.environ["HELD_NEW_CELLS"]) as handle:
    new_cells = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
if not new_cells:
    fail(f"{os.environ['HELD_NEW_CELLS']} names no cell")
TILE = block.micronsToDbu(1.0)
# a held wire closer than this many minimum spacings to a new cell's shape
# is released (three released 466 nets in r27's tries, too many for
# the ECO's bound of 1,200 rerouted nets)
BLOCK_GAP = 1
blocking = {}


def add_blocking(layer, rect, net_name):
    for i in range(rect.xMin() // TILE, rect.xMax() // TILE + 1):
        for j in range(rect.yMin() // TILE, rect.yMax() // TILE + 1):
            blocking.setdefault((layer.getName(), i, j), []).append(
                (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax(), net_name))


for name in new_cells:
    inst = block.findInst(name)
    if inst is None:
        fail(f"no new cell {name} in the database")
    master = inst.getMaster()
    place = inst.getBBox()
    orient = inst.getOrient()
    if orient not in ("R0", "MX", "MY", "R180"):
        fail(f"new cell {name} has orientation {orient}, which is not handled")
    width = master.getWidth()
    height = master.getHeight()

    def placed(box, place=place, orient=orient, width=width, height=height):
        x1, y1, x2, y2 = box.xMin(), box.yMin(), box.xMax(), box.yMax()
        if orient in ("MY", "R180"):
            x1, x2 = width - x2, width - x1
        if orient in ("MX", "R180"):
            y1, y2 = height - y2, height - y1
        return odb.Rect(place.xMin() + x1, place.yMin() + y1, place.xMin() + x2, place.yMin() + y2)

    for obs in master.getObstructions():
        layer = obs.getTechLayer()
        if layer is None or layer.getType() != "ROUTING":
            continue
        rect = placed(obs)
        add_blocking(layer, rect, None)
    for iterm in inst.getITerms():
        net = iterm.getNet()
        for mpin in iterm.getMTerm().getMPins():
            for geometry in mpin.getGeometry():
                layer = geometry.getTechLayer()
                if layer is None or layer.getType() != "ROUTING":
                    continue
                rect = placed(geometry)
                add_blocking(layer, rect, net.getName() if net is not None else None)
                # The pin is reached from the routing layer above through a
                # via: a held wire there over the pin leaves it no access.
                # Without this rule r27's route left 8 M2 shorts at the new
                # cells' pins; with it, its trial had no violation on a
                # routed net from pass 3 on, with 493 nets released.
                above = layer.getUpperLayer()
                above = above.getUpperLayer() if above is not None else None
                if above is not None and above.getType() == "ROUTING":
                    add_blocking(above, rect, net.getName() if net is not None else None)


def layer_boxes(item):
    """(layer, x1, y1, x2, y2) of each metal shape of a held item."""
    if item[0] == "rect":
        return [item[1:6]]
    via, x, y = item[1], item[2], item[3]
    boxes = []
    for box in via.getBoxes():
        layer = box.getTechLayer()
        if layer is not None and layer.getType() == "ROUTING":
            boxes.append((layer, box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y))
    return boxes


def blocked(net_name, shapes):
    for item in shapes:
        for layer, x1, y1, x2, y2 in layer_boxes(item):
            gap = BLOCK_GAP * layer.getSpacing()
            for i in range((x1 - gap) // TILE, (x2 + gap) // TILE + 1):
                for j in range((y1 - gap) // TILE, (y2 + gap) // TILE + 1):
                    for bx1, by1, bx2, by2, owner in blocking.get((layer.getName(), i, j), ()):
                        if owner == net_name:
                            continue
                        if x1 < bx2 + gap and bx1 < x2 + gap and y1 < by2 + gap and by1 < y2 + gap:
                            return True
    return False


routed_shapes = {}
released = []
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.isSpecial():
        continue
    wire = net.getWire()
    if wire is None:
        continue
    shapes = wire_shapes(wire)
    if blocked(net.getName(), shapes):
        released.append(net.getName())
    else:
        routed_shapes[net.getName()] = shapes
for name in released:
    net = block.findNet(name)
    odb.dbWire.destroy(net.getWire())
    if not net.getGuides():
        fail(f"released net {name} has no route guides")
    to_route.append(name)
to_route_set = set(to_route)
with open(os.path.join(os.environ["HELD_REPORTS"], "released.txt"), "w") as handle:
    handle.write("# routed nets that the new cells block, released by eco/held_route.py\n")
    handle.writelines(f"{name}\n" for name in released)
print(f"held_route: {len(new_cells)} new or changed cells; {len(released)} routed nets that they block "
      f"released and routed again, with the {unrouted_count} nets without wires", flush=True)

# The area near the nets to route: tiles of 5 um within HELD_MARGIN
# (default 10 um) of their pins and of the boxes that the global route gave
# them.
margin = block.micronsToDbu(float(os.environ.get("HELD_MARGIN", "10")))
cell = block.micronsToDbu(5.0)
near = set()
bx = [1 << 40, 1 << 40, -(1 << 40), -(1 << 40)]


def mark(x1, y1, x2, y2):
    bx[0] = min(bx[0], x1)
    bx[1] = min(bx[1], y1)
    bx[2] = max(bx[2], x2)
    bx[3] = max(bx[3], y2)
    for i in range((x1 - margin) // cell, (x2 + margin) // cell + 1):
        for j in range((y1 - margin) // cell, (y2 + margin) // cell + 1):
            near.add((i, j))


for name in to_route:
    net = block.findNet(name)
    for guide in net.getGuides():
        box = guide.getBox()
        mark(box.xMin(), box.yMin(), box.xMax(), box.yMax())
    for iterm in net.getITerms():
        box = iterm.getBBox()
        mark(box.xMin(), box.yMin(), box.xMax(), box.yMax())
    for bterm in net.getBTerms():
        box = bterm.getBBox()
        mark(box.xMin(), box.yMin(), box.xMax(), box.yMax())
print(f"held_route: nets to route span x {block.dbuToMicrons(bx[0]):.1f} to {block.dbuToMicrons(bx[2]):.1f} um, "
      f"y {block.dbuToMicrons(bx[1]):.1f} to {block.dbuToMicrons(bx[3]):.1f} um; "
      f"{len(near)} tiles of 5 um within the margin", flush=True)


# The router's passes sweep the whole grid of global-route cells, and each
# tile costs about as much when nothing in it is to be routed (r27's tries:
# a first pass of 16 min at 12 threads over the whole block, a fifth of it
# over tiles with no net to route). The session's die and grid are
# therefore cut to the window that holds the area near the nets to route,
# snapped to the grid's lines, so that every guide keeps its cells.
grid = block.getGCellGrid()
if grid is None:
    fail("the database has no global-route grid")
lines_x = grid.getGridX()
lines_y = grid.getGridY()
die = block.getDieArea()
win = [max(min(i for i, _ in near) * cell, die.xMin()), max(min(j for _, j in near) * cell, die.yMin()),
       min((max(i for i, _ in near) + 1) * cell, die.xMax()), min((max(j for _, j in near) + 1) * cell, die.yMax())]


def snap(lines, low, high, edge_low, edge_high):
    below = [v for v in lines if v <= low]
    above = [v for v in lines if v >= high]
    start = max(below) if below else edge_low
    end = min(above) if above else edge_high
    return start, end


win[0], win[2] = snap(lines_x, win[0], win[2], die.xMin(), die.xMax())
win[1], win[3] = snap(lines_y, win[1], win[3], die.yMin(), die.yMax())
inner_x = [v for v in lines_x if win[0] <= v <= win[2]]
inner_y = [v for v in lines_y if win[1] <= v <= win[3]]
steps_x = {b - a for a, b in zip(inner_x, inner_x[1:])}
steps_y = {b - a for a, b in zip(inner_y, inner_y[1:])}
if len(steps_x) != 1 or len(steps_y) != 1 or inner_x[0] != win[0] or inner_y[0] != win[1]:
    fail(f"the grid's lines are not even inside the window {win}: steps {steps_x} {steps_y}")
grid.resetGrid()
grid.addGridPatternX(inner_x[0], len(inner_x), steps_x.pop())
grid.addGridPatternY(inner_y[0], len(inner_y), steps_y.pop())
block.setDieArea(odb.Rect(*win))
print(f"held_route: die and grid cut to x {block.dbuToMicrons(win[0]):.2f} to {block.dbuToMicrons(win[2]):.2f} um, "
      f"y {block.dbuToMicrons(win[1]):.2f} to {block.dbuToMicrons(win[3]):.2f} um "
      f"({len(inner_x) - 1} by {len(inner_y) - 1} cells of the grid)", flush=True)


def inside(box):
    return (box.xMin() >= win[0] and box.yMin() >= win[1]
            and box.xMax() <= win[2] and box.yMax() <= win[3])


def is_near(item):
    if item[0] == "via":
        x1 = x2 = item[2]
        y1 = y2 = item[3]
    else:
        x1, y1, x2, y2 = item[2:6]
    return any((i, j) in near
               for i in range(x1 // cell, x2 // cell + 1)
               for j in range(y1 // cell, y2 // cell + 1))


# The session keeps what lies near the nets to route and nothing that is cut:
# every routed net with a shape within the margin is held whole, and every
# cell that lies within the margin or that a held net or a net to route
# reaches stays. The other cells and routed nets are taken out of this
# session (not of the ECO's database). Held wiring cut at the margin, or
# held M1 landings without their cells, gave a first pass 240,480
# violations on fixed wiring (run r26); with the router's checks working
# through every fixed shape of each tile, all 102,069 routed nets held whole
# made the pass 3 times as long as the flow's.
held_nets = {}
dropped = 0
for name, shapes in routed_shapes.items():
    if any(is_near(item) for item in shapes):
        held_nets[name] = shapes
    else:
        dropped += 1
routed_shapes = None
keep_insts = set()
for inst in block.getInsts():
    box = inst.getBBox()
    if inside(box) and any((i, j) in near
           for i in range(box.xMin() // cell, box.xMax() // cell + 1)
           for j in range(box.yMin() // cell, box.yMax() // cell + 1)):
        keep_insts.add(inst.getName())
# a held net's cells stay even outside the window: without them its M1
# landings there read as minimum-area violations (about 400 in r27's
# tries)
for name in held_nets:
    for iterm in block.findNet(name).getITerms():
        keep_insts.add(iterm.getInst().getName())
for name in to_route:
    for iterm in block.findNet(name).getITerms():
        if not inside(iterm.getInst().getBBox()):
            fail(f"{iterm.getInst().getName()} on net {name} lies outside the window")
        keep_insts.add(iterm.getInst().getName())
removed = 0
for inst in list(block.getInsts()):
    if inst.getName() not in keep_insts:
        odb.dbInst.destroy(inst)
        removed += 1
# the block's pins outside the window belong to held nets: taken out too
for bterm in list(block.getBTerms()):
    if any(not inside(pin.getBBox()) for pin in bterm.getBPins()):
        net = bterm.getNet()
        if net is not None and net.getName() in to_route_set:
            fail(f"pin {bterm.getName()} of a net to route lies outside the window")
        odb.dbBTerm.destroy(bterm)
for net in list(block.getNets()):
    if net.getSigType() in ("POWER", "GROUND") or net.isSpecial():
        continue
    if net.getWire() is not None and net.getName() not in held_nets:
        odb.dbNet.destroy(net)
print(f"held_route: {len(keep_insts)} cells kept, {removed} taken out; {len(held_nets)} nets held whole, "
      f"{dropped} taken out, {time.time() - started:.0f} s", flush=True)

# Pin access first, while the held nets are still ordinary nets, as in the
# flow's route: with their wires special, each access check would work
# through them as fixed shapes.
step = time.time()
design.evalTclString(
    f"set_routing_layers -signal {layers[0]}-{layers[1]} -clock {layers[0]}-{layers[1]}")
design.evalTclString("pin_access -verbose 1")
print(f"held_route: pin access {time.time() - step:.0f} s", flush=True)

# Hold them: each becomes a special net whose wires are special wiring of
# the same shapes, which the router takes as fixed.
keep_rules = os.environ.get("HELD_KEEP_RULES", "0") == "1"
held = 0
held_shapes = 0
held_rules = 0
for name, shapes in held_nets.items():
    net = block.findNet(name)
    swire = odb.dbSWire.create(net, "ROUTED")
    for item in shapes:
        if item[0] == "via":
            odb.dbSBox.create(swire, item[1], item[2], item[3], "NONE")
        else:
            odb.dbSBox.create(swire, item[1], item[2], item[3], item[4], item[5], "NONE")
    odb.dbWire.destroy(net.getWire())
    # the router reads the guides of special nets too, and stops on those
    # whose pins are not in this session (DRT-0222)
    net.clearGuides()
    # ECO 1 takes the tree's non-default rule (double width and spacing)
    # off the held clock nets, so new wires may pass them at the layer's
    # own spacing. It was meant to clear the 313 spacing violations that
    # the router reads between those held wires and the rails, which the
    # route had left as the kit's rules allow; on r27 it did not (the same
    # 313 after the first pass with and without it). With HELD_KEEP_RULES
    # = 1 the held nets keep their rule, which the router reads for
    # special nets too.
    if net.getNonDefaultRule() is not None:
        held_rules += 1
        if not keep_rules:
            net.setNonDefaultRule(None)
    net.setSpecial()
    held += 1
    held_shapes += len(shapes)
print(f"held_route: {held} nets held as fixed wiring ({held_shapes} shapes), "
      f"{held_rules} of them with their non-default rule{'' if keep_rules else ' taken off here'}, "
      f"{len(to_route)} nets to route, {time.time() - started:.0f} s", flush=True)

# The router stops at no violation or at its last pass. Violations between
# held wiring and rails alone (see below) stay to the end, so it would run
# all 20 of its default passes, 8 to 24 min each here: the passes are
# capped at HELD_END_ITER (default 5, two after the first pass that left
# no violation on a routed net in r27's trial), and the route fails unless
# every violation on a routed net or a new cell has gone by then.
END_ITER = int(os.environ.get("HELD_END_ITER", "5"))
vias_before = {via.getName() for via in block.getVias()}
step = time.time()
design.evalTclString(
    "detailed_route -no_pin_access"
    f" -output_drc {os.path.join(os.environ['HELD_REPORTS'], 'held_drc.rpt')}"
    f" -droute_end_iter {END_ITER} -drc_report_iter_step 1 -verbose 1")
print(f"held_route: detailed route {time.time() - step:.0f} s", flush=True)

# The router's last report lists the violations left. One that names a
# routed net or a new cell fails the route. The others lie between held
# wiring, cells and rails alone, which this session reads as the router
# reads fixed wiring: on r27, 313 spacing violations between held
# clock-tree wires and the rails, on shapes that the ECO leaves as release
# 1.0 had them and that sign-off's drc passed there. They are counted, not
# judged here; sign-off's drc judges the final layout.
report = os.path.join(os.environ["HELD_REPORTS"], "held_drc.rpt")
if not os.path.isfile(report):
    fail(f"the router wrote no report {report}")
new_cell_set = set(new_cells)
ours = 0
fixed_only = 0
with open(report) as handle:
    text = handle.read()
for entry in text.split("violation type:")[1:]:
    sources = None
    for line in entry.splitlines():
        if line.strip().startswith("srcs:"):
            sources = line.split(":", 1)[1].split()
    if sources is None:
        fail(f"a violation in {report} names no sources: {entry.strip()[:200]}")
    mine = False
    for source in sources:
        kind, _, name = source.partition(":")
        name = name.replace("\\", "")
        if (kind == "net" and name in to_route_set) or (kind == "inst" and name in new_cell_set):
            mine = True
    if mine:
        ours += 1
    else:
        fixed_only += 1
print(f"held_route: {ours} violations on routed nets or new cells left after the route, "
      f"{fixed_only} on held wiring, cells and rails alone (not judged here)", flush=True)
if ours:
    fail(f"{ours} violations on routed nets or new cells left after the route; see {report}")

# the routed nets' wires, as the encoder's operations
names = {D.PATH: "path", D.JUNCTION: "junction", D.SHORT: "short", D.VWIRE: "vwire"}
unrouted = []
with open(os.environ["HELD_OUT"], "w") as out:
    out.write("# nets routed by eco/held_route.py, decoded wire by wire\n")
    for name in released:
        out.write(f"release {name}\n")
    for name in to_route:
        net = block.findNet(name)
        wire = net.getWire()
        if wire is None:
            unrouted.append(name)
            continue
        out.write(f"net {name}\n")
        decoder = D()
        decoder.begin(wire)
        while True:
            op = decoder.next()
            if op == D.END_DECODE:
                break
            if op in names:
                words = [names[op]]
                if op != D.PATH:
                    words.append(str(decoder.getJunctionValue()))
                words += [decoder.getLayer().getName(), decoder.getWireType()]
                if decoder.peek() == D.RULE:
                    decoder.next()
                    words.append(decoder.getRule().getNonDefaultRule().getName())
                if op != D.PATH and decoder.peek() == D.POINT_EXT:
                    fail(f"{name}: an extended point opens a branch, which is not copied")
                out.write(" ".join(words) + "\n")
            elif op == D.POINT:
                x, y = decoder.getPoint()
                out.write(f"point {decoder.getJunctionId()} {x} {y}\n")
            elif op == D.POINT_EXT:
                x, y, ext = decoder.getPoint_ext()
                out.write(f"point_ext {decoder.getJunctionId()} {x} {y} {ext}\n")
            elif op == D.TECH_VIA:
                out.write(f"tech_via {decoder.getJunctionId()} {decoder.getTechVia().getName()}\n")
            elif op == D.VIA:
                via = decoder.getVia()
                if via.getName() not in vias_before:
                    fail(f"{name}: the router made a new via {via.getName()}, which is not copied")
                out.write(f"via {decoder.getJunctionId()} {via.getName()}\n")
            elif op == D.RECT:
                index = decoder.getJunctionId()
                data = " ".join(str(wire.getData(index + k)) for k in range(4))
                out.write(f"rect {data}\n")
            else:
                fail(f"{name}: wire operation {op} is not copied")
        out.write("end\n")
if unrouted:
    fail(f"{len(unrouted)} nets left without wires, first {unrouted[:5]}")
print(f"held_route: {len(to_route)} nets written to {os.environ['HELD_OUT']}, "
      f"{time.time() - started:.0f} s in all", flush=True)
