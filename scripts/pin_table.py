#!/usr/bin/env python3
# Pin table of a DEF, by edge

import re
import sys
from collections import defaultdict

EDGE_ORDER = ["west", "north", "east", "south"]


def read_pins(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;", text, re.M)
    if not units or not die:
        raise SystemExit(f"pin_table: no units or no rectangular die area in {path}")
    units = int(units.group(1))
    die = [int(v) for v in die.groups()]
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise SystemExit(f"pin_table: no PINS section in {path}")
    pins = []
    for entry in section.group(1).split(";\n    - "):
        name = re.search(r"^\s*-?\s*(\S+) \+ NET", entry)
        if not name:
            continue
        direction = re.search(r"\+ DIRECTION (\w+)", entry).group(1)
        use = re.search(r"\+ USE (\w+)", entry).group(1)
        shapes = re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not shapes or not place:
            raise SystemExit(f"pin_table: pin {name.group(1)} has no shape or no place")
        x0, y0 = int(place.group(1)), int(place.group(2))
        boxes = [(layer, x0 + int(a), y0 + int(b), x0 + int(c), y0 + int(d)) for layer, a, b, c, d in shapes]
        pins.append({"name": name.group(1), "direction": direction.lower(), "use": use.lower(), "boxes": boxes})
    if not pins:
        raise SystemExit(f"pin_table: no pins read from {path}")
    return units, die, pins


def edge_of(box, die):
    _, x0, y0, x1, y1 = box
    distances = {"west": x0 - die[0], "east": die[2] - x1, "south": y0 - die[1], "north": die[3] - y1}
    return min(distances, key=distances.get)


def bus_name(name, bits):
    if len(bits) == 1 and bits[0] is None:
        return f"``{name}``"
    bits = sorted(bits)
    if bits == list(range(bits[0], bits[-1] + 1)):
        return f"``{name}[{bits[-1]}:{bits[0]}]``"
    return f"``{name}`` ({len(bits)} bits)"


def row(cells):
    lines = [f"   * - {cells[0]}"]
    lines += [f"     - {cell}" for cell in cells[1:]]
    return "\n".join(lines)


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: pin_table.py DEF")
    units, die, pins = read_pins(sys.argv[1])

    # Group the signal pins into buses along each edge
    groups = defaultdict(lambda: {"bits": [], "along": [], "layers": set(), "direction": ""})
    for pin in (p for p in pins if p["use"] not in ("power", "ground")):
        box = pin["boxes"][0]
        edge = edge_of(box, die)
        match = re.fullmatch(r"(.*)\[(\d+)\]", pin["name"])
        base, bit = (match.group(1), int(match.group(2))) if match else (pin["name"], None)
        group = groups[(edge, base)]
        group["bits"].append(bit)
        centre = (box[1] + box[3]) / 2 if edge in ("north", "south") else (box[2] + box[4]) / 2
        group["along"].append(centre / units)
        group["layers"].add(box[0])
        group["direction"] = pin["direction"]

    print(".. list-table::")
    print("   :header-rows: 1")
    print("")
    print(row(["Edge", "Ports", "Direction", "Layer", "From (um)", "To (um)"]))
    for edge in EDGE_ORDER:
        members = sorted((g for g in groups.items() if g[0][0] == edge), key=lambda g: min(g[1]["along"]))
        for (_, base), group in members:
            print(row([edge, bus_name(base, group["bits"]), group["direction"], ", ".join(sorted(group["layers"])),
                       f"{min(group['along']):.2f}", f"{max(group['along']):.2f}"]))
    print("")

    # Describe the supply pins' shapes
    print(".. list-table::")
    print("   :header-rows: 1")
    print("")
    print(row(["Supply", "Layer", "Shapes", "Width (um)", "x from (um)", "x to (um)", "y from (um)", "y to (um)"]))
    for pin in (p for p in pins if p["use"] in ("power", "ground")):
        for layer in sorted({b[0] for b in pin["boxes"]}):
            boxes = [b for b in pin["boxes"] if b[0] == layer]
            widths = sorted({min(b[3] - b[1], b[4] - b[2]) / units for b in boxes})
            print(row([f"``{pin['name']}``", layer, str(len(boxes)), ", ".join(f"{w:.2f}" for w in widths),
                       f"{min(b[1] for b in boxes) / units:.2f}", f"{max(b[3] for b in boxes) / units:.2f}",
                       f"{min(b[2] for b in boxes) / units:.2f}", f"{max(b[4] for b in boxes) / units:.2f}"]))
    print(f"pin_table: {len(pins)} pins, die {die[2] / units:.2f} x {die[3] / units:.2f} um", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
