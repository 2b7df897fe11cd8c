#!/usr/bin/env python3
"""Skew-schedule figures that the report must refuse."""

import importlib.util
import os
import sys
import tempfile

# Load the report driver
sys.dont_write_bytecode = True
specification = importlib.util.spec_from_file_location("skew_schedule", "scripts/skew_schedule.py")
skew_schedule = importlib.util.module_from_spec(specification)
specification.loader.exec_module(skew_schedule)

# Write a complete set of figures for the plan
groups, bases, interfaces = skew_schedule.read_plan("flow/skew_schedule.tcl")
database = "build/flow/final.odb"
lines = ["corner\tslow", "database\t%s" % database, "parasitics\tplacement estimate", "plan\tflow/skew_schedule.tcl"]
for group, plan in groups.items():
    lines += ["group\t%s\t%s\t%s" % (group, field, value) for field, value in
              [("clock", plan["clock"]), ("sinks", "register"), ("pattern", "*"), ("reason", "test")]]
    lines += ["group\t%s\t%s\t1.00" % (group, field) for field in skew_schedule.GROUP_FIELDS]
    lines.append("group\t%s\tplanned\t%.2f" % (group, plan["slow"]))
for clock in bases:
    lines += ["clock\t%s\t%s\t1.00" % (clock, field) for field in skew_schedule.CLOCK_FIELDS]
for interface in interfaces:
    lines += ["port\t%s\t%s\t1.00" % (interface, field) for field in skew_schedule.PORT_FIELDS]
lines.append("end")
complete = "\n".join(lines) + "\n"

# Spoil the figures one way at a time
spoilt = {
    "no end line": complete.replace("end\n", ""),
    "a figure that is not a number": complete.replace("skew\t1.00", "skew\tnan ps", 1),
    "an infinite figure": complete.replace("skew\t1.00", "skew\t-inf", 1),
    "a figure of nan": complete.replace("insertion\t1.00", "insertion\tnan", 1),
    "a missing figure": complete.replace("\tspread\t", "\tspreads\t", 1),
    "an unparsed line": complete + "core_clk 350\n",
    "another corner": complete.replace("corner\tslow", "corner\tfast"),
    "another database": complete.replace(database, "build/flow/clock.odb"),
}

failures = 0
folder = tempfile.mkdtemp()
path = os.path.join(folder, "figures.txt")
for name, text in [("complete figures", complete)] + list(spoilt.items()):
    with open(path, "w") as stream:
        stream.write(text)
    try:
        skew_schedule.read_figures(path, "slow", database, groups, bases, interfaces)
        refused = ""
    except skew_schedule.Missing as error:
        refused = str(error)
    expected = name != "complete figures"
    passed = bool(refused) == expected
    failures += not passed
    print("%s %s: %s" % ("PASS" if passed else "FAIL", name, refused or "read"))
os.remove(path)
os.rmdir(folder)
print("Skew figures: %d cases failed" % failures if failures else "Skew figures: every case behaved")
sys.exit(1 if failures else 0)
