#!/usr/bin/env python3
"""Damage one scan chain in a copy of a gate netlist"""

import argparse
import re
import sys


def read_chains(path):
    """Flops of every chain of the chain list"""
    chains = {}
    flops = None
    with open(path) as stream:
        for line in stream:
            line = line.strip()
            if line.startswith("chain "):
                flops = chains.setdefault(int(line.split()[1]), [])
            elif flops is not None and line and not line.startswith("#"):
                flops.append(line)
    return chains


def verilog_name(name):
    """A name as the netlist writes it"""
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    return "\\" + name + " "


def find_cell(text, name):
    """Span of a cell's statement"""
    match = re.search(r"\n\s*[A-Za-z_][\w$]*\s+" + re.escape(verilog_name(name)) + r"\s*\(", text)
    if not match:
        sys.exit(f"scan_cut_chain: cell {name} is not in the netlist")
    return match.start(), text.index(";", match.end()) + 1


def pin_net(text, name, pin):
    """Net on a pin of a cell, as written"""
    start, end = find_cell(text, name)
    match = re.search(r"\." + pin + r"\s*\(\s*((?:\\\S+\s*|[^()])*?)\s*\)", text[start:end])
    if not match:
        sys.exit(f"scan_cut_chain: cell {name} has no pin {pin}")
    return match[1]


def connect(text, name, pin, net):
    """Move a cell's pin to another net"""
    start, end = find_cell(text, name)
    statement = re.sub(r"(\." + pin + r"\s*\()\s*(?:\\\S+\s*|[^()])*?\s*(\))", lambda match: match[1] + net + match[2], text[start:end], count=1)
    return text[:start] + statement + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--mode", choices=["cut", "skip", "swap", "synchronizer"], default="cut")
    parser.add_argument("--chain", type=int, default=5)
    parser.add_argument("--position", type=int, default=500)
    arguments = parser.parse_args()

    chains = read_chains(arguments.chains)
    chain = arguments.chain
    position = arguments.position

    # Find a synchronizer's first stage followed by its second, whose second stage is to move on
    if arguments.mode == "synchronizer":
        found = [(bit, index + 1) for bit, flops in sorted(chains.items()) for index in range(1, len(flops) - 3)
                 if re.search(r"_sync\.stage\[0\]", flops[index]) and re.search(r"_sync\.stage\[1\]", flops[index + 1])]
        if not found:
            sys.exit("scan_cut_chain: no chain holds a synchronizer's first and second stage in a row")
        chain, position = found[0]
    if chain not in chains:
        sys.exit(f"scan_cut_chain: chain {chain} is not in {arguments.chains}")
    flops = chains[chain]
    if not 1 <= position < len(flops) - 2:
        sys.exit(f"scan_cut_chain: position {position} is outside chain {chain} of {len(flops)} flops")
    with open(arguments.netlist) as stream:
        text = stream.read()
    here = flops[position]
    after = flops[position + 1]
    before = flops[position - 1]

    # Cut: the flop's SI takes its own QN again, as before stitching
    if arguments.mode == "cut":
        text = connect(text, here, "SI", pin_net(text, here, "QN"))
        print(f"scan_cut_chain: chain {chain} cut at flop {position}, {here}, whose SI now takes its own QN")

    # Skip: the next flop's SI takes the QN before, and the flop leaves the chain
    elif arguments.mode == "skip":
        text = connect(text, after, "SI", pin_net(text, before, "QN"))
        text = connect(text, here, "SI", pin_net(text, here, "QN"))
        print(f"scan_cut_chain: chain {chain} skips flop {position}, {here}")

    # Swap: two neighbours change places, so the chain keeps its length and loses its order
    # The synchronizer case swaps a second stage with the flop after it, so that the first stage
    # hands its QN to a flop that is not its next stage.
    else:
        beyond = flops[position + 2]
        before_net = pin_net(text, before, "QN")
        here_net = pin_net(text, here, "QN")
        after_net = pin_net(text, after, "QN")
        text = connect(text, after, "SI", before_net)
        text = connect(text, here, "SI", after_net)
        text = connect(text, beyond, "SI", here_net)
        print(f"scan_cut_chain: chain {chain} swaps flops {position} and {position + 1}, {here} and {after}")

    with open(arguments.out, "w") as stream:
        stream.write(text)
    print(f"scan_cut_chain: wrote {arguments.out}")


if __name__ == "__main__":
    main()
