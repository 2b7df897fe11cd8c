#!/usr/bin/env python3
"""Write the hand-off checks' bad inputs as patches against the current views."""
# Run from the project's root after make handoff_views. Each patch makes one change that its check
# must catch, and the patches must be written again whenever the views change.
import re
import subprocess
import sys
import tempfile
from pathlib import Path

BUILD = Path(sys.argv[1] if len(sys.argv) > 1 else "build/flow/handoff")


def write_patch(source, label, new_text, description, target):
    with tempfile.TemporaryDirectory() as work:
        new = Path(work) / "new"
        new.write_text(new_text)
        result = subprocess.run(["diff", "-u", "--label", label, "--label", label, str(source), str(new)],
                                capture_output=True, text=True)
    if not result.stdout:
        sys.exit(f"handoff_bad_patches: no change for {target}")
    Path(target).write_text(description + "\n\n" + result.stdout)
    print(f"handoff_bad_patches: wrote {target}")


def pin_block(text, name):
    start = text.index(f'pin("{name}")')
    end = text.index("\n    pin(", start + 10)
    return start, end


# Move host_in_valid one M4 track north in the LEF
source = Path("handoff/easterly_pme.lef")
text = source.read_text()
start = text.index("PIN host_in_valid\n")
end = text.index("END host_in_valid", start)
block = text[start:end]
match = re.search(r"LAYER M4 ;\n(\s+)RECT ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) ;", block)
moved = "LAYER M4 ;\n%sRECT %s %.3f %s %.3f ;" % (match.group(1), match.group(2), float(match.group(3)) + 0.048,
                                                 match.group(4), float(match.group(5)) + 0.048)
block = block[:match.start()] + moved + block[match.end():]
write_patch(source, str(source), text[:start] + block + text[end:],
            "Bad input for the LEF check: host_in_valid moved one M4 track north of its place in the database.",
            "tests/cases/handoff_lef_pin_moved.patch")

# Swap two rows of the pin order
source = Path("handoff/easterly_pme_pins.csv")
lines = source.read_text().split("\n")
first = next(k for k, line in enumerate(lines) if line.startswith("tun_out_data[100],"))
lines[first], lines[first + 1] = lines[first + 1], lines[first]
write_patch(source, str(source), "\n".join(lines),
            "Bad input for the pin order check: tun_out_data[99] listed before tun_out_data[100] on the east edge.",
            "tests/cases/handoff_pins_swapped.patch")

# Remove the hold arc of tun_in_data[22] from the early SS view
source = BUILD / "easterly_pme_SS_early.lib"
text = source.read_text()
start, end = pin_block(text, "tun_in_data[22]")
block = text[start:end]
match = re.search(r'      timing\(\) \{\n        related_pin : "core_clk";\n        timing_type : hold_rising;\n.*?\n      \}\n',
                  block, re.S)
write_patch(source, source.name, text[:start] + block[:match.start()] + block[match.end():] + text[end:],
            "Bad input for the Liberty check: the early SS abstract without the hold arc of tun_in_data[22].",
            "tests/cases/handoff_liberty_removed.patch")

# Slow the clock-to-output arc of host_out_valid by 300 ps
# In run 14 host_out_valid had 136.5 ps more slack than the worst host output, so 100 ps slower it
# stayed out of the group's worst and the check passed the bad input.
source = BUILD / "easterly_pme_SS.lib"
text = source.read_text()
start, end = pin_block(text, "host_out_valid")
block = text[start:end]
arc = block.index("timing_type : rising_edge")


def slower(match):
    values = ",".join("%.5f" % (float(value) + 300) for value in match.group(2).split(","))
    return match.group(1) + values + match.group(3)


tail = block[arc:]
for table in ("cell_rise", "cell_fall"):
    tail = re.sub(r'(%s\(template_\d+\) \{\n\s+index_1\("[^"]*"\);\n\s+values\(")([^"]*)("\);)' % table,
                  slower, tail, count=1)
write_patch(source, source.name, text[:start] + block[:arc] + tail + text[end:],
            "Bad input for the Liberty check: the late SS abstract's clock-to-output arc of host_out_valid "
            "300 ps slower.",
            "tests/cases/handoff_liberty_slowed.patch")
