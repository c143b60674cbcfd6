# Spacing of an ECO's routed wires to the nets with a non-default rule
#
#   NDR_DATABASE=... NDR_ROUTED=... openroad -no_init -python -exit eco/ndr_probe.py
#
# NDR_ROUTED is the held route's list of the nets that it routed
# (eco/held_route.py). Every metal shape of those nets is measured against
# every shape of each other net that carries a non-default rule, on the same
# layer, and a pair nearer than the rule's spacing fails the probe.

import collections
import math
import os
import sys

import odb
from openroad import Design, Tech


def fail(message):
    print(f"ndr-probe: FAIL {message}", flush=True)
    sys.exit(1)


for name in ("NDR_DATABASE", "NDR_ROUTED"):
    if not os.environ.get(name):
        fail(f"{name} is not set")
database, routed_list = os.environ["NDR_DATABASE"], os.environ["NDR_ROUTED"]

tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
layers = [layer for layer in block.getTech().getLayers() if layer.getType() == "ROUTING"]
minimum = {layer.getName(): layer.getSpacing() for layer in layers}


def plain(name):
    return name.replace("\\", "")


# the nets that the ECO routed
routed = set()
with open(routed_list) as handle:
    for line in handle:
        words = line.split()
        if len(words) == 2 and words[0] in ("net", "release"):
            routed.add(plain(words[1]))
if not routed:
    fail(f"{routed_list} names no routed net")


def shapes(net):
    """(layer, x1, y1, x2, y2) of each metal shape of a net's wire."""
    found = []
    wire = net.getWire()
    if wire is None:
        return found
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            item = shape.shape
            if item.isVia():
                via = item.getTechVia() or item.getVia()
                for box in via.getBoxes():
                    layer = box.getTechLayer()
                    if layer is not None and layer.getType() == "ROUTING":
                        x, y = shape.point.x(), shape.point.y()
                        found.append((layer.getName(), box.xMin() + x, box.yMin() + y,
                                      box.xMax() + x, box.yMax() + y))
            else:
                box = item.getBox()
                found.append((item.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return found


# index the shapes of the nets with a rule, with the rule's spacing
TILE = 2000
index = collections.defaultdict(list)
ruled = 0
for net in block.getNets():
    rule = net.getNonDefaultRule()
    if rule is None:
        continue
    ruled += 1
    spacing = {}
    for layer in layers:
        layer_rule = rule.getLayerRule(layer)
        if layer_rule is not None:
            spacing[layer.getName()] = layer_rule.getSpacing()
    for layer, x1, y1, x2, y2 in shapes(net):
        space = spacing.get(layer)
        if not space:
            continue
        for i in range((x1 - space) // TILE, (x2 + space) // TILE + 1):
            for j in range((y1 - space) // TILE, (y2 + space) // TILE + 1):
                index[(layer, i, j)].append((plain(net.getName()), space, x1, y1, x2, y2))
if ruled == 0:
    fail("no net carries a non-default rule")
print(f"ndr-probe: {ruled} nets with a non-default rule, {len(routed)} nets routed by the ECO", flush=True)

# measure each routed shape against them
found = set()
counts = collections.Counter()
checked = 0
for net in block.getNets():
    name = plain(net.getName())
    if name not in routed:
        continue
    checked += 1
    for layer, x1, y1, x2, y2 in shapes(net):
        for i in range(x1 // TILE, x2 // TILE + 1):
            for j in range(y1 // TILE, y2 // TILE + 1):
                for other, space, a1, b1, a2, b2 in index.get((layer, i, j), ()):
                    if other == name:
                        continue
                    gap = math.hypot(max(0, a1 - x2, x1 - a2), max(0, b1 - y2, y1 - b2))
                    key = (name, other, layer, x1, y1, x2, y2, a1, b1, a2, b2)
                    if gap < space and key not in found:
                        found.add(key)
                        held = "routed by the ECO" if other in routed else "held"
                        counts[(layer, held)] += 1
                        print(f"ndr-probe: {layer} {name} at {gap / 1000:.3f} um from {other} ({held}), "
                              f"rule {space / 1000:.3f} um, layer {minimum[layer] / 1000:.3f} um")
if checked != len(routed):
    fail(f"{len(routed) - checked} routed nets are not in the database")

for (layer, held), count in sorted(counts.items()):
    print(f"ndr-probe: {layer}: {count} shape pairs nearer than the rule, to nets {held}")
if found:
    fail(f"{len(found)} shape pairs of the ECO's routed nets lie nearer than a non-default rule's spacing")
print(f"ndr-probe: PASS no shape of the {checked} routed nets lies nearer than a non-default rule's spacing")
