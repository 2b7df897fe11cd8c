#!/usr/bin/env python3
"""Cells that the ECO removed from the release layout, for the frozen check"""

import argparse
import re


def components(path):
    """Return the names and masters of a DEF's components, fill and decap cells aside."""
    names = {}
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line) if inside else None
            if match and not re.match(r"(DECAP|FILLER)", match.group(2)):
                names[match.group(1)] = match.group(2)
    if not names:
        raise SystemExit(f"FAIL {path} has no components")
    return names


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--release", required=True, help="the release's final DEF")
parser.add_argument("--changed", required=True, help="the ECO's final DEF")
parser.add_argument("--output", required=True, help="TOML file to write")
arguments = parser.parse_args()

release = components(arguments.release)
changed = components(arguments.changed)
removed = sorted(set(release) - set(changed))
print(f"{len(release)} cells in the release, {len(changed)} after the ECO, {len(removed)} removed")

# Write the list as literal strings, which keep the escapes of the database's names
with open(arguments.output, "w") as stream:
    stream.write("# Cells that the wake resend ECO removes from release 1.0's layout\n")
    stream.write("# Written by eco/frozen_except.py from the final DEFs of both. The flow repeats exactly,\n")
    stream.write("# so the list holds for every rebuild, and a change to the ECO that removes other cells\n")
    stream.write("# fails the frozen check until the list is written again.\n")
    stream.write("[frozen]\nexcept = [\n")
    for name in removed:
        stream.write(f"  '{name}',\n")
    stream.write("]\n")
print(f"Removed cells written to {arguments.output}")
