#!/usr/bin/env python3
# Deliberate layout fault: move one standard cell in a copy of a GDS

import argparse
import fnmatch
import sys

import klayout.db as db

PHYSICAL_CELLS = ("*tapvpwrvgnd*", "*__fill_*", "*__decap_*")


def say(message):
    print(f"move_gds_cell: {message}", flush=True)


def fail(message):
    say(f"FAIL {message}")
    sys.exit(1)


parser = argparse.ArgumentParser(description="Write a copy of a GDS with one standard cell moved")
parser.add_argument("source")
parser.add_argument("copy")
parser.add_argument("--top", default="echo_canceller")
parser.add_argument("--cell", default="sky130_fd_sc_hd__*", help="cell name pattern")
parser.add_argument("--dx", type=float, default=0.46, help="move in x, um")
args = parser.parse_args()

layout = db.Layout()
say(f"reading {args.source}")
try:
    layout.read(args.source)
except RuntimeError as error:
    fail(f"cannot read {args.source}: {error}")
if not layout.has_cell(args.top):
    fail(f"no top cell {args.top} in {args.source}")
top = layout.cell(args.top)

# Pick the logic cell nearest the die center, so that it has neighbors on both sides
center = top.bbox().center()
candidates = []
for instance in top.each_inst():
    name = instance.cell.name
    if not fnmatch.fnmatch(name, args.cell) or any(fnmatch.fnmatch(name, skip) for skip in PHYSICAL_CELLS):
        continue
    if instance.is_regular_array():
        continue
    origin = instance.trans.disp
    distance = abs(origin.x - center.x) + abs(origin.y - center.y)
    candidates.append((distance, origin.y, origin.x, name, instance))
if not candidates:
    fail(f"no instance of {args.cell} in {args.top}")
distance, y, x, name, instance = min(candidates, key=lambda item: item[:4])
say(f"{len(candidates)} instances of {args.cell} in {args.top}")

# Move it
shift = round(args.dx / layout.dbu)
if shift == 0:
    fail(f"a move of {args.dx} um is below the database unit")
before = instance.trans.disp
instance.transform(db.Trans(shift, 0))
after = instance.trans.disp
say(f"moved {name} from ({before.x * layout.dbu:.3f}, {before.y * layout.dbu:.3f}) "
    f"to ({after.x * layout.dbu:.3f}, {after.y * layout.dbu:.3f}) um")

layout.write(args.copy)
say(f"wrote {args.copy}")
