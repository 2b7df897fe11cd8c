#!/usr/bin/env python3
"""Layers whose shapes differ between two GDS files of one block"""

import argparse
import re
import sys

import klayout.db as kdb

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("before", help="GDS of the earlier release")
parser.add_argument("after", help="GDS of the later release")
parser.add_argument("--layers", required=True, help="KLayout layer properties file, for the layer names")
parser.add_argument("--report", required=True, help="report to write")
parser.add_argument("--threads", type=int, default=4, help="threads of the XOR")
parser.add_argument("--allowed", nargs="*", default=None, help="layer names that may differ, by their first word")
arguments = parser.parse_args()


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


# Read the layer names
names = {}
text = open(arguments.layers).read()
for block in re.findall(r"<properties>(.*?)</properties>", text, re.S):
    source = re.search(r"<source>\s*(\d+)/(\d+)", block)
    name = re.search(r"<name>([^<]*)</name>", block)
    if source and name and name.group(1).strip():
        words = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", name.group(1)).split()
        names[(int(source.group(1)), int(source.group(2)))] = ".".join(words) if words else "?"

# Load both layouts
layouts = []
for path in (arguments.before, arguments.after):
    print(f"Reading {path}")
    layout = kdb.Layout()
    layout.read(path)
    if len(layout.top_cells()) != 1:
        fail(f"{path} has {len(layout.top_cells())} top cells")
    layouts.append(layout)
before, after = layouts
if before.top_cell().name != after.top_cell().name:
    fail(f"top cells differ: {before.top_cell().name} and {after.top_cell().name}")

# Compare each layer flat
keys = sorted({(info.layer, info.datatype) for layout in layouts for info in layout.layer_infos()})
lines = [f"Layers of {arguments.after} against {arguments.before}", "",
         f"{'layer':10s} {'number':8s} {'shapes before':>14s} {'shapes after':>13s} {'differing area um2':>19s}"]
changed = []
for layer, datatype in keys:
    regions = []
    counts = []
    for layout in layouts:
        index = layout.find_layer(layer, datatype)
        region = kdb.Region()
        if index is not None:
            region = kdb.Region(layout.top_cell().begin_shapes_rec(index))
        region.merged_semantics = True
        counts.append(region.count())
        regions.append(region)
    regions[0].threads = arguments.threads
    difference = regions[0] ^ regions[1]
    area = difference.area() * before.dbu * before.dbu
    name = names.get((layer, datatype), "?")
    lines.append(f"{name:10s} {layer:3d}/{datatype:<4d} {counts[0]:14d} {counts[1]:13d} {area:19.4f}")
    print(f"Layer {name} {layer}/{datatype}: {area:.4f} um2 differ")
    if not difference.is_empty():
        changed.append(name)
lines += ["", f"layers that differ: {len(changed)}, {' '.join(changed) if changed else 'none'}"]
outside = []
if arguments.allowed is not None:
    outside = [name for name in changed if name.split(".")[0] not in arguments.allowed]
    lines.append(f"layers allowed to differ: {' '.join(arguments.allowed)}")
    lines.append(f"layers outside them: {' '.join(outside) if outside else 'none'}")
with open(arguments.report, "w") as stream:
    stream.write("\n".join(lines) + "\n")
print("\n".join(lines[-3:]))
if outside:
    fail(f"layers outside the allowed ones differ: {' '.join(outside)}")
print("PASS only allowed layers differ" if arguments.allowed is not None else "Layers compared")
