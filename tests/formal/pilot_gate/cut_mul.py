#!/usr/bin/env python3
# Multiplier cut of an RTLIL module

import re
import sys


def fail(message):
    print(f"cut_mul: {message}")
    sys.exit(1)


def width(text):
    return int(text.split("'")[0]) if "'" in text else int(text)


if len(sys.argv) != 3:
    fail("usage: cut_mul.py RTLIL MODULE")
path, module = sys.argv[1], sys.argv[2]
with open(path) as handle:
    lines = handle.read().split("\n")

# Find the module and its highest port number
try:
    start = lines.index(f"module \\{module}")
except ValueError:
    fail(f"no module {module} in {path}")
end = next(number for number in range(start, len(lines)) if lines[number] == "end")
last_port = 0
for line in lines[start:end]:
    match = re.match(r"  wire .*(input|output) (\d+) ", line)
    if match:
        last_port = max(last_port, int(match.group(2)))

# Collect the multipliers
cells = []
number = start
while number < end:
    if not lines[number].startswith("  cell $mul "):
        number += 1
        continue
    close = lines.index("  end", number)
    cell = {"span": range(number, close + 1)}
    for line in lines[number:close + 1]:
        match = re.match(r"    parameter \\(\w+) (.*)", line)
        if match:
            cell[match.group(1)] = match.group(2)
        match = re.match(r"    connect \\([ABY]) (.*)", line)
        if match:
            cell[match.group(1)] = match.group(2)
    cells.append(cell)
    number = close + 1

# Number them by their operand nets, which keeps the numbers of the original
# and of the mutant paired even if the cells were made in another order
cells.sort(key=lambda cell: (cell["A"], cell["B"]))

# Replace each by its operands as outputs and its product as an input
ports = []
for index, cell in enumerate(cells):
    for pin, kind in (("A", "output"), ("B", "output"), ("Y", "input")):
        last_port += 1
        name = f"\\mul{index}_{pin.lower()}"
        ports.append(f"  wire width {width(cell[pin + '_WIDTH'])} {kind} {last_port} {name}")
        if kind == "output":
            ports.append(f"  connect {name} {cell[pin]}")
        else:
            ports.append(f"  connect {cell[pin]} {name}")
    print(f"cut_mul: mul{index} of {cell['A'][:50]} and {cell['B'][:50]}")
removed = {number for cell in cells for number in cell["span"]}
kept = [line for number, line in enumerate(lines[:end]) if number not in removed]
with open(path, "w") as handle:
    handle.write("\n".join(kept + ports + lines[end:]))
print(f"cut_mul: {len(cells)} multipliers of {module} cut in {path}")
