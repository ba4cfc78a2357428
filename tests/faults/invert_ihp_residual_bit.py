#!/usr/bin/env python3
# Deliberate test bug: invert one residual bit in a copy of the IHP reference netlist

import re
import sys

# Gates and their complements, with the output pin of each
COMPLEMENTS = {
    "inv_1": ("buf_1", "Y", "X"),
    "inv_2": ("buf_2", "Y", "X"),
    "nand2_1": ("and2_1", "Y", "X"),
    "nand3_1": ("and3_1", "Y", "X"),
    "nand4_1": ("and4_1", "Y", "X"),
    "nor2_1": ("or2_1", "Y", "X"),
    "nor3_1": ("or3_1", "Y", "X"),
    "nor4_1": ("or4_1", "Y", "X"),
    "a21oi_1": ("a21o_1", "Y", "X"),
    "xnor2_1": ("xor2_1", "Y", "X"),
}
COMPLEMENTS.update({new: (old, pin_new, pin_old)
                    for old, (new, pin_old, pin_new) in list(COMPLEMENTS.items())})

PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
INSTANCE = re.compile(r"\s*sg13g2_(\w+)\s+(\S+)\s*\((.*)\)\s*$", re.S)


def fail(message):
    print(f"invert_ihp_residual_bit: {message}")
    sys.exit(1)


if len(sys.argv) not in (3, 4):
    fail("usage: invert_ihp_residual_bit.py NETLIST COPY [PORT_BIT, default res_i[0]]")
source, copy = sys.argv[1], sys.argv[2]
port_bit = sys.argv[3] if len(sys.argv) == 4 else "res_i[0]"
with open(source) as handle:
    text = handle.read()

# Index every cell by its output net
statements = text.split(";")
drivers = {}
for number, statement in enumerate(statements):
    match = INSTANCE.match(statement)
    if not match:
        continue
    pins = dict(PIN.findall(match.group(3)))
    for output in ("Q", "X", "Y"):
        if output in pins:
            drivers[pins[output].strip()] = (number, match.group(1), match.group(2), pins)
print(f"invert_ihp_residual_bit: drivers of {len(drivers)} nets read from {source}")

# Walk back from the port through its registers to the first gate
net = port_bit
for step in range(8):
    if net not in drivers:
        fail(f"no cell drives {net}")
    number, cell, name, pins = drivers[net]
    if cell.startswith("dfrbpq"):
        print(f"invert_ihp_residual_bit: {net} comes from register {name}")
        net = pins["D"].strip()
        continue
    break
else:
    fail(f"no gate found behind {port_bit}")
if cell not in COMPLEMENTS:
    fail(f"gate {name} driving {net} is sg13g2_{cell}, which has no complement listed")

# Swap the gate for its complement
new_cell, old_pin, new_pin = COMPLEMENTS[cell]
statement = statements[number]
statement = statement.replace(f"sg13g2_{cell} ", f"sg13g2_{new_cell} ", 1)
statement, count = re.subn(rf"\.{old_pin}\s*\(", f".{new_pin}(", statement)
if count != 1:
    fail(f"gate {name} has {count} pins named {old_pin}")
statements[number] = statement
with open(copy, "w") as handle:
    handle.write(";".join(statements))
print(f"invert_ihp_residual_bit: gate {name} driving {net} turned from sg13g2_{cell} into "
      f"sg13g2_{new_cell}, written to {copy}")
