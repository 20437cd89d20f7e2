#!/usr/bin/env python3
# BANNU-GPM static drop map

import csv
import struct
import sys
import zlib

# Usage: drop_map.py NET.voltage.csv SUPPLY_V LIMIT_PCT picture.png
voltage_path, supply, limit, picture_path = sys.argv[1], float(sys.argv[2]), float(sys.argv[3]), sys.argv[4]
bin_um = 2.0
scale = 2

# Read the voltage of every instance terminal
points = []
with open(voltage_path) as handle:
    for row in csv.DictReader(handle):
        voltage = float(row["Voltage"])
        drop = supply - voltage if voltage > supply / 2 else voltage
        points.append((float(row["X location"]), float(row["Y location"]), 100.0 * drop / supply, row["Instance"]))
if not points:
    sys.exit(f"drop_map: no points in {voltage_path}")
print(f"drop_map: {len(points)} points from {voltage_path}")

# Keep the worst drop in each bin
columns = int(max(x for x, _, _, _ in points) / bin_um) + 2
rows = int(max(y for _, y, _, _ in points) / bin_um) + 2
worst = [[-1.0] * columns for _ in range(rows)]
for x, y, drop, _ in points:
    row, column = int(y / bin_um), int(x / bin_um)
    worst[row][column] = max(worst[row][column], drop)


# Shade from blue at no drop through yellow at half the limit to red at the limit, white where no cell lies
def shade(drop):
    if drop < 0:
        return (255, 255, 255)
    share = min(1.0, drop / limit)
    if share < 0.5:
        mix = share / 0.5
        return (int(40 + 215 * mix), int(60 + 195 * mix), int(200 - 200 * mix))
    mix = (share - 0.5) / 0.5
    return (255, int(255 - 235 * mix), 0)


width, height = columns * scale, rows * scale
pixels = bytearray(width * height * 3)
for row in range(rows):
    for column in range(columns):
        colour = bytes(shade(worst[row][column]))
        for dy in range(scale):
            for dx in range(scale):
                offset = (((rows - 1 - row) * scale + dy) * width + column * scale + dx) * 3
                pixels[offset:offset + 3] = colour

# Write the PNG
lines = b"".join(b"\x00" + bytes(pixels[line * width * 3:(line + 1) * width * 3]) for line in range(height))


def chunk(tag, data):
    return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)


with open(picture_path, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(lines, 9)))
    handle.write(chunk(b"IEND", b""))
print(f"drop_map: wrote {picture_path}, {width} x {height} pixels, red at {limit}% of {supply} V")

# Report the worst instances
for x, y, drop, name in sorted(points, key=lambda point: -point[2])[:10]:
    print(f"drop_map: {drop:.2f}% at ({x:.1f}, {y:.1f}) {name}")
