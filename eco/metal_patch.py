#!/usr/bin/env python3
"""Metal-only patch of a functional ECO on placed spare cells"""

import argparse
import collections
import math
import random
import re
import sys

import netlist_patch
import spare_plan
from netlist_patch import MASK, PATTERNS, Netlist, fail

# Share of ones in each slice of the patterns
# Uniform patterns alone reach a 10-bit address decode in about 8 of 8,192 patterns, and with the
# access conditions on top in none, so the ID change showed no changed pin. Skewed slices set a
# wide decode often enough to be seen.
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
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] in ("cut", "move") and len(words) == 4:
            (cuts if words[0] == "cut" else moves).append((words[1], words[2], words[3]))
        elif words[0] == "gate" and len(words) >= 5:
            name, kind, unit = words[1:4]
            if kind not in KINDS:
                fail(f"{path}:{number}: kind {kind} is not a spare kind")
            if unit not in UNIT_NAMES:
                fail(f"{path}:{number}: unit {unit} is not one of {sorted(UNIT_NAMES)}")
            pins = {}
            for word in words[4:]:
                if "=" not in word:
                    fail(f"{path}:{number}: {word} is not PIN=NET")
                pin, net = word.split("=", 1)
                pins[pin] = net
            gates.append((name, kind, unit, pins))
        else:
            fail(f"{path}:{number}: line not understood: {line.strip()}")
    return cuts, moves, gates


def changed_sinks(first, second, sinks):
    return sorted(sink for sink in sinks if first.signature(sinks[sink][0]) != second.signature(sinks[sink][1]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--release", required=True, help="the release's synthesized netlist")
    parser.add_argument("--changed", required=True, help="the changed RTL's synthesized netlist")
    parser.add_argument("--layout", required=True, help="the layout's netlist, with the spares")
    parser.add_argument("--def", dest="def_file", required=True, help="the layout's DEF, for places")
    parser.add_argument("--fix", required=True, help="the fix in spare kinds")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of every cell and macro")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of every cell")
    parser.add_argument("--scope", nargs="+", required=True, help="instance prefixes of the changed registers")
    parser.add_argument("--edit", required=True, help="edit script to write")
    parser.add_argument("--nets", required=True, help="list of changed nets to write")
    parser.add_argument("--report", required=True, help="report to write")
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
    moved = changed_sinks(release, changed, pairs)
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
    common = sorted(sink for sink in set(changed_pins) & set(layout_sinks) if not IGNORED.search(sink))
    print(f"Leaving out {len(set(changed_pins) & set(layout_sinks)) - len(common)} clock pins and scan outputs")
    missing = sorted(set(changed_pins) - set(layout_sinks))
    if missing:
        fail(f"{len(missing)} pins of the synthesized netlist are not in the layout, such as {missing[:3]}")
    print(f"Comparing the layout with the release at {len(common)} pins")
    before = changed_sinks(layout, release, {sink: (layout_sinks[sink], release_sinks[sink]) for sink in common})
    if before:
        fail(f"the layout differs from the release at {len(before)} pins, such as {before[:3]}")

    # Apply the fix to the layout netlist
    cuts, moves, gates = read_fix(arguments.fix)
    nets_before = set(layout.drivers) | set(layout.inputs)
    loads = collections.defaultdict(list)
    for name, (cell, pins) in layout.instances.items():
        for pin, net in pins.items():
            if directions[cell].get(pin.split("[")[0]) == "INPUT":
                loads[net].append((name, pin))
    new_nets = set()
    changed_nets = set()
    for name, pin, net in cuts:
        if name not in layout.instances:
            fail(f"cut: no instance {name}")
        cell, pins = layout.instances[name]
        if directions[cell].get(pin) != "OUTPUT":
            fail(f"cut: {name}/{pin} is not an output")
        if net in nets_before:
            fail(f"cut: {net} is a net of the layout already")
        changed_nets.add(pins[pin])
        del layout.drivers[pins[pin]]
        pins[pin] = net
        layout.drivers[net] = (name, pin)
        new_nets.add(net)
    gate_outputs = {pins["Y"] for _, _, _, pins in gates}
    for name, kind, unit, pins in gates:
        master = KINDS[kind]
        for pin, net in pins.items():
            if pin not in directions[master]:
                fail(f"gate {name}: {master} has no pin {pin}")
            if net in ("HIGH", "LOW"):
                continue
            if directions[master][pin] == "INPUT" and net not in nets_before and net not in gate_outputs \
                    and net not in new_nets:
                fail(f"gate {name}: input net {net} has no driver")
        if set(pins) != {pin for pin, direction in directions[master].items() if direction in ("INPUT", "OUTPUT")}:
            fail(f"gate {name}: pins {sorted(pins)} do not cover {master}'s signal pins")
        output = pins["Y"]
        if output in layout.drivers:
            fail(f"gate {name}: net {output} has a driver already")
        values = {pin: ("CONST:1" if net == "HIGH" else "CONST:0" if net == "LOW" else net) for pin, net in pins.items()}
        layout.instances[f"fix:{name}"] = (master, values)
        layout.drivers[output] = (f"fix:{name}", "Y")
        if output in nets_before:
            changed_nets.add(output)
        else:
            new_nets.add(output)
        for pin, net in pins.items():
            if pin != "Y" and net in nets_before:
                changed_nets.add(net)
    for name, pin, net in moves:
        cell, pins = layout.instances[name]
        if directions[cell].get(pin) != "INPUT":
            fail(f"move: {name}/{pin} is not an input")
        changed_nets.add(pins[pin])
        pins[pin] = net
    read_nets = {net for _, _, _, pins in gates for pin, net in pins.items() if pin != "Y"}
    read_nets |= {net for _, _, net in moves}
    dangling = sorted(new_nets - read_nets)
    if dangling:
        fail(f"new nets without a load: {dangling}")
    layout.hashes = {}
    layout.depths = {}

    # Check the patched layout against the changed netlist at every pin
    print(f"Comparing the patched layout with the changed netlist at {len(common)} pins")
    after = changed_sinks(layout, changed, {sink: (layout_sinks[sink], changed_pins[sink]) for sink in common})
    if after:
        fail(f"the patched layout differs from the changed netlist at {len(after)} pins, such as {after[:5]}")
    print("PASS the patched layout equals the changed netlist at every pin on the skewed patterns")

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
        match = SPARE.match(name)
        if not match or cell not in KINDS.values():
            continue
        inputs = [net for pin, net in pins.items() if directions[cell].get(pin) == "INPUT" and pin != "CLK"]
        outputs = [net for pin, net in pins.items() if directions[cell].get(pin) == "OUTPUT"]
        if all(TIE_NET.match(net) for net in inputs) and not outputs:
            free[cell].append(name)
    total_free = {cell: len(names) for cell, names in free.items()}

    # Place each gate at the middle of what it connects to
    fixed = {}
    for name, kind, unit, pins in gates:
        points = []
        for pin, net in pins.items():
            if net in ("HIGH", "LOW"):
                continue
            if pin != "Y" and net in layout.drivers and not layout.drivers[net][0].startswith("fix:"):
                points.append(centre(layout.drivers[net][0]))
            if pin == "Y":
                for load, _ in loads.get(net, []):
                    if load in cells:
                        points.append(centre(load))
        for cut_name, _, cut_net in cuts:
            if cut_net in pins.values():
                points.append(centre(cut_name))
        for move_name, _, move_net in moves:
            if move_net == pins["Y"]:
                points.append(centre(move_name))
        fixed[name] = points
    position = {}
    for name, _, _, _ in gates:
        points = fixed[name]
        position[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)) \
            if points else None
    neighbours = collections.defaultdict(set)
    by_net = collections.defaultdict(set)
    for name, _, _, pins in gates:
        for net in pins.values():
            by_net[net].add(name)
    for net, names in by_net.items():
        for name in names:
            neighbours[name] |= names - {name}
    for _ in range(50):
        for name, _, _, _ in gates:
            points = list(fixed[name]) + [position[other] for other in neighbours[name] if position[other]]
            if points:
                position[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    if any(position[name] is None for name, _, _, _ in gates):
        fail("some gates connect to nothing placed")

    # Take the nearest free spare of each gate's kind
    # Gates with the most fixed pins choose first, and the others follow their neighbours' choices.
    chosen = {}
    order = sorted(gates, key=lambda gate: -len(fixed[gate[0]]))
    for name, kind, unit, pins in order:
        master = KINDS[kind]
        points = list(fixed[name]) + [centre(chosen[other]) for other in neighbours[name] if other in chosen]
        if not points:
            points = [position[name]]
        x = sum(p[0] for p in points) / len(points)
        y = sum(p[1] for p in points) / len(points)
        if not free[master]:
            fail(f"gate {name}: no free {master} left")
        best = min(free[master], key=lambda spare: math.dist(centre(spare), (x, y)))
        free[master].remove(best)
        chosen[name] = best

    # Move each gate to the free or taken spare of its kind that shortens its nets most
    # A swap with another gate of the kind counts both gates' nets. Passes repeat until none helps.
    def pin_points(net, trial):
        points = []
        if net in layout.drivers:
            driver = layout.drivers[net][0]
            points.append(centre(trial[driver[4:]]) if driver.startswith("fix:") else centre(driver))
        for load, _ in loads.get(net, []):
            if load in cells and not any(load == cut[0] for cut in cuts) and \
                    not any(load == move[0] and move[2] != net for move in moves):
                points.append(centre(load))
        for name, _, _, pins in gates:
            if net in [value for pin, value in pins.items() if pin != "Y"]:
                points.append(centre(trial[name]))
        for move_name, _, move_net in moves:
            if move_net == net:
                points.append(centre(move_name))
        return points

    def length(names, trial):
        total = 0.0
        for net in {net for name in names for net in by_net_of[name]}:
            points = pin_points(net, trial)
            total += (max(p[0] for p in points) - min(p[0] for p in points)) + \
                (max(p[1] for p in points) - min(p[1] for p in points))
        return total

    by_net_of = {name: [net for net in pins.values() if net not in ("HIGH", "LOW")] for name, _, _, pins in gates}
    kind_of = {name: KINDS[kind] for name, kind, _, _ in gates}
    for improvement in range(10):
        better = 0
        for name, kind, unit, pins in gates:
            master = kind_of[name]
            others = [other for other, _, _, _ in gates if other != name and kind_of[other] == master]
            best = (length([name], chosen), None, None)
            for spare in free[master]:
                trial = dict(chosen)
                trial[name] = spare
                best = min(best, (length([name], trial), spare, None), key=lambda entry: entry[0])
            for other in others:
                trial = dict(chosen)
                trial[name], trial[other] = chosen[other], chosen[name]
                before = length([name, other], chosen)
                after = length([name, other], trial)
                gain = before - after
                if gain > 1e-6 and length([name], chosen) - gain < best[0]:
                    best = (length([name], chosen) - gain, None, other)
            if best[1] is not None:
                free[master].remove(best[1])
                free[master].append(chosen[name])
                chosen[name] = best[1]
                better += 1
            elif best[2] is not None:
                chosen[name], chosen[best[2]] = chosen[best[2]], chosen[name]
                better += 1
        print(f"Spare choice pass {improvement + 1}: {better} gates moved, {length([g[0] for g in gates], chosen):.1f} um of nets")
        if not better:
            break

    # Follow each gate to the registers that it serves
    gate_loads = collections.defaultdict(list)
    for name, (cell, pins) in layout.instances.items():
        for pin, net in pins.items():
            if directions[cell].get(pin.split("[")[0]) == "INPUT":
                gate_loads[net].append(name)

    def served(name):
        registers = set()
        stack = [layout.instances[f"fix:{name}"][1]["Y"]]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for load in gate_loads.get(net, []):
                cell, pins = layout.instances[load]
                if netlist_patch.SEQUENTIAL.match(cell):
                    registers.add(load)
                    continue
                for pin, output in pins.items():
                    if directions[cell].get(pin) == "OUTPUT":
                        stack.append(output)
        return sorted(registers)

    # Write the edit script
    # A tie pin stays on its group's tie net of that level, or moves to the other one.
    tie_changes = set()
    lines = [
        "# Metal-only edit written by eco/metal_patch.py from " + arguments.fix,
        "set metal_block [ord::get_db_block]",
        "proc metal_net {name} {",
        "  global metal_block",
        "  set net [$metal_block findNet $name]",
        "  if {$net eq \"NULL\"} {",
        "    set net [odb::dbNet_create $metal_block $name]",
        "  }",
        "  return $net",
        "}",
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
    ]
    for name, pin, net in cuts:
        lines.append(f"metal_connect {{{name}}} {pin} {{{net}}}")
    for name, pin, net in moves:
        lines.append(f"metal_connect {{{name}}} {pin} {{{net}}}")
    for name, kind, unit, pins in gates:
        spare = chosen[name]
        group = SPARE.match(spare).group(1)
        current = layout.instances[spare][1]
        for pin, net in sorted(pins.items()):
            if net in ("HIGH", "LOW"):
                net = f"spare_{group}_tie_{net.lower()}_net"
                if current.get(pin) == net:
                    continue
            if pin in current and TIE_NET.match(current[pin]):
                tie_changes.add(current[pin])
            lines.append(f"metal_connect {{{spare}}} {pin} {{{net}}}")
    with open(arguments.edit, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    every_net = sorted(changed_nets | new_nets | tie_changes)
    with open(arguments.nets, "w") as stream:
        stream.write("\n".join(every_net) + "\n")

    # Measure each new net by the half perimeter of its pins
    place = {}
    for name, _, _, _ in gates:
        place[f"fix:{name}"] = centre(chosen[name])

    def pin_places(net):
        points = []
        if net in layout.drivers:
            driver = layout.drivers[net][0]
            points.append(place.get(driver) or centre(driver))
        for load in gate_loads.get(net, []):
            points.append(place.get(load) or centre(load))
        return points

    def half_perimeter(net):
        points = pin_places(net)
        return (max(p[0] for p in points) - min(p[0] for p in points)) + (max(p[1] for p in points) - min(p[1] for p in points))

    # Write the report
    used = collections.Counter()
    lines = [
        f"Metal-only patch of {arguments.fix} on {arguments.layout}",
        "",
        f"changed pins of {arguments.changed} against {arguments.release}: {len(moved)}",
    ] + [f"  {sink}" for sink in moved] + [
        "",
        f"PASS the patched layout equals the changed netlist at all {len(common)} pins on {PATTERNS} skewed patterns",
        "",
        "Mapping (distances in um between cell centres)",
        f"{'patch cell':22s} {'kind':6s} {'spare used':26s} {'group':6s} {'registers':>9s} {'nearest':>8s} {'farthest':>8s}",
    ]
    for name, kind, unit, pins in gates:
        spare = chosen[name]
        registers = served(name)
        distances = [math.dist(centre(spare), centre(register)) for register in registers]
        used[(UNIT_NAMES[unit], KINDS[kind])] += 1
        lines.append(f"{name:22s} {kind:6s} {spare:26s} {SPARE.match(spare).group(1):6s} {len(registers):9d} "
                     f"{min(distances):8.1f} {max(distances):8.1f}")
    lines += ["", "Spares used by unit and kind, and free spares left of each kind"]
    for (unit, master), count in sorted(used.items()):
        lines.append(f"  {unit:14s} {master:22s} {count:3d} used, {len(free[master]):4d} of {total_free[master]} left")
    lines += ["", f"Nets to route: {len(every_net)}, new nets {len(new_nets)}, nets of the layout "
              f"{len(changed_nets)}, tie nets {len(tie_changes)}",
              "", "New nets by half perimeter of their pins, in um"]
    for net in sorted(new_nets, key=half_perimeter, reverse=True):
        lines.append(f"  {net:24s} {half_perimeter(net):7.1f}")
    with open(arguments.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if not line.startswith("  u_")))


if __name__ == "__main__":
    main()
