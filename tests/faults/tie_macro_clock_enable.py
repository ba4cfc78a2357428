#!/usr/bin/env python3
# Deliberate test bug: tie the enable of one macro clock gate high

import re
import sys


def fail(message):
    print(f"tie_macro_clock_enable: {message}")
    sys.exit(1)


if len(sys.argv) not in (3, 4):
    fail("usage: tie_macro_clock_enable.py NETLIST COPY [GATE, default u_history.u_sram0.u_clk0_gate.u_cell]")
source, copy = sys.argv[1], sys.argv[2]
gate = sys.argv[3] if len(sys.argv) == 4 else "u_history.u_sram0.u_clk0_gate.u_cell"
with open(source) as handle:
    text = handle.read()
print(f"tie_macro_clock_enable: {len(text)} characters read from {source}")

# Find the gate's cell by its flat name, escaped or plain
name = re.escape(gate)
instance = re.compile(rf"(\bsky130_fd_sc_hd__\w+\s+(?:\\{name}\s|{name}\b)\s*\()([^;]*)(\)\s*;)")
matches = list(instance.finditer(text))
if len(matches) != 1:
    fail(f"{len(matches)} cells named {gate} in {source}, and one is needed")
match = matches[0]
cell = match.group(1).split()[0]
if "__sdlclkp_" not in cell and "__dlclkp_" not in cell:
    fail(f"{gate} is a {cell}, not a clock gate")

# Tie its GATE pin high
pins, count = re.subn(r"\.GATE\s*\(\s*[^()]*?\s*\)", ".GATE(1'b1)", match.group(2))
if count != 1:
    fail(f"{gate} has {count} GATE pins")
old = re.search(r"\.GATE\s*\(\s*([^()]*?)\s*\)", match.group(2)).group(1)
text = text[:match.start(2)] + pins + text[match.end(2):]
with open(copy, "w") as handle:
    handle.write(text)
print(f"tie_macro_clock_enable: GATE of {gate} ({cell}) moved from {old} to 1'b1, written to {copy}")
