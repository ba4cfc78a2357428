#!/usr/bin/env python3
"""Cells that each layout stage adds, by cause"""
import re
import sys

# Causes by the name that each step gives its new cells
CAUSES = [
    (r"^spare_", "spare field"),
    (r"^sram_driver_", "SRAM address drivers"),
    (r"^(input|output)\d+$", "port buffers"),
    (r"^scan_lockup_", "scan lockup latches"),
    (r"^(clkbuf|clkload|clone|delay|clock|clk|hclk)_", "clock tree"),
    (r"^hold\d+$", "hold repair"),
    (r"^rebuffer\d+$", "setup buffering"),
    (r"^(remap|split|sizeup|gain|clone)\d*", "setup restructuring"),
    (r"^(load_slew|wire|max_cap|max_length|fanout|buffer)\d+$", "slew, load and fanout repair"),
    (r"^(ANTENNA_|antbuf|antload)", "antenna repair"),
    (r"_tie\d*$|^tie", "tie cells"),
]

if len(sys.argv) < 3:
    sys.exit("usage: cell_account.py STAGE=LIST ...")

stages = []
for argument in sys.argv[1:]:
    name, path = argument.split("=", 1)
    cells = {}
    for line in open(path):
        instance, master, kind, source = line.split()
        if kind == "cell":
            cells[instance] = (master, source)
    stages.append((name, cells))
    print(f"cell_account: {name} has {len(cells)} cells")


def cause(instance, master):
    for pattern, label in CAUSES:
        if re.search(pattern, instance):
            return label
    if master.endswith("conb_1"):
        return "tie cells"
    return "other"


# Count what each stage adds and removes against the one before
labels = [label for _, label in CAUSES] + ["other"]
labels = list(dict.fromkeys(labels))
rows = []
unexplained = 0
for (before_name, before), (name, after) in zip(stages, stages[1:]):
    added = {}
    for instance in after.keys() - before.keys():
        label = cause(instance, after[instance][0])
        added[label] = added.get(label, 0) + 1
    removed = len(before.keys() - after.keys())
    rows.append((name, added, removed, len(after)))
    unexplained += added.get("other", 0)

# Print the table, one column a stage
header = ["cause"] + [name for name, _, _, _ in rows] + ["total"]
print("\t".join(header))
for label in labels:
    counts = [row[1].get(label, 0) for row in rows]
    if any(counts):
        print("\t".join([label] + [str(c) for c in counts] + [str(sum(counts))]))
removed = [row[2] for row in rows]
trees = {}
print("\t".join(["removed"] + [str(-c) for c in removed] + [str(-sum(removed))]))
print("\t".join(["cells after"] + [str(row[3]) for row in rows] + [""]))
# Sources of the buffer trees of the last stage that the flow added
SOURCES = [
    (r"^port:scan_en", "scan enable"),
    (r"^port:(rst_n|hresetn)|reset|rst_sync|u_reset", "resets"),
    (r"^port:", "other ports"),
    (r"u_history|g_lane|u_coeff|u_delay_line", "history, coefficients and lanes"),
    (r"u_transform|u_update", "transform and update"),
    (r"u_spectrum|u_pilot|u_miso", "pilot path and spectra"),
    (r"u_regs|u_ahb", "registers"),
    (r"^_\d+_/", "unnamed logic"),
]
first = stages[0][1]
name, last = stages[-1]
for instance, (master, source) in last.items():
    if instance in first or source == "-" or instance.startswith("spare_"):
        continue
    label = next((label for pattern, label in SOURCES if re.search(pattern, source)), "other")
    trees[label] = trees.get(label, 0) + 1
print(f"cell_account: buffers and inverters added by {name}, by the source of their tree")
for label, count in sorted(trees.items(), key=lambda item: -item[1]):
    print(f"{label}\t{count}")
print(f"cell_account: {len(stages[0][1])} cells at {stages[0][0]}, {rows[-1][3]} at {rows[-1][0]}")

# Count the spare field apart from the functional cells
spares = [instance for instance in last if instance.startswith("spare_")]
ties = sum(last[instance][0].endswith("conb_1") for instance in spares)
print(f"cell_account: {len(last) - len(spares)} functional cells and {len(spares)} spare cells (ties {ties}) at {name}")
spare_stages = [(stage, {instance for instance in cells if instance.startswith("spare_")}) for stage, cells in stages]
for (_, before), (stage, after) in zip(spare_stages, spare_stages[1:]):
    if before and before - after:
        print(f"cell_account: {len(before - after)} spare cells are gone at {stage}")
if unexplained:
    print(f"cell_account: {unexplained} added cells have no known cause")
