#!/usr/bin/env python3
# Spare cell plan and reach

import argparse
import collections
import math
import re
import sys

# Cells of each group kind, with the tie that holds each input
# A spare flop keeps its clock pin on the nearest free core_clk leaf net, so its clock is in the
# tree's timing from the start; every other input is tied.
GROUP_CELLS = {
    "control": [
        ("nand2", "NAND2x1_ASAP7_75t_R", 3),
        ("nor2", "NOR2x1_ASAP7_75t_R", 2),
        ("inv", "INVx1_ASAP7_75t_R", 4),
        ("buf", "BUFx2_ASAP7_75t_R", 1),
        ("aoi21", "AOI21x1_ASAP7_75t_R", 1),
        ("oai21", "OAI21x1_ASAP7_75t_R", 2),
        ("ao22", "AO22x1_ASAP7_75t_R", 1),
        ("xnor2", "XNOR2x2_ASAP7_75t_R", 1),
        ("delay", "HB1xp67_ASAP7_75t_R", 1),
        ("flop", "SDFHx1_ASAP7_75t_L", 2),
    ],
    "datapath": [
        ("nand2", "NAND2x1_ASAP7_75t_R", 1),
        ("nor2", "NOR2x1_ASAP7_75t_R", 1),
        ("inv", "INVx1_ASAP7_75t_R", 2),
        ("buf", "BUFx2_ASAP7_75t_R", 1),
        ("ao22", "AO22x1_ASAP7_75t_R", 1),
        ("flop", "SDFHx1_ASAP7_75t_L", 1),
    ],
}
TIE_CELLS = [("tie_high", "TIEHIx1_ASAP7_75t_L"), ("tie_low", "TIELOx1_ASAP7_75t_L")]

# Spare kinds that make up each cell kind of a patch
# A metal-only fix builds every function from the spare kinds. AND and OR take an inverter after
# the inverting gate, and the wider gates are split into two-input ones.
DECOMPOSITION = {
    "NAND2": {"nand2": 1}, "NOR2": {"nor2": 1}, "INV": {"inv": 1}, "BUF": {"buf": 1},
    "AND2": {"nand2": 1, "inv": 1}, "OR2": {"nor2": 1, "inv": 1},
    "AND3": {"nand2": 1, "nor2": 1, "inv": 1}, "OR3": {"nor2": 1, "nand2": 1, "inv": 1},
    "AND4": {"nand2": 2, "nor2": 1}, "OR4": {"nor2": 2, "nand2": 1},
    "AND5": {"nand2": 2, "nor2": 1, "inv": 1, "aoi21": 1}, "OR5": {"nor2": 2, "nand2": 1, "oai21": 1, "inv": 1},
    "AO21": {"aoi21": 1, "inv": 1}, "OA21": {"oai21": 1, "inv": 1},
    "AOI21": {"aoi21": 1}, "OAI21": {"oai21": 1},
    "AO22": {"ao22": 1}, "AOI22": {"ao22": 1, "inv": 1}, "OA22": {"oai21": 1, "nor2": 1, "inv": 1},
    "OA211": {"oai21": 1, "nor2": 1, "inv": 1}, "AO32": {"nand2": 2, "aoi21": 1, "inv": 1},
    "AO221": {"ao22": 1, "nor2": 1, "inv": 1}, "MAJ": {"nand2": 3, "aoi21": 1},
    "XNOR2": {"xnor2": 1}, "XOR2": {"xnor2": 1, "inv": 1},
}

# Control units by register name
# Each unit also owns the gates of its registers' data cones. The 512-bit beat, skid, staging,
# read data and egress entry registers are the datapath and belong to no unit.
DATAPATH = re.compile(r"\.(port_data|port_byte_valid|beat_data|skid_entry\[\d+\]\.data|stored_data|read_data|"
                      r"out_data|out_byte_valid|message_hold)\[")
UNITS = [
    ("PM engine", re.compile(r"^(u_pm_engine\.|pm_)")),
    ("register file", re.compile(r"^(u_register_file\.|apb_)")),
    ("timers", re.compile(r"^u_timers\.")),
    ("credit trackers", re.compile(r"^u_\w+_store\.credit_tracker\.")),
    ("descriptor queues", re.compile(r"^u_\w+_store\.descriptor_queue\.")),
    ("ingress control", re.compile(r"^u_\w+_store\.ingress\.")),
    ("egress control", re.compile(r"^u_\w+_store\.egress\.")),
    ("read engine", re.compile(r"^u_\w+_store\.(engine\[\d+\]|sideband)\.")),
]
REGISTER = re.compile(r"^(SDF|DFF|ASYNC)")
STOP = re.compile(r"^(SDF|DFF|ASYNC|ICG|fakeram|TIE)")
REACH_UM = 20.0


def unescape(name):
    return name.replace("\\", "")


def read_lef(paths):
    sizes = {}
    directions = collections.defaultdict(dict)
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
    return sizes, directions


def read_def(path):
    cells = {}
    rows = []
    scale = 1000.0
    component = re.compile(r"^\s*- (\S+) (\S+) .*\( (-?\d+) (-?\d+) \)")
    in_components = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            scale = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = [value / scale for value in numbers]
        elif line.startswith("ROW "):
            words = line.split()
            x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
            rows.append((x / scale, y / scale, (x + count * step) / scale))
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            in_components = False
        elif in_components:
            match = component.match(line)
            if match:
                cells[unescape(match.group(1))] = (match.group(2), int(match.group(3)) / scale,
                                                   int(match.group(4)) / scale)
    return cells, rows, die


def read_netlist(path):
    text = open(path).read()
    instance = re.compile(r"^\s*(\w+_ASAP7_75t_\w+|fakeram\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
    connection = re.compile(r"\.(\w+)\(([^()]*)\)")
    instances = {}
    for match in instance.finditer(text):
        pins = {}
        for pin, net in connection.findall(match.group(3)):
            net = net.strip()
            if net.startswith("{"):
                bits = [unescape(bit.strip()) for bit in net.strip("{}").split(",")]
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            else:
                pins[pin] = unescape(net)
        instances[unescape(match.group(2))] = (match.group(1), pins)
    return instances


def unit_of(name):
    if DATAPATH.search(name):
        return None
    for unit, pattern in UNITS:
        if pattern.search(name):
            return unit
    return None


def unit_cells(instances, directions):
    drivers = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if directions.get(master, {}).get(pin) == "OUTPUT" and net:
                drivers[net] = name
    owners = collections.defaultdict(set)
    for name, (master, pins) in instances.items():
        if not REGISTER.match(master):
            continue
        unit = unit_of(name)
        if unit is None:
            continue
        owners[name].add(unit)
        queue = [pins.get("D")]
        seen = set()
        while queue:
            net = queue.pop()
            if not net or net in seen:
                continue
            seen.add(net)
            driver = drivers.get(net)
            if driver is None:
                continue
            driver_master, driver_pins = instances[driver]
            if STOP.match(driver_master):
                continue
            owners[driver].add(unit)
            for pin, input_net in driver_pins.items():
                if directions.get(driver_master, {}).get(pin) == "INPUT":
                    queue.append(input_net)
    return owners


def on_rows(rows, x, y, margin):
    for row_x, row_y, row_end in rows:
        if row_y <= y < row_y + 0.27 and row_x + margin <= x <= row_end - margin:
            return True
    return False


def snap(rows, x, y, margin):
    if on_rows(rows, x, y, margin):
        return x, y
    for radius in range(1, 400):
        step = 0.5 * radius
        for angle in range(0, 360, 10):
            px = x + step * math.cos(math.radians(angle))
            py = y + step * math.sin(math.radians(angle))
            if on_rows(rows, px, py, margin):
                return px, py
    raise SystemExit(f"spare_plan: no free row near ({x:.1f}, {y:.1f})")


def plan(arguments):
    sizes, directions = read_lef(arguments.lef)
    cells, rows, die = read_def(arguments.def_file)
    instances = read_netlist(arguments.netlist)
    print(f"spare_plan: {len(instances)} instances, {len(rows)} rows")
    owners = unit_cells(instances, directions)
    core_x0 = min(row[0] for row in rows)
    core_x1 = max(row[2] for row in rows)
    core_y0 = min(row[1] for row in rows)
    core_y1 = max(row[1] for row in rows) + 0.27
    columns = arguments.columns
    lines = arguments.lines
    pitch_x = (core_x1 - core_x0) / columns
    pitch_y = (core_y1 - core_y0) / lines
    print(f"spare_plan: core {core_x1 - core_x0:.2f} x {core_y1 - core_y0:.2f} um, tiles {columns} x {lines} of "
          f"{pitch_x:.2f} x {pitch_y:.2f} um")

    # Sort the placed cells into tiles
    control_tiles = set()
    cell_tiles = set()
    for name, (master, x, y) in cells.items():
        if re.match(r"(DECAP|FILLER|TAPCELL|fakeram)", master):
            continue
        column = min(columns - 1, max(0, int((x - core_x0) / pitch_x)))
        line = min(lines - 1, max(0, int((y - core_y0) / pitch_y)))
        cell_tiles.add((column, line))
        if name in owners:
            control_tiles.add((column, line))

    # Place a group at each control tile and at every other datapath tile
    groups = []
    for line in range(lines):
        for column in range(columns):
            tile = (column, line)
            if tile in control_tiles:
                kind = "control"
            elif tile in cell_tiles and (column + line) % 2 == 0:
                kind = "datapath"
            else:
                continue
            x = core_x0 + (column + 0.5) * pitch_x
            y = core_y0 + (line + 0.5) * pitch_y
            x, y = snap(rows, x, y, 3.0)
            groups.append((f"{column}_{line}", kind, x, y))

    # Add groups for the control cells that the grid leaves out of reach
    # Tiles whose centre falls on a macro get their group at the macro's edge, which leaves some
    # cells beyond the far side of the tile. A group covers a cell within the reach less the spread of
    # its cells around the centre.
    cover = REACH_UM - 2.0
    control_points = sorted((x, y) for name, (master, x, y) in cells.items() if name in owners)

    def uncovered_points():
        left = []
        for x, y in control_points:
            if all(math.hypot(x - group_x, y - group_y) > cover for _, _, group_x, group_y in groups):
                left.append((x, y))
        return left

    left = uncovered_points()
    extra = 0
    while left:
        seed_x, seed_y = left[0]
        near = [(x, y) for x, y in left if math.hypot(x - seed_x, y - seed_y) <= cover - 3.0]
        x = sum(point[0] for point in near) / len(near)
        y = sum(point[1] for point in near) / len(near)
        x, y = snap(rows, x, y, 1.0)
        if math.hypot(x - seed_x, y - seed_y) > cover - 3.0:
            x, y = snap(rows, seed_x, seed_y, 1.0)
        extra += 1
        groups.append((f"extra_{extra}", "control", x, y))
        remaining = uncovered_points()
        if len(remaining) >= len(left):
            raise SystemExit(f"spare_plan: a group at ({x:.1f}, {y:.1f}) covers none of {len(left)} cells left, "
                             f"the first at ({seed_x:.1f}, {seed_y:.1f})")
        left = remaining
    print(f"spare_plan: {extra} groups added for control cells beyond {cover:.0f} um of the grid")

    # Write the groups
    with open(arguments.groups, "w") as stream:
        stream.write("# Spare groups, written by eco/spare_plan.py: name, kind, centre x and y in um\n")
        for name, kind, x, y in groups:
            stream.write(f"group {name} {kind} {x:.3f} {y:.3f}\n")
        for kind, entries in GROUP_CELLS.items():
            for role, master, count in entries:
                stream.write(f"cell {kind} {role} {master} {count}\n")
        for role, master in TIE_CELLS:
            stream.write(f"tie {role} {master}\n")

    # Count the spares and their area
    kinds = collections.Counter(kind for _, kind, _, _ in groups)
    total = 0
    area = 0.0
    by_master = collections.Counter()
    for kind, number in kinds.items():
        for role, master, count in GROUP_CELLS[kind]:
            by_master[master] += number * count
        for role, master in TIE_CELLS:
            by_master[master] += number
    for master, count in by_master.items():
        width, height = sizes[master]
        total += count
        area += count * width * height
    placed = [name for name, (master, _, _) in cells.items() if not re.match(r"(DECAP|FILLER|TAPCELL|fakeram)", master)]
    standard_area = sum(sizes[cells[name][0]][0] * sizes[cells[name][0]][1] for name in placed)
    tap_area = sum(sizes[master][0] * sizes[master][1] for master, _, _ in cells.values() if master.startswith("TAPCELL"))
    macro_area = sum(sizes[master][0] * sizes[master][1] for master, _, _ in cells.values() if master.startswith("fakeram"))
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0)
    report = [
        f"tiles {columns} x {lines} of {pitch_x:.2f} x {pitch_y:.2f} um, half diagonal {math.hypot(pitch_x, pitch_y) / 2:.1f} um",
        f"groups: control {kinds['control']}, datapath {kinds['datapath']}",
        f"spare cells {total}, {100.0 * total / len(placed):.2f}% of {len(placed)} placed cells",
        f"spare area {area:.1f} um2, {100.0 * area / standard_area:.2f}% of {standard_area:.1f} um2 of standard cells",
        f"utilization with taps and macros {100.0 * (standard_area + tap_area + macro_area) / core_area:.2f}% before, "
        f"{100.0 * (standard_area + tap_area + macro_area + area) / core_area:.2f}% with the spares",
    ]
    if arguments.patch:
        demand = collections.Counter()
        patch_cells = 0
        for line in open(arguments.patch):
            words = line.split()
            if not words or words[0] != "cell":
                continue
            patch_cells += 1
            kind = re.sub(r"x\w*_ASAP7.*", "", words[2])
            if kind not in DECOMPOSITION:
                raise SystemExit(f"spare_plan: patch kind {kind} has no decomposition")
            for spare, count in DECOMPOSITION[kind].items():
                demand[spare] += count
        total_demand = sum(demand.values())
        supply = {role: count for role, _, count in GROUP_CELLS["control"] if role not in ("flop", "delay")}
        total_supply = sum(supply.values())
        report.append(f"release 1.1 patch of {patch_cells} cells needs {total_demand} spare gates")
        for role in sorted(demand, key=lambda role: -demand[role]):
            report.append(f"  {role:6s} {demand[role]:4d} {100.0 * demand[role] / total_demand:5.1f}%, "
                          f"control group {supply.get(role, 0)} of {total_supply} {100.0 * supply.get(role, 0) / total_supply:5.1f}%")
    for master, count in sorted(by_master.items()):
        report.append(f"  {master:24s} {count:5d}")
    units = collections.Counter(unit for name in owners for unit in owners[name])
    for unit, _ in UNITS:
        report.append(f"unit {unit:18s} {units[unit]:6d} cells")
    with open(arguments.report, "w") as stream:
        stream.write("\n".join(report) + "\n")
    print("\n".join(report))


def reach(arguments):
    reach_um = arguments.reach
    sizes, directions = read_lef(arguments.lef)
    cells, rows, die = read_def(arguments.def_file)
    instances = read_netlist(arguments.netlist)
    owners = unit_cells(instances, directions)
    spares = [(name, master, x, y) for name, (master, x, y) in cells.items() if name.startswith("spare_")]
    if not spares:
        raise SystemExit("spare_reach: no cell named spare_ in the database")

    # Keep only the free spares, whose inputs are all on their ties and whose outputs are open
    # A metal-only fix wires some of them, which then serve no later fix.
    if arguments.free_only:
        used = set()
        for name, _, _, _ in spares:
            if name not in instances:
                raise SystemExit(f"spare_reach: spare {name} of the DEF is not in the netlist")
            master, pins = instances[name]
            if master.startswith("TIE"):
                continue
            for pin, net in pins.items():
                direction = directions.get(master, {}).get(pin)
                if direction == "OUTPUT" and net:
                    used.add(name)
                elif direction == "INPUT" and pin != "CLK" and not re.match(r"^spare_\w+_tie_(high|low)_net$", net or ""):
                    used.add(name)
        spares = [spare for spare in spares if spare[0] not in used]
        print(f"spare_reach: {len(used)} spares wired by a fix left out, {len(spares)} free")

    # Find input pins without a driven net
    # A floating input of a spare would pass equivalence, which reads an undriven signal as 0.
    text = open(arguments.netlist).read()
    driven = set()
    for msb, lsb, port in re.findall(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s*)?(\S+?)\s*;", text, re.M):
        if msb:
            driven.update(f"{unescape(port)}[{bit}]" for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1))
        else:
            driven.add(unescape(port))
    for target in re.findall(r"^\s*assign\s+(\S+)\s*=", text, re.M):
        driven.add(unescape(target))
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if directions.get(master, {}).get(pin) == "OUTPUT" and net:
                driven.add(net)
    floating = []
    for name, (master, pins) in instances.items():
        for pin, direction in directions.get(master, {}).items():
            if direction == "INPUT" and pins.get(pin) not in driven:
                floating.append(f"{name}/{pin}")
    print(f"spare_reach: {len(floating)} input pins without a driven net")
    for pin in floating[:20]:
        print(f"spare_reach: floating input {pin}")

    patch_kinds = collections.Counter()
    if arguments.patch:
        for line in open(arguments.patch):
            words = line.split()
            if words and words[0] == "cell":
                patch_kinds[re.sub(r"_ASAP7.*", "", words[2])] += 1

    # Find the spares by kind within reach of each unit
    def centre(master, x, y):
        width, height = sizes[master]
        return x + width / 2, y + height / 2

    spare_points = [(re.sub(r"_ASAP7.*", "", master), *centre(master, x, y)) for _, master, x, y in spares]
    bucket = collections.defaultdict(list)
    for index, (kind, x, y) in enumerate(spare_points):
        bucket[(int(x // reach_um), int(y // reach_um))].append(index)
    lines = [f"spare cells {len(spares)}, reach {reach_um:.0f} um", ""]
    lines.append(f"{'unit':18s} {'cells':>6s} {'worst um':>8s} {'beyond':>6s}  spares by kind within reach")
    failed = 0
    for unit, _ in UNITS:
        members = [name for name in owners if unit in owners[name] and name in cells]
        reached = set()
        worst = 0.0
        beyond = 0
        for name in members:
            master, x, y = cells[name]
            cx, cy = centre(master, x, y)
            nearest = None
            for dx in (-1, 0, 1):
                for dy in (-1, 0, 1):
                    for index in bucket.get((int(cx // reach_um) + dx, int(cy // reach_um) + dy), []):
                        kind, sx, sy = spare_points[index]
                        distance = math.hypot(sx - cx, sy - cy)
                        if distance <= reach_um:
                            reached.add(index)
                        if nearest is None or distance < nearest:
                            nearest = distance
            if nearest is None or nearest > reach_um:
                beyond += 1
                nearest = nearest if nearest is not None else 2 * reach_um
            worst = max(worst, nearest)
        kinds = collections.Counter(spare_points[index][0] for index in reached)
        if beyond:
            failed += 1
        summary = ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items()))
        lines.append(f"{unit:18s} {len(members):6d} {worst:8.1f} {beyond:6d}  {summary}")
        print(f"spare_reach: {unit}: {len(members)} cells, worst distance {worst:.1f} um, {beyond} beyond reach")
    if patch_kinds:
        lines += ["", "kinds of release 1.1's netlist patch: " +
                  ", ".join(f"{kind} {count}" for kind, count in patch_kinds.most_common())]
    with open(arguments.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    with open(arguments.report, "a") as stream:
        stream.write(f"input pins without a driven net: {len(floating)}\n")
    if failed:
        print(f"spare_reach: {failed} units have cells beyond {reach_um:.0f} um of every spare")
    else:
        print(f"spare_reach: every unit cell lies within {reach_um:.0f} um of a spare")
    if floating:
        print(f"spare_reach: {len(floating)} input pins float")
    if (failed or floating) and arguments.strict:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["plan", "reach"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--groups")
    parser.add_argument("--free-only", action="store_true", help="count only the spares still on their ties")
    parser.add_argument("--patch")
    parser.add_argument("--report", required=True)
    parser.add_argument("--columns", type=int, default=9)
    parser.add_argument("--lines", type=int, default=12)
    parser.add_argument("--reach", type=float, default=REACH_UM)
    parser.add_argument("--strict", action="store_true")
    arguments = parser.parse_args()
    if arguments.mode == "plan":
        plan(arguments)
    else:
        reach(arguments)


if __name__ == "__main__":
    main()
