#!/usr/bin/env python3
# Miter of the original and the mutant history

import re
import sys

# Registers of the mutated read gate, which may differ between the copies
MUTATED = ["read_zero", "read_bank", "u_read_gate.u_cell.enable"]

# Outputs that must be equal in both copies at every step
OUTPUTS = [("original_drop", "mutant_drop")]


def fail(message):
    print(f"make_miter: {message}")
    sys.exit(1)


def read_ports(path):
    module, ports = None, {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("module \\history_pair_"):
                module = line.split()[1][1:]
            elif module and line.startswith("end"):
                break
            elif module and line.startswith("  wire "):
                words = line.split()
                kind = "input" if "input" in words else "output" if "output" in words else None
                if kind:
                    size = int(words[words.index("width") + 1]) if "width" in words else 1
                    ports[words[-1][1:]] = (kind, size)
    if not module:
        fail(f"no history_pair module in {path}")
    return module, ports


if len(sys.argv) != 5:
    fail("usage: make_miter.py RTLIL REGISTERS CHECK MITER")
module, ports = read_ports(sys.argv[1])

# Read the registers by the nets they drive
with open(sys.argv[2]) as handle:
    registers = [line.strip().split("/", 1)[1].replace("$driver$", "") for line in handle if line.strip()]
for name in registers:
    if name not in ports:
        fail(f"register {name} is not a port of {module}")
copies = {tag: {name[len(tag) + 1:] for name in registers if name.startswith(tag + ".")}
          for tag in ("u_original", "u_mutant")}
if copies["u_original"] != copies["u_mutant"]:
    fail(f"the copies differ in registers {sorted(copies['u_original'] ^ copies['u_mutant'])}")
for name in MUTATED:
    if name not in copies["u_original"]:
        fail(f"no register u_original.{name} in {sys.argv[2]}")
paired = sorted(copies["u_original"] - set(MUTATED))

# Pair the macro pins of the copies
pins, shared = [], []
for name, (kind, _) in sorted(ports.items()):
    match = re.match(r"u_original\.(u_sram\d\.u_macro\.\w+)$", name)
    if not match:
        continue
    if f"u_mutant.{match.group(1)}" not in ports:
        fail(f"no mutant pin for {name}")
    (shared if kind == "input" else pins).append(match.group(1))
if not pins or not shared:
    fail(f"no SRAM macro pins in {module}")
inputs = [name for name, (kind, _) in ports.items()
          if kind == "input" and not re.match(r"u_(original|mutant)\.u_sram\d\.u_macro\.", name)]


def net(name):
    match = re.match(r"(.*)(\[\d+\])$", name)
    if match:
        return f"\\{match.group(1)} {match.group(2)}"
    return f"\\{name} "


def equal(first, second):
    return f"({net(first)} == {net(second)})"


# Read the pairing check and see that it names only nets of the model
with open(sys.argv[3]) as handle:
    check = handle.read()
named = set(re.findall(r"\\(\S+)", check))
unknown = sorted(name for name in named if name not in ports)
if unknown:
    fail(f"the check names nets that {module} lacks: {', '.join(unknown)}")

# Write the model with shared inputs and shared SRAM read data
lines = ["module miter ("]
lines.append(",\n".join([f"  input wire [{ports[name][1] - 1}:0] {net(name)}" for name in inputs] +
                        [f"  input wire [{ports['u_original.' + name][1] - 1}:0] {net(name)}" for name in shared]))
lines.append(");")
for name, (kind, size) in ports.items():
    if kind == "output":
        lines.append(f"  wire [{size - 1}:0] {net(name)};")
lines.append(f"  {module} u_pair (")
connections = []
for name, (kind, _) in ports.items():
    match = re.match(r"u_(original|mutant)\.(u_sram\d\.u_macro\.\w+)$", name)
    if kind == "input" and match:
        connections.append(f"    .{net(name)}({net(match.group(2))})")
    else:
        connections.append(f"    .{net(name)}({net(name)})")
lines.append(",\n".join(connections))
lines.append("  );")

# Write the equality of the copies
terms = [equal(f"u_original.{name}", f"u_mutant.{name}") for name in paired]
terms += [equal(f"u_original.{name}", f"u_mutant.{name}") for name in pins]
terms += [equal(first, second) for first, second in OUTPUTS]
lines.append("  wire matched =\n    " + " &&\n    ".join(terms) + ";")
lines.append(check)
lines.append("endmodule")
with open(sys.argv[4], "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"make_miter: {len(paired)} register pairs, {len(pins)} SRAM pins equal and {len(shared)} shared, "
      f"{len(named)} nets in the check, in {sys.argv[4]}")
