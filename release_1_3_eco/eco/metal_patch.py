#!/usr/bin/env python3
"""Metal-only patch of a functional ECO on placed spare cells"""

import argparse
import collections
import gzip
import math
import random
import re
import subprocess
import sys

import netlist_patch
import spare_plan
from netlist_patch import MASK, PATTERNS, Netlist, fail

# Share of ones in each slice of the patterns
# Uniform patterns alone reach a 10-bit address decode in about 8 of 8,192 patterns, and with the
# access conditions on top in none, so the ID change showed no changed pin. Skewed slices set a
# wide decode often enough to be seen. The patterns only find the changed pins and screen the fix,
# and the proof below decides it.
SLICES = [(1, 2), (1, 2), (1, 16), (15, 16), (1, 64), (63, 64), (1, 4), (3, 4)]
SLICE_BITS = PATTERNS // len(SLICES)

# Spare masters by the kind that the fix names
KINDS = {
    "INV": "INVx1_ASAP7_75t_R",
    "NAND2": "NAND2x1_ASAP7_75t_R",
    "NOR2": "NOR2x1_ASAP7_75t_R",
    "OAI21": "OAI21x1_ASAP7_75t_R",
    "AOI21": "AOI21x1_ASAP7_75t_R",
    "XNOR2": "XNOR2x2_ASAP7_75t_R",
    "BUF": "BUFx2_ASAP7_75t_R",
    "AO22": "AO22x1_ASAP7_75t_R",
    "DELAY": "HB1xp67_ASAP7_75t_R",
    "FLOP": "SDFHx1_ASAP7_75t_L",
}
UNIT_NAMES = {"PM": "PM engine", "RF": "register file"}
SPARE = re.compile(r"^spare_(\d+_\d+|extra_\d+)_")
TIE_NET = re.compile(r"^spare_(\d+_\d+|extra_\d+)_tie_(high|low)_net$")
IGNORED = re.compile(r"(/CLK$|^PORT/scan_out\[)")


# Weight of a gate marked critical in the fix, on its distance from what it connects to
CRITICAL_WEIGHT = 4.0

# Time limit of the proof, in seconds
PROOF_SECONDS = 600


def skewed(leaf):
    """Values of a free input over the patterns, each slice with its own share of ones."""
    generator = random.Random(leaf)
    value = 0
    for index, (ones, total) in enumerate(SLICES):
        words = round(math.log2(total / min(ones, total - ones)))
        part = (1 << SLICE_BITS) - 1
        for _ in range(words):
            part &= generator.getrandbits(SLICE_BITS)
        if ones > total - ones:
            part ^= (1 << SLICE_BITS) - 1
        value |= part << (index * SLICE_BITS)
    return value


class SkewedNetlist(Netlist):
    """A netlist simulated with skewed patterns, registers, macros and ports as free inputs"""

    def signature(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.hashes:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                if leaf == "CONST:0":
                    value = 0
                elif leaf == "CONST:1":
                    value = MASK
                else:
                    value = skewed(leaf)
                self.hashes[current] = value
                stack.pop()
                continue
            name, pin = self.drivers[current]
            missing = [source for _, source in self.input_pins(name) if source not in self.hashes]
            if missing:
                stack.extend(missing)
                continue
            cell, pins = self.instances[name]
            names, function = self.functions[cell][pin]
            self.hashes[current] = function(*(self.hashes[pins[input_pin]] for input_pin in names))
            stack.pop()
        return self.hashes[net]


def read_fix(path):
    cuts = []
    moves = []
    gates = []
    avoid = {}
    critical = set()
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] in ("cut", "move") and len(words) == 4:
            (cuts if words[0] == "cut" else moves).append((words[1], words[2], words[3]))
        elif words[0] == "avoid" and len(words) >= 3:
            avoid[words[1]] = " ".join(words[2:])
        elif words[0] == "gate" and len(words) >= 5:
            name, kind, unit = words[1:4]
            if kind not in KINDS:
                fail(f"{path}:{number}: kind {kind} is not a spare kind")
            if unit not in UNIT_NAMES:
                fail(f"{path}:{number}: unit {unit} is not one of {sorted(UNIT_NAMES)}")
            pins = {}
            if words[4] == "critical":
                critical.add(name)
                words = words[:4] + words[5:]
            for word in words[4:]:
                if "=" not in word:
                    fail(f"{path}:{number}: {word} is not PIN=NET")
                pin, net = word.split("=", 1)
                pins[pin] = net
            gates.append((name, kind, unit, pins))
        else:
            fail(f"{path}:{number}: line not understood: {line.strip()}")
    return cuts, moves, gates, avoid, critical


def read_pin_shapes(paths):
    """M1 rectangles of each macro's pins, in nm."""
    shapes = collections.defaultdict(lambda: collections.defaultdict(list))
    for path in paths:
        macro = pin = layer = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "LAYER" and pin:
                layer = words[1]
            elif words[0] == "RECT" and pin and layer == "M1":
                shapes[macro][pin].append(tuple(round(float(value) * 1000) for value in words[1:5]))
    return shapes


def placed_rectangle(size, x, y, orientation, rectangle):
    width, height = (round(value * 1000) for value in size)
    x0, y0, x1, y1 = rectangle
    if orientation == "N":
        return (x + x0, y + y0, x + x1, y + y1)
    if orientation == "FS":
        return (x + x0, y + height - y1, x + x1, y + height - y0)
    if orientation == "FN":
        return (x + width - x1, y + y0, x + width - x0, y + y1)
    if orientation == "S":
        return (x + width - x1, y + height - y1, x + width - x0, y + height - y0)
    fail(f"orientation {orientation} is not handled")


def blocked_outputs(def_file, lef_shapes, sizes, spares, skip_nets):
    """Spares whose output pin has another net's M2 wire over each of its horizontal bars.

    Spare outputs were never routed, so the release's wires run over many of them, and the router
    cannot move a held wire to reach the pin. The access points of an output lie on its horizontal
    M1 bars, and in the first two trials of release 1.3 a NAND2 whose two bars both lay under M2
    wires of other nets kept one short through every pass. Returns {spare: nets over it}."""
    orientation = {}
    component = re.compile(r"^\s*- (\S+) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
    wanted = set(spares)
    grid_size = 2000
    grid = collections.defaultdict(list)
    hits = collections.defaultdict(lambda: collections.defaultdict(set))
    bars = collections.defaultdict(list)
    segment = re.compile(r"(?:ROUTED|NEW) (M2) \( (-?\d+) (-?\d+)(?: -?\d+)? \)(?: \( (\S+) (\S+)(?: -?\d+)? \))?")
    in_components = in_nets = False
    net = None
    for line in open(def_file):
        if line.startswith("COMPONENTS"):
            in_components = True
            continue
        if line.startswith("END COMPONENTS"):
            in_components = False
            for name, (master, x, y, turn) in orientation.items():
                rectangles = lef_shapes[master].get("Y", [])
                horizontal = [r for r in rectangles if r[2] - r[0] > r[3] - r[1]] or rectangles
                for rectangle in horizontal:
                    box = placed_rectangle(sizes[master], x, y, turn, rectangle)
                    bars[name].append(box)
                    for gx in range(box[0] // grid_size, box[2] // grid_size + 1):
                        for gy in range(box[1] // grid_size, box[3] // grid_size + 1):
                            grid[(gx, gy)].append((name, box))
            continue
        if in_components:
            match = component.match(line)
            if match and spare_plan.unescape(match.group(1)) in wanted:
                orientation[spare_plan.unescape(match.group(1))] = (match.group(2), int(match.group(3)),
                                                                     int(match.group(4)), match.group(5))
            continue
        if line.startswith("NETS"):
            in_nets = True
            continue
        if line.startswith("END NETS"):
            break
        if not in_nets:
            continue
        match = re.match(r"\s*- (\S+)", line)
        if match:
            net = spare_plan.unescape(match.group(1))
        if net in skip_nets:
            continue
        for found in segment.finditer(line):
            _, x1, y1, x2, y2 = found.groups()
            x1, y1 = int(x1), int(y1)
            x2 = x1 if x2 in (None, "*") else int(x2)
            y2 = y1 if y2 in (None, "*") else int(y2)
            box = (min(x1, x2) - 9, min(y1, y2) - 9, max(x1, x2) + 9, max(y1, y2) + 9)
            for gx in range(box[0] // grid_size, box[2] // grid_size + 1):
                for gy in range(box[1] // grid_size, box[3] // grid_size + 1):
                    for name, pin_box in grid.get((gx, gy), []):
                        if box[0] < pin_box[2] and box[2] > pin_box[0] and box[1] < pin_box[3] and box[3] > pin_box[1]:
                            hits[name][pin_box].add(net)
    if len(orientation) != len(wanted):
        fail(f"{len(wanted) - len(orientation)} spares have no place in {def_file}")
    return {name: set().union(*hits[name].values()) for name in bars
            if bars[name] and all(box in hits[name] for box in bars[name])}


def liberty_texts(paths):
    """Each cell pin's function as an expression over its input pins, in the patterns' form."""
    texts = collections.defaultdict(dict)
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as stream:
            for line in stream:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    texts[cell][pin] = netlist_patch.python_expression(match.group(1))
    return texts


def prove(layout, changed, sinks, texts, work):
    """Prove both netlists equal at the sinks, registers, macros, ports and undriven nets free."""
    wires = {}
    leaves = {}
    body = []

    def wire(tag, net):
        return wires.setdefault((tag, net), f"w{len(wires)}")

    def leaf_wire(leaf):
        return leaves.setdefault(leaf, f"l{len(leaves)}")

    def emit(netlist, tag, net, done):
        stack = [net]
        while stack:
            current = stack.pop()
            if (tag, current) in done:
                continue
            done.add((tag, current))
            leaf = netlist.leaf(current)
            if leaf == "CONST:0":
                body.append(f"  assign {wire(tag, current)} = 1'b0;")
            elif leaf == "CONST:1":
                body.append(f"  assign {wire(tag, current)} = 1'b1;")
            elif leaf is not None:
                body.append(f"  assign {wire(tag, current)} = {leaf_wire(leaf)};")
            else:
                name, pin = netlist.drivers[current]
                cell, pins = netlist.instances[name]
                expression = texts[cell][pin]
                tokens = set(re.findall(r"[A-Za-z_]\w*", expression)) - {"MASK"}
                text = re.sub(r"[A-Za-z_]\w*", lambda m: "1'b1" if m.group(0) == "MASK" else wire(tag, pins[m.group(0)]),
                              expression)
                body.append(f"  assign {wire(tag, current)} = {text};")
                stack.extend(pins[token] for token in tokens)

    done = set()
    checks = []
    for sink, (layout_net, changed_net) in sorted(sinks.items()):
        emit(layout, "layout", layout_net, done)
        emit(changed, "changed", changed_net, done)
        checks.append((sink, wire("layout", layout_net), wire("changed", changed_net)))
    with open(f"{work}.v", "w") as stream:
        stream.write("// Miter of the fix's cones, written by eco/metal_patch.py\n")
        stream.write("module miter(" + ", ".join(list(leaves.values()) + ["difference"]) + ");\n")
        for name in leaves.values():
            stream.write(f"  input {name};\n")
        stream.write(f"  output [{len(checks) - 1}:0] difference;\n")
        for name in wires.values():
            stream.write(f"  wire {name};\n")
        stream.write("\n".join(body) + "\n")
        for index, (_, first, second) in enumerate(checks):
            stream.write(f"  assign difference[{index}] = {first} ^ {second};\n")
        stream.write("endmodule\n")
    with open(f"{work}.map", "w") as stream:
        for index, (sink, _, _) in enumerate(checks):
            stream.write(f"difference[{index}] {sink}\n")
        for leaf, name in leaves.items():
            stream.write(f"{name} {leaf}\n")
    script = f"read_verilog {work}.v; hierarchy -top miter; proc; opt_clean; sat -prove difference 0 -verify -show-inputs"
    try:
        result = subprocess.run(["yosys", "-p", script], capture_output=True, text=True, timeout=PROOF_SECONDS)
    except subprocess.TimeoutExpired:
        fail(f"the proof did not end within {PROOF_SECONDS} s, see {work}.v")
    with open(f"{work}.log", "w") as stream:
        stream.write(result.stdout + result.stderr)
    proved = result.returncode == 0 and "SUCCESS!" in result.stdout
    return proved, len(checks), len(leaves)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--release", required=True, help="the release's synthesized netlist")
    parser.add_argument("--changed", required=True, help="the changed RTL's synthesized netlist")
    parser.add_argument("--layout", required=True, help="the layout's netlist, with the spares")
    parser.add_argument("--def", dest="def_file", required=True, help="the layout's DEF, for places and wires")
    parser.add_argument("--fix", required=True, help="the fix in spare kinds")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of every cell and macro")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of every cell")
    parser.add_argument("--scope", nargs="+", required=True, help="instance prefixes of the changed registers")
    parser.add_argument("--edit", required=True, help="edit script to write")
    parser.add_argument("--nets", required=True, help="list of changed nets to write")
    parser.add_argument("--used", required=True, help="list of the spares used to write, one a line")
    parser.add_argument("--proof", required=True, help="path stem of the proof's miter, map and log")
    parser.add_argument("--report", required=True, help="report to write")
    parser.add_argument("--avoid", help="file of spares to leave out, lines of 'avoid SPARE REASON'")
    arguments = parser.parse_args()

    directions = netlist_patch.read_directions(arguments.lef)
    functions = netlist_patch.read_functions(arguments.liberty)
    print(f"Reading {arguments.release}")
    release = SkewedNetlist(arguments.release, directions, functions)
    print(f"Reading {arguments.changed}")
    changed = SkewedNetlist(arguments.changed, directions, functions)
    print(f"Reading {arguments.layout}")
    layout = SkewedNetlist(arguments.layout, directions, functions)

    # Find the changed register cones
    release_sinks = release.sinks()
    changed_pins = changed.sinks()
    if set(release_sinks) != set(changed_pins):
        fail("the two synthesized netlists differ in their register, macro or port pins")
    pairs = {sink: (release_sinks[sink], changed_pins[sink]) for sink in changed_pins}
    print(f"Simulating {PATTERNS} skewed patterns to {len(pairs)} pins of the synthesized netlists")
    moved = sorted(sink for sink, (first, second) in pairs.items()
                   if release.signature(first) != changed.signature(second))
    print(f"Changed pins: {len(moved)}")
    if not moved:
        fail("the change moves no register, macro or port pin")
    outside = [sink for sink in moved if not sink.startswith(tuple(arguments.scope))]
    if outside:
        fail(f"{len(outside)} changed pins lie outside {arguments.scope}, such as {outside[:3]}")

    # Check the layout against the release at every common pin
    # Clock pins follow the clock tree and its gates, and the scan outputs the chains, which the layout
    # adds. Neither is judged here, and sign-off's equivalence check takes both.
    layout_sinks = layout.sinks()
    shared = set(changed_pins) & set(layout_sinks)
    common = sorted(sink for sink in shared if not IGNORED.search(sink))
    missing = sorted(set(changed_pins) - set(layout_sinks))
    if missing:
        fail(f"{len(missing)} pins of the synthesized netlist are not in the layout, such as {missing[:3]}")
    print(f"Comparing the layout with the release at {len(common)} pins, {len(shared) - len(common)} clock and scan pins left out")
    before = [sink for sink in common if layout.signature(layout_sinks[sink]) != release.signature(release_sinks[sink])]
    if before:
        fail(f"the layout differs from the release at {len(before)} pins, such as {before[:3]}")

    # Check the fix's own names
    cuts, moves, gates, avoid, critical = read_fix(arguments.fix)
    if arguments.avoid:
        for number, line in enumerate(open(arguments.avoid), 1):
            words = line.split()
            if len(words) < 3 or words[0] != "avoid":
                fail(f"{arguments.avoid}:{number}: line not understood: {line.strip()}")
            avoid[words[1]] = " ".join(words[2:])
    nets_before = set(layout.drivers) | set(layout.inputs)
    for name, pin, net in cuts + moves:
        if name not in layout.instances:
            fail(f"no instance {name} in the layout")
        cell = layout.instances[name][0]
        if directions[cell].get(pin) != ("OUTPUT" if (name, pin, net) in cuts else "INPUT"):
            fail(f"{name}/{pin} is not an {'output' if (name, pin, net) in cuts else 'input'}")
    outputs = collections.Counter([net for _, _, net in cuts] + [pins["Y"] for _, _, _, pins in gates])
    doubled = sorted(net for net, count in outputs.items() if count > 1)
    if doubled:
        fail(f"nets with two drivers in the fix: {doubled}")
    for name, kind, unit, pins in gates:
        master = KINDS[kind]
        signal_pins = {pin for pin, direction in directions[master].items() if direction in ("INPUT", "OUTPUT")}
        if set(pins) != signal_pins:
            fail(f"gate {name}: pins {sorted(pins)} do not cover {master}'s signal pins {sorted(signal_pins)}")
        for pin, net in pins.items():
            if directions[master][pin] == "INPUT" and net not in ("HIGH", "LOW") and net not in nets_before \
                    and net not in outputs:
                fail(f"gate {name}: input net {net} has no driver")
        if pins["Y"] in nets_before and pins["Y"] not in {layout.instances[c][1][p] for c, p, _ in cuts}:
            fail(f"gate {name}: net {pins['Y']} keeps its driver, since no cut frees it")

    # Read the places
    sizes, _ = spare_plan.read_lef(arguments.lef)
    cells, _, _ = spare_plan.read_def(arguments.def_file)

    def centre(name):
        master, x, y = cells[name]
        width, height = sizes[master]
        return (x + width / 2, y + height / 2)

    # Collect the free spares by kind
    free = collections.defaultdict(list)
    for name, (cell, pins) in layout.instances.items():
        if not SPARE.match(name) or cell not in KINDS.values() or name in avoid:
            continue
        inputs = [net for pin, net in pins.items() if directions[cell].get(pin) == "INPUT" and pin != "CLK"]
        connected = [net for pin, net in pins.items() if directions[cell].get(pin) == "OUTPUT"]
        if all(TIE_NET.match(net) for net in inputs) and not connected:
            free[cell].append(name)
    total_free = {cell: len(names) + sum(1 for spare in avoid if layout.instances.get(spare, ("",))[0] == cell)
                  for cell, names in free.items()}

    # Find the free outputs that other nets' wires cross
    # The fix's own nets and the tie nets lose their wires before routing, so they block nothing.
    listed = {net for _, _, _, pins in gates for net in pins.values()} | {net for _, _, net in moves}
    listed |= {layout.instances[name][1][pin] for name, pin, _ in cuts + moves}
    skip = {net for net in nets_before if TIE_NET.match(net)} | listed
    blocked = blocked_outputs(arguments.def_file, read_pin_shapes(arguments.lef), sizes,
                              [name for names in free.values() for name in names], skip)
    print(f"Free spares whose output lies under other nets' M2 wires: {len(blocked)} of "
          f"{sum(len(names) for names in free.values())}, left out")
    for master in free:
        free[master] = [name for name in free[master] if name not in blocked]

    # Place each gate at the middle of what it connects to
    loads = collections.defaultdict(list)
    for name, (cell, pins) in layout.instances.items():
        for pin, net in pins.items():
            if directions[cell].get(pin.split("[")[0]) == "INPUT":
                loads[net].append((name, pin))
    cut_nets = {net: name for name, _, net in cuts}
    fixed = {}
    for name, kind, unit, pins in gates:
        points = []
        for pin, net in pins.items():
            if net in ("HIGH", "LOW"):
                continue
            if pin != "Y" and net in cut_nets:
                points.append(centre(cut_nets[net]))
            elif pin != "Y" and net in layout.drivers:
                points.append(centre(layout.drivers[net][0]))
            if pin == "Y":
                points.extend(centre(load) for load, _ in loads.get(net, []) if load in cells)
                points.extend(centre(move_name) for move_name, _, move_net in moves if move_net == net)
        fixed[name] = points
    by_net = collections.defaultdict(set)
    for name, _, _, pins in gates:
        for net in pins.values():
            if net not in ("HIGH", "LOW"):
                by_net[net].add(name)
    neighbours = {name: set().union(*(by_net[net] for net in pins.values() if net in by_net)) - {name}
                  for name, _, _, pins in gates}

    # Charge a critical gate's distance four times, so that it takes the nearest place
    def cost(name, spare, trial):
        points = list(fixed[name]) + [centre(trial[other]) for other in neighbours[name] if other in trial]
        if not points:
            return 0.0
        distance = sum(math.dist(centre(spare), point) for point in points) / len(points)
        return distance * (CRITICAL_WEIGHT if name in critical else 1.0)

    # Take the spare of each gate's kind that costs least
    # Gates with the most fixed pins choose first, and the others follow their neighbours' choices.
    chosen = {}
    for name, kind, unit, pins in sorted(gates, key=lambda gate: (gate[0] not in critical, -len(fixed[gate[0]]))):
        master = KINDS[kind]
        if not free[master]:
            fail(f"gate {name}: no free {master} left")
        best = min(free[master], key=lambda spare: cost(name, spare, chosen))
        free[master].remove(best)
        chosen[name] = best

    # Move each gate to the spare of its kind that costs least, swapping with a gate of the kind
    # Passes repeat until none helps.
    kind_of = {name: KINDS[kind] for name, kind, _, _ in gates}
    for improvement in range(10):
        better = 0
        for name, _, _, _ in gates:
            master = kind_of[name]
            current = cost(name, chosen[name], chosen) + sum(cost(other, chosen[other], chosen) for other in neighbours[name])
            best = (current, None, None)
            for spare in free[master]:
                trial = dict(chosen)
                trial[name] = spare
                total = cost(name, spare, trial) + sum(cost(other, trial[other], trial) for other in neighbours[name])
                if total < best[0] - 1e-6:
                    best = (total, spare, None)
            for other, _, _, _ in gates:
                if other == name or kind_of[other] != master:
                    continue
                trial = dict(chosen)
                trial[name], trial[other] = chosen[other], chosen[name]
                group = {name, other} | neighbours[name] | neighbours[other]
                before_cost = sum(cost(g, chosen[g], chosen) for g in group)
                after_cost = sum(cost(g, trial[g], trial) for g in group)
                if after_cost < before_cost - 1e-6 and current - (before_cost - after_cost) < best[0] - 1e-6:
                    best = (current - (before_cost - after_cost), None, other)
            if best[1] is not None:
                free[master].remove(best[1])
                free[master].append(chosen[name])
                chosen[name] = best[1]
                better += 1
            elif best[2] is not None:
                chosen[name], chosen[best[2]] = chosen[best[2]], chosen[name]
                better += 1
        total = sum(cost(name, chosen[name], chosen) for name, _, _, _ in gates)
        print(f"Spare choice pass {improvement + 1}: {better} gates moved, cost {total:.1f} um")
        if not better:
            break

    # List the pin moves of the edit in order
    # A tie pin stays on its group's tie net of that level, or moves to the other one.
    operations = [(name, pin, net) for name, pin, net in cuts] + [(name, pin, net) for name, pin, net in moves]
    tie_pins = {}
    for name, kind, unit, pins in gates:
        spare = chosen[name]
        group = SPARE.match(spare).group(1)
        current = layout.instances[spare][1]
        for pin, net in sorted(pins.items()):
            if net in ("HIGH", "LOW"):
                level = net.lower()
                net = f"spare_{group}_tie_{level}_net"
                tie_pins[(spare, pin)] = level
                if current.get(pin) == net:
                    continue
            operations.append((spare, pin, net))

    # Apply the moves to the layout netlist, as the edit script will
    changed_nets = set()
    new_nets = set()
    for name, pin, net in operations:
        cell, pins = layout.instances[name]
        old = pins.get(pin)
        if old == net:
            continue
        if old is not None:
            changed_nets.add(old)
            if layout.drivers.get(old) == (name, pin):
                del layout.drivers[old]
        if net not in nets_before:
            new_nets.add(net)
        changed_nets.add(net)
        pins[pin] = net
        if directions[cell].get(pin) == "OUTPUT":
            if net in layout.drivers:
                fail(f"the edit gives {net} a second driver, {name}/{pin}")
            layout.drivers[net] = (name, pin)
    layout.hashes = {}
    layout.depths = {}

    # Check the wiring of every edited cell
    # A floating input reads as 0 in sign-off's equivalence check and may pass it, so every input of
    # a wired spare must be on a driven net, a tie pin on a tie of its level, and every output loaded.
    edited_loads = collections.defaultdict(list)
    for name, (cell, pins) in layout.instances.items():
        for pin, net in pins.items():
            if directions[cell].get(pin.split("[")[0]) == "INPUT":
                edited_loads[net].append(name)
    problems = []
    for name in sorted({name for name, _, _ in operations}):
        cell, pins = layout.instances[name]
        for pin, direction in directions[cell].items():
            net = pins.get(pin)
            if direction == "INPUT":
                if net is None:
                    problems.append(f"{name}/{pin} has no net")
                elif net not in layout.drivers and net not in layout.inputs:
                    problems.append(f"{name}/{pin} is on {net}, which nothing drives")
                elif (name, pin) in tie_pins:
                    tie_cell = layout.instances[layout.drivers[net][0]][0]
                    if not tie_cell.startswith("TIEHI" if tie_pins[(name, pin)] == "high" else "TIELO"):
                        problems.append(f"{name}/{pin} is on {net}, driven by {tie_cell}")
                elif name in chosen.values() and TIE_NET.match(net):
                    problems.append(f"{name}/{pin} is still on its tie {net}")
            elif direction == "OUTPUT" and (net is None or not edited_loads.get(net)):
                problems.append(f"{name}/{pin} drives no load")
    if problems:
        fail(f"{len(problems)} edited pins are miswired, such as {problems[:3]}")
    print(f"PASS every pin of the {len({name for name, _, _ in operations})} edited cells is on a driven net of its level")

    # Screen the patched layout against the changed netlist at every pin
    print(f"Comparing the patched layout with the changed netlist at {len(common)} pins")
    after = [sink for sink in common if layout.signature(layout_sinks[sink]) != changed.signature(changed_pins[sink])]
    if after:
        fail(f"the patched layout differs from the changed netlist at {len(after)} pins, such as {after[:5]}")
    print("PASS the patched layout equals the changed netlist at every pin on the skewed patterns")

    # Prove it at every pin that the edit reaches
    reached = set()
    seen = set()
    stack = list(changed_nets)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for load in edited_loads.get(net, []):
            cell, pins = layout.instances[load]
            if netlist_patch.SEQUENTIAL.match(cell):
                reached.update(f"{load}/{pin}" for pin, value in pins.items()
                               if value == net and directions[cell].get(pin) == "INPUT")
                continue
            stack.extend(value for pin, value in pins.items() if directions[cell].get(pin) == "OUTPUT" and value)
    reached.update(f"PORT/{port}" for port in layout.outputs if port in seen)
    proof_sinks = {sink: (layout_sinks[sink], changed_pins[sink]) for sink in reached
                   if sink in changed_pins and not IGNORED.search(sink)}
    unjudged = sorted(sink for sink in reached if sink not in proof_sinks)
    print(f"Proving {len(proof_sinks)} pins that the edit reaches, {len(unjudged)} clock, scan or layout-only pins left out")
    proved, count, free_inputs = prove(layout, changed, proof_sinks, liberty_texts(arguments.liberty), arguments.proof)
    if not proved:
        fail(f"the proof of the fix failed or did not end, see {arguments.proof}.log")
    print(f"PASS the fix is proved equal to the changed netlist at {count} pins over {free_inputs} free inputs")

    # Write the edit script
    lines = [
        "# Metal-only edit written by eco/metal_patch.py from " + arguments.fix,
        "set metal_block [ord::get_db_block]",
        "",
        "# Find or make a net",
        "proc metal_net {name} {",
        "  global metal_block",
        "  set net [$metal_block findNet $name]",
        "  if {$net eq \"NULL\"} {",
        "    set net [odb::dbNet_create $metal_block $name]",
        "  }",
        "  return $net",
        "}",
        "",
        "# Move one pin to a net",
        "# The database refuses to disconnect a pin of a dont_touch cell or net, so the flags are cleared",
        "# on the cells and nets that the fix uses, and only on those.",
        "proc metal_connect {instance pin name} {",
        "  global metal_block",
        "  set cell [$metal_block findInst $instance]",
        "  if {$cell eq \"NULL\"} {",
        "    error \"metal edit: no instance $instance\"",
        "  }",
        "  $cell setDoNotTouch 0",
        "  set iterm [$cell findITerm $pin]",
        "  set net [metal_net $name]",
        "  $net setDoNotTouch 0",
        "  set old [$iterm getNet]",
        "  if {$old ne \"NULL\"} {",
        "    $old setDoNotTouch 0",
        "  }",
        "  $iterm disconnect",
        "  $iterm connect $net",
        "}",
        "",
    ]
    lines += [f"metal_connect {{{name}}} {pin} {{{net}}}" for name, pin, net in operations]
    with open(arguments.edit, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    with open(arguments.used, "w") as stream:
        stream.write("\n".join(sorted(chosen.values())) + "\n")
    every_net = sorted(changed_nets)
    with open(arguments.nets, "w") as stream:
        stream.write("\n".join(every_net) + "\n")

    # Follow each gate to the registers that it serves
    def served(name):
        registers = set()
        stack = [layout.instances[chosen[name]][1]["Y"]]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for load in edited_loads.get(net, []):
                cell, pins = layout.instances[load]
                if netlist_patch.SEQUENTIAL.match(cell):
                    registers.add(load)
                    continue
                stack.extend(output for pin, output in pins.items() if directions[cell].get(pin) == "OUTPUT" and output)
        return sorted(registers)

    # Measure each new net by the half perimeter of its pins
    def half_perimeter(net):
        points = []
        if net in layout.drivers:
            points.append(centre(layout.drivers[net][0]))
        points.extend(centre(load) for load in edited_loads.get(net, []) if load in cells)
        return (max(p[0] for p in points) - min(p[0] for p in points)) + (max(p[1] for p in points) - min(p[1] for p in points))

    # Write the report
    used = collections.Counter()
    tie_nets = sorted(net for net in changed_nets if TIE_NET.match(net))
    lines = [
        f"Metal-only patch of {arguments.fix} on {arguments.layout}",
        "",
        f"changed pins of {arguments.changed} against {arguments.release}: {len(moved)}",
    ] + [f"  {sink}" for sink in moved] + [
        "",
        f"PASS the patched layout equals the changed netlist at all {len(common)} pins on {PATTERNS} skewed patterns",
        f"PASS the fix is proved equal to the changed netlist at the {count} pins that the edit reaches",
        "",
        f"Spares left out: {len(avoid)}",
    ] + [f"  {spare}: {reason}" for spare, reason in sorted(avoid.items())] + [
        "",
        f"Free spares left out since other nets' M2 wires cover their output's bars: {len(blocked)}",
        "",
        "Mapping (distances in um between cell centres)",
        f"{'patch cell':22s} {'kind':6s} {'spare used':26s} {'group':8s} {'registers':>9s} "
        f"{'nearest':>8s} {'farthest':>8s}",
    ]
    for name, kind, unit, pins in gates:
        spare = chosen[name]
        registers = served(name)
        distances = [math.dist(centre(spare), centre(register)) for register in registers] or [0.0]
        used[(UNIT_NAMES[unit], KINDS[kind])] += 1
        lines.append(f"{name:22s} {kind:6s} {spare:26s} {SPARE.match(spare).group(1):8s} "
                     f"{len(registers):9d} {min(distances):8.1f} {max(distances):8.1f}")
    lines += ["", "Spares used by unit and kind, and free spares of each kind left in the block"]
    for (unit, master), count_used in sorted(used.items()):
        lines.append(f"  {unit:14s} {master:22s} {count_used:3d} used, {len(free[master]):4d} of {total_free[master]} left")
    lines += ["", f"Nets to route: {len(every_net)}, new nets {len(new_nets)}, nets of the layout "
              f"{len(changed_nets) - len(new_nets) - len(tie_nets)}, tie nets {len(tie_nets)}",
              "", "New nets by half perimeter of their pins, in um"]
    for net in sorted(new_nets, key=half_perimeter, reverse=True):
        lines.append(f"  {net:24s} {half_perimeter(net):7.1f}")
    with open(arguments.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if not line.startswith("  u_")))


if __name__ == "__main__":
    main()
