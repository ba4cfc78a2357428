# Layout picture of the final DEF

import argparse
import fnmatch
import os
import shutil
import subprocess
import sys
import tempfile

import numpy as np

MACROS = [
    ("history 0", "*u_history*u_sram0*u_macro"),
    ("history 1", "*u_history*u_sram1*u_macro"),  # absent at a history depth of 512
    ("spectrum 0", "*u_spectrum*u_sram0*u_macro"),
    ("spectrum 1", "*u_spectrum*u_sram1*u_macro"),
    ("work 0", "*u_work0*u_macro"),
    ("work 1", "*u_work1*u_macro"),
]

# Units by the first level of their instance names
UNITS = [
    ("FIR lanes", (205, 72, 60), ("g_lane",)),
    ("coefficients", (232, 150, 40), ("u_coeff_bank",)),
    ("delay line", (170, 150, 20), ("u_delay_line",)),
    ("samples, history, residual", (60, 150, 70), ("u_sample_in", "u_history", "u_residual", "u_rst_sync")),
    ("pilots, spectrum", (40, 150, 170), ("u_pilot_in", "u_miso_split", "u_spectrum")),
    ("transform", (60, 90, 200), ("u_transform",)),
    ("update", (150, 80, 190), ("u_update",)),
    ("registers", (200, 80, 150), ("u_ahb_slave", "u_regs", "u_regs_sync")),
]
OTHER_COLOUR = (130, 130, 130)

PIN_GROUPS = [
    ("samples rx_ tx_", ("rx_", "tx_")),
    ("residual res_", ("res_",)),
    ("pilot link pil_", ("pil_",)),
    ("AHB h*", ("h",)),
    ("clk rst_n test scan", ("clk", "rst_n", "test_", "scan_")),
]

PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")
LOCATION_KEYS = ("PLACED", "FIXED", "COVER")

WIDTH = 900
MARGIN = 46
FONT = "DejaVu-Sans"

BACKGROUND = (255, 255, 255)
DIE_FILL = (236, 236, 236)
CORE_FILL = (250, 250, 247)
MACRO_FILL = (214, 220, 232)
MACRO_EDGE = (50, 60, 85)
KEEPOUT_EDGE = (190, 40, 40)
PIN_COLOUR = (25, 45, 120)
PIN_TEXT = "#19306e"
KEEPOUT_TEXT = "#a02020"
TEXT_COLOUR = "#1c1c1c"
HIGHLIGHT_COLOUR = (255, 225, 0)
HIGHLIGHT_EDGE = (0, 0, 0)


def fail(message):
    sys.exit(f"layout_picture: {message}")


def read_lefs(paths):
    macros = {}
    sites = {}
    for path in paths:
        macro = site = pin = None
        pin_use = ""
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "MACRO":
                    macro = words[1]
                    macros[macro] = {"class": "", "size": None, "signal": False}
                elif key == "SITE" and macro is None and len(words) == 2:
                    site = words[1]
                elif key == "PIN" and macro:
                    pin = words[1]
                    pin_use = "SIGNAL"
                elif key == "USE" and pin:
                    pin_use = words[1]
                elif key == "CLASS" and macro and not pin:
                    macros[macro]["class"] = " ".join(w for w in words[1:] if w != ";")
                elif key == "SIZE" and len(words) >= 4:
                    size = (float(words[1]), float(words[3]))
                    if macro:
                        macros[macro]["size"] = size
                    elif site:
                        sites[site] = size
                elif key == "END" and len(words) == 2:
                    if pin and words[1] == pin:
                        if pin_use not in ("POWER", "GROUND"):
                            macros[macro]["signal"] = True
                        pin = None
                    elif macro and words[1] == macro:
                        macro = None
                    elif site and words[1] == site:
                        site = None
    return macros, sites


def location(words):
    for index, word in enumerate(words):
        if word in LOCATION_KEYS and words[index + 1] == "(":
            return int(words[index + 2]), int(words[index + 3]), words[index + 5]
    return None


def rects(words):
    found = []
    for index, word in enumerate(words):
        if word == "RECT":
            values = [int(words[index + offset]) for offset in (2, 3, 6, 7)]
            found.append(tuple(values))
    return found


def read_def(path):
    design = {"units": 1000, "die": None, "rows": [], "components": [], "pins": [], "blockages": []}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            if section in ("NETS", "SPECIALNETS"):
                if line.startswith("END "):
                    section = None
                continue
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS"):
                    section = words[0]
                    statement = []
                elif words[0] == "UNITS":
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    points = [int(word) for word in words if word.lstrip("-").isdigit()]
                    xs, ys = points[0::2], points[1::2]
                    design["die"] = (min(xs), min(ys), max(xs), max(ys))
                elif words[0] == "ROW":
                    design["rows"].append(words)
                continue
            if words[0] == "END" and words[1:] == [section]:
                section = None
                continue
            statement += words
            if statement[-1] != ";":
                continue
            if statement[0] == "-":
                if section == "COMPONENTS":
                    placed = location(statement)
                    if placed:
                        design["components"].append((statement[1].replace("\\", ""), statement[2], placed))
                elif section == "PINS":
                    placed = location(statement)
                    use = statement[statement.index("USE") + 1] if "USE" in statement else "SIGNAL"
                    if placed and use not in ("POWER", "GROUND"):
                        design["pins"].append((statement[1].replace("\\", ""), placed[0], placed[1]))
                elif section == "BLOCKAGES":
                    soft = "SOFT" in statement or "PARTIAL" in statement
                    kind = statement[1] if statement[1] == "PLACEMENT" else statement[2]
                    for rect in rects(statement):
                        design["blockages"].append((kind, soft, rect))
            statement = []
    if design["die"] is None:
        fail(f"no DIEAREA in {path}")
    return design


def footprint(x, y, orient, size, units):
    width, height = size[0] * units, size[1] * units
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def box_sum(values, radius):
    padded = np.pad(values, [(0, 0)] * (values.ndim - 2) + [(radius + 1, radius), (radius + 1, radius)])
    total = padded.cumsum(-1).cumsum(-2)
    size = 2 * radius + 1
    return total[..., size:, size:] - total[..., :-size, size:] - total[..., size:, :-size] + total[..., :-size, :-size]


def unit_of(name):
    if "." not in name:
        return None
    top = name.split(".", 1)[0].split("[", 1)[0]
    for index, (_, _, prefixes) in enumerate(UNITS):
        if top in prefixes:
            return index
    return -1


def group_of(name):
    for index, (_, prefixes) in enumerate(PIN_GROUPS):
        if any(name == prefix or name.startswith(prefix) for prefix in prefixes):
            return index
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--highlight", help="a cell report whose 'added NAME ...' or 'spare NAME ...' lines name the cells to mark")
    parser.add_argument("--mark-prefix", help="mark the placed cells whose names start with this")
    parser.add_argument("--mark-label", default="ECO cell", help="legend text of the marked cells")
    args = parser.parse_args()
    if not shutil.which("convert"):
        fail("ImageMagick convert is not on PATH")

    # Read the views and the layout
    print(f"layout_picture: reading {len(args.lef)} LEF files")
    for path in args.lef + [args.def_file]:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    masters, sites = read_lefs(args.lef)
    print(f"layout_picture: reading {args.def_file}")
    design = read_def(args.def_file)
    units = design["units"]
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    print(f"layout_picture: die {(die_x1 - die_x0) / units:.2f} x {(die_y1 - die_y0) / units:.2f} um, "
          f"{len(design['components'])} placed instances, {len(design['pins'])} signal pins")

    # Frame the die
    scale = (WIDTH - 2 * MARGIN) / (die_x1 - die_x0)
    die_width = WIDTH - 2 * MARGIN
    die_height = int(round((die_y1 - die_y0) * scale))

    # Lay out the legend below the die
    entries = [(name, colour) for name, colour, _ in UNITS] + [("other logic", OTHER_COLOUR)]
    entries += [("SRAM macro", MACRO_FILL), ("pin group", PIN_COLOUR)]

    # Read the cells to mark, which must all be placed
    marked = []
    placed = {name: (master, where) for name, master, where in design["components"]}
    if args.highlight:
        if not os.path.isfile(args.highlight):
            fail(f"{args.highlight} is missing")
        with open(args.highlight) as handle:
            wanted = {line.split()[1].replace("\\", "") for line in handle if line.startswith(("added ", "spare "))}
        if not wanted:
            fail(f"{args.highlight} names no added or spare cell")
        missing = sorted(wanted - placed.keys())
        if missing:
            fail(f"{len(missing)} marked cells are not placed in the DEF, such as {missing[0]}")
        marked = sorted(wanted)
        print(f"layout_picture: marking {len(marked)} cells of {args.highlight}")
    if args.mark_prefix:
        marked = sorted(name for name, _, _ in design["components"] if name.startswith(args.mark_prefix))
        if not marked:
            fail(f"no placed cell starts with {args.mark_prefix}")
        print(f"layout_picture: marking {len(marked)} cells that start with {args.mark_prefix}")
    if marked:
        entries.append((f"{args.mark_label} ({len(marked)})", HIGHLIGHT_COLOUR))
    legend = []
    x, y = MARGIN, MARGIN + die_height + 30
    for text, colour in entries:
        width = 16 + int(0.62 * 11 * len(text)) + 18
        if x + width > WIDTH - MARGIN:
            x, y = MARGIN, y + 18
        legend.append((text, colour, x, y))
        x += width
    height = y + 40

    def to_pixel(x, y):
        return MARGIN + (x - die_x0) * scale, MARGIN + (die_y1 - y) * scale

    def pixel_box(rect):
        left, top = to_pixel(rect[0], rect[3])
        right, bottom = to_pixel(rect[2], rect[1])
        return int(round(left)), int(round(top)), int(round(right)), int(round(bottom))

    # Outline the core from the rows
    core = None
    for words in design["rows"]:
        site = sites.get(words[2])
        if site is None:
            fail(f"row site {words[2]} is in no LEF given")
        x, y = int(words[3]), int(words[4])
        count_x, count_y = int(words[7]), int(words[9])
        step_x = int(words[11]) if len(words) > 11 else 0
        step_y = int(words[12]) if len(words) > 12 else 0
        width, row_height = site[0] * units, site[1] * units
        x1 = x + max(count_x - 1, 0) * step_x + width
        y1 = y + max(count_y - 1, 0) * step_y + row_height
        box = (x, y, x1, y1)
        core = box if core is None else (min(core[0], x), min(core[1], y), max(core[2], x1), max(core[3], y1))
    if core is None:
        fail("no rows in the DEF")

    # Find the macros by name
    blocks = {}
    logic = []
    for name, master, (x, y, orient) in design["components"]:
        view = masters.get(master)
        if view is None or view["size"] is None:
            fail(f"cell {master} of {name} is in no LEF given")
        box = footprint(x, y, orient, view["size"], units)
        if view["class"].startswith("BLOCK"):
            blocks[name] = box
        elif view["signal"] and not view["class"].startswith(PHYSICAL_CLASSES):
            logic.append((name, box))
    macros = []
    for label, pattern in MACROS:
        matches = [name for name in blocks if fnmatch.fnmatchcase(name, pattern)]
        if label == "history 1" and not matches and len(blocks) == len(MACROS) - 1:
            print(f"layout_picture: no {label}, the layout has one history bank")
            continue
        if len(matches) != 1:
            fail(f"{len(matches)} macros match {pattern} for {label}, expected exactly one")
        macros.append((label, matches[0], blocks[matches[0]]))
        print(f"layout_picture: {label} is {matches[0]}")
    if len(macros) != len(blocks):
        fail(f"{len(blocks)} macros in the DEF, {len(macros)} of them named")

    # Find the keep-out
    keepouts = [rect for kind, soft, rect in design["blockages"] if kind == "PLACEMENT" and not soft]
    if not keepouts:
        fail("no hard placement blockage for the keep-out in the DEF")
    keepout = max(keepouts, key=lambda rect: (rect[2] - rect[0]) * (rect[3] - rect[1]))
    blocked_layers = sorted({kind for kind, soft, rect in design["blockages"] if kind != "PLACEMENT" and rect == keepout})
    keepout_size = f"{(keepout[2] - keepout[0]) / units:.0f} x {(keepout[3] - keepout[1]) / units:.0f} um"
    print(f"layout_picture: keep-out {keepout_size} at ({keepout[0] / units:.2f}, {keepout[1] / units:.2f}), "
          f"routing blocked on {' '.join(blocked_layers) or 'no layer'}")

    # Sort the pins into groups by edge
    edges = {}
    strays = []
    for name, x, y in design["pins"]:
        group = group_of(name)
        if group is None:
            strays.append(name)
            continue
        distances = {"W": x - die_x0, "E": die_x1 - x, "S": y - die_y0, "N": die_y1 - y}
        edge = min(distances, key=distances.get)
        along = y if edge in ("W", "E") else x
        edges.setdefault((group, edge), []).append(along)
    for index, (label, _) in enumerate(PIN_GROUPS):
        found = {edge: len(values) for (group, edge), values in edges.items() if group == index}
        if not found:
            fail(f"no pins of the group {label}")
        print(f"layout_picture: pins {label}: " + ", ".join(f"{count} on {edge}" for edge, count in sorted(found.items())))
    if strays:
        print(f"layout_picture: {len(strays)} signal pins in no group: {' '.join(sorted(strays)[:10])}")

    # Bin the cell area and the unit anchors
    print(f"layout_picture: shading {len(logic)} standard cells")
    centres = np.array([((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for _, box in logic])
    areas = np.array([(box[2] - box[0]) * (box[3] - box[1]) for _, box in logic], dtype=float)
    columns = np.clip(((centres[:, 0] - die_x0) * scale).astype(int), 0, die_width - 1)
    rows = np.clip(((die_y1 - centres[:, 1]) * scale).astype(int), 0, die_height - 1)
    cells = rows * die_width + columns
    area = np.bincount(cells, weights=areas, minlength=die_width * die_height).reshape(die_height, die_width)
    unit_index = np.array([-2 if unit_of(name) is None else unit_of(name) for name, _ in logic])
    anchors = np.zeros((len(UNITS), die_height, die_width))
    for index in range(len(UNITS)):
        chosen = cells[unit_index == index]
        anchors[index] = np.bincount(chosen, minlength=die_width * die_height).reshape(die_height, die_width)
    unknown = sorted({name.split(".", 1)[0] for (name, _), unit in zip(logic, unit_index) if unit == -1})
    if unknown:
        print(f"layout_picture: units without a colour, drawn grey: {' '.join(unknown)}")

    # Shade the density in the colour of the nearest unit
    pixel_area = (1 / scale) ** 2
    density = box_sum(area, 2) / (25 * pixel_area)
    level = np.digitize(density, [0.02, 0.2, 0.4, 0.6])
    alpha = np.array([0.0, 0.3, 0.5, 0.72, 0.92])[level][..., None]
    # Take the unit with the most registers within about 15 um of a pixel, or
    # else within 50 um, and leave cells farther from any register grey
    near = box_sum(anchors, max(1, round(15 * units * scale)))
    far = box_sum(anchors, max(1, round(50 * units * scale)))
    owner = np.where(near.max(0) > 0, near.argmax(0), far.argmax(0))
    palette = np.array([colour for _, colour, _ in UNITS] + [OTHER_COLOUR], dtype=float)
    owner = np.where(far.max(0) > 0, owner, len(UNITS))
    tint = palette[owner]

    # Paint the die, core and cells
    image = np.empty((height, WIDTH, 3))
    image[:] = BACKGROUND
    image[MARGIN:MARGIN + die_height, MARGIN:MARGIN + die_width] = DIE_FILL
    left, top, right, bottom = pixel_box(core)
    image[top:bottom, left:right] = CORE_FILL
    die_view = image[MARGIN:MARGIN + die_height, MARGIN:MARGIN + die_width]
    die_view[:] = die_view * (1 - alpha) + tint * alpha

    def outline(box, colour, thickness=1):
        left, top, right, bottom = box
        image[top:top + thickness, left:right] = colour
        image[bottom - thickness:bottom, left:right] = colour
        image[top:bottom, left:left + thickness] = colour
        image[top:bottom, right - thickness:right] = colour

    outline(pixel_box(core), (120, 120, 120))
    outline(pixel_box(design["die"]), (0, 0, 0), 2)

    # Paint the macros and the keep-out
    for _, _, box in macros:
        left, top, right, bottom = pixel_box(box)
        image[top:bottom, left:right] = MACRO_FILL
        outline((left, top, right, bottom), MACRO_EDGE, 2)
    for rect in keepouts:
        left, top, right, bottom = pixel_box(rect)
        grid_y, grid_x = np.mgrid[top:bottom, left:right]
        hatch = ((grid_x + grid_y) % 9) < 2
        region = image[top:bottom, left:right]
        region[:] = (255, 255, 255)
        region[hatch] = KEEPOUT_EDGE
        outline((left, top, right, bottom), KEEPOUT_EDGE, 2)

    # Mark the chosen cells as dots large enough to see
    for name in marked:
        master, (x, y, orient) = placed[name]
        box = pixel_box(footprint(x, y, orient, masters[master]["size"], units))
        middle_x, middle_y = (box[0] + box[2]) // 2, (box[1] + box[3]) // 2
        image[middle_y - 4:middle_y + 5, middle_x - 4:middle_x + 5] = HIGHLIGHT_EDGE
        image[middle_y - 3:middle_y + 4, middle_x - 3:middle_x + 4] = HIGHLIGHT_COLOUR

    # Mark the pin groups along the edges
    texts = []

    def label(text, x, y, size=11, rotation=0, colour=TEXT_COLOUR, weight=""):
        texts.append((text, x, y, size, rotation, colour, weight))

    gap = 2 * (die_x1 - die_x0) / 100
    bar = 5
    placed_labels = {}
    for (group, edge), values in sorted(edges.items()):
        values.sort()
        spans = [[values[0], values[0]]]
        for value in values[1:]:
            if value - spans[-1][1] > gap:
                spans.append([value, value])
            else:
                spans[-1][1] = value
        for first, last in spans:
            if edge in ("N", "S"):
                start, _ = to_pixel(first, 0)
                end, _ = to_pixel(last, 0)
                start, end = int(start) - 1, int(end) + 2
                row = MARGIN - bar - 3 if edge == "N" else MARGIN + die_height + 3
                image[row:row + bar, start:end] = PIN_COLOUR
            else:
                _, end = to_pixel(0, first)
                _, start = to_pixel(0, last)
                start, end = int(start) - 1, int(end) + 2
                column = MARGIN - bar - 3 if edge == "W" else MARGIN + die_width + 3
                image[start:end, column:column + bar] = PIN_COLOUR
        first, last = max(spans, key=lambda span: span[1] - span[0])
        middle = to_pixel((first + last) / 2, (first + last) / 2)
        placed_labels.setdefault(edge, []).append([middle[1] if edge in ("W", "E") else middle[0],
                                                   PIN_GROUPS[group][0]])

    # Spread the labels that would overlap on one edge
    for edge, entries in placed_labels.items():
        entries.sort()
        for previous, current in zip(entries, entries[1:]):
            spacing = 0.62 * 11 * (len(previous[1]) + len(current[1])) / 2 + 10
            current[0] = max(current[0], previous[0] + spacing)
        for along, text in entries:
            if edge == "N":
                label(text, along, MARGIN - bar - 14, colour=PIN_TEXT)
            elif edge == "S":
                label(text, along, MARGIN + die_height + bar + 14, colour=PIN_TEXT)
            elif edge == "W":
                label(text, MARGIN - bar - 15, along, rotation=270, colour=PIN_TEXT)
            else:
                label(text, MARGIN + die_width + bar + 15, along, rotation=90, colour=PIN_TEXT)

    # Label the macros and the keep-out
    for text, _, box in macros:
        left, top, right, bottom = pixel_box(box)
        label(text, (left + right) / 2, (top + bottom) / 2, size=14, weight="-Bold", colour="#283450")
    left, top, right, bottom = pixel_box(keepout)
    middle = (top + bottom) / 2
    blocked = "-".join(sorted({blocked_layers[0], blocked_layers[-1]})) if blocked_layers else "no layer"
    image[int(middle) - 24:int(middle) + 24, left + 5:right - 5] = (255, 255, 255)
    label("PLL keep-out", (left + right) / 2, middle - 13, size=12, weight="-Bold", colour=KEEPOUT_TEXT)
    label(keepout_size, (left + right) / 2, middle + 3, size=10, colour=KEEPOUT_TEXT)
    label(f"{blocked} blocked", (left + right) / 2, middle + 16, size=10, colour=KEEPOUT_TEXT)

    # Draw the legend
    for text, colour, x, y in legend:
        image[y:y + 11, x:x + 11] = colour
        outline((x, y, x + 11, y + 11), (90, 90, 90))
        texts.append((text, x + 16, y + 10, 11, 0, TEXT_COLOUR, "", "west"))
    label("shade: standard-cell density, colour: unit of the nearest registers",
          WIDTH / 2, height - 12, size=10, colour="#505050")

    # Write the picture
    output = os.path.abspath(args.out)
    os.makedirs(os.path.dirname(output), exist_ok=True)
    with tempfile.TemporaryDirectory() as folder:
        raw = os.path.join(folder, "layout.ppm")
        with open(raw, "wb") as handle:
            handle.write(f"P6 {WIDTH} {height} 255\n".encode())
            handle.write(np.clip(image, 0, 255).astype(np.uint8).tobytes())
        command = ["convert", raw]
        for entry in texts:
            text, x, y, size, rotation, colour, weight = entry[:7]
            command += ["-font", FONT + weight, "-pointsize", str(size), "-fill", colour]
            if len(entry) > 7:
                command += ["-gravity", "NorthWest", "-annotate", f"+{x:.0f}+{y - size + 1:.0f}", text]
            else:
                command += ["-gravity", "Center",
                            "-annotate", f"{rotation}x{rotation}{x - WIDTH / 2:+.0f}{y - height / 2:+.0f}", text]
        command += ["-set", "comment", f"Drawn by scripts/layout_picture.py from {os.path.basename(args.def_file)}"]
        command += ["+dither", "-colors", "96", f"PNG8:{output}"]
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode != 0:
            fail(f"convert failed: {result.stderr.strip()}")
    print(f"layout_picture: wrote {output}, {WIDTH} x {height} px, {os.path.getsize(output) // 1024} KB")


if __name__ == "__main__":
    main()
