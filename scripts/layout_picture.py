#!/usr/bin/env python3
"""Layout picture of the placed block from instance boxes."""
import struct
import sys
import zlib

boxes_path = sys.argv[1] if len(sys.argv) > 1 else "build/flow/reports/boxes.txt"
picture_path = sys.argv[2] if len(sys.argv) > 2 else "build/flow/reports/layout.png"
width = 420

colours = {"h2t": (70, 130, 220), "t2h": (220, 120, 60), "other": (90, 170, 90)}
macro_colour = (60, 60, 60)
background = (250, 250, 250)

# Read the boxes
with open(boxes_path) as handle:
    rows = [line.split() for line in handle if line.strip()]
die = [float(value) for value in rows[0][1:]]
scale = width / (die[2] - die[0])
height = int((die[3] - die[1]) * scale) + 1

# Accumulate cell area per pixel and kind
density = {kind: [0.0] * (width * height) for kind in colours}
macros = []
for kind, *coordinates in rows[1:]:
    x0, y0, x1, y1 = (float(value) for value in coordinates)
    if kind == "macro":
        macros.append((x0, y0, x1, y1))
        continue
    column = min(width - 1, int(((x0 + x1) / 2 - die[0]) * scale))
    row = min(height - 1, int((die[3] - (y0 + y1) / 2) * scale))
    density[kind][row * width + column] += (x1 - x0) * (y1 - y0) * scale * scale

# Blend the cell colours by density
pixels = bytearray()
for row in range(height):
    pixels.append(0)
    for column in range(width):
        index = row * width + column
        colour = list(background)
        for kind, rgb in colours.items():
            share = min(1.0, density[kind][index])
            colour = [int(c * (1 - share) + t * share) for c, t in zip(colour, rgb)]
        pixels.extend(colour)

# Paint the macros
for x0, y0, x1, y1 in macros:
    for row in range(int((die[3] - y1) * scale), min(height, int((die[3] - y0) * scale) + 1)):
        for column in range(int((x0 - die[0]) * scale), min(width, int((x1 - die[0]) * scale) + 1)):
            edge = row in (int((die[3] - y1) * scale), int((die[3] - y0) * scale)) or column in (int((x0 - die[0]) * scale), int((x1 - die[0]) * scale))
            offset = row * (width * 3 + 1) + 1 + column * 3
            pixels[offset:offset + 3] = bytes((20, 20, 20) if edge else macro_colour)

# Write the PNG
def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

with open(picture_path, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(bytes(pixels), 9)))
    handle.write(chunk(b"IEND", b""))
print(f"wrote {picture_path}, {width} x {height}, {len(macros)} macros, {len(rows) - 1 - len(macros)} cells")
