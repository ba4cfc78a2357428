#!/usr/bin/env python3
# Miter of the original and the mutant history

import re
import sys

# Registers of the mutated read gate, which may differ between the copies.
# The bank flag is a register only with two banks.
MUTATED = ["read_zero", "u_read_gate.u_cell.enable"]
BANK_FLAG = "read_bank"

# Outputs that must be equal in both copies at every step
OUTPUTS = [("original_drop", "mutant_drop")]

# SRAM macro pins below a copy, the second bank inside its generate block
MACRO = r"u_sram\d(?:\.u_bank)?\.u_macro\.\w+"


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


if len(sys.argv) != 6:
    fail("usage: make_miter.py DEPTH RTLIL REGISTERS CHECK MITER")
depth_text, rtlil_path, registers_path, check_path, miter_path = sys.argv[1:]
depth_bits = {"512": 9, "1024": 10}.get(depth_text)
if not depth_bits:
    fail(f"history depth {depth_text} is neither 512 nor 1024")
depth = int(depth_text)
banks = depth // 512
if banks == 2:
    MUTATED.append(BANK_FLAG)
module, ports = read_ports(rtlil_path)

# See that the model was built at the depth
for name, size in (("read_number", depth_bits), ("written_count", depth_bits), ("pair_lead", depth_bits + 2)):
    found = ports.get(f"u_original.{name}", (None, 0))[1]
    if found != size:
        fail(f"u_original.{name} has {found} bits in {rtlil_path}, where a depth of {depth} gives {size}")

# Read the registers by the nets they drive
with open(registers_path) as handle:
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
        fail(f"no register u_original.{name} in {registers_path}")
if banks == 1 and BANK_FLAG in copies["u_original"]:
    fail(f"u_original.{BANK_FLAG} is a register with one bank")
paired = sorted(copies["u_original"] - set(MUTATED))

# Pair the macro pins of the copies
pins, shared = [], []
for name, (kind, _) in sorted(ports.items()):
    match = re.match(rf"u_original\.({MACRO})$", name)
    if not match:
        continue
    if f"u_mutant.{match.group(1)}" not in ports:
        fail(f"no mutant pin for {name}")
    (shared if kind == "input" else pins).append(match.group(1))
macros = {pin.rsplit(".", 1)[0] for pin in pins + shared}
if len(macros) != banks:
    fail(f"{len(macros)} SRAM macros in each copy of {module}, where a depth of {depth} gives {banks}")
inputs = [name for name, (kind, _) in ports.items()
          if kind == "input" and not re.match(rf"u_(original|mutant)\.{MACRO}$", name)]


def net(name):
    match = re.match(r"(.*)(\[\d+\])$", name)
    if match:
        return f"\\{match.group(1)} {match.group(2)}"
    return f"\\{name} "


def equal(first, second):
    return f"({net(first)} == {net(second)})"


# Read the pairing check and see that it names only nets of the model
with open(check_path) as handle:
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
    match = re.match(rf"u_(original|mutant)\.({MACRO})$", name)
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
lines.append(f"\n  localparam DEPTH = {depth};\n")
lines.append(check)
lines.append("endmodule")
with open(miter_path, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"make_miter: depth {depth}, {len(paired)} register pairs, {len(pins)} SRAM pins equal and {len(shared)} shared, "
      f"{len(named)} nets in the check, in {miter_path}")
