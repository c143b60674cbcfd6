# Digest of every signal and clock net's wires
#
#   WIRES_DATABASE=... WIRES_OUT=... openroad -no_init -python -exit eco/wire_digest.py
#
# Writes one line a net: its name and a SHA-1 of its wire and via shapes,
# sorted, or "none" for a net without wires. Two databases with the same
# routing give the same file.

import hashlib
import os
import sys

import odb
from openroad import Design, Tech

for name in ("WIRES_DATABASE", "WIRES_OUT"):
    if not os.environ.get(name):
        print(f"wire-digest: FAIL {name} is not set")
        sys.exit(1)

tech = Tech()
design = Design(tech)
design.readDb(os.environ["WIRES_DATABASE"])
block = design.getBlock()

count = 0
with open(os.environ["WIRES_OUT"], "w") as out:
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            out.write(f"{net.getName()} none\n")
            continue

        # list the shapes in a fixed order
        shapes = []
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                item = shape.shape
                if item.isVia():
                    via = item.getTechVia() or item.getVia()
                    shapes.append(f"v {via.getName()} {shape.point.x()} {shape.point.y()}")
                else:
                    box = item.getBox()
                    shapes.append(f"r {item.getTechLayer().getName()} {box.xMin()} {box.yMin()} "
                                  f"{box.xMax()} {box.yMax()}")
        shapes.sort()
        out.write(f"{net.getName()} {hashlib.sha1(chr(10).join(shapes).encode()).hexdigest()}\n")
        count += 1
print(f"wire-digest: {count} routed nets written to {os.environ['WIRES_OUT']}")
