# Routed wire length of a layout

import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
dbu = block.getDefUnits()

# Sum the wires of the signal and clock nets, and those of the clock nets apart
total = clock = nets = 0
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.isSpecial():
        continue
    wire = net.getWire()
    if wire is None:
        continue
    length = wire.getLength()
    total += length
    nets += 1
    if net.getSigType() == "CLOCK":
        clock += length
if nets == 0:
    sys.exit("wire_length: no routed net in " + sys.argv[1])
print(f"wire_length: {nets} routed nets, {total / dbu * 1e-6:.3f} m of wire, "
      f"{clock / dbu * 1e-6:.3f} m of it on clock nets, in {sys.argv[1]}")
