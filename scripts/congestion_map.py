#!/usr/bin/env python3
"""Congestion map of a global route"""
import re
import sys

import numpy as np

if len(sys.argv) < 3:
    sys.exit("usage: congestion_map.py REPORT DEF [BOX_UM THRESHOLD]")
report, def_file = sys.argv[1], sys.argv[2]

# Read the die and the macros from the DEF
text = open(def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
macros = []
for name, master, x, y, orient in re.findall(r"- (\S+) (sky130_sram_\S+) \+ (?:FIXED|PLACED|FIRM) \( (\d+) (\d+) \) (\S+)", text):
    size = (683.1, 416.54) if "2kbyte" in master else (479.78, 397.5)
    macros.append((name, int(x) / units, int(y) / units, *size))
print(f"congestion_map: die {die[2]:.1f} x {die[3]:.1f} um, {len(macros)} macros")

# Sum the overflow of each gcell edge into cells of the map
step = 20.0
columns, rows = int(die[2] / step) + 1, int(die[3] / step) + 1
overflow = np.zeros((rows, columns))
entries = 0
for match in re.finditer(r"violation type: (\w+) congestion.*?usage:(\d+) congestion:(\d+).*?bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", open(report).read(), re.S):
    direction, usage, excess, x0, y0, x1, y1 = match.groups()
    column = int((float(x0) + float(x1)) / 2 / step)
    row = int((float(y0) + float(y1)) / 2 / step)
    overflow[row, column] += int(excess)
    entries += 1
print(f"congestion_map: {entries} congested gcell edges, {int(overflow.sum())} tracks over")
if entries == 0 and "violation" in open(report).read():
    sys.exit("congestion_map: FAIL, the report has entries that were not parsed")

# Print the map north up, one character per 20 um, macros as #
shade = " .:-=+*%@"
for row in range(rows - 1, -1, -1):
    line = ""
    for column in range(columns):
        x, y = (column + 0.5) * step, (row + 0.5) * step
        inside = any(mx <= x <= mx + mw and my <= y <= my + mh for _, mx, my, mw, mh in macros)
        value = overflow[row, column]
        if value > 0:
            line += shade[min(len(shade) - 1, 1 + int(value // 4))]
        else:
            line += "#" if inside else " "
    print(line)

# List the worst places
print("congestion_map: worst 20 um squares (x, y, tracks over)")
order = np.argsort(overflow, axis=None)[::-1][:15]
for index in order:
    row, column = divmod(int(index), columns)
    if overflow[row, column] > 0:
        print(f"  {column * step:7.0f} {row * step:7.0f} {int(overflow[row, column])}")

# With a box size and a threshold, list the squares of that size whose
# overflow reaches the threshold, as boxes for the flow's settings
if len(sys.argv) >= 5:
    size, threshold = float(sys.argv[3]), float(sys.argv[4])
    factor = int(round(size / step))
    print(f"congestion_map: {size:.0f} um squares with {threshold:.0f} or more tracks over (x0 y0 x1 y1 tracks)")
    for row in range(0, rows, factor):
        for column in range(0, columns, factor):
            total = overflow[row:row + factor, column:column + factor].sum()
            if total >= threshold:
                print(f"  {column * step:.0f} {row * step:.0f} {(column + factor) * step:.0f} {(row + factor) * step:.0f} {int(total)}")
