#!/usr/bin/env python3
"""Cell density by band column for a macro arrangement, from placed unit areas."""
import argparse
import re
import sys

HISTORY_UNITS = ["g_lane", "u_coeff_bank", "u_delay_line", "u_history", "u_sample_in"]
ESTIMATOR_UNITS = ["u_pilot_in", "u_miso_split", "u_spectrum"]
UPDATE_UNITS = ["u_transform", "u_update"]
BUS_UNITS = ["u_regs", "u_regs_sync", "u_ahb_slave", "u_rst_sync"]


def fail(text):
    print(f"region_density: FAIL, {text}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--units", required=True, help="unit areas, as scripts/unit_areas.tcl writes them")
parser.add_argument("--def", dest="def_file", required=True, help="floorplan DEF of the arrangement")
parser.add_argument("--lef", nargs="+", required=True, help="the SRAMs' LEF files")
parser.add_argument("--name", required=True)
parser.add_argument("--placed", help="a placed DEF of the arrangement, whose standard cells are counted by column beside the estimate")
parser.add_argument("--cell-lef", help="the standard cells' LEF, for --placed")
args = parser.parse_args()

# Read the unit areas
units = {}
for line in open(args.units):
    if not line.strip():
        continue
    fields = line.rstrip("\n").split("\t")
    if len(fields) != 2:
        fail(f"unparsed line in {args.units}: {line.strip()}")
    units[fields[0]] = float(fields[1])
for unit in HISTORY_UNITS + ESTIMATOR_UNITS + UPDATE_UNITS + BUS_UNITS + ["u_residual"]:
    if unit not in units:
        fail(f"no area for {unit} in {args.units}")

# Read the macro sizes and the floorplan
sizes = {}
for lef in args.lef:
    text = open(lef).read()
    for macro, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
        sizes[macro] = (float(width), float(height))
text = open(args.def_file).read()
dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / dbu for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
rows = [(float(x) / dbu, float(y) / dbu) for x, y in re.findall(r"^ROW \S+ \S+ (\S+) (\S+) ", text, re.M)]
if not rows:
    fail(f"no rows in {args.def_file}")
core_y0 = min(y for x, y in rows)
core_x0 = 20.0
core_x1 = die[2] - 20.0
core_y1 = die[3] - 20.0
macros = {}
for name, master, x, y, orient in re.findall(r"- (\S+) (sky130_sram_\S+) \+ (?:FIXED|FIRM|PLACED) \( (\S+) (\S+) \) (\S+)", text):
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    macros[name] = (float(x) / dbu, float(y) / dbu, float(x) / dbu + width, float(y) / dbu + height)
# The PLL keep-out in the southeast corner
keepout = (die[2] - 300.0, 0.0, die[2], 300.0)


def macro_named(pattern):
    found = [name for name in macros if re.search(pattern, name)]
    if len(found) != 1:
        fail(f"{len(found)} macros match {pattern}")
    return macros[found[0]]


history0 = macro_named(r"u_history\.u_sram0\.")
spectrum0 = macro_named(r"u_spectrum\.u_sram0\.")
spectrum1 = macro_named(r"u_spectrum\.u_sram1\.")
work0 = macro_named(r"u_work0\.")
work1 = macro_named(r"u_work1\.")
middle = (core_y0 + core_y1) / 2.0
south = sorted(box for box in macros.values() if box[3] < middle)
edges = [core_x0] + [box[2] for box in south[:2]] + [core_x1]
columns = [("west", edges[0], edges[1]), ("centre", edges[1], edges[2]), ("east", edges[2], edges[3])]


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def column_of(box):
    centre = (box[0] + box[2]) / 2.0
    for name, low, high in columns:
        if low <= centre < high:
            return name
    fail(f"no column holds x {centre:.1f}")


# Free area of each column: the core less the macros and the keep-out
free = {}
for name, low, high in columns:
    area = (high - low) * (core_y1 - core_y0)
    column_box = (low, core_y0, high, core_y1)
    area -= sum(overlap(column_box, box) for box in macros.values())
    area -= overlap(column_box, keepout)
    free[name] = area

# Share out the units by the macros that they face
share = {name: 0.0 for name, low, high in columns}
for unit, area in units.items():
    if unit.startswith("capture "):
        pattern = re.escape(unit.split()[1]) + r"\."
        if not any(re.search(pattern, name) for name in macros):
            print(f"region_density: {unit} left out, the arrangement has no such macro")
            continue
        share[column_of(macro_named(pattern))] += area
share[column_of(history0)] += sum(units[unit] for unit in HISTORY_UNITS)
for box in (spectrum0, spectrum1):
    share[column_of(box)] += sum(units[unit] for unit in ESTIMATOR_UNITS) / 2.0
for box in (work0, work1):
    share[column_of(box)] += sum(units[unit] for unit in UPDATE_UNITS) / 2.0
ahb = [float(x) / dbu for x in re.findall(r"- hsel \+ NET .*?PLACED \( (\S+) \S+ \)", text, re.S)[:1]]
if not ahb:
    fail("no place for the port hsel")
share[column_of((ahb[0], 0, ahb[0], 0))] += sum(units[unit] for unit in BUS_UNITS)
share["east"] += units["u_residual"]
total_free = sum(free.values())
for name in share:
    share[name] += units.get("unnamed", 0.0) * free[name] / total_free

# Count a placed layout's cells by column, taps, fill and spares apart
placed = None
if args.placed:
    if not args.cell_lef:
        fail("--placed needs --cell-lef")
    cells = {}
    for macro, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(args.cell_lef).read(), re.S):
        cells[macro] = float(width) * float(height)
    placed = {name: 0.0 for name, low, high in columns}
    layout = open(args.placed).read()
    for name, master, x in re.findall(r"^\s*- (\S+) (sky130_fd_sc_hd__\S+) .*?\+ (?:PLACED|FIXED) \( (\S+) \S+ \)", layout, re.M):
        if re.search(r"tapvpwrvgnd|__fill|__decap", master) or name.startswith("spare_"):
            continue
        if master not in cells:
            fail(f"no size for {master} in {args.cell_lef}")
        placed[column_of((float(x) / dbu, 0, float(x) / dbu, 0))] += cells[master]

# Report
print(f"region_density: {args.name}, band columns split at the south row's macro edges")
print(f"{'column':8} {'x from':>8} {'x to':>8} {'free um2':>10} {'cells um2':>10} {'density':>8}" + (f" {'placed':>8}" if placed else ""))
for name, low, high in columns:
    extra = f" {100 * placed[name] / free[name]:7.1f}%" if placed else ""
    print(f"{name:8} {low:8.1f} {high:8.1f} {free[name]:10.0f} {share[name]:10.0f} {100 * share[name] / free[name]:7.1f}%{extra}")
extra = f" {100 * sum(placed.values()) / total_free:7.1f}%" if placed else ""
print(f"{'all':8} {'':8} {'':8} {total_free:10.0f} {sum(share.values()):10.0f} {100 * sum(share.values()) / total_free:7.1f}%{extra}")
