# Held wire with one point moved after routing

# Writes the wire of CASE_NET again in a copy of CASE_DATABASE with the second point of its first
# path moved by CASE_SHIFT database units (1 unless given) along the segment, so that one box
# of a net that the routing of changed nets must hold grows or shrinks by that much.
# Run with openroad -python -no_init -no_splash -exit.
import os
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, os.environ["CASE_DATABASE"])
block = database.getChip().getBlock()
tech = database.getTech()
net = block.findNet(os.environ["CASE_NET"])
shift = int(os.environ.get("CASE_SHIFT", "1"))
if net is None or net.getWire() is None:
    sys.exit(f"{os.environ['CASE_NET']} has no wire in {os.environ['CASE_DATABASE']}")

# Read the wire
wire = net.getWire()
decoder = odb.dbWireDecoder()
decoder.begin(wire)
steps = []
while True:
    opcode = decoder.next()
    if opcode == decoder.END_DECODE:
        break
    if opcode == decoder.PATH:
        steps.append(("path", decoder.getLayer(), decoder.getWireType()))
    elif opcode == decoder.POINT:
        steps.append(("point", *decoder.getPoint()))
    elif opcode == decoder.POINT_EXT:
        steps.append(("point", *decoder.getPoint_ext()))
    elif opcode == decoder.TECH_VIA:
        steps.append(("tech_via", decoder.getTechVia()))
    elif opcode == decoder.VIA:
        steps.append(("block_via", decoder.getVia()))
    elif opcode == decoder.RECT:
        index = decoder.getJunctionId()
        steps.append(("rect", *[wire.getData(index + offset) for offset in range(4)]))
    elif opcode == decoder.RULE:
        steps.append(("rule", decoder.getRule()))
    else:
        sys.exit(f"wire of {net.getName()} holds opcode {opcode}, which this case does not write")

# Move the end of the first segment along it
segments = [index for index in range(len(steps) - 1)
            if steps[index][0] == "point" and steps[index + 1][0] == "point"
            and steps[index][1:3] != steps[index + 1][1:3]]
if not segments:
    sys.exit(f"wire of {net.getName()} has no segment")
first, second = segments[0], segments[0] + 1
if steps[first][2] == steps[second][2]:
    moved = (steps[second][1] + shift, steps[second][2])
else:
    moved = (steps[second][1], steps[second][2] + shift)
steps[second] = ("point", *moved, *steps[second][3:])

# Write the wire again
odb.dbWire_destroy(wire)
encoder = odb.dbWireEncoder()
encoder.begin(odb.dbWire_create(net))
for index, step in enumerate(steps):
    rule = steps[index + 1][1] if index + 1 < len(steps) and steps[index + 1][0] == "rule" else None
    if step[0] == "path":
        if rule is None:
            encoder.newPath(step[1], step[2])
        else:
            encoder.newPath(step[1], step[2], rule)
    elif step[0] == "point" and len(step) == 3:
        encoder.addPoint(step[1], step[2])
    elif step[0] == "point":
        encoder.addPoint(step[1], step[2], step[3], 0)
    elif step[0] == "tech_via":
        encoder.addTechVia(step[1])
    elif step[0] == "block_via":
        encoder.addVia(step[1])
    elif step[0] == "rect":
        encoder.addRect(*step[1:])
encoder.end()
print(f"Bad input: point {second} of {net.getName()}'s wire moved by {shift} to {moved}")
odb.write_db(database, os.environ["CASE_OUTPUT"])
