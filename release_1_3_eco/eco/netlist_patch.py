#!/usr/bin/env python3
"""Netlist patch of a functional ECO"""

import argparse
import gzip
import random
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeram)")
CONSTANTS = {"1'b0": "0", "1'b1": "1", "1'h0": "0", "1'h1": "1"}

# Patterns simulated at once, one bit of a Python integer each
# A function that differs in one of 64 input patterns escapes 8,192 random ones with a chance of
# about 1e-56. Sign-off's equivalence check proves the result in any case.
PATTERNS = 8192
MASK = (1 << PATTERNS) - 1

# Cells by which a reused layout net may lie deeper than the net it stands for
DEPTH_ALLOWANCE = 2

# Patterns of each value that a function must show before a layout net is taken for it
# A function that is 1 in one pattern of 8,192 or fewer, such as a 13-bit compare, shows too few
# ones to tell it from another such function, and the register file's credit adder matched the
# queue's repeat compare on its patterns. Such nets are built anew from the changed netlist.
MINIMUM_PATTERNS = 64


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_directions(lef_files):
    directions = {}
    for path in lef_files:
        macro = None
        pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def python_expression(text):
    """Translate a Liberty function into a Python expression over integers."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[()!*+^&|']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(MASK ^ {primary()})"
        if token == "(":
            inner = disjunction()
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
            result = f"({inner})"
        elif token == "0":
            result = "0"
        elif token == "1":
            result = "MASK"
        else:
            result = token
        while peek() == "'":
            take()
            result = f"(MASK ^ {result})"
        return result

    def conjunction():
        terms = [primary()]
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return " & ".join(terms)

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(conjunction())
        return " ^ ".join(f"({term})" for term in terms)

    def disjunction():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return " | ".join(f"({term})" for term in terms)

    result = disjunction()
    if position != len(tokens):
        raise ValueError(f"function {text} not read to its end")
    return result


def read_functions(liberty_files):
    """Return {cell: {output pin: compiled expression over the input pins}}."""
    functions = {}
    for path in liberty_files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            cell = None
            pin = None
            for line in stream:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    functions.setdefault(cell, {})
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    text = match.group(1)
                    names = sorted(set(re.findall(r"[A-Za-z_]\w*", text)))
                    body = python_expression(text)
                    arguments = ", ".join(names)
                    functions[cell][pin] = (names, eval(f"lambda {arguments}: {body}", {"MASK": MASK}))
    return functions


def split_nets(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        inner = expression[1:expression.rindex("}")]
        nets = []
        for token in re.findall(r"\\\S+|[^\s,]+", inner):
            nets.append(token)
        return nets
    return [expression]


def net_name(token):
    token = token.strip()
    if token in CONSTANTS:
        return "CONST:" + CONSTANTS[token]
    if token.startswith("\\"):
        return token[1:]
    return token


def read_netlist(path, directions):
    """Return instances {name: (cell, {pin: net})}, drivers {net: (name, pin)} and ports."""
    with open(path) as stream:
        text = stream.read()
    body = text[text.index(");", text.index("module ")) + 2:text.rindex("endmodule")]
    inputs = set()
    outputs = set()
    for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = net_name(name)
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                bits = [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
            else:
                bits = [name]
            (inputs if kind == "input" else outputs).update(bits)
    if re.search(r"^\s*assign\s", body, re.M):
        fail(f"{path} has assign statements, which this reader does not follow")
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for cell, name, connections in pattern.findall(body):
        if cell in ("wire", "input", "output", "module"):
            continue
        if cell not in directions:
            fail(f"{path}: cell {cell} of {name} has no LEF")
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\(((?:[^()]|\([^()]*\))*)\)", connections):
            nets = [net_name(token) for token in split_nets(expression)]
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for index, net in enumerate(reversed(nets)):
                    pins[f"{pin}[{index}]"] = net
        instances[net_name(name)] = (cell, pins)
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            base = pin.split("[")[0]
            if directions[cell].get(base) == "OUTPUT" and not net.startswith("CONST:"):
                if net in drivers:
                    fail(f"{path}: net {net} has two drivers")
                drivers[net] = (name, pin)
    return instances, drivers, inputs, outputs


class Netlist:
    def __init__(self, path, directions, functions):
        self.path = path
        self.directions = directions
        self.functions = functions
        self.instances, self.drivers, self.inputs, self.outputs = read_netlist(path, directions)
        self.hashes = {}
        self.depths = {}

    def is_sequential(self, name):
        return bool(SEQUENTIAL.match(self.instances[name][0]))

    def input_pins(self, name):
        cell, pins = self.instances[name]
        return sorted((pin, net) for pin, net in pins.items()
                      if self.directions[cell].get(pin.split("[")[0]) == "INPUT")

    def leaf(self, net):
        if net.startswith("CONST:"):
            return net
        if net in self.inputs:
            return "PORT:" + net
        if net not in self.drivers:
            return "UNDRIVEN:" + net
        name, pin = self.drivers[net]
        if self.is_sequential(name):
            return f"REGISTER:{name}:{pin}"
        return None

    def signature(self, net):
        """Values of a net over the random patterns, with registers, macros and ports as free inputs."""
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
                    value = random.Random(leaf).getrandbits(PATTERNS)
                self.hashes[current] = value
                stack.pop()
                continue
            name, pin = self.drivers[current]
            missing = [source for _, source in self.input_pins(name) if source not in self.hashes]
            if missing:
                stack.extend(missing)
                continue
            cell, pins = self.instances[name]
            if pin not in self.functions.get(cell, {}):
                fail(f"{self.path}: cell {cell} has no function for {pin} in the Liberty files")
            names, function = self.functions[cell][pin]
            self.hashes[current] = function(*(self.hashes[pins[input_pin]] for input_pin in names))
            stack.pop()
        return self.hashes[net]

    def depth(self, net):
        """Cells between a net and the registers, macros and ports that it depends on."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.depths:
                stack.pop()
                continue
            if self.leaf(current) is not None:
                self.depths[current] = 0
                stack.pop()
                continue
            name, _ = self.drivers[current]
            missing = [source for _, source in self.input_pins(name) if source not in self.depths]
            if missing:
                stack.extend(missing)
                continue
            self.depths[current] = 1 + max([self.depths[source] for _, source in self.input_pins(name)] + [0])
            stack.pop()
        return self.depths[net]

    def sinks(self):
        """Every input pin of a register, clock gate or macro, and every output port."""
        result = {}
        for name in self.instances:
            if self.is_sequential(name):
                for pin, net in self.input_pins(name):
                    result[f"{name}/{pin}"] = net
        for port in self.outputs:
            result[f"PORT/{port}"] = port
        return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--release", required=True, help="the release's synthesized netlist")
    parser.add_argument("--changed", required=True, help="the changed RTL's synthesized netlist")
    parser.add_argument("--layout", required=True, help="the release layout's netlist")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of every cell and macro")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of every cell")
    parser.add_argument("--scope", default="", help="instance prefix that every changed register must have")
    parser.add_argument("--patch", required=True, help="patch file to write, in Tcl list form")
    parser.add_argument("--report", required=True, help="report to write")
    arguments = parser.parse_args()

    directions = read_directions(arguments.lef)
    functions = read_functions(arguments.liberty)
    print(f"Reading {arguments.release}")
    release = Netlist(arguments.release, directions, functions)
    print(f"Reading {arguments.changed}")
    changed = Netlist(arguments.changed, directions, functions)
    print(f"Reading {arguments.layout}")
    layout = Netlist(arguments.layout, directions, functions)

    # Compare registers by name
    release_registers = {name for name in release.instances if release.is_sequential(name)}
    changed_registers = {name for name in changed.instances if changed.is_sequential(name)}
    added = sorted(changed_registers - release_registers)
    removed = sorted(release_registers - changed_registers)
    if added or removed:
        fail(f"registers differ by name: {len(added)} added (such as {added[:3]}), {len(removed)} removed "
             f"(such as {removed[:3]}); this patch handles changed cones only")
    for name in sorted(changed_registers):
        if release.instances[name][0] != changed.instances[name][0]:
            fail(f"register {name} is {release.instances[name][0]} in the release and "
                 f"{changed.instances[name][0]} after the change")

    # Find the sinks whose cone changed
    release_sinks = release.sinks()
    changed_sinks = changed.sinks()
    if set(release_sinks) != set(changed_sinks):
        difference = sorted(set(release_sinks) ^ set(changed_sinks))
        fail(f"{len(difference)} register, macro or port pins differ, such as {difference[:3]}")
    print(f"Simulating {PATTERNS} patterns to {len(changed_sinks)} register, macro and output port pins")
    moved = sorted(sink for sink, net in changed_sinks.items()
                   if changed.signature(net) != release.signature(release_sinks[sink]))
    print(f"Changed pins: {len(moved)}")
    outside = [sink for sink in moved if not sink.startswith(arguments.scope)]
    if outside:
        fail(f"{len(outside)} changed pins lie outside {arguments.scope}, such as {outside[:3]}")

    # Check the layout against the release at the changed pins
    layout_sinks = layout.sinks()
    for sink in moved:
        if sink not in layout_sinks:
            fail(f"changed pin {sink} is not in the layout")
        if layout.signature(layout_sinks[sink]) != release.signature(release_sinks[sink]):
            fail(f"changed pin {sink} reads another function in the layout than in the release netlist")

    # Index the layout's nets by function
    # Clock and scan nets never match a data function. A function can stand on several nets, such
    # as a driver's net and its buffered copies, and the ECO stage takes the nearest.
    layout_by_signature = {}
    for net in list(layout.inputs) + sorted(layout.drivers):
        layout_by_signature.setdefault(layout.signature(net), []).append(net)

    # Collect the cone cells that the release lacks
    new_cells = {}
    reused = {}
    stack = [changed_sinks[sink] for sink in moved]
    while stack:
        net = stack.pop()
        if net.startswith("CONST:"):
            reused[net] = ("CONST", net[6:])
            continue
        # Take a layout net of the same function unless it lies deeper than the new one
        # A function can stand in the layout at the end of a longer chain than the changed netlist
        # gives it, such as one that passes the store's credit logic, and a cone hung on it misses
        # setup. Such a net is built anew from the changed netlist.
        key = changed.signature(net)
        ones = bin(key).count("1")
        candidates = []
        if MINIMUM_PATTERNS <= ones <= PATTERNS - MINIMUM_PATTERNS:
            candidates = [candidate for candidate in layout_by_signature.get(key, [])
                          if layout.depth(candidate) <= changed.depth(net) + DEPTH_ALLOWANCE]
        if candidates:
            reused[net] = ("NET", candidates[:8])
            continue
        if net not in changed.drivers:
            fail(f"net {net} of the changed netlist has no driver and no match in the release")
        name, pin = changed.drivers[net]
        if changed.is_sequential(name):
            fail(f"register output {name}/{pin} has no match in the release")

        if name in new_cells:
            continue
        new_cells[name] = changed.instances[name]
        for _, source in changed.input_pins(name):
            stack.append(source)

    # Write the patch
    # Each new cell keeps its connections by net name of the changed netlist. A net whose function
    # the layout already has is given by the layout's net.
    with open(arguments.patch, "w") as stream:
        stream.write("# Netlist patch written by eco/netlist_patch.py\n")
        for name in sorted(new_cells):
            cell, pins = new_cells[name]
            connections = " ".join(f"{{{pin} {{{net}}}}}" for pin, net in sorted(pins.items()))
            stream.write(f"cell {{{name}}} {cell} {{{connections}}}\n")
        for net in sorted(reused):
            kind, value = reused[net]
            if kind == "NET":
                value = " ".join(f"{{{candidate}}}" for candidate in value)
            stream.write(f"net {{{net}}} {{{kind}}} {{{value}}}\n")
        for sink in moved:
            name, pin = sink.rsplit("/", 1)
            stream.write(f"sink {{{name}}} {pin} {{{changed_sinks[sink]}}}\n")

    # Write the report
    cell_counts = {}
    for cell, _ in new_cells.values():
        cell_counts[cell] = cell_counts.get(cell, 0) + 1
    lines = [
        f"Netlist patch of {arguments.changed} against {arguments.release}",
        "",
        f"registers compared {len(changed_registers)}, pins compared {len(changed_sinks)}",
        f"changed register and macro pins {len(moved)}",
        f"cells to add {len(new_cells)}, nets taken from the layout {len(reused)}",
        "",
        "Changed pins:",
    ] + [f"  {sink}" for sink in moved] + ["", "Cells to add by type:"] + [
        f"  {cell} {count}" for cell, count in sorted(cell_counts.items())]
    with open(arguments.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    for line in lines[:6]:
        print(line)


if __name__ == "__main__":
    main()
