#!/usr/bin/env python3
# Miter of the original and the mutant pilot path

import re
import sys

# Latch of the mutated clock gate, which is open in the mutant whenever the
# clock is low and may therefore differ
MUTATED_LATCH = "u_pilot_in.u_indexed_gate.u_cell.enable"

# Data registers of each stage, which may differ while the stage holds no
# pilot. Every other register must be equal in both designs at every step.
STAGES = {
    "u_pilot_in.stage_valid[3]": ("u_pilot_in.pilot_", "average bin carrier dx_shift last miso p2 phase unrotated"),
    "u_miso_split.partial_valid": ("u_miso_split.partial_", "average bin dx_shift high last low miso p2 phase unrotated"),
    "u_miso_split.sorted_valid": ("u_miso_split.sorted_", "average bin class last phase unrotated"),
    "u_miso_split.removed_valid": ("u_miso_split.removed_", "average bin class cosine i last q sine"),
    "u_miso_split.product_valid": ("u_miso_split.product_", "average bin class ic is last qc qs"),
    "u_miso_split.split_valid": ("u_miso_split.split_", "average bin class last rotated"),
    "u_spectrum.read_valid": ("u_spectrum.read_", "average bin class last rotated"),
    "u_spectrum.wait_valid": ("u_spectrum.wait_", "average bin class last rotated"),
    "u_spectrum.compute_valid": ("u_spectrum.compute_", "average bin class high_i high_q last low_i low_q mask select"),
}
STAGES = {valid: [prefix + name for name in names.split()] for valid, (prefix, names) in STAGES.items()}

# Outputs of the pilot path
OUTPUTS = ["pil_ready", "last_accepted", "gain0", "gain1", "xf_rd_data", "clearing", "last_done"]


def fail(message):
    print(f"make_miter: {message}")
    sys.exit(1)


def read_ports(path):
    module, ports = None, {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("module \\pilot_path_"):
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
        fail(f"no pilot_path module in {path}")
    return module, ports


if len(sys.argv) != 5:
    fail("usage: make_miter.py ORIGINAL_RTLIL MUTANT_RTLIL REGISTERS MITER")
original, ports = read_ports(sys.argv[1])
mutant, mutant_ports = read_ports(sys.argv[2])
if ports != mutant_ports:
    fail(f"{original} and {mutant} have different ports")
tags = [module[len("pilot_path_"):] for module in (original, mutant)]

# Read the registers of the original by the nets they drive
with open(sys.argv[3]) as handle:
    registers = [line.strip().split("/", 1)[1].replace("$driver$", "") for line in handle if line.strip()]
for name in registers + [re.sub(r"\[\d+\]$", "", valid) for valid in STAGES]:
    if name not in ports:
        fail(f"register {name} is not a port of {original}")
if MUTATED_LATCH not in registers:
    fail(f"no latch {MUTATED_LATCH} in {sys.argv[3]}")

# Sort the signals of the invariant
staged = {name for names in STAGES.values() for name in names}
for name in staged:
    if name not in ports:
        fail(f"stage register {name} is not a port of {original}")
always = {name for name in registers if name not in staged and name != MUTATED_LATCH}
always |= {name for name, (kind, _) in ports.items()
           if kind == "output" and name.startswith("u_spectrum.u_sram") and ".u_macro." in name}
always |= set(OUTPUTS)
always = sorted(always)
products = [name for name in ports if re.match(r"mul\d+_y$", name)]
inputs = [name for name, (kind, _) in ports.items() if kind == "input" and name not in products]


def local(tag, name):
    match = re.match(r"(.*)(\[\d+\])$", name)
    if match:
        return f"\\{tag}__{match.group(1)} {match.group(2)}"
    return f"\\{tag}__{name} "


def equal(name):
    return f"({local(tags[0], name)} == {local(tags[1], name)})"


# Write the two designs with shared inputs and their own products
lines = ["module miter ("]
lines.append(",\n".join([f"  input wire [{ports[name][1] - 1}:0] \\{name} " for name in inputs] +
                        [f"  input wire [{ports[name][1] - 1}:0] {local(tag, name)}" for name in products for tag in tags]))
lines.append(");")
for tag in tags:
    for name, (kind, size) in ports.items():
        if kind == "output":
            lines.append(f"  wire [{size - 1}:0] {local(tag, name)};")
for tag, module in zip(tags, (original, mutant)):
    lines.append(f"  {module} u_{tag} (")
    lines.append(",\n".join(f"    .\\{name} (\\{name} )" if name in inputs else f"    .\\{name} ({local(tag, name)})"
                            for name in ports))
    lines.append("  );")

# Write the invariant
terms = [equal(name) for name in always]
for valid, names in STAGES.items():
    terms.append(f"(!{local(tags[0], valid)} || ({' && '.join(equal(name) for name in names)}))")
lines.append("  wire matched =\n    " + " &&\n    ".join(terms) + ";")

# Assume it in the first step and assert it after
lines.append("""
  reg first = 1'b1;
  always @($global_clock) first <= 1'b0;

  always @* begin
    assume (\\scan_en  == 1'b0);
    if (first) assume (matched);""")

# Give equal products for equal operands
for product in products:
    operands = " && ".join(equal(product[:-1] + pin) for pin in "ab")
    lines.append(f"    if ({operands}) assume ({equal(product)});")
lines.append("""    if (!first) assert (matched);
  end
endmodule""")
with open(sys.argv[4], "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"make_miter: {len(always)} signals always equal, {len(STAGES)} stages, {len(products)} cut products "
      f"in {sys.argv[4]}")
