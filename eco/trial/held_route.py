# Detailed route of an ECO's unrouted nets, with every other net held
#
# Run by eco/eco1.tcl (ECO_REROUTE = held) in an OpenROAD session of its
# own:  openroad -python -threads N -exit eco/trial/held_route.py
#
#   HELD_IN       the patched database: the touched nets without wires, their
#                 guides updated by the incremental global route
#   HELD_OUT      text file that receives the routed nets' wires, decoded
#   HELD_REPORTS  folder for the router's DRC report
#   HELD_LAYERS   bottom and top routing layer, e.g. "M2 M7"
#   HELD_THREADS  thread count (the session's -threads does not reach the
#                 design that the Python interface creates)
#
# Every signal and clock net that has wires becomes a special net here, its
# wires turned into special wiring of the same shapes, so that the router
# takes them as fixed and neither rips them up nor moves them. The nets
# without wires are then routed against them, and their wires are written
# out as the wire encoder's operations, for eco/trial/held_wires.tcl to encode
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


for name in ("HELD_IN", "HELD_OUT", "HELD_REPORTS", "HELD_LAYERS", "HELD_THREADS"):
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
to_route_set = set(to_route)

# Cells away from the nets to route are taken out of this session: the
# router's pin access otherwise works through every cell of the block
# (4.5 minutes at 12 threads in the flow's route). A cell is kept when it
# lies within HELD_MARGIN (default 10 um) of a net to route: of its pins,
# or of the boxes that the global route gave it. The held wires stay
# everywhere.
margin = block.micronsToDbu(float(os.environ.get("HELD_MARGIN", "10")))
cell = block.micronsToDbu(5.0)
near = set()


def mark(x1, y1, x2, y2):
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
kept = 0
removed = 0
for inst in list(block.getInsts()):
    box = inst.getBBox()
    if any((i, j) in near
           for i in range(box.xMin() // cell, box.xMax() // cell + 1)
           for j in range(box.yMin() // cell, box.yMax() // cell + 1)):
        kept += 1
        continue
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is not None and net.getName() in to_route_set:
            fail(f"{inst.getName()} on net {net.getName()} lies outside the kept area")
    odb.dbInst.destroy(inst)
    removed += 1
print(f"held_route: {kept} cells kept near the nets to route, {removed} taken out, "
      f"{time.time() - started:.0f} s", flush=True)

# Pin access first, while the held nets are still ordinary nets, as in the
# flow's route: with their wires special, each access check would work
# through them as fixed shapes.
step = time.time()
design.evalTclString(
    f"set_routing_layers -signal {layers[0]}-{layers[1]} -clock {layers[0]}-{layers[1]}")
design.evalTclString("pin_access -verbose 1")
print(f"held_route: pin access {time.time() - step:.0f} s", flush=True)

# Hold every routed net. Only the shapes near the nets to route are kept:
# the router's checks work through every fixed shape in each tile, which
# took a first pass over the whole block 3 times as long as the flow's.
def is_near(item):
    if item[0] == "via":
        x1 = x2 = item[2]
        y1 = y2 = item[3]
    else:
        x1, y1, x2, y2 = item[2:6]
    return any((i, j) in near
               for i in range(x1 // cell, x2 // cell + 1)
               for j in range(y1 // cell, y2 // cell + 1))


held = 0
held_shapes = 0
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.isSpecial():
        continue
    wire = net.getWire()
    if wire is None:
        continue
    shapes = [item for item in wire_shapes(wire) if is_near(item)]
    swire = odb.dbSWire.create(net, "ROUTED")
    for item in shapes:
        if item[0] == "via":
            odb.dbSBox.create(swire, item[1], item[2], item[3], "NONE")
        else:
            odb.dbSBox.create(swire, item[1], item[2], item[3], item[4], item[5], "NONE")
    odb.dbWire.destroy(wire)
    # the router reads the guides of special nets too, and stops on those
    # whose pins the crop above took out (DRT-0222)
    net.clearGuides()
    net.setSpecial()
    held += 1
    held_shapes += len(shapes)
print(f"held_route: {held} nets held as fixed wiring ({held_shapes} shapes), "
      f"{len(to_route)} nets to route, {time.time() - started:.0f} s", flush=True)

vias_before = {via.getName() for via in block.getVias()}
step = time.time()
design.evalTclString(
    "detailed_route -no_pin_access"
    f" -output_drc {os.path.join(os.environ['HELD_REPORTS'], 'held_drc.rpt')}"
    " -droute_end_iter 20 -verbose 1")
print(f"held_route: detailed route {time.time() - step:.0f} s", flush=True)

# the routed nets' wires, as the encoder's operations
names = {D.PATH: "path", D.JUNCTION: "junction", D.SHORT: "short", D.VWIRE: "vwire"}
unrouted = []
with open(os.environ["HELD_OUT"], "w") as out:
    out.write("# nets routed by eco/trial/held_route.py, decoded wire by wire\n")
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
