#!/usr/bin/env python3
"""ECO cells served from the spare-cell field"""
import argparse
import os
import re
import sys

ROTATED = {"E", "W", "FE", "FW"}


def fail(message):
    print(f"spare_serve: FAIL {message}")
    sys.exit(1)


class Arguments(argparse.ArgumentParser):
    def error(self, message):
        self.print_usage(sys.stdout)
        fail(message)


def open_input(path):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    return open(path)


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def cell_type(cell):
    return re.sub(r"_\d+$", "", cell.split("__")[-1])


# Offset of a point in a pin's own frame, turned to its orientation
def turn(dx, dy, orient):
    return {
        "N": (dx, dy), "S": (-dx, -dy), "E": (dy, -dx), "W": (-dy, dx),
        "FN": (-dx, dy), "FS": (dx, -dy), "FE": (dy, dx), "FW": (-dy, -dx),
    }[orient]


# Cell sizes from the LEF macros
def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open_input(path) as lef:
            for line in lef:
                fields = line.split()
                if len(fields) >= 2 and fields[0] == "MACRO":
                    macro = fields[1]
                elif macro and len(fields) >= 4 and fields[0] == "SIZE" and fields[2] == "BY":
                    sizes[macro] = (float(fields[1]), float(fields[3]))
                elif macro and fields[:2] == ["END", macro]:
                    macro = None
    return sizes


# Statements of the COMPONENTS and PINS sections, with the DEF's units
def read_def(path):
    sections = {}
    units = None
    current = None
    with open_input(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if current:
                if fields[:2] == ["END", current]:
                    sections[current][1] = " ".join(sections[current][1]).split(";")
                    current = None
                    if len(sections) == 2 and units:
                        break
                else:
                    sections[current][1].append(line.strip())
            elif fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(fields[3])
            elif fields and fields[0] in ("COMPONENTS", "PINS"):
                if len(fields) < 2 or not fields[1].isdigit():
                    fail(f"unparsed {fields[0]} line {number} of {path}")
                current = fields[0]
                sections[current] = [int(fields[1]), []]
    if current:
        fail(f"{path} ends inside its {current} section")
    for name in ("COMPONENTS", "PINS"):
        if name not in sections:
            fail(f"no {name} section in {path}")
    if not units:
        fail(f"no distance units in {path}")
    statements = {}
    for name, (count, texts) in sections.items():
        texts = [text.strip() for text in texts if text.strip()]
        if len(texts) != count:
            fail(f"{path} declares {count} {name} and holds {len(texts)}")
        statements[name] = texts
    return units, statements["COMPONENTS"], statements["PINS"]


PLACEMENT = r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(N|S|E|W|FN|FS|FE|FW)\b"


def parse_components(texts, units):
    components = {}
    for text in texts:
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)$", text)
        if not match:
            fail(f"unparsed component: {text[:80]}")
        name, master, rest = plain(match.group(1)), match.group(2), match.group(3)
        place = re.search(PLACEMENT, rest)
        if place:
            place = (int(place.group(1)) / units, int(place.group(2)) / units, place.group(3))
        elif "UNPLACED" not in rest.split():
            fail(f"unparsed placement of component {name}: {rest[:80]}")
        components[name] = (master, place)
    return components


def parse_pins(texts, units):
    pins = {}
    for text in texts:
        match = re.match(r"-\s+(\S+)\s+(.*)$", text)
        if not match:
            fail(f"unparsed pin: {text[:80]}")
        name = plain(match.group(1))
        points = []
        for port in re.split(r"\+\s*PORT\b", match.group(2)):
            place = re.search(PLACEMENT, port)
            if not place:
                if re.search(r"\b(PLACED|FIXED|COVER)\b", port):
                    fail(f"unparsed placement of pin {name}: {port[:80]}")
                continue
            x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            box = re.search(r"\+\s*LAYER\s+\S+(?:\s+MASK\s+\d+)?(?:\s+(?:SPACING|DESIGNRULEWIDTH)\s+\d+)?"
                            r"\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            dx, dy = 0.0, 0.0
            if box:
                dx, dy = turn((int(box.group(1)) + int(box.group(3))) / 2, (int(box.group(2)) + int(box.group(4))) / 2, orient)
            points.append(((x + dx) / units, (y + dy) / units))
        pins[name] = points
    return pins


# Centre of a placed component from its origin and its LEF size
def centre(name, components, sizes):
    master, place = components[name]
    if place is None:
        fail(f"component {name} is not placed")
    if master not in sizes:
        fail(f"no LEF size of {master} ({name})")
    width, height = sizes[master]
    x, y, orient = place
    if orient in ROTATED:
        width, height = height, width
    return x + width / 2, y + height / 2


def read_cells(path):
    cells = []
    header = None
    with open_input(path) as table:
        for number, line in enumerate(table, 1):
            line = line.rstrip("\n")
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split("\t")
            if header is None:
                header = fields
                if header != ["name", "cell", "role", "anchors"]:
                    fail(f"unexpected header in {path}: {line}")
                continue
            if len(fields) != 4 or not all(field.strip() for field in fields):
                fail(f"unparsed line {number} of {path}: {line}")
            name, cell, role, anchors = fields
            if not re.fullmatch(r"[a-z0-9]+_\d+", cell):
                fail(f"cell {cell} of {name} has no drive suffix (line {number} of {path})")
            if any(name == other[0] for other in cells):
                fail(f"{name} is listed twice in {path}")
            cells.append((name, cell, anchors.split()))
    if not cells:
        fail(f"no cell in {path}")
    return cells


# Kuhn's matching of every cell onto a spare within a distance
def matches_all(distances, limit):
    owner = {}

    def take(cell, seen):
        for spare, distance in enumerate(distances[cell]):
            if distance <= limit and spare not in seen:
                seen.add(spare)
                if spare not in owner or take(owner[spare], seen):
                    owner[spare] = cell
                    return True
        return False

    return all(take(cell, set()) for cell in range(len(distances)))


# Least-total assignment of n cells onto m >= n spares (Hungarian method)
def least_total(costs):
    rows, columns = len(costs), len(costs[0])
    infinity = float("inf")
    row_potential = [0.0] * (rows + 1)
    column_potential = [0.0] * (columns + 1)
    row_of = [0] * (columns + 1)
    way = [0] * (columns + 1)
    for row in range(1, rows + 1):
        row_of[0] = row
        column = 0
        least = [infinity] * (columns + 1)
        used = [False] * (columns + 1)
        while True:
            used[column] = True
            current = row_of[column]
            delta = infinity
            step = 0
            for other in range(1, columns + 1):
                if used[other]:
                    continue
                reduced = costs[current - 1][other - 1] - row_potential[current] - column_potential[other]
                if reduced < least[other]:
                    least[other] = reduced
                    way[other] = column
                if least[other] < delta:
                    delta = least[other]
                    step = other
            for other in range(columns + 1):
                if used[other]:
                    row_potential[row_of[other]] += delta
                    column_potential[other] -= delta
                else:
                    least[other] -= delta
            column = step
            if row_of[column] == 0:
                break
        while column:
            previous = way[column]
            row_of[column] = row_of[previous]
            column = previous
    chosen = [None] * rows
    for column in range(1, columns + 1):
        if row_of[column]:
            chosen[row_of[column] - 1] = column - 1
    return chosen


def main():
    parser = Arguments(prog="spare_serve.py")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--reach", type=float, default=None)
    parser.add_argument("--report")
    options = parser.parse_args()
    reach = options.reach
    if reach is None:
        if not os.environ.get("SPARE_REACH"):
            fail("no reach given, by --reach or SPARE_REACH")
        try:
            reach = float(os.environ["SPARE_REACH"])
        except ValueError:
            fail(f"SPARE_REACH is not a number: {os.environ['SPARE_REACH']}")
    if reach <= 0:
        fail(f"reach {reach} is not positive")

    # Read the cell list, the LEF sizes and the layout
    cells = read_cells(options.cells)
    print(f"spare_serve: {len(cells)} ECO cells in {options.cells}")
    sizes = read_sizes(options.lef)
    print(f"spare_serve: {len(sizes)} cell sizes from {len(options.lef)} LEF files")
    units, component_texts, pin_texts = read_def(options.def_file)
    components = parse_components(component_texts, units)
    pins = parse_pins(pin_texts, units)
    print(f"spare_serve: {len(components)} components and {len(pins)} pins in {options.def_file}")

    # Index the registers by name, less the suffix that synthesis adds
    registers = {}
    for name in components:
        if "$" in name:
            registers.setdefault(name.split("$")[0], []).append(name)

    def anchor_point(anchor):
        kind, _, target = anchor.partition(":") if re.match(r"(port|inst|group):", anchor) else ("", "", anchor)
        if kind == "group":
            members = [centre(name, components, sizes) for name in components
                       if re.fullmatch(rf"spare_{target}_\d+_\w+", name)]
            if not members:
                fail(f"no spare group {target}")
            return sum(x for x, _ in members) / len(members), sum(y for _, y in members) / len(members)
        if kind == "port":
            if target not in pins:
                fail(f"no port {target}")
            if not pins[target]:
                fail(f"port {target} is not placed")
            points = pins[target]
            return sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)
        if kind == "inst":
            if target not in components:
                fail(f"no instance {target}")
            return centre(target, components, sizes)
        found = registers.get(target, [])
        if len(found) != 1:
            fail(f"no register {target}" if not found else f"register {target} matches {', '.join(found)}")
        return centre(found[0], components, sizes)

    # Place each ECO cell at the mean of its anchors
    wanted = []
    for name, cell, anchors in cells:
        points = [anchor_point(anchor) for anchor in anchors]
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        wanted.append((name, cell, cell_type(cell), x, y))
    print(f"spare_serve: {sum(len(anchors) for _, _, anchors in cells)} anchors found")

    # Collect the spares by type, leaving out the ties
    spares = {}
    groups = set()
    for name, (master, _) in components.items():
        match = re.fullmatch(r"spare_(\d+)_(\d+)_\w+", name)
        if not match:
            continue
        groups.add(match.group(1))
        if int(match.group(2)) == 0:
            continue
        x, y = centre(name, components, sizes)
        spares.setdefault(cell_type(master), []).append((name, x, y))
    print(f"spare_serve: {sum(len(found) for found in spares.values())} spares of {len(spares)} types "
          f"in {len(groups)} groups")

    # Serve each type: the least worst distance, then the least total
    served = {}
    summary = []
    problems = []
    for kind in sorted({item[2] for item in wanted}):
        members = [item for item in wanted if item[2] == kind]
        field = spares.get(kind, [])
        distances = [[abs(x - sx) + abs(y - sy) for _, sx, sy in field] for _, _, _, x, y in members]
        in_reach = sum(any(row[spare] <= reach for row in distances) for spare in range(len(field)))
        if not field:
            problems.append(f"no spare of type {kind}")
            summary.append((kind, len(members), 0, 0, 0, None))
            continue
        if len(field) < len(members):
            problems.append(f"{len(members)} cells of type {kind} and {len(field)} spares")
            summary.append((kind, len(members), len(field), in_reach, 0, None))
            continue
        limits = sorted({distance for row in distances for distance in row})
        low, high = 0, len(limits) - 1
        while low < high:
            middle = (low + high) // 2
            if matches_all(distances, limits[middle]):
                high = middle
            else:
                low = middle + 1
        limit = limits[low]
        costs = [[distance if distance <= limit else 1e12 for distance in row] for row in distances]
        chosen = least_total(costs)
        for (name, *_), spare, row in zip(members, chosen, distances):
            served[name] = (field[spare], row[spare])
        summary.append((kind, len(members), len(field), in_reach, len(members), limit))
        print(f"spare_serve: {kind}, {len(members)} cells on {len(field)} spares, worst {limit:.1f} um")

    # Table of the cells and their spares
    lines = ["name\tcell\tspare\tx_um\ty_um\tdistance_um\twithin_reach"]
    beyond = 0
    for name, cell, kind, x, y in wanted:
        if name not in served:
            lines.append(f"{name}\t{cell}\tnone\t-\t-\t-\tno")
            continue
        (spare, sx, sy), distance = served[name]
        within = distance <= reach
        beyond += not within
        lines.append(f"{name}\t{cell}\t{spare}\t{sx:.3f}\t{sy:.3f}\t{distance:.1f}\t{'yes' if within else 'no'}")
    lines.append("")
    lines.append("type\tneeded\tin_field\tin_reach\tused\tworst_um")
    for kind, needed, in_field, in_reach, used, worst in summary:
        lines.append(f"{kind}\t{needed}\t{in_field}\t{in_reach}\t{used}\t{'-' if worst is None else f'{worst:.1f}'}")
    lines.append("")
    if served:
        worst_name = max(served, key=lambda name: served[name][1])
        total = sum(distance for _, distance in served.values())
        lines.append(f"spare_serve: worst distance {served[worst_name][1]:.1f} um ({worst_name} on "
                     f"{served[worst_name][0][0]}), total {total:.1f} um, reach {reach:g} um")
    if beyond:
        problems.append(f"{beyond} cells beyond the reach of {reach:g} um")
    if problems:
        lines.append(f"spare_serve: FAIL {len(served) - beyond} of {len(wanted)} ECO cells on a spare of "
                     f"their type within {reach:g} um; {'; '.join(problems)}")
    else:
        lines.append(f"spare_serve: PASS {len(wanted)} of {len(wanted)} ECO cells on a spare of their type "
                     f"within {reach:g} um")
    print("\n".join(lines))
    if options.report:
        with open(options.report, "w") as report:
            report.write("\n".join(lines) + "\n")
        print(f"spare_serve: table written to {options.report}")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
