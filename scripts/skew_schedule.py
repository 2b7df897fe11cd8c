#!/usr/bin/env python3
"""Skew schedule report at SS and FF."""

import argparse
import math
import os
import subprocess
import sys

CORNERS = [("slow", "SS"), ("fast", "FF")]
GROUP_FIELDS = ["count", "minimum", "mean", "maximum", "offset", "planned", "difference"]
CLOCK_FIELDS = ["insertion", "skew"]
PORT_FIELDS = ["count", "mean", "spread"]

# Limits from Easterly-PME specification, section Clocking and skew schedule
CLOCK_LIMITS = {"core_clk": {"insertion": 350.0, "skew": 80.0}}
OFFSET_LIMIT = 150.0
PLAN_TOLERANCE = 20.0
PORT_SPREAD_LIMIT = 30.0


class Missing(Exception):
    pass


def read_plan(plan):
    """Groups, base groups and interfaces of the plan, read by tclsh."""
    script = (
        "source {%s}\n"
        "dict for {group fields} $skew_groups {\n"
        "  puts [join [list group $group [dict get $fields clock] [dict get $fields slow] [dict get $fields fast]] \\t]\n"
        "}\n"
        "dict for {clock base} $skew_base_groups { puts [join [list base $clock $base] \\t] }\n"
        "dict for {interface patterns} $skew_interfaces { puts [join [list interface $interface] \\t] }\n"
    ) % plan
    try:
        result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Missing("tclsh could not read the plan %s: %s" % (plan, error))
    if result.returncode != 0:
        raise Missing("tclsh could not read the plan %s: %s" % (plan, result.stderr.strip()))
    groups = {}
    bases = {}
    interfaces = []
    for line in result.stdout.splitlines():
        fields = line.split("\t")
        if fields[0] == "group" and len(fields) == 5:
            try:
                groups[fields[1]] = {"clock": fields[2], "slow": float(fields[3]), "fast": float(fields[4])}
            except ValueError:
                raise Missing("the plan gives %s an offset that is not a number" % fields[1])
        elif fields[0] == "base" and len(fields) == 3:
            bases[fields[1]] = fields[2]
        elif fields[0] == "interface" and len(fields) == 2:
            interfaces.append(fields[1])
        else:
            raise Missing("unparsed line from the plan: %r" % line)
    if not groups or not bases or not interfaces:
        raise Missing("the plan %s gives no groups, base groups or interfaces" % plan)
    return groups, bases, interfaces


def join_words(words):
    """Words joined with commas and a final and."""
    if len(words) < 2:
        return "".join(words)
    return ", ".join(words[:-1]) + " and " + words[-1]


def run_corner(options, corner, figures, log):
    """One openroad session at one corner."""
    environment = dict(os.environ)
    environment["SKEW_CORNER"] = corner
    environment["SKEW_DATABASE"] = options.database
    environment["SKEW_PLAN"] = options.plan
    environment["SKEW_FIGURES"] = figures
    environment.pop("SKEW_SPEF", None)
    if options.spef:
        environment["SKEW_SPEF"] = options.spef
    command = [options.openroad, "-no_init", "-no_splash", "-exit", "-threads", str(options.threads),
               "scripts/skew_schedule.tcl"]
    print("Skew schedule: running %s, log in %s" % (corner, log), flush=True)
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, env=environment, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=options.timeout)
        except subprocess.TimeoutExpired:
            raise Missing("%s timed out after %d s" % (corner, options.timeout))
        except OSError as error:
            raise Missing("cannot run %s: %s" % (options.openroad, error))
    with open(log) as stream:
        for line in stream:
            if line.startswith("Skew schedule:") or line.startswith("Error"):
                print("  " + line.rstrip(), flush=True)
    if result.returncode != 0:
        raise Missing("openroad at %s exited with %d, see %s" % (corner, result.returncode, log))


def read_figures(path, corner, database, groups, bases, interfaces):
    """Figures of one corner, every one of them present and a number."""
    if not os.path.exists(path):
        raise Missing("no figures in %s" % path)
    text = {}
    values = {}
    ended = False
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields == ["end"]:
                ended = True
            elif len(fields) == 2 and fields[0] in ("corner", "database", "parasitics", "plan"):
                text[fields[0]] = fields[1]
            elif len(fields) == 4 and fields[0] in ("group", "clock", "port"):
                text[tuple(fields[:3])] = fields[3]
            else:
                raise Missing("unparsed line in %s: %r" % (path, line))
    if not ended:
        raise Missing("%s stops short of its end" % path)
    for key, expected in (("corner", corner), ("database", database)):
        if text.get(key) != expected:
            raise Missing("%s gives %s %r, not %r" % (path, key, text.get(key), expected))
    wanted = [("group", group, field) for group in groups for field in GROUP_FIELDS]
    wanted += [("clock", clock, field) for clock in bases for field in CLOCK_FIELDS]
    wanted += [("port", interface, field) for interface in interfaces for field in PORT_FIELDS]
    for key in wanted:
        if key not in text:
            raise Missing("%s has no %s" % (path, " ".join(key)))
        try:
            values[key] = float(text[key])
        except ValueError:
            values[key] = math.nan
        if not math.isfinite(values[key]):
            raise Missing("%s gives %s as %r, not a number" % (path, " ".join(key), text[key]))
    return text, values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--database", default="build/flow/final.odb")
    parser.add_argument("--spef", default="", help="extracted parasitics; empty for placement estimates")
    parser.add_argument("--plan", default="flow/skew_schedule.tcl")
    parser.add_argument("--report", default="build/flow/reports/skew_schedule.rpt")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each corner")
    options = parser.parse_args()

    folder = os.path.dirname(options.report) or "."
    os.makedirs(folder, exist_ok=True)
    if os.path.exists(options.report):
        os.remove(options.report)
    stem = os.path.splitext(os.path.basename(options.report))[0]
    failures = []
    corner_values = {}
    corner_text = {}

    try:
        groups, bases, interfaces = read_plan(options.plan)
        for corner, label in CORNERS:
            figures = os.path.join(folder, "%s_%s.txt" % (stem, corner))
            log = os.path.join(folder, "%s_%s.log" % (stem, corner))
            if os.path.exists(figures):
                os.remove(figures)
            run_corner(options, corner, figures, log)
            text, values = read_figures(figures, corner, options.database, groups, bases, interfaces)
            for group, plan in groups.items():
                if values[("group", group, "planned")] != plan[corner]:
                    raise Missing("%s reports a planned offset of %s for %s at %s, the plan %s"
                                  % (figures, values[("group", group, "planned")], group, label, plan[corner]))
            corner_values[corner] = values
            corner_text[corner] = text
    except Missing as error:
        print("FAIL %s" % error)
        print("Skew schedule: not complete, no report written")
        return 1

    # Judge the limits
    checks = []

    def judge(figure, label, value, limit, what):
        passed = value <= limit
        checks.append((figure, label, passed))
        line = "%s %s at %s %.1f ps (limit %.0f ps)" % ("PASS" if passed else "FAIL", what, label, value, limit)
        print(line)
        if not passed:
            failures.append(line)

    for corner, label in CORNERS:
        values = corner_values[corner]
        for clock, limits in CLOCK_LIMITS.items():
            if clock not in bases:
                print("FAIL %s has no base group in the plan" % clock)
                failures.append(clock)
                continue
            judge(("clock", clock, "insertion"), label, values[("clock", clock, "insertion")],
                  limits["insertion"], "%s insertion delay" % clock)
            judge(("clock", clock, "skew"), label, values[("clock", clock, "skew")],
                  limits["skew"], "%s skew outside the scheduled offsets" % clock)
        for group, plan in groups.items():
            if bases.get(plan["clock"]) == group:
                continue
            planned = values[("group", group, "planned")]
            offset = values[("group", group, "offset")]
            judge(("group", group, "planned"), label, abs(planned), OFFSET_LIMIT, "%s planned offset size" % group)
            judge(("group", group, "offset"), label, abs(offset), OFFSET_LIMIT, "%s achieved offset size" % group)
            judge(("group", group, "difference"), label, abs(offset - planned), PLAN_TOLERANCE,
                  "%s offset from its plan" % group)
        for interface in interfaces:
            print("NOTE %s port registers at %s spread %.1f ps about their mean, against a %.0f ps limit that "
                  "sign-off's clocks check judges" % (interface, label, values[("port", interface, "spread")],
                                                      PORT_SPREAD_LIMIT))

    # Merge both corners into one table
    verdicts = {}
    for figure, label, passed in checks:
        verdicts.setdefault(figure, {})[label] = "PASS" if passed else "FAIL"
    slow = corner_text["slow"]
    fast = corner_text["fast"]
    lines = [
        "Skew schedule of easterly_pme",
        "",
        "Generated by scripts/skew_schedule.py from the plan %s." % options.plan,
        "Database %s." % slow["database"],
        "Parasitics at SS from %s, at FF from %s." % (slow["parasitics"], fast["parasitics"]),
        "Arrivals are the late arrival of the rising edge at each clock pin, in ps. Offsets count from",
        "the mean arrival of each clock's base group, which is %s." % join_words(
            ["%s for %s" % (base, clock) for clock, base in bases.items()]),
        "",
        "Groups",
        "",
        "%-16s %-9s %-9s %-8s %s" % ("Group", "Clock", "Sinks", "Pattern", "Reason"),
    ]
    for group, plan in groups.items():
        key = ("group", group)
        lines.append("%-16s %-9s %-9s %-8s %s" % (group, plan["clock"], slow[key + ("sinks",)],
                                                slow[key + ("pattern",)], slow[key + ("reason",)]))
    lines += ["", "Figures", ""]
    header = "%-40s %10s %10s %8s %9s %9s" % ("Figure", "SS", "FF", "Limit", "SS result", "FF result")
    lines.append(header)

    def row(name, figure, limit="", unit="%.1f"):
        cells = []
        for corner, label in CORNERS:
            value = corner_values[corner][figure]
            cells.append("%d" % value if unit == "%d" else unit % value)
        verdict = verdicts.get(figure, {})
        lines.append(("%-40s %10s %10s %8s %9s %9s" % (name, cells[0], cells[1], limit,
                                                       verdict.get("SS", ""), verdict.get("FF", ""))).rstrip())

    for group, plan in groups.items():
        base = bases.get(plan["clock"]) == group
        row("%s sinks" % group, ("group", group, "count"), unit="%d")
        row("%s minimum arrival" % group, ("group", group, "minimum"))
        row("%s mean arrival" % group, ("group", group, "mean"))
        row("%s maximum arrival" % group, ("group", group, "maximum"))
        row("%s achieved offset" % group, ("group", group, "offset"), "" if base else "%.0f" % OFFSET_LIMIT)
        row("%s planned offset" % group, ("group", group, "planned"), "" if base else "%.0f" % OFFSET_LIMIT)
        row("%s difference" % group, ("group", group, "difference"), "" if base else "%.0f" % PLAN_TOLERANCE)
    for clock in bases:
        limits = CLOCK_LIMITS.get(clock, {})
        row("%s insertion delay" % clock, ("clock", clock, "insertion"),
            "%.0f" % limits["insertion"] if limits else "")
        row("%s skew outside offsets" % clock, ("clock", clock, "skew"), "%.0f" % limits["skew"] if limits else "")
    for interface in interfaces:
        row("%s port registers" % interface, ("port", interface, "count"), unit="%d")
        row("%s port register mean arrival" % interface, ("port", interface, "mean"))
        lines.append("%-40s %10.1f %10.1f %8s %9s %9s" % (
            "%s port register spread" % interface, corner_values["slow"][("port", interface, "spread")],
            corner_values["fast"][("port", interface, "spread")], "%.0f" % PORT_SPREAD_LIMIT, "sign-off", "sign-off"))
    lines += [
        "",
        "Limits without a verdict here are judged elsewhere. The port register spread is part of",
        "sign-off's clocks check. apb_clk and ref_clk have no insertion or skew limit.",
        "",
        "%d of %d checks failed." % (len(failures), len(checks)),
    ]
    with open(options.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("Skew schedule: report in %s" % options.report)
    if failures:
        print("Skew schedule: %d of %d checks failed" % (len(failures), len(checks)))
        return 1
    print("Skew schedule: all %d checks passed" % len(checks))
    return 0


if __name__ == "__main__":
    sys.exit(main())
