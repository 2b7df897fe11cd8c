#!/usr/bin/env python3
"""Scan shift simulation of a gate netlist"""

import argparse
import gzip
import os
import re
import shutil
import subprocess
import sys
import time

CHAIN_DOMAINS = ["core_clk"] * 16 + ["apb_clk", "ref_clk"]
FLAVOURS = ["L", "R", "SL"]
LIBRARY_GROUPS = [
    "AO_{vt}VT_TT_nldm_211120.lib.gz",
    "INVBUF_{vt}VT_TT_nldm_220122.lib.gz",
    "OA_{vt}VT_TT_nldm_211120.lib.gz",
    "SIMPLE_{vt}VT_TT_nldm_211120.lib.gz",
    "SEQ_{vt}VT_TT_nldm_220123.lib",
]
MACROS = ["fakeram7_256x256", "fakeram7_256x32"]
CHECK_BITS = 1024
ORDERED_STAGE = re.compile(r"_(sync|reset)\.stage\[")
SPARE_PREFIX = "spare_"


class Failure(Exception):
    pass


def say(text):
    print(f"scan_shift: {text}", flush=True)


def run(command, log, cwd=None, timeout=3600):
    """Run a tool with its output in a log, and fail on a non-zero exit or a time-out"""
    say(f"running {os.path.basename(command[0])}, log in {log}")
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=cwd, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise Failure(f"{os.path.basename(command[0])} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        with open(log) as stream:
            tail = stream.readlines()[-20:]
        sys.stdout.write("".join(tail))
        raise Failure(f"{os.path.basename(command[0])} exited with {result.returncode}, see {log}")


def read_chain_list(path):
    """Chains of the list: bit, domain and flops from scan_in to scan_out"""
    chains = {}
    current = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            header = re.fullmatch(r"chain (\d+) (\w+) (\d+)", line)
            if header:
                bit, domain, length = int(header[1]), header[2], int(header[3])
                if bit in chains:
                    raise Failure(f"{path}:{number}: chain {bit} is listed twice")
                current = {"domain": domain, "length": length, "flops": []}
                chains[bit] = current
            elif current is not None and re.fullmatch(r"\S+", line):
                current["flops"].append(line)
            else:
                raise Failure(f"{path}:{number}: line not understood: {line}")
    if sorted(chains) != list(range(len(CHAIN_DOMAINS))):
        raise Failure(f"{path} lists chains {sorted(chains)}, not 0 to {len(CHAIN_DOMAINS) - 1}")
    seen = set()
    for bit, chain in chains.items():
        if chain["domain"] != CHAIN_DOMAINS[bit]:
            raise Failure(f"{path}: chain {bit} is on {chain['domain']}, the plan puts it on {CHAIN_DOMAINS[bit]}")
        if len(chain["flops"]) != chain["length"]:
            raise Failure(f"{path}: chain {bit} gives length {chain['length']} and lists {len(chain['flops'])} flops")
        for flop in chain["flops"]:
            if flop in seen:
                raise Failure(f"{path}: flop {flop} is listed twice")
            seen.add(flop)
    return chains


def read_ports(path, models):
    """Port directions of every module in a Verilog file"""
    with open(path) as stream:
        text = stream.read()
    for module, body in re.findall(r"^module\s+(\S+)\s*\(.*?\);(.*?)^endmodule", text, re.S | re.M):
        directions = {}
        for direction, names in re.findall(r"^\s*(input|output|inout)\s+(?:\[[^\]]*\]\s*)?([^;]+);", body, re.M):
            for name in names.split(","):
                directions[name.strip()] = direction
        models[module] = directions


def identifier(text):
    """A net or instance name without its escape"""
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def read_netlist(path):
    """Cells, their connections and the assigns of a flat gate netlist"""
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        text = stream.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = re.findall(r"\bmodule\b", text)
    if len(modules) != 1:
        raise Failure(f"{path} holds {len(modules)} modules, the bench takes one flat module")
    body = text[text.index("module"):text.rindex("endmodule")]
    cells = {}
    assigns = []
    ports = {}
    statements = body.split(";")
    for statement in statements[1:]:
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword in ("input", "output", "inout"):
            match = re.fullmatch(r"(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.+)", statement, re.S)
            if not match:
                raise Failure(f"{path}: port declaration not understood: {statement[:80]}")
            for name in match[4].split(","):
                name = identifier(name)
                if match[2] is None:
                    ports[name] = match[1]
                else:
                    high, low = int(match[2]), int(match[3])
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = match[1]
            continue
        if keyword == "wire":
            continue
        if keyword == "assign":
            match = re.fullmatch(r"assign\s+(.+?)\s*=\s*(.+)", statement, re.S)
            if not match:
                raise Failure(f"{path}: assign not understood: {statement[:80]}")
            assigns.append((identifier(match[1]), identifier(match[2])))
            continue
        match = re.fullmatch(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)", statement, re.S)
        if not match:
            raise Failure(f"{path}: statement not understood: {statement[:80]}")
        master, name, connections = match[1], identifier(match[2]), match[3]
        pins = {}
        for pin, net in re.findall(r"\.([A-Za-z_][\w$]*)\s*\(\s*((?:\\\S+\s*|[^()])*?)\s*\)", connections):
            pins[pin] = identifier(net) if net else None
        cells[name] = (master, pins)
    return cells, assigns, ports


class Netlist:
    def __init__(self, cells, assigns, ports, models):
        self.cells = cells
        self.ports = ports
        self.loads = {}
        self.drivers = {}
        missing = set()
        for name, (master, pins) in cells.items():
            directions = models.get(master)
            if directions is None:
                missing.add(master)
                continue
            for pin, net in pins.items():
                if net is None:
                    continue
                if pin not in directions:
                    raise Failure(f"cell {name} ({master}) has no pin {pin}")
                if directions[pin] == "output":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        if missing:
            raise Failure(f"no model for {', '.join(sorted(missing))}")
        for target, source in assigns:
            self.drivers[target] = ("assign", source)
            self.loads.setdefault(source, []).append(("assign", target))
        for port, direction in ports.items():
            if direction == "input":
                self.drivers[port] = ("port", port)

    def master(self, name):
        return self.cells[name][0]

    def pin_net(self, name, pin):
        return self.cells[name][1].get(pin)

    def scan_flop(self, name):
        pins = self.cells[name][1]
        return "SI" in pins and "SE" in pins and "QN" in pins

    def forward(self, net):
        """Scan inputs and scan_out ports that a net reaches through buffers, inverters and assigns"""
        reached = []
        pending = [(net, 0)]
        visited = set()
        while pending:
            net, inversions = pending.pop()
            if net in visited:
                continue
            visited.add(net)
            if re.fullmatch(r"scan_out\[\d+\]", net) and self.ports.get(net) == "output":
                reached.append(("port", net, inversions))
            for name, pin in self.loads.get(net, []):
                if name == "assign":
                    pending.append((pin, inversions))
                    continue
                master = self.master(name)
                if pin == "SI" and self.scan_flop(name):
                    reached.append(("flop", name, inversions))
                elif pin == "A" and re.match(r"(BUF|HB)", master):
                    pending.append((self.pin_net(name, "Y"), inversions))
                elif pin == "A" and master.startswith("INV"):
                    pending.append((self.pin_net(name, "Y"), inversions + 1))
        return reached

    def next_stages(self, name):
        """Synchronizer or reset pipeline stages whose D a stage's QN reaches through buffers and inverters"""
        stages = set()
        pending = [self.pin_net(name, "QN")]
        visited = set()
        while pending:
            net = pending.pop()
            if net is None or net in visited:
                continue
            visited.add(net)
            for load, pin in self.loads.get(net, []):
                if load == "assign":
                    pending.append(pin)
                elif pin == "D" and self.scan_flop(load) and ORDERED_STAGE.search(load):
                    stages.add(load)
                elif pin == "A" and re.match(r"(BUF|HB|INV)", self.master(load)):
                    pending.append(self.pin_net(load, "Y"))
        return stages

    def backward(self, net):
        """Port behind a net through buffers, inverters, clock gates and assigns, with its inversions"""
        inversions = 0
        for _ in range(200):
            driver = self.drivers.get(net)
            if driver is None:
                return None, inversions
            name, pin = driver
            if name == "port":
                return pin, inversions
            if name == "assign":
                net = pin
                continue
            master = self.master(name)
            if re.match(r"(BUF|HB)", master):
                net = self.pin_net(name, "A")
            elif master.startswith("INV"):
                net = self.pin_net(name, "A")
                inversions += 1
            elif master.startswith("ICG") and pin == "GCLK":
                net = self.pin_net(name, "CLK")
            else:
                return f"{name} ({master})", inversions
            if net is None:
                return None, inversions
        return None, inversions


def trace_chains(netlist, chains):
    """Walk every chain of the netlist from its scan_in and compare it with the list"""
    problems = {}
    inverters = {}
    chained = set()
    domains = {}

    def domain_of(name):
        if name not in domains:
            domains[name] = netlist.backward(netlist.pin_net(name, "CLK"))
        return domains[name]

    for bit, chain in sorted(chains.items()):
        found = []
        walked = []
        net = f"scan_in[{bit}]"
        count = 0
        end = None
        while True:
            reached = netlist.forward(net)
            if len(reached) != 1:
                where = f"after {walked[-1]}" if walked else f"at scan_in[{bit}]"
                if reached:
                    names = ", ".join(item[1] for item in reached[:4])
                    found.append(f"forks {where} into {names}")
                else:
                    found.append(f"is broken {where}: no scan input or scan_out follows")
                break
            kind, name, inversions = reached[0]
            count += inversions
            if kind == "port":
                end = name
                break
            if name in chained or name in walked:
                found.append(f"meets {name} a second time")
                break
            walked.append(name)
            net = netlist.pin_net(name, "QN")
            if net is None:
                found.append(f"is broken at {name}, whose QN is open")
                break
        chained.update(walked)
        if end is not None and end != f"scan_out[{bit}]":
            found.append(f"ends on {end}, not on scan_out[{bit}]")
        if walked != chain["flops"]:
            if len(walked) != chain["length"]:
                found.append(f"holds {len(walked)} flops where the list has {chain['length']}")
            for position, (netlist_flop, listed_flop) in enumerate(zip(walked, chain["flops"])):
                if netlist_flop != listed_flop:
                    found.append(f"departs from the list at flop {position}: {netlist_flop}, listed {listed_flop}")
                    break
        for name in walked:
            domain, clock_inversions = domain_of(name)
            if domain != chain["domain"] or clock_inversions:
                found.append(f"takes {name}, clocked from {domain}, into a chain on {chain['domain']}")
                break
        # A synchronizer stage other than the last hands its QN to the next stage alone
        for position, name in enumerate(walked):
            if not ORDERED_STAGE.search(name):
                continue
            successor = walked[position + 1] if position + 1 < len(walked) else end
            following = {stage for stage in netlist.next_stages(name) if domain_of(stage) == domain_of(name)}
            if following and successor not in following:
                found.append(f"runs from stage {name} to {successor}, not to its next stage")
        inverters[bit] = count
        if found:
            problems[bit] = found
    return problems, inverters, chained


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default=os.environ.get("SCAN_NETLIST", "build/flow/final.v"))
    parser.add_argument("--chains", default=os.environ.get("SCAN_CHAINS"))
    parser.add_argument("--work", default=os.environ.get("SCAN_WORK"))
    parser.add_argument("--threads", type=int, default=int(os.environ.get("SCAN_THREADS", "4")))
    arguments = parser.parse_args()
    netlist_dir = os.path.dirname(arguments.netlist) or "."
    chain_path = arguments.chains or os.path.join(netlist_dir, "reports", "scan_chains.txt")
    work = arguments.work or os.path.join(netlist_dir, "scan_shift")
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    bench_files = [os.path.join(root, "tests", "scan_shift_clock_gate.sv"), os.path.join(root, "tests", "scan_shift_bench.sv")]
    started = time.time()

    # Check the tools and the inputs
    for tool in ("yosys", "verilator", "make", "g++"):
        if shutil.which(tool) is None:
            raise Failure(f"{tool} is not installed")
    if "FLOW_HOME" not in os.environ:
        raise Failure("FLOW_HOME is not set, so the kit's Liberty cannot be found")
    lib_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM")
    libraries = [os.path.join(lib_dir, "asap7sc7p5t_" + group.format(vt=vt)) for vt in FLAVOURS for group in LIBRARY_GROUPS]
    macro_libraries = [os.path.join(lib_dir, f"{macro}.lib") for macro in MACROS]
    for path in [arguments.netlist, chain_path] + bench_files + libraries + macro_libraries:
        if not os.path.isfile(path):
            raise Failure(f"{path} is missing")
    os.makedirs(work, exist_ok=True)
    say(f"netlist {arguments.netlist}, chain list {chain_path}, work folder {work}")

    # Read the chain list
    chains = read_chain_list(chain_path)
    say(f"chain list: {len(chains)} chains of {sum(chain['length'] for chain in chains.values())} flops")

    # Model the kit's cells from their Liberty
    cells_file = os.path.join(work, "cells.v")
    macros_file = os.path.join(work, "macros.v")
    script = "".join(f"read_liberty -ignore_miss_func -overwrite {path}\n" for path in libraries)
    script += f"write_verilog -noattr {cells_file}\ndesign -reset\n"
    script += "".join(f"read_liberty -lib {path}\n" for path in macro_libraries)
    script += f"write_verilog -noattr -blackboxes {macros_file}\n"
    script_file = os.path.join(work, "cells.ys")
    with open(script_file, "w") as stream:
        stream.write(script)
    run(["yosys", "-q", "-s", script_file], os.path.join(work, "cells.log"))
    models = {}
    read_ports(cells_file, models)
    read_ports(macros_file, models)
    with open(cells_file) as stream:
        functional = set(re.findall(r"^module\s+(\S+?)\s*\(", stream.read(), re.M))
    say(f"{len(models)} cell and macro models")

    # Read the netlist
    say(f"reading {arguments.netlist}")
    cells, assigns, ports = read_netlist(arguments.netlist)
    masters = {}
    for name, (master, pins) in cells.items():
        masters.setdefault(master, []).append(pins)
    say(f"{len(cells)} cells of {len(masters)} kinds, {len(assigns)} assigns")

    # Add the clock gate model under each ICG name, and empty modules for cells without pins
    gates_file = os.path.join(work, "gates.v")
    with open(gates_file, "w") as stream:
        stream.write("// Generated by scripts/scan_shift.py\n")
        for master in sorted(masters):
            if master.startswith("ICG"):
                stream.write(f"module {master} (input CLK, input ENA, input SE, output GCLK);\n")
                stream.write("  scan_shift_clock_gate gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\nendmodule\n")
                models[master] = {"CLK": "input", "ENA": "input", "SE": "input", "GCLK": "output"}
            elif master not in models:
                if any(masters[master]):
                    raise Failure(f"{master} has pins in the netlist and no model")
                stream.write(f"module {master} ();\nendmodule\n")
                models[master] = {}
                say(f"{master}: {len(masters[master])} cells without pins, taken as empty")
            elif master not in functional and master not in MACROS:
                raise Failure(f"{master} has no function in the Liberty")

    # Trace the chains through the netlist
    netlist = Netlist(cells, assigns, ports, models)
    for port in ("scan_en", "scan_mode") + tuple(f"scan_in[{bit}]" for bit in chains) + tuple(f"scan_out[{bit}]" for bit in chains):
        if port not in ports:
            raise Failure(f"the netlist has no port {port}")
    problems, inverters, chained = trace_chains(netlist, chains)
    scan_flops = [name for name in cells if netlist.scan_flop(name) and not name.startswith(SPARE_PREFIX)]
    clock_gates = [name for name, (master, pins) in cells.items() if master.startswith("ICG")]
    enable_problems = [name for name in scan_flops + clock_gates if netlist.backward(netlist.pin_net(name, "SE")) != ("scan_en", 0)]
    unchained = [name for name in scan_flops if name not in chained]
    say(f"trace: {len(scan_flops)} scan flops, {len(chained)} on chains, {len(clock_gates)} clock gates")

    # Hold every spare flop off the chains, with its scan pins tied
    # D is left free, since a later fix that uses the spare connects it. A spare flop is found by its
    # master, since its open output keeps it out of the scan flops, which have QN connected.
    spare_flops = [name for name, (master, pins) in cells.items() if name.startswith(SPARE_PREFIX) and master.startswith("SDF")]
    spare_problems = []
    for name in spare_flops:
        if name in chained:
            spare_problems.append(f"{name} is on a chain")
        for pin in ("SE", "SI"):
            driver, _ = netlist.backward(netlist.pin_net(name, pin))
            if driver is None or not re.search(r"\(TIE(HI|LO)x", driver):
                spare_problems.append(f"{name}/{pin} is driven by {driver}, not by a tie cell")
    if spare_flops:
        failing_spares = {text.split()[0].split("/")[0] for text in spare_problems}
        say(f"trace: {len(spare_flops)} spare flops, {len(spare_flops) - len(failing_spares)} off the chains with SE and SI tied")
    for text in spare_problems:
        say(f"trace: spare flop {text}")
    for bit in sorted(chains):
        for text in problems.get(bit, []):
            say(f"trace: chain {bit} {text}")
    if unchained:
        say(f"trace: {len(unchained)} scan flops on no chain, the first {unchained[0]}")
    if enable_problems:
        say(f"trace: {len(enable_problems)} scan flops and clock gates with SE off scan_en, the first {enable_problems[0]}")

    # Write the chain parameters
    # Each flop inverts, since SDFH has only QN, and so does each inverter on the scan path.
    cycles = max(chain["length"] for chain in chains.values()) + CHECK_BITS
    with open(os.path.join(work, "scan_shift_chains.svh"), "w") as stream:
        stream.write("// Generated by scripts/scan_shift.py\n")
        stream.write(f"localparam int CHAINS = {len(chains)};\n")
        stream.write(f"localparam int CYCLES = {cycles};\n")
        lengths = ", ".join(str(chains[bit]["length"]) for bit in sorted(chains))
        inverted = ", ".join(str((chains[bit]["length"] + inverters[bit]) % 2) for bit in sorted(chains))
        stream.write(f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n")
        stream.write(f"localparam bit INVERTED [CHAINS] = '{{{inverted}}};\n")

    # Build the bench
    # The C++ compiler runs without optimisation, since it takes 100 s at -Os and the shift itself
    # runs in under a second either way.
    build = os.path.join(work, "obj")
    shutil.rmtree(build, ignore_errors=True)
    command = [
        "verilator", "--binary", "--timing", "--top-module", "scan_shift_bench", "--timescale", "1ns/1ps",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-PINMISSING", "-Wno-UNOPTFLAT",
        "--Mdir", build, "-o", "scan_shift_bench", "-j", str(arguments.threads), f"+incdir+{work}",
        "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
        cells_file, macros_file, gates_file, *bench_files, os.path.abspath(arguments.netlist),
    ]
    build_started = time.time()
    run(command, os.path.join(work, "verilator.log"))
    say(f"bench built in {time.time() - build_started:.0f} s")

    # Shift every chain
    simulation_log = os.path.join(work, "simulation.log")
    simulation_started = time.time()
    run([os.path.join(build, "scan_shift_bench")], simulation_log)
    say(f"simulation ran in {time.time() - simulation_started:.0f} s")
    results = {}
    done = False
    with open(simulation_log) as stream:
        for line in stream:
            match = re.match(r"scan_shift: chain (\d+) .* (PASS|FAIL)$", line.strip())
            if match:
                results[int(match[1])] = match[2]
                print(line.rstrip(), flush=True)
            if line.startswith("scan_shift: bench done"):
                done = True
    if not done:
        raise Failure(f"the bench did not finish, see {simulation_log}")
    missing = [bit for bit in chains if bit not in results]
    if missing:
        raise Failure(f"the bench reported no result for chains {missing}")

    # Judge
    failed_shift = sorted(bit for bit, result in results.items() if result != "PASS")
    failed_trace = sorted(problems)
    say(f"{len(chains) - len(failed_shift)} of {len(chains)} chains shift, {len(chains) - len(failed_trace)} of {len(chains)} trace as listed, in {time.time() - started:.0f} s")
    if failed_shift or failed_trace or unchained or enable_problems or spare_problems:
        if failed_shift:
            say(f"chains that fail to shift: {', '.join(map(str, failed_shift))}")
        if failed_trace:
            say(f"chains that differ from the list: {', '.join(map(str, failed_trace))}")
        say("FAIL")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        say(f"FAIL: {failure}")
        sys.exit(1)
    except Exception as error:
        say(f"FAIL: {type(error).__name__}: {error}")
        raise
