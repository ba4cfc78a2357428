#!/usr/bin/env python3
# Deliberate test bug: move one setup arc of a copy of a Liberty timing model

import re
import sys

SHIFT_NS = 0.2


def fail(message):
    print(f"shift_setup_arc: {message}")
    sys.exit(1)


if len(sys.argv) not in (3, 4):
    fail("usage: shift_setup_arc.py MODEL COPY [PIN, default the first pin with a setup arc]")
source, copy = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()

# Find the pin's first setup group
pins = list(re.finditer(r'\n    pin\("([^"]+)"\) \{', text))
for number, pin in enumerate(pins):
    if len(sys.argv) == 4 and pin.group(1) != sys.argv[3]:
        continue
    end = pins[number + 1].start() if number + 1 < len(pins) else len(text)
    group = re.search(r"\n      timing\(\) \{\s*related_pin : \"(\w+)\";\s*timing_type : setup_rising;.*?\n      \}", text[pin.start():end], re.S)
    if group:
        break
else:
    fail(f"no setup arc on {sys.argv[3] if len(sys.argv) == 4 else 'any pin'} in {source}")
start = pin.start() + group.start()
stop = pin.start() + group.end()


# Add the shift to every value of its rise and fall tables
def shifted(values):
    return re.sub(r"-?\d+\.?\d*(?:e-?\d+)?", lambda number: f"{float(number.group(0)) + SHIFT_NS:.5f}", values.group(0))


arc = re.sub(r'values\(([^;]*)\);', shifted, text[start:stop])
with open(copy, "w") as handle:
    handle.write(text[:start] + arc + text[stop:])
print(f"shift_setup_arc: the setup of {pin.group(1)} against {group.group(1)} in {copy} is {SHIFT_NS} ns longer than in {source}")
