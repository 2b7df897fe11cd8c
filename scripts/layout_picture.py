#!/usr/bin/env python3
"""Layout picture of the block from the boxes that scripts/layout_boxes.tcl writes."""
import argparse
import re
import struct
import sys
import zlib
from collections import Counter, defaultdict

import numpy as np
import klayout.db as kdb

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("boxes", help="box file from scripts/layout_boxes.tcl")
parser.add_argument("picture", help="PNG to write")
parser.add_argument("--title", default="easterly_pme", help="first line of the legend")
parser.add_argument("--width", type=int, default=600, help="picture width in pixels")
parser.add_argument("--mark", default="", help="name prefix of the cells of an ECO, drawn in a colour of their own")
parser.add_argument("--mark-label", default="ECO cells", help="legend label of the marked cells")
parser.add_argument("--used", default="", help="file of marked cell names, one a line, drawn larger in white")
parser.add_argument("--used-label", default="Used cells", help="legend label of the cells in --used")
arguments = parser.parse_args()

background = (14, 17, 22)
die_colour = (30, 34, 42)
text_colour = (235, 238, 242)
macro_fill = (52, 60, 74)
macro_edge = (250, 250, 250)
band_colour = (150, 190, 255)
clock_colour = (255, 255, 255)

# Units in legend order
# Both stores share a colour per unit, since the H2T store sits north and the T2H store south.
units = [
    ("ingress", "Ingress", (40, 120, 255)),
    ("staging", "Write staging", (0, 215, 225)),
    ("read", "Read engine", (235, 60, 235)),
    ("egress", "Egress", (40, 205, 70)),
    ("queue", "Descriptors, credits", (255, 140, 0)),
    ("pm", "PM engine", (255, 40, 40)),
    ("registers", "Register file", (245, 235, 40)),
    ("timers", "Timers", (255, 150, 195)),
    ("clock", "Clock buffers, gates", clock_colour),
    ("hold", "Hold, padding (stipple)", (175, 178, 190)),
    ("buffers", "Port, repair buffers", (165, 105, 55)),
    ("other", "Logic of no unit", (70, 72, 80)),
    ("eco", arguments.mark_label, (0, 255, 120)),
    ("used", arguments.used_label, (255, 255, 255)),
]
used_names = set()
if arguments.used:
    used_names = {line.strip() for line in open(arguments.used) if line.strip()}
unit_index = {key: index for index, (key, _, _) in enumerate(units)}

store_units = [
    (r"\.ingress\.", "ingress"),
    (r"\.bank_half\\?\[\d+\\?\]\.staging\.", "staging"),
    (r"\.bank_half\\?\[\d+\\?\]\.read\.", "read"),
    (r"\.engine\\?\[\d+\\?\]\.", "read"),
    (r"\.egress\.", "egress"),
    (r"\.(descriptor_queue|credit_tracker|sideband)\.", "queue"),
]
top_units = [
    (r"u_pm_engine\.", "pm"),
    (r"u_register_file\.", "registers"),
    (r"u_timers\.", "timers"),
]
clock_names = re.compile(r"^(clkbuf|clkload)|_clock_buffer$|_pin_buffer$")
hold_names = re.compile(r"^hold(_pad)?\d+$")
buffer_names = re.compile(r"^(input|output|wire|load_slew|rebuffer|max_length|split|max_cap)\d*$")


def unit_of(name, master, clock_driver):
    """Unit of a cell from its name, or None for a gate that synthesis left with a flat name."""
    if name in used_names:
        return "used"
    if arguments.mark and name.startswith(arguments.mark):
        return "eco"
    if clock_driver or master.startswith("ICG") or clock_names.search(name):
        return "clock"
    if hold_names.match(name) or master.startswith("HB"):
        return "hold"
    if buffer_names.match(name):
        return "buffers"
    if re.match(r"u_(h2t|t2h)_store\.", name):
        for pattern, unit in store_units:
            if re.search(pattern, name):
                return unit
        return "other"
    for pattern, unit in top_units:
        if re.match(pattern, name):
            return unit
    if name.startswith("_"):
        return None
    return "other"


# Read the boxes
print(f"Picture: reading {arguments.boxes}")
database = "?"
die = None
macros = []
cells = {}
nets = []
blockages = []
clock_nets = {}
segments = defaultdict(list)
with open(arguments.boxes) as handle:
    for number, record in enumerate(handle, 1):
        fields = record.split()
        if not fields:
            continue
        kind = fields[0]
        if kind == "database":
            database = fields[1]
        elif kind == "die":
            die = [float(value) for value in fields[1:5]]
        elif kind == "macro":
            macros.append((fields[2], [float(value) for value in fields[4:8]]))
        elif kind == "cell":
            cells[fields[1]] = (fields[2], fields[3], fields[4] == "1", [float(value) for value in fields[5:9]])
        elif kind == "net":
            nets.append([member for member in fields[1:] if member != "-"])
        elif kind == "blockage":
            blockages.append((fields[1], [float(value) for value in fields[2:6]]))
        elif kind == "clock":
            clock_nets[fields[1]] = (fields[2], fields[3:])
        elif kind == "segment":
            segments[fields[1]].append([float(value) for value in fields[3:7]])
        else:
            sys.exit(f"Picture: line {number} of {arguments.boxes} is not understood: {record.strip()}")
if die is None or not cells:
    sys.exit(f"Picture: {arguments.boxes} holds no die or no cells")
print(f"Picture: {len(macros)} macros, {len(cells)} cells, {len(nets)} nets, {len(clock_nets)} clock nets")

# Name the unit of each cell
named = {}
for identifier, (name, master, clock_driver, _) in cells.items():
    named[identifier] = unit_of(name, master, clock_driver)

# Give each flat gate the unit most of its neighbours have
# Buffers and hold cells pass the unit of their neighbours on but keep their own colour. Each
# round labels the gates next to a labelled cell, so a gate takes the unit of its nearest registers.
seeds = ("ingress", "staging", "read", "egress", "queue", "pm", "registers", "timers")
label = {identifier: unit for identifier, unit in named.items() if unit in seeds}
open_cells = {identifier for identifier in cells if identifier not in label}
nets_of = defaultdict(list)
for index, members in enumerate(nets):
    for member in members:
        if member in open_cells:
            nets_of[member].append(index)
rounds = 0
while True:
    votes = {}
    for identifier in open_cells:
        tally = Counter()
        for index in nets_of[identifier]:
            members = nets[index]
            weight = 1.0 / len(members)
            for member in members:
                unit = label.get(member)
                if unit is not None:
                    tally[unit] += weight
        if tally:
            votes[identifier] = max(tally.items(), key=lambda item: (item[1], -unit_index[item[0]]))[0]
    if not votes:
        break
    label.update(votes)
    open_cells -= votes.keys()
    rounds += 1
flat = [identifier for identifier, unit in named.items() if unit is None]
inferred = sum(1 for identifier in flat if identifier in label)
print(f"Picture: {inferred} of {len(flat)} flat gates take a unit from their neighbours in {rounds} rounds")
colour_unit = {}
for identifier, unit in named.items():
    if unit is None:
        unit = label.get(identifier, "other")
    colour_unit[identifier] = unit
unit_counts = Counter(colour_unit.values())
print("Picture: cells by unit, " + ", ".join(f"{key} {unit_counts[key]}" for key, _, _ in units))

# Lay out the picture
margin = 10
scale = (arguments.width - 2 * margin) / (die[2] - die[0])
die_width = int(round((die[2] - die[0]) * scale))
die_height = int(round((die[3] - die[1]) * scale))
legend_rows = (sum(1 for key, _, _ in units if unit_counts[key]) + 3 + 2) // 3
legend_height = 28 + legend_rows * 17 + 8
width = arguments.width
height = die_height + 2 * margin + legend_height
image = np.zeros((height, width, 3), dtype=np.float32)
image[:, :] = background
image[margin:margin + die_height, margin:margin + die_width] = die_colour


def column(x):
    return margin + (x - die[0]) * scale


def row(y):
    return margin + (die[3] - y) * scale


def blend(mask, colour, top=0, left=0, alpha=1.0):
    """Paint a colour through a coverage mask whose corner sits at a pixel."""
    rows, columns = mask.shape
    top0, left0 = max(0, top), max(0, left)
    bottom, right = min(height, top + rows), min(width, left + columns)
    if bottom <= top0 or right <= left0:
        return
    part = mask[top0 - top:bottom - top, left0 - left:right - left, None] * alpha
    area = image[top0:bottom, left0:right]
    area[:] = area * (1 - part) + np.array(colour, dtype=np.float32) * part


def fill_box(x0, y0, x1, y1, colour, alpha=1.0):
    """Fill a pixel rectangle, with partial cover at its edges."""
    top, left = int(np.floor(y0)), int(np.floor(x0))
    bottom, right = int(np.ceil(y1)), int(np.ceil(x1))
    mask = np.ones((max(1, bottom - top), max(1, right - left)), dtype=np.float32)
    mask[:, 0] *= 1 - (x0 - left)
    mask[:, -1] *= 1 - (right - x1)
    mask[0, :] *= 1 - (y0 - top)
    mask[-1, :] *= 1 - (bottom - y1)
    blend(mask, colour, top, left, alpha)


def outline_box(x0, y0, x1, y1, colour, thickness=1.0, alpha=1.0):
    fill_box(x0, y0, x1, y0 + thickness, colour, alpha)
    fill_box(x0, y1 - thickness, x1, y1, colour, alpha)
    fill_box(x0, y0 + thickness, x0 + thickness, y1 - thickness, colour, alpha)
    fill_box(x1 - thickness, y0 + thickness, x1, y1 - thickness, colour, alpha)


def line(xa, ya, xb, yb, colour, alpha=1.0):
    """Draw a one-pixel line by sampling along it."""
    steps = int(max(abs(xb - xa), abs(yb - ya)) * 2) + 1
    for step in range(steps + 1):
        x = xa + (xb - xa) * step / steps
        y = ya + (yb - ya) * step / steps
        if 0 <= int(y) < height and 0 <= int(x) < width:
            pixel = image[int(y), int(x)]
            pixel[:] = pixel * (1 - alpha) + np.array(colour) * alpha


font = kdb.TextGenerator.default_generator()
subpixels = 16


def text_mask(text, size, vertical=False, bold=0):
    """Coverage mask of a text in KLayout's default font, with capitals size pixels high."""
    region = font.text(text, 0.001, 1.0)
    region.transform(kdb.ICplxTrans(size * subpixels / 700.0))
    if bold:
        region.size(bold)
    if vertical:
        region.transform(kdb.Trans.R90)
    region.merge()
    box = region.bbox()
    columns = (box.width() + subpixels - 1) // subpixels + 2
    rows = (box.height() + subpixels - 1) // subpixels + 2
    origin = kdb.Point(box.left - subpixels, box.bottom - subpixels)
    areas = region.rasterize(origin, kdb.Vector(subpixels, subpixels), columns, rows)
    return np.clip(np.array(areas, dtype=np.float32)[::-1] / subpixels ** 2, 0, 1)


def text(x, y, words, size, colour, anchor="centre", vertical=False, halo=None):
    """Write a text centred on, or starting at, a pixel, over an optional dark halo."""
    mask = text_mask(words, size, vertical)
    rows, columns = mask.shape
    if anchor == "centre":
        top, left = int(round(y - rows / 2)), int(round(x - columns / 2))
    else:
        top, left = int(round(y - rows / 2)), int(round(x))
    if halo is not None:
        spread = np.zeros((rows + 4, columns + 4), dtype=np.float32)
        for dy in range(5):
            for dx in range(5):
                if (dy - 2) ** 2 + (dx - 2) ** 2 <= 5:
                    spread[dy:dy + rows, dx:dx + columns] = np.maximum(spread[dy:dy + rows, dx:dx + columns], mask)
        blend(spread, halo, top - 2, left - 2, 0.85)
    blend(mask, colour, top, left)
    return columns


# Sum the cell area of each unit in each pixel
unit_area = np.zeros((len(units), die_height, die_width), dtype=np.float32)
for identifier, (name, master, clock_driver, box) in cells.items():
    x = int((column((box[0] + box[2]) / 2) - margin))
    y = int((row((box[1] + box[3]) / 2) - margin))
    if 0 <= x < die_width and 0 <= y < die_height:
        unit_area[unit_index[colour_unit[identifier]], y, x] += (box[2] - box[0]) * (box[3] - box[1])

# Colour each pixel by the unit with most area around it
# A 3 by 3 window smooths the one-cell speckle. Brightness follows the cell area in the pixel.
# Hold cells are spread thinly among the logic they pad, so they never lead a pixel. They are
# stippled instead wherever they hold a third of the area.
padded = np.pad(unit_area, ((0, 0), (1, 1), (1, 1)))
smooth = sum(padded[:, dy:dy + die_height, dx:dx + die_width] for dy in range(3) for dx in range(3)) / 9
total = smooth.sum(axis=0)
hold = unit_index["hold"]
hold_share = smooth[hold] / np.maximum(total, 1e-9)
leading = smooth.copy()
leading[unit_index["clock"]] *= 0.5
leading[hold] = 0
dominant = np.argmax(leading, axis=0)
dominant[leading.max(axis=0) <= 0] = hold
pixel_area = 1 / scale ** 2
occupancy = np.clip(total / pixel_area / 0.35, 0, 1)
palette = np.array([colour for _, _, colour in units], dtype=np.float32)
shown = occupancy > 0.03
strength = (0.35 + 0.65 * occupancy)[:, :, None]
die_area = image[margin:margin + die_height, margin:margin + die_width]
die_area[shown] = (die_area * (1 - strength) + palette[dominant] * strength)[shown]
rows, columns = np.indices(hold_share.shape)
stipple = shown & (hold_share > 1 / 3) & ((rows + columns) % 2 == 0)
die_area[stipple] = palette[hold]
print(f"Picture: hold cells stippled on {100 * stipple.sum() * 2 / max(1, shown.sum()):.0f}% of the cell area")

# Mark the clock buffers and gates as bright dots
for identifier, (name, master, clock_driver, box) in cells.items():
    if colour_unit[identifier] == "clock":
        fill_box(column(box[0]), row(box[3]), max(column(box[2]), column(box[0]) + 1.2),
                 max(row(box[1]), row(box[3]) + 1.2), clock_colour, 0.9)

# Tint the routing blockages and dash their edges
blockage_layers = sorted({layer for layer, _ in blockages})
for layer, box in blockages:
    x0, y0, x1, y1 = column(box[0]), row(box[3]), column(box[2]), row(box[1])
    fill_box(x0, y0, x1, y1, band_colour, 0.16)
    for y in np.arange(y0, y1, 8):
        fill_box(x0, y, x0 + 1, min(y + 4, y1), band_colour, 0.9)
        fill_box(x1 - 1, y, x1, min(y + 4, y1), band_colour, 0.9)

# Draw the clock tree
# The routed wires of nets that feed other tree buffers are drawn in full. A leaf net is drawn as
# a line from its buffer to the centre of its loads, and the gated nets after the clock gates are
# left out, since they would cover the registers.
centre = {identifier: ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for identifier, (_, _, _, box) in cells.items()}
tree_nets = 0
leaf_nets = 0
for net, (driver, loads) in clock_nets.items():
    driver_master = cells[driver][1] if driver in cells else ""
    if driver_master.startswith("ICG"):
        continue
    buffer_loads = [load for load in loads if load in cells and colour_unit[load] == "clock" and not cells[load][1].startswith("ICG")]
    if buffer_loads or driver not in cells:
        for x0, y0, x1, y1 in segments.get(net, []):
            if x1 - x0 >= y1 - y0:
                line(column(x0), row((y0 + y1) / 2), column(x1), row((y0 + y1) / 2), clock_colour, 0.65)
            else:
                line(column((x0 + x1) / 2), row(y0), column((x0 + x1) / 2), row(y1), clock_colour, 0.65)
        tree_nets += 1
    elif driver in centre:
        points = [centre[load] for load in loads if load in centre]
        if points:
            x = sum(point[0] for point in points) / len(points)
            y = sum(point[1] for point in points) / len(points)
            line(column(centre[driver][0]), row(centre[driver][1]), column(x), row(y), clock_colour, 0.7)
            leaf_nets += 1
print(f"Picture: {tree_nets} tree nets drawn as routed, {leaf_nets} leaf nets as lines to their loads' centre")

# Outline and label the macros
for name, box in macros:
    x0, y0, x1, y1 = column(box[0]), row(box[3]), column(box[2]), row(box[1])
    fill_box(x0, y0, x1, y1, macro_fill)
    outline_box(x0, y0, x1, y1, macro_edge, 2)
    store = "H2T" if "h2t" in name else "T2H" if "t2h" in name else "?"
    match = re.search(r"(even|odd)_(low|high)", name)
    if match:
        lines = [store, match.group(1), match.group(2)]
        for index, words in enumerate(lines):
            text((x0 + x1) / 2, (y0 + y1) / 2 + (index - 1) * 17, words, 11, text_colour)
    else:
        index = re.search(r"ram\\?\[(\d+)\\?\]", name)
        parity = {"0": "even", "1": "odd"}.get(index.group(1), index.group(1)) if index else ""
        text((x0 + x1) / 2, (y0 + y1) / 2, f"{store} desc {parity}", 9, text_colour, vertical=True)

# Mark the ECO's cells as dots over everything else
# They are too few to lead a pixel, so each is drawn three pixels wide on a dark border, which keeps
# them apart from the egress cells' green.
marked = 0
for identifier, (name, master, clock_driver, box) in cells.items():
    if colour_unit[identifier] == "eco":
        x0, y0 = column(box[0]), row(box[3])
        fill_box(x0 - 1.0, y0 - 1.0, max(column(box[2]), x0 + 3.0) + 1.0, max(row(box[1]), y0 + 3.0) + 1.0, background, 1.0)
marked_colour = palette[unit_index["eco"]]
for identifier, (name, master, clock_driver, box) in cells.items():
    if colour_unit[identifier] == "eco":
        x0, y0 = column(box[0]), row(box[3])
        fill_box(x0, y0, max(column(box[2]), x0 + 3.0), max(row(box[1]), y0 + 3.0), marked_colour, 1.0)
        marked += 1
if arguments.mark:
    print(f"Picture: {marked} cells named {arguments.mark}* marked")

# Mark the used cells five pixels wide over the other marks
used = 0
for identifier, (name, master, clock_driver, box) in cells.items():
    if colour_unit[identifier] == "used":
        x0, y0 = column(box[0]) - 1.0, row(box[3]) - 1.0
        fill_box(x0 - 1.0, y0 - 1.0, x0 + 6.0, y0 + 6.0, background, 1.0)
        fill_box(x0, y0, x0 + 5.0, y0 + 5.0, palette[unit_index["used"]], 1.0)
        used += 1
if arguments.used:
    if used != len(used_names):
        sys.exit(f"Picture: {len(used_names)} cells listed in {arguments.used}, {used} found")
    print(f"Picture: {used} cells of {arguments.used} marked as used")

# Write the legend
legend_top = margin + die_height + 12
title = f"{arguments.title}, {die[2] - die[0]:.1f} x {die[3] - die[1]:.1f} um"
text(margin, legend_top + 4, title, 10, text_colour, anchor="left")
entries = [(label_text, colour, "stipple" if key == "hold" else "box") for key, label_text, colour in units if unit_counts[key]]
if tree_nets + leaf_nets:
    entries.append(("Clock tree", clock_colour, "line"))
if blockage_layers:
    entries.append((" ".join(blockage_layers) + " blockage", band_colour, "band"))
entries.append(("Macro", macro_fill, "macro"))
column_width = (width - 2 * margin) // 3
for index, (label_text, colour, kind) in enumerate(entries):
    left = margin + (index // legend_rows) * column_width
    top = legend_top + 22 + (index % legend_rows) * 17
    if kind == "box":
        fill_box(left, top - 5, left + 12, top + 6, colour)
    elif kind == "stipple":
        swatch = (np.indices((11, 12)).sum(axis=0) % 2 == 0).astype(np.float32)
        blend(swatch, colour, top - 5, left)
    elif kind == "line":
        fill_box(left, top - 0.5, left + 12, top + 0.5, colour)
        fill_box(left + 5.5, top - 5, left + 6.5, top + 6, colour)
    elif kind == "band":
        fill_box(left, top - 5, left + 12, top + 6, colour, 0.3)
        fill_box(left, top - 5, left + 1, top + 6, colour)
        fill_box(left + 11, top - 5, left + 12, top + 6, colour)
    else:
        fill_box(left, top - 5, left + 12, top + 6, colour)
        outline_box(left, top - 5, left + 12, top + 6, macro_edge, 1)
    text(left + 17, top + 0.5, label_text, 8, text_colour, anchor="left")

# Write the PNG
pixels = np.clip(np.round(image), 0, 255).astype(np.uint8)
raw = b"".join(b"\x00" + pixels[index].tobytes() for index in range(height))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(arguments.picture, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    handle.write(chunk(b"IEND", b""))
print(f"Picture: wrote {arguments.picture}, {width} x {height}, from {database}")
