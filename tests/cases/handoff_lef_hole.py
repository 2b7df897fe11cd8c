#!/usr/bin/env python3
"""Bad input for the LEF check: a copy of the hand-off abstract with a 1 um hole in its M2 obstruction at the die's centre."""

import argparse
import re
import sys

HOLE_UM = 1.0

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--lef", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

with open(arguments.lef) as stream:
    lines = stream.read().splitlines()

# Find the die's size
size = next((re.match(r"\s*SIZE (\S+) BY (\S+) ;", line) for line in lines if re.match(r"\s*SIZE ", line)), None)
if size is None:
    sys.exit("no SIZE line in %s" % arguments.lef)
width = float(size.group(1))
height = float(size.group(2))
x1 = round(width / 2 - HOLE_UM / 2, 3)
x2 = round(width / 2 + HOLE_UM / 2, 3)
y1 = round(height / 2 - HOLE_UM / 2, 3)
y2 = round(height / 2 + HOLE_UM / 2, 3)

# Cut the hole out of the M2 obstruction that holds the centre
in_obs = False
layer = None
cut = 0
out = []
for line in lines:
    stripped = line.strip()
    if stripped == "OBS":
        in_obs = True
    elif in_obs and stripped == "END":
        in_obs = False
    elif in_obs and stripped.startswith("LAYER "):
        layer = stripped.split()[1]
    elif in_obs and layer == "M2" and stripped.startswith("RECT ") and not cut:
        rx1, ry1, rx2, ry2 = (float(value) for value in stripped.split()[1:5])
        if rx1 <= x1 and x2 <= rx2 and ry1 <= y1 and y2 <= ry2:
            indent = line[: len(line) - len(line.lstrip())]
            pieces = [(rx1, ry1, x1, ry2), (x2, ry1, rx2, ry2), (x1, ry1, x2, y1), (x1, y2, x2, ry2)]
            out.extend("%sRECT %g %g %g %g ;" % (indent, *piece) for piece in pieces)
            cut += 1
            continue
    out.append(line)
if not cut:
    sys.exit("no M2 obstruction of %s holds the die's centre" % arguments.lef)

with open(arguments.out, "w") as stream:
    stream.write("\n".join(out) + "\n")
print("Cut a %g um hole at (%g %g) out of the M2 obstruction" % (HOLE_UM, x1, y1))
