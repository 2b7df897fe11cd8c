#!/usr/bin/env python3
"""Spares to leave out after a route of the fix's nets ends with violations"""

import argparse
import math
import re
import sys

import spare_plan

# Distance from a violation within which a used spare on one of its nets is taken as its cause, in um
NEAR_UM = 1.0

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--drc", required=True, help="the router's violation report")
parser.add_argument("--edit", required=True, help="the round's edit script")
parser.add_argument("--def", dest="def_file", required=True, help="the layout's DEF, for places")
parser.add_argument("--lef", nargs="+", required=True, help="LEF files of every cell")
parser.add_argument("--round", required=True, help="the round, for the reason")
parser.add_argument("--avoid", required=True, help="list of spares to leave out, appended to")
arguments = parser.parse_args()

# Read the violations
text = open(arguments.drc).read()
violations = re.findall(r"violation type: (.*?)\n\s*srcs: (.*?)\n\s*bbox = \( ?([-\d.]+), ([-\d.]+) ?\) - \( ?([-\d.]+), ([-\d.]+) ?\) on Layer (\S+)",
                        text)
if not violations:
    print(f"FAIL no violation read from {arguments.drc}")
    sys.exit(1)

# Read the spares' pins of the round
spare_nets = {}
for line in open(arguments.edit):
    match = re.match(r"metal_connect \{(spare_\S+)\} (\S+) \{(\S+)\}", line)
    if match:
        spare_nets.setdefault(match.group(1), set()).add(match.group(3))
sizes, _ = spare_plan.read_lef(arguments.lef)
cells, _, _ = spare_plan.read_def(arguments.def_file)

# Take each violation's nearest used spare on one of its nets
found = {}
for kind, sources, x1, y1, x2, y2, layer in violations:
    nets = {spare_plan.unescape(source.split(":", 1)[1]) for source in sources.split() if source.startswith("net:")}
    centre = ((float(x1) + float(x2)) / 2, (float(y1) + float(y2)) / 2)
    best = None
    for spare, wired in spare_nets.items():
        if not wired & nets:
            continue
        master, x, y = cells[spare]
        width, height = sizes[master]
        dx = max(x - centre[0], 0.0, centre[0] - (x + width))
        dy = max(y - centre[1], 0.0, centre[1] - (y + height))
        distance = math.hypot(dx, dy)
        if distance <= NEAR_UM and (best is None or distance < best[0]):
            best = (distance, spare)
    if best is None:
        print(f"FAIL {kind} between {' '.join(sorted(nets))} at {centre[0]:.3f} {centre[1]:.3f} on {layer} "
              f"lies within {NEAR_UM} um of no used spare, so a new choice of spares cannot mend it")
        sys.exit(1)
    found[best[1]] = f"round {arguments.round} left a {kind.lower()} between {' and '.join(sorted(nets))} on {layer} at {centre[0]:.3f} {centre[1]:.3f} um"

with open(arguments.avoid, "a") as stream:
    for spare, reason in sorted(found.items()):
        stream.write(f"avoid {spare} {reason}\n")
        print(f"Leaving out {spare}: {reason}")
