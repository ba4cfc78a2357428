#!/usr/bin/env python3
# Wires over the PLL keep-out of a DEF

import argparse
import re
import sys
from collections import defaultdict

SEGMENT = re.compile(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\w+)\s+(\d+)?\s*(?:\+ SHAPE (\w+) )?"
                     r"\( (-?\d+) (-?\d+)(?: -?\d+)? \)(?: \( (\S+) (\S+)(?: -?\d+)? \))?")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--size", type=float, default=300.0, help="side of the square, um")
    parser.add_argument("--corner", default="southeast", choices=("southwest", "southeast", "northwest", "northeast"),
                        help="corner of the die that holds the square")
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;", text, re.M)
    if not units or not die:
        raise SystemExit(f"keepout_wires: no units or no rectangular die area in {args.def_file}")
    units = int(units.group(1))
    die = [int(v) for v in die.groups()]
    size = args.size * units
    west, east = (die[0], die[0] + size) if args.corner.endswith("west") else (die[2] - size, die[2])
    south, north = (die[1], die[1] + size) if args.corner.startswith("south") else (die[3] - size, die[3])
    print(f"keepout_wires: {args.corner} square x {west / units:.2f} to {east / units:.2f} um, "
          f"y {south / units:.2f} to {north / units:.2f} um")

    # Count the wires of each section, net and layer that enter the square
    found = defaultdict(lambda: {"segments": 0, "tracks": set(), "widths": set()})
    for section in ("NETS", "SPECIALNETS"):
        body = re.search(rf"^{section} \d+ ;\n(.*?)^END {section}", text, re.M | re.S)
        if not body:
            raise SystemExit(f"keepout_wires: no {section} section in {args.def_file}")
        net = None
        for line in body.group(1).splitlines():
            start = re.match(r"\s*- (\S+)", line)
            if start:
                net = start.group(1)
            match = SEGMENT.search(line)
            if not match or net is None:
                continue
            layer, width = match.group(1), match.group(2)
            x0, y0 = int(match.group(4)), int(match.group(5))
            x1 = x0 if match.group(6) in (None, "*") else int(match.group(6))
            y1 = y0 if match.group(7) in (None, "*") else int(match.group(7))
            if max(x0, x1) <= west or min(x0, x1) >= east or max(y0, y1) <= south or min(y0, y1) >= north:
                continue
            key = ("supply" if section == "SPECIALNETS" else "signal", net, layer)
            found[key]["segments"] += 1
            found[key]["tracks"].add(x0 if x0 == x1 else y0)
            if width and int(width) > 0:
                found[key]["widths"].add(int(width) / units)

    for (kind, net, layer), entry in sorted(found.items()):
        widths = ", ".join(f"{w:.2f}" for w in sorted(entry["widths"])) or "vias"
        print(f"keepout_wires: {kind} {net} {layer}: {len(entry['tracks'])} tracks, "
              f"{entry['segments']} segments, width {widths} um")
    signals = sum(1 for key in found if key[0] == "signal")
    print(f"keepout_wires: {signals} signal nets and {len(found) - signals} supply wire groups enter the square")
    return 0


if __name__ == "__main__":
    sys.exit(main())
