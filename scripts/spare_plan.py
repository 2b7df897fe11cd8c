#!/usr/bin/env python3
# Spare cell plan and reach

import argparse
import collections
import math
import re
import sys

# Cells of each group kind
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
CONTROL_KINDS = [role for role, _, _ in GROUP_CELLS["control"]]

# Control units by register name
# Each unit also owns the gates of its registers' data cones. The 512-bit beat, skid, staging,
# read data and egress entry registers are the datapath and belong to no unit.
DATAPATH = re.compile(r"\.(port_data|port_byte_valid|beat_data|skid_entry\[\d+\]\.data|stored_data|read_data|"
                      r"out_data|out_byte_valid|message_hold)\[")
STORE = re.compile(r"^u_(h2t|t2h)_store\.")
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
SKIPPED = re.compile(r"^(DECAP|FILLER|TAPCELL|fakeram)")
SPARE = re.compile(r"^spare_(\d+_\d+|extra_\d+)_(\w+?)(?:_(\d+))?$")
REACH_UM = 20.0
ROW_HEIGHT_UM = 0.27


def fail(message):
    print(f"FAIL spare_plan: {message}")
    sys.exit(1)


def unescape(name):
    return name.replace("\\", "")


def kind_of_master(master):
    return re.sub(r"_ASAP7.*", "", master)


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
    if not sizes:
        fail(f"no macro in {' '.join(paths)}")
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
    if not cells or not rows:
        fail(f"{path} has {len(cells)} placed components and {len(rows)} rows")
    return cells, rows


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
    if not instances:
        fail(f"no cell instance in {path}")
    return instances, text


def unit_of(name):
    if DATAPATH.search(name):
        return None
    for unit, pattern in UNITS:
        if pattern.search(name):
            return unit
    return None


def is_datapath_register(name, master):
    return bool(REGISTER.match(master) and STORE.match(name) and DATAPATH.search(name))


def unit_cells(instances, directions):
    drivers = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if directions.get(master, {}).get(pin) == "OUTPUT" and net:
                drivers[net] = name
    owners = collections.defaultdict(set)
    for name, (master, pins) in instances.items():
        if not REGISTER.match(master) or name.startswith("spare_"):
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
        if row_y <= y < row_y + ROW_HEIGHT_UM and row_x + margin <= x <= row_end - margin:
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
    fail(f"no free row near ({x:.1f}, {y:.1f})")


class Grid:
    """Points in square buckets of the reach, for nearest-point searches."""

    def __init__(self, points, size):
        self.size = size
        self.buckets = collections.defaultdict(list)
        for point in points:
            self.buckets[int(point[0] // size), int(point[1] // size)].append(point)

    def nearest(self, x, y):
        column, line = int(x // self.size), int(y // self.size)
        best = None
        for ring in range(0, 64):
            for dx in range(-ring, ring + 1):
                for dy in range(-ring, ring + 1):
                    if max(abs(dx), abs(dy)) != ring:
                        continue
                    for point in self.buckets.get((column + dx, line + dy), []):
                        distance = math.hypot(point[0] - x, point[1] - y)
                        if best is None or distance < best[0]:
                            best = (distance, point)
            if best is not None and best[0] <= ring * self.size:
                return best
        return best

    def within(self, x, y, reach):
        column, line = int(x // self.size), int(y // self.size)
        found = []
        span = int(math.ceil(reach / self.size))
        for dx in range(-span, span + 1):
            for dy in range(-span, span + 1):
                for point in self.buckets.get((column + dx, line + dy), []):
                    if math.hypot(point[0] - x, point[1] - y) <= reach:
                        found.append(point)
        return found


def centre(sizes, master, x, y):
    width, height = sizes[master]
    return x + width / 2, y + height / 2


def farthest_by_kind(control_points, spare_points, reach):
    """Largest distance from a control cell to the nearest spare of each kind."""
    lines = []
    beyond_kinds = []
    for kind in CONTROL_KINDS:
        points = [point for point in spare_points if point[2] == kind]
        if not points:
            fail(f"no spare of kind {kind}")
        grid = Grid(points, reach)
        worst = (0.0, None)
        beyond = 0
        for name, x, y in control_points:
            distance, _ = grid.nearest(x, y)
            if distance > reach:
                beyond += 1
            if distance > worst[0]:
                worst = (distance, name)
        lines.append(f"  {kind:6s} {len(points):5d} spares, farthest control cell {worst[0]:5.1f} um ({worst[1]}), "
                     f"{beyond} beyond {reach:g} um")
        if beyond:
            beyond_kinds.append(kind)
    return lines, beyond_kinds


def plan(arguments):
    sizes, directions = read_lef(arguments.lef)
    print(f"spare_plan: reading {arguments.def_file}")
    cells, rows = read_def(arguments.def_file)
    print(f"spare_plan: reading {arguments.netlist}")
    instances, _ = read_netlist(arguments.netlist)
    print(f"spare_plan: {len(instances)} instances, {len(cells)} components, {len(rows)} rows")
    if any(name.startswith("spare_") for name in cells):
        fail(f"{arguments.def_file} already holds spare cells")
    owners = unit_cells(instances, directions)
    core_x0 = min(row[0] for row in rows)
    core_x1 = max(row[2] for row in rows)
    core_y0 = min(row[1] for row in rows)
    core_y1 = max(row[1] for row in rows) + ROW_HEIGHT_UM
    columns = arguments.columns
    lines = arguments.lines
    pitch_x = (core_x1 - core_x0) / columns
    pitch_y = (core_y1 - core_y0) / lines
    print(f"spare_plan: core {core_x1 - core_x0:.2f} x {core_y1 - core_y0:.2f} um, tiles {columns} x {lines} of "
          f"{pitch_x:.2f} x {pitch_y:.2f} um")

    # Sort the placed cells into tiles
    control_tiles = set()
    datapath_registers = collections.defaultdict(list)
    control_points = []
    for name, (master, x, y) in cells.items():
        if SKIPPED.match(master):
            continue
        if master not in sizes:
            fail(f"master {master} of {name} is in no LEF given")
        column = min(columns - 1, max(0, int((x - core_x0) / pitch_x)))
        line = min(lines - 1, max(0, int((y - core_y0) / pitch_y)))
        if name in owners:
            control_tiles.add((column, line))
            control_points.append((name, *centre(sizes, master, x, y)))
        if is_datapath_register(name, master):
            datapath_registers[column, line].append(centre(sizes, master, x, y))
    if not control_points:
        fail("no cell of a control unit is placed, so the unit rules match nothing")
    if not datapath_registers:
        fail("no datapath register of a store is placed, so the datapath rule matches nothing")
    print(f"spare_plan: {len(control_points)} control cells on {len(control_tiles)} tiles, "
          f"datapath registers on {len(datapath_registers)} tiles")

    # Place a group at each control tile
    # Every other tile of the rest gets a datapath group when it holds datapath registers of a
    # store, at their centroid, so that its spare flop sits among them.
    groups = []
    for line in range(lines):
        for column in range(columns):
            tile = (column, line)
            if tile in control_tiles:
                x = core_x0 + (column + 0.5) * pitch_x
                y = core_y0 + (line + 0.5) * pitch_y
                x, y = snap(rows, x, y, 3.0)
                groups.append((f"{column}_{line}", "control", x, y))
            elif (column + line) % 2 == 0 and datapath_registers[tile]:
                registers = datapath_registers[tile]
                x = sum(point[0] for point in registers) / len(registers)
                y = sum(point[1] for point in registers) / len(registers)
                x, y = snap(rows, x, y, 3.0)
                groups.append((f"{column}_{line}", "datapath", x, y))

    # Add groups for the control cells that the grid leaves out of reach
    # Tiles whose centre falls on a macro get their group at the macro's edge, which leaves some
    # cells beyond the far side of the tile. A group covers a cell within the reach less the spread of
    # its cells around the centre.
    cover = arguments.reach - 2.0
    points = sorted((x, y) for _, x, y in control_points)

    def uncovered_points():
        grid = Grid([(x, y) for _, kind, x, y in groups if kind == "control"], arguments.reach)
        return [(x, y) for x, y in points if grid.nearest(x, y) is None or grid.nearest(x, y)[0] > cover]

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
            fail(f"a group at ({x:.1f}, {y:.1f}) covers none of {len(left)} cells left, the first at "
                 f"({seed_x:.1f}, {seed_y:.1f})")
        left = remaining
    print(f"spare_plan: {extra} groups added for control cells beyond {cover:.0f} um of the grid")

    # Write the groups
    with open(arguments.groups, "w") as stream:
        stream.write("# Spare groups: name, kind, centre x and y in um\n")
        for name, kind, x, y in groups:
            stream.write(f"group {name} {kind} {x:.3f} {y:.3f}\n")
        for kind, entries in GROUP_CELLS.items():
            for role, master, count in entries:
                stream.write(f"cell {kind} {role} {master} {count}\n")
        for role, master in TIE_CELLS:
            stream.write(f"tie {role} {master}\n")
    print(f"spare_plan: wrote {len(groups)} groups to {arguments.groups}")

    # Count the spares and their area
    kinds = collections.Counter(kind for _, kind, _, _ in groups)
    by_master = collections.Counter()
    by_role = collections.Counter()
    for kind, number in kinds.items():
        for role, master, count in GROUP_CELLS[kind]:
            by_master[master] += number * count
            by_role[role] += number * count
        for role, master in TIE_CELLS:
            by_master[master] += number
            by_role[role] += number
    total = sum(by_master.values())
    area = sum(count * sizes[master][0] * sizes[master][1] for master, count in by_master.items())
    placed = [master for master, _, _ in cells.values() if not SKIPPED.match(master)]
    standard_area = sum(sizes[master][0] * sizes[master][1] for master in placed)
    tap_area = sum(sizes[master][0] * sizes[master][1] for master, _, _ in cells.values() if master.startswith("TAPCELL"))
    macro_area = sum(sizes[master][0] * sizes[master][1] for master, _, _ in cells.values() if master.startswith("fakeram"))
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0)

    # Find the farthest control cell from a spare of each kind
    spare_points = []
    for _, kind, x, y in groups:
        for role, _, count in GROUP_CELLS[kind]:
            spare_points += [(x, y, role)] * count
    reach_lines, beyond_kinds = farthest_by_kind(control_points, spare_points, arguments.reach)
    datapath_reached = 0
    flop_grid = Grid([(x, y) for _, kind, x, y in groups], arguments.reach)
    all_registers = [point for tile in datapath_registers.values() for point in tile]
    for x, y in all_registers:
        found = flop_grid.nearest(x, y)
        if found is not None and found[0] <= arguments.reach:
            datapath_reached += 1

    report = [
        f"plan of {arguments.def_file}",
        f"tiles {columns} x {lines} of {pitch_x:.2f} x {pitch_y:.2f} um, half diagonal {math.hypot(pitch_x, pitch_y) / 2:.1f} um, "
        f"reach {arguments.reach:g} um",
        f"groups {len(groups)}: control {kinds['control']} ({kinds['control'] - extra} on the grid, {extra} added), "
        f"datapath {kinds['datapath']}",
        f"spare cells {total}, {100.0 * total / len(placed):.2f}% of {len(placed)} placed cells",
        f"spare area {area:.1f} um2, {100.0 * area / standard_area:.2f}% of {standard_area:.1f} um2 of standard cells",
        f"utilization with taps and macros {100.0 * (standard_area + tap_area + macro_area) / core_area:.2f}% before, "
        f"{100.0 * (standard_area + tap_area + macro_area + area) / core_area:.2f}% with the spares",
        "cells by kind:",
    ]
    for role, master, _ in GROUP_CELLS["control"] + [(role, master, 0) for role, master in TIE_CELLS]:
        report.append(f"  {role:8s} {master:24s} {by_role[role]:5d}")
    report.append(f"control cells {len(control_points)}, farthest from a spare of each kind, at the groups' centres:")
    report += reach_lines
    report.append(f"datapath registers {len(all_registers)}, {datapath_reached} within {arguments.reach:g} um "
                  f"of a group's centre, and so of a spare flop")
    units = collections.Counter(unit for name in owners for unit in owners[name])
    for unit, _ in UNITS:
        report.append(f"unit {unit:18s} {units[unit]:6d} cells")
    with open(arguments.report, "w") as stream:
        stream.write("\n".join(report) + "\n")
    print("\n".join(report))
    if beyond_kinds:
        fail(f"control cells lie beyond {arguments.reach:g} um of every spare of {' '.join(beyond_kinds)}")
    print(f"spare_plan: report {arguments.report}")


def reach(arguments):
    sizes, directions = read_lef(arguments.lef)
    print(f"spare_reach: reading {arguments.def_file}")
    cells, _ = read_def(arguments.def_file)
    print(f"spare_reach: reading {arguments.netlist}")
    instances, text = read_netlist(arguments.netlist)
    owners = unit_cells(instances, directions)
    spares = []
    for name, (master, x, y) in cells.items():
        if name.startswith("spare_"):
            match = SPARE.match(name)
            if not match:
                fail(f"spare {name} does not follow spare_GROUP_ROLE_INDEX")
            spares.append((name, master, match.group(1), match.group(2), *centre(sizes, master, x, y)))
    if not spares:
        fail(f"no cell named spare_ in {arguments.def_file}")
    print(f"spare_reach: {len(spares)} spare cells, {len(owners)} control cells")

    # Tell the kinds of group apart by their cells
    # Only a control group holds an XNOR2.
    group_roles = collections.defaultdict(set)
    for _, _, group, role, _, _ in spares:
        group_roles[group].add(role)

    # Keep only the free spares, whose inputs are all on their ties and whose outputs are open
    # A metal-only fix wires some of them, which then serve no later fix.
    used = set()
    for name, master, _, role, _, _ in spares:
        if name not in instances:
            fail(f"spare {name} of the DEF is not in the netlist")
        if master.startswith("TIE"):
            continue
        for pin, net in instances[name][1].items():
            direction = directions.get(master, {}).get(pin)
            if direction == "OUTPUT" and net:
                used.add(name)
            elif direction == "INPUT" and pin != "CLK" and not re.match(r"^spare_\w+_tie_(high|low)_net$", net or ""):
                used.add(name)
    if arguments.free_only:
        spares = [spare for spare in spares if spare[0] not in used]
        print(f"spare_reach: {len(used)} spares wired by a fix left out, {len(spares)} free")
    elif used:
        print(f"spare_reach: {len(used)} spares are wired by a fix and still counted")

    # Find input pins without a driven net
    # A floating input of a spare would pass equivalence, which reads an undriven signal as 0.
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

    # Check the spare flops' clock, scan enable and scan input
    flop_faults = []
    for name, master, _, role, _, _ in spares:
        if role != "flop":
            continue
        pins = instances[name][1]
        if not re.match(r"^core_clk(_leaf_\d+)?$", pins.get("CLK") or ""):
            flop_faults.append(f"{name}/CLK on {pins.get('CLK')}, not core_clk or a leaf net of its tree")
        for pin in ("SE", "SI"):
            if not re.match(r"^spare_\w+_tie_low_net$", pins.get(pin) or ""):
                flop_faults.append(f"{name}/{pin} on {pins.get(pin)}, not its group's low tie")
    for fault in flop_faults[:20]:
        print(f"spare_reach: spare flop {fault}")

    # Find the spares by kind within reach of each unit
    spare_points = [(x, y, role, name) for name, master, _, role, x, y in spares]
    grid = Grid(spare_points, arguments.reach)
    report = [f"reach of {arguments.def_file}", f"spare cells {len(spares)}, reach {arguments.reach:g} um", "",
              f"{'unit':18s} {'cells':>6s} {'worst um':>8s} {'beyond':>6s}  spares by kind within reach"]
    failed_units = []
    control_points = []
    for unit, _ in UNITS:
        members = [name for name in owners if unit in owners[name] and name in cells]
        reached = set()
        worst = 0.0
        beyond = 0
        for name in members:
            cx, cy = centre(sizes, *cells[name])
            control_points.append((name, cx, cy))
            for point in grid.within(cx, cy, arguments.reach):
                reached.add(point[3])
            found = grid.nearest(cx, cy)
            nearest = found[0] if found else 2 * arguments.reach
            if nearest > arguments.reach:
                beyond += 1
            worst = max(worst, nearest)
        kinds = collections.Counter(kind_of_master(cells[name][0]) for name in reached)
        if beyond or not members:
            failed_units.append(unit)
        summary = ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items()))
        report.append(f"{unit:18s} {len(members):6d} {worst:8.1f} {beyond:6d}  {summary}")
        print(f"spare_reach: {unit}: {len(members)} cells, worst distance {worst:.1f} um, {beyond} beyond reach")
    report += ["", "farthest control cell from a spare of each kind:"]
    kind_lines, beyond_kinds = farthest_by_kind(control_points, [point[:3] for point in spare_points], arguments.reach)
    report += kind_lines

    # Find a datapath register within reach of each datapath group's flop
    registers = [centre(sizes, master, x, y) for name, (master, x, y) in cells.items() if is_datapath_register(name, master)]
    if not registers:
        fail("no datapath register of a store in the DEF")
    register_grid = Grid(registers, arguments.reach)
    datapath_groups = sorted(group for group, roles in group_roles.items() if "xnor2" not in roles)
    flops = collections.defaultdict(list)
    for name, master, group, role, x, y in spares:
        if role == "flop":
            flops[group].append((name, x, y))
    report += ["", "datapath groups, nearest datapath register to the group's spare flop:"]
    far_groups = []
    for group in datapath_groups:
        if not flops[group]:
            far_groups.append(group)
            report.append(f"  {group:10s} no free spare flop")
            continue
        name, x, y = flops[group][0]
        distance, _ = register_grid.nearest(x, y)
        count = len(register_grid.within(x, y, arguments.reach))
        report.append(f"  {group:10s} {name} {distance:5.1f} um, {count} datapath registers within {arguments.reach:g} um")
        if distance > arguments.reach:
            far_groups.append(group)
    flop_grid = Grid([(x, y) for _, master, _, role, x, y in spares if role == "flop"], arguments.reach)
    reached = sum(1 for x, y in registers if (flop_grid.nearest(x, y) or (2 * arguments.reach,))[0] <= arguments.reach)
    report.append(f"datapath registers {len(registers)}, {reached} within {arguments.reach:g} um of a spare flop")
    report.append(f"input pins without a driven net: {len(floating)}")
    report.append(f"spare flop pin faults: {len(flop_faults)}")
    with open(arguments.report, "w") as stream:
        stream.write("\n".join(report) + "\n")
    print("\n".join(report))

    problems = []
    if failed_units:
        problems.append(f"{len(failed_units)} units have cells beyond {arguments.reach:g} um of every spare")
    if beyond_kinds:
        problems.append(f"control cells lie beyond {arguments.reach:g} um of every spare of {' '.join(beyond_kinds)}")
    if far_groups:
        problems.append(f"datapath groups without a datapath register within {arguments.reach:g} um of a spare flop: "
                        f"{' '.join(far_groups)}")
    if floating:
        problems.append(f"{len(floating)} input pins float")
    if flop_faults:
        problems.append(f"{len(flop_faults)} spare flop pins are off their clock or tie")
    for problem in problems:
        print(f"spare_reach: {problem}")
    if problems and arguments.strict:
        print(f"FAIL spare_reach: {len(problems)} rules broken, report {arguments.report}")
        sys.exit(1)
    if not problems:
        print(f"PASS spare_reach: every unit cell lies within {arguments.reach:g} um of a spare of each kind, "
              f"report {arguments.report}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["plan", "reach"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--groups")
    parser.add_argument("--free-only", action="store_true", help="count only the spares still on their ties")
    parser.add_argument("--report", required=True)
    parser.add_argument("--columns", type=int, default=9)
    parser.add_argument("--lines", type=int, default=12)
    parser.add_argument("--reach", type=float, default=REACH_UM)
    parser.add_argument("--strict", action="store_true")
    arguments = parser.parse_args()
    if arguments.mode == "plan":
        if not arguments.groups:
            fail("plan needs --groups")
        plan(arguments)
    else:
        reach(arguments)


if __name__ == "__main__":
    main()
