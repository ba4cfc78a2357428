#!/usr/bin/env python3
"""Placed cells and global-route overflow against the size goals"""
import re
import sys

PLACED_GOAL = 42000
OVERFLOW_GOAL = 0

if len(sys.argv) != 3:
    sys.exit("usage: size_goals.py CELL_LIST CONGESTION_REPORT")
cell_list, report = sys.argv[1], sys.argv[2]

# Count the placed cells, leaving out macros, taps, fill and decap, and
# count the cells of the spare field apart
placed = 0
spares = 0
ties = 0
for line in open(cell_list):
    fields = line.split()
    if len(fields) != 4:
        sys.exit(f"size_goals: FAIL, unparsed line in {cell_list}: {line.strip()}")
    if fields[2] != "cell":
        continue
    if fields[0].startswith("spare_"):
        spares += 1
        ties += fields[1].endswith("conb_1")
    else:
        placed += 1
if placed == 0:
    sys.exit(f"size_goals: FAIL, no cell in {cell_list}")

# Sum the tracks over the derated capacity on every congested gcell edge
text = open(report).read()
edges = re.findall(r"violation type: \w+ congestion.*?usage:\d+ congestion:(\d+)", text, re.S)
if "violation" in text and len(edges) != text.count("violation type:"):
    sys.exit("size_goals: FAIL, the congestion report has entries that were not parsed")
overflow = sum(int(value) for value in edges)

print(f"size_goals: spare cells {spares} (ties {ties}), {100 * spares / placed:.1f}% of the functional cells")
failed = 0
for name, value, goal in (("placed_cells", placed, PLACED_GOAL), ("overflow_tracks", overflow, OVERFLOW_GOAL)):
    verdict = "PASS" if value <= goal else "FAIL"
    failed += verdict == "FAIL"
    print(f"size_goals: {verdict} {name} {value} (at most {goal})")
print(f"size_goals: {2 - failed} passed, {failed} failed")
sys.exit(1 if failed else 0)
