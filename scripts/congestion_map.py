#!/usr/bin/env python3
# ============================================================================
# congestion_map.py  Global-route overflow map as a PNG
# ============================================================================
"""Usage: congestion_map.py FLOORPLAN_RPT CONGESTION_RPT OUT.png"""

import re
import struct
import sys
import zlib

SCALE = 0.5  # pixels per um


def fail(message):
    print(f"congestion_map: {message}")
    sys.exit(1)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


if len(sys.argv) != 4:
    fail(__doc__)
floorplan_path, congestion_path, out_path = sys.argv[1:]

# Outline and macros from the floorplan report
die = None
macros = []
macro_size = (784.48, 118.78)
for line in open(floorplan_path):
    fields = line.split()
    if line.startswith("die"):
        die = (float(fields[1]), float(fields[3]))
    elif len(fields) == 4 and fields[3] in ("R0", "MX"):
        macros.append((float(fields[1]), float(fields[2])))
if die is None or len(macros) != 8:
    fail(f"{floorplan_path} gives no die or not eight macros")

# Overflowed gcells
text = open(congestion_path).read()
entries = re.findall(r"comment: capacity:(\d+) usage:(\d+) overflow:(\d+)\s+"
                     r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text)
if text.count("violation type") != len(entries):
    fail(f"{congestion_path}: {text.count('violation type')} entries, {len(entries)} parsed")

width = int(die[0] * SCALE) + 1
height = int(die[1] * SCALE) + 1
pixels = bytearray([255] * width * height * 3)


def fill(x0, y0, x1, y1, colour):
    for y in range(max(0, int(y0 * SCALE)), min(height, int(y1 * SCALE) + 1)):
        row = (height - 1 - y) * width
        for x in range(max(0, int(x0 * SCALE)), min(width, int(x1 * SCALE) + 1)):
            pixels[(row + x) * 3:(row + x) * 3 + 3] = bytes(colour)


for x, y in macros:
    fill(x, y, x + macro_size[0], y + macro_size[1], (190, 190, 200))

total = 0
for _capacity, _usage, overflow, x0, y0, x1, y1 in entries:
    amount = int(overflow)
    total += amount
    shade = max(0, 200 - 20 * amount)
    fill(float(x0), float(y0), float(x1), float(y1), (255, shade, 0))

write_png(out_path, width, height, pixels)
print(f"congestion_map: {len(entries)} gcells, overflow {total}, {out_path}")
