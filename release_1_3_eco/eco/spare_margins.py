#!/usr/bin/env python3
"""Datapath spare groups and their neighbours"""

import argparse
import collections
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(os.getcwd(), "eco"))
import spare_plan

# Kinds of cell around a group
# A cell of a control unit is named by the plan's own unit rule, so the counts agree with the
# plan. Datapath registers are those of the plan's datapath rule inside a store.
STORE = re.compile(r"^u_(h2t|t2h)_store\.")
KINDS = [
    ("port buffers", re.compile(r"^(input|output)\d+$")),
    ("repair buffers", re.compile(r"^(wire|load_slew|rebuffer|max_length|split|max_cap|clone)\d+$")),
    ("hold buffers", re.compile(r"^hold(_pad)?\d+$")),
    ("clock cells", re.compile(r"^(core_clk_leaf_buffer_\d+|clkbuf.*|clkload\d+|.*_clock_buffer|.*_pin_buffer)$")),
    ("scan buffers", re.compile(r"^scan_(enable|mode)_buffer_")),
]
SKIPPED = re.compile(r"^(DECAP|FILLER|TAPCELL|fakeram)")
ORDER = (["datapath registers"] + [unit for unit, _ in spare_plan.UNITS] + ["other registers", "other gates"]
         + [kind for kind, _ in KINDS])


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="netlist that the plan read")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF that the plan read")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--groups", required=True, help="group list that the plan wrote")
    parser.add_argument("--placed-def", help="DEF with the spares placed, to take each group's centre from its cells")
    parser.add_argument("--report", required=True)
    parser.add_argument("--columns", type=int, default=9)
    parser.add_argument("--lines", type=int, default=12)
    parser.add_argument("--reach", type=float, default=spare_plan.REACH_UM)
    parser.add_argument("--rule-groups", help="write the group list that the rule gives, control groups unchanged")
    parser.add_argument("--strict", action="store_true", help="fail when a datapath group has no datapath register within reach")
    return parser.parse_args()


def kind_of(name, master, owners):
    if spare_plan.REGISTER.match(master) and STORE.match(name) and spare_plan.DATAPATH.search(name):
        return "datapath registers"
    if master.startswith("ICG"):
        return "clock cells"
    for kind, pattern in KINDS:
        if pattern.match(name):
            return kind
    if name in owners:
        return next(unit for unit, _ in spare_plan.UNITS if unit in owners[name])
    if spare_plan.REGISTER.match(master):
        return "other registers"
    return "other gates"


def read_groups(path):
    groups = []
    for line in open(path):
        words = line.split()
        if words and words[0] == "group":
            groups.append((words[1], words[2], float(words[3]), float(words[4])))
    if not groups:
        sys.exit(f"spare_margins: {path} lists no group")
    return groups


def placed_centres(path, sizes):
    # Centre of each group's cells as placed, from the cell names spare_<group>_<role>
    cells, _, _ = spare_plan.read_def(path)
    points = collections.defaultdict(list)
    for name, (master, x, y) in cells.items():
        match = re.match(r"^spare_(\d+_\d+|extra_\d+)_", name)
        if match:
            width, height = sizes[master]
            points[match.group(1)].append((x + width / 2, y + height / 2))
    if not points:
        sys.exit(f"spare_margins: {path} holds no spare cell")
    return {group: (sum(p[0] for p in values) / len(values), sum(p[1] for p in values) / len(values), len(values))
            for group, values in points.items()}


def summary(counter):
    return ", ".join(f"{kind} {counter[kind]}" for kind in ORDER if counter[kind]) or "none"


def main():
    arguments = parse_arguments()
    sizes, directions = spare_plan.read_lef(arguments.lef)
    print(f"spare_margins: reading {arguments.def_file}")
    cells, rows, _ = spare_plan.read_def(arguments.def_file)
    print(f"spare_margins: reading {arguments.netlist}")
    instances = spare_plan.read_netlist(arguments.netlist)
    owners = spare_plan.unit_cells(instances, directions)
    groups = read_groups(arguments.groups)
    print(f"spare_margins: {len(cells)} cells, {len(owners)} of them in control units, {len(groups)} groups")

    # Lay out the plan's tiles
    core_x0 = min(row[0] for row in rows)
    core_x1 = max(row[2] for row in rows)
    core_y0 = min(row[1] for row in rows)
    core_y1 = max(row[1] for row in rows) + 0.27
    pitch_x = (core_x1 - core_x0) / arguments.columns
    pitch_y = (core_y1 - core_y0) / arguments.lines

    def tile_of(x, y):
        column = min(arguments.columns - 1, max(0, int((x - core_x0) / pitch_x)))
        line = min(arguments.lines - 1, max(0, int((y - core_y0) / pitch_y)))
        return column, line

    # Sort the cells by kind and tile
    points = []
    tile_counts = collections.defaultdict(collections.Counter)
    tile_registers = collections.defaultdict(list)
    for name, (master, x, y) in cells.items():
        if SKIPPED.match(master) or name.startswith("spare_"):
            continue
        if master not in sizes:
            sys.exit(f"spare_margins: master {master} of {name} is in no LEF given")
        width, height = sizes[master]
        cx, cy = x + width / 2, y + height / 2
        kind = kind_of(name, master, owners)
        points.append((cx, cy, kind))
        tile = tile_of(x, y)
        tile_counts[tile][kind] += 1
        if kind == "datapath registers":
            tile_registers[tile].append((cx, cy))
    if not any(kind == "datapath registers" for _, _, kind in points):
        sys.exit("spare_margins: no datapath register of a store found, so the datapath rule matches nothing")
    print(f"spare_margins: cells by kind, {summary(collections.Counter(kind for _, _, kind in points))}")

    placed = placed_centres(arguments.placed_def, sizes) if arguments.placed_def else {}

    # Judge each datapath group
    report = [f"plan inputs {arguments.netlist} and {arguments.def_file}, groups {arguments.groups}",
              f"tiles {arguments.columns} x {arguments.lines} of {pitch_x:.2f} x {pitch_y:.2f} um, reach {arguments.reach:g} um", ""]
    margin_groups = []
    datapath_groups = [group for group in groups if group[1] == "datapath"]
    for name, _, gx, gy in datapath_groups:
        column, line = (int(value) for value in name.split("_"))
        if placed:
            if name not in placed:
                sys.exit(f"spare_margins: group {name} has no placed cell in {arguments.placed_def}")
            px, py, count = placed[name]
            moved = math.hypot(px - gx, py - gy)
            centre = (px, py)
            where = f"placed centre ({px:.2f}, {py:.2f}) of {count} cells, {moved:.2f} um from the plan's"
        else:
            centre = (gx, gy)
            where = f"plan centre ({gx:.2f}, {gy:.2f})"
        near = collections.Counter()
        nearest = None
        for cx, cy, kind in points:
            distance = math.hypot(cx - centre[0], cy - centre[1])
            if distance <= arguments.reach:
                near[kind] += 1
            if kind == "datapath registers" and (nearest is None or distance < nearest):
                nearest = distance
        among = tile_counts[column, line]["datapath registers"] > 0 or near["datapath registers"] > 0
        verdict = "among datapath registers" if among else "in a margin, no datapath register in its tile or within reach"
        if not among:
            margin_groups.append(name)
        report += [f"group {name}: tile {column}_{line} x {core_x0 + column * pitch_x:.2f}..{core_x0 + (column + 1) * pitch_x:.2f} "
                   f"y {core_y0 + line * pitch_y:.2f}..{core_y0 + (line + 1) * pitch_y:.2f} um, {where}",
                   f"  in the tile: {summary(tile_counts[column, line])}",
                   f"  within {arguments.reach:g} um: {summary(near)}",
                   f"  nearest datapath register {nearest:.1f} um, {verdict}"]
        print(f"spare_margins: group {name}: {verdict}, nearest datapath register {nearest:.1f} um")
    report += ["", f"datapath groups {len(datapath_groups)}, in a margin {len(margin_groups)}: {' '.join(margin_groups) or 'none'}"]

    # Apply the rule of a derivative's plan
    # A tile on the checkerboard without control cells gets a datapath group only when it holds
    # datapath registers of a store, and the group goes to their centroid.
    control_tiles = {tile_of(x, y) for name, (master, x, y) in cells.items() if name in owners}
    rule = []
    for line in range(arguments.lines):
        for column in range(arguments.columns):
            tile = (column, line)
            if tile in control_tiles or (column + line) % 2 or not tile_registers[tile]:
                continue
            registers = tile_registers[tile]
            x = sum(p[0] for p in registers) / len(registers)
            y = sum(p[1] for p in registers) / len(registers)
            x, y = spare_plan.snap(rows, x, y, 3.0)
            reached = sum(1 for cx, cy in registers if math.hypot(cx - x, cy - y) <= arguments.reach)
            rule.append((f"{column}_{line}", x, y, len(registers), reached))
    kept = {name for name, _, _, _, _ in rule}
    report += ["", "rule: a checkerboard tile without control cells gets a datapath group only when it holds "
               "datapath registers of a store, centred on their centroid"]
    for name, x, y, count, reached in rule:
        report.append(f"  group {name} at ({x:.2f}, {y:.2f}), {count} datapath registers in the tile, {reached} within {arguments.reach:g} um")
    dropped = [name for name, _, _, _ in datapath_groups if name not in kept]
    added = [name for name in kept if name not in {group[0] for group in datapath_groups}]
    report.append(f"rule gives {len(rule)} datapath groups, drops {' '.join(dropped) or 'none'}, adds {' '.join(added) or 'none'}")

    with open(arguments.report, "w") as stream:
        stream.write("\n".join(report) + "\n")

    # Write the rule's group list
    if arguments.rule_groups:
        with open(arguments.rule_groups, "w") as stream:
            stream.write("# Spare groups with the datapath rule of eco/spare_margins.py: name, kind, centre x and y in um\n")
            for name, kind, x, y in groups:
                if kind != "datapath":
                    stream.write(f"group {name} {kind} {x:.3f} {y:.3f}\n")
            for name, x, y, _, _ in rule:
                stream.write(f"group {name} datapath {x:.3f} {y:.3f}\n")
            for line in open(arguments.groups):
                if line.split() and line.split()[0] in ("cell", "tie"):
                    stream.write(line)
        print(f"spare_margins: wrote {len(rule)} datapath groups by the rule to {arguments.rule_groups}")
    print("\n".join(report[-(len(rule) + 4):]))
    print(f"spare_margins: {len(margin_groups)} of {len(datapath_groups)} datapath groups have no datapath register "
          f"in their tile or within {arguments.reach:g} um, report {arguments.report}")
    if margin_groups and arguments.strict:
        sys.exit(1)


if __name__ == "__main__":
    main()
