# Rectangles that mark the spare groups or an ECO's nets on a layout picture
#
# Usage: openroad -python -exit layout_marks.py DB OUT spares
#        openroad -python -exit layout_marks.py DB OUT nets NET_LIST

import re
import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
dbu = block.getDefUnits()
marks = []

# A box around each spare group, 10 um wider than its cells on every side
if sys.argv[3] == "spares":
    groups = {}
    for inst in block.getInsts():
        match = re.match(r"(spare_g\d+)_", inst.getName())
        if match:
            box = inst.getBBox()
            groups.setdefault(match.group(1), []).append(
                (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    for name, boxes in sorted(groups.items()):
        marks.append((name, min(b[0] for b in boxes) - 10 * dbu, min(b[1] for b in boxes) - 10 * dbu,
                      max(b[2] for b in boxes) + 10 * dbu, max(b[3] for b in boxes) + 10 * dbu))

# Every wire segment of the listed nets, widened to 3 um so that it shows at full view
elif sys.argv[3] == "nets":
    names = [line.strip() for line in open(sys.argv[4]) if line.strip()]
    half = int(1.5 * dbu)
    for name in names:
        net = block.findNet(name)
        if net is None:
            sys.exit(f"layout_marks: no net {name}")
        wire = net.getWire()
        if wire is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        points = []
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                          odb.dbWireDecoder.VWIRE):
                points = []
            elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
                x, y = decoder.getPoint()[:2]
                if points:
                    x0, y0 = points[-1]
                    marks.append((name, min(x0, x) - half, min(y0, y) - half, max(x0, x) + half, max(y0, y) + half))
                points.append((x, y))
else:
    sys.exit("layout_marks: the mode is spares or nets")

if not marks:
    sys.exit("layout_marks: nothing to mark")
with open(sys.argv[2], "w") as out:
    for name, x0, y0, x1, y1 in marks:
        out.write(f"{name} {x0 / dbu:.3f} {y0 / dbu:.3f} {x1 / dbu:.3f} {y1 / dbu:.3f}\n")
print(f"layout_marks: {len(marks)} rectangles in {sys.argv[2]}")
