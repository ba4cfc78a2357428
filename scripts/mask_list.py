#!/usr/bin/env python3
# Mask list of a metal-only change

import argparse
import multiprocessing
import sys
import time

import klayout.db as db

# sky130 GDS layers as (layer, datatype): name and the mask it feeds.
# Pins, labels, markers and boundaries feed no mask and carry "-".
LAYERS = {
    (64, 20): ("nwell.drawing", "cnwm"),
    (64, 16): ("nwell.pin", "-"),
    (64, 5): ("nwell.label", "-"),
    (64, 18): ("dnwell.drawing", "cdnm"),
    (64, 44): ("pwell.drawing", "-"),
    (122, 16): ("pwell.pin", "-"),
    (64, 59): ("pwell.label", "-"),
    (65, 20): ("diff.drawing", "cfom"),
    (65, 16): ("diff.pin", "-"),
    (65, 6): ("diff.label", "-"),
    (65, 44): ("tap.drawing", "cfom"),
    (65, 48): ("tap.pin", "-"),
    (65, 5): ("tap.label", "-"),
    (22, 21): ("cfom.maskAdd", "cfom"),
    (22, 22): ("cfom.maskDrop", "cfom"),
    (66, 20): ("poly.drawing", "cp1m"),
    (66, 16): ("poly.pin", "-"),
    (66, 5): ("poly.label", "-"),
    (66, 15): ("poly.short", "-"),
    (66, 83): ("poly.model", "-"),
    (33, 43): ("cp1m.maskAdd", "cp1m"),
    (33, 42): ("cp1m.maskDrop", "cp1m"),
    (66, 44): ("licon1.drawing", "clicm1"),
    (66, 58): ("licon1.pin", "-"),
    (67, 20): ("li1.drawing", "cli1m"),
    (67, 16): ("li1.pin", "-"),
    (67, 5): ("li1.label", "-"),
    (67, 10): ("li1.blockage", "-"),
    (67, 15): ("li1.short", "-"),
    (93, 44): ("nsdm.drawing", "cnsdm"),
    (94, 20): ("psdm.drawing", "cpsdm"),
    (95, 20): ("npc.drawing", "cnpc"),
    (125, 44): ("lvtn.drawing", "clvtnm"),
    (78, 44): ("hvtp.drawing", "chvtpm"),
    (18, 20): ("hvtr.drawing", "chvtrm"),
    (125, 20): ("hvntm.drawing", "chvntm"),
    (11, 44): ("ldntm.drawing", "cldntm"),
    (80, 20): ("tunm.drawing", "ctunm"),
    (75, 20): ("hvi.drawing", "clvom"),
    (86, 20): ("rpm.drawing", "crpm"),
    (81, 1): ("areaid.seal", "-"),
    (81, 2): ("areaid.core", "-"),
    (81, 4): ("areaid.standardc", "-"),
    (81, 19): ("areaid.esd", "-"),
    (81, 23): ("areaid.diode", "-"),
    (81, 79): ("areaid.analog", "-"),
    (83, 44): ("text.drawing", "-"),
    (235, 4): ("prBoundary.boundary", "-"),
    (235, 0): ("boundary", "-"),
    (236, 0): ("boundary", "-"),
    (67, 44): ("mcon.drawing", "cctm1"),
    (67, 48): ("mcon.pin", "-"),
    (68, 20): ("met1.drawing", "cmm1"),
    (68, 16): ("met1.pin", "-"),
    (68, 5): ("met1.label", "-"),
    (68, 10): ("met1.blockage", "-"),
    (68, 44): ("via.drawing", "cviam"),
    (68, 58): ("via.pin", "-"),
    (69, 20): ("met2.drawing", "cmm2"),
    (69, 16): ("met2.pin", "-"),
    (69, 5): ("met2.label", "-"),
    (69, 10): ("met2.blockage", "-"),
    (69, 44): ("via2.drawing", "cviam2"),
    (69, 58): ("via2.pin", "-"),
    (70, 20): ("met3.drawing", "cmm3"),
    (70, 16): ("met3.pin", "-"),
    (70, 5): ("met3.label", "-"),
    (70, 10): ("met3.blockage", "-"),
    (70, 44): ("via3.drawing", "cviam3"),
    (70, 48): ("via3.pin", "-"),
    (71, 20): ("met4.drawing", "cmm4"),
    (71, 16): ("met4.pin", "-"),
    (71, 5): ("met4.label", "-"),
    (71, 10): ("met4.blockage", "-"),
    (71, 44): ("via4.drawing", "cviam4"),
    (71, 48): ("via4.pin", "-"),
    (72, 20): ("met5.drawing", "cmm5"),
    (72, 16): ("met5.pin", "-"),
    (72, 5): ("met5.label", "-"),
    (72, 10): ("met5.blockage", "-"),
}

ROUTING_LEVELS = ("met1", "via", "met2", "via2", "met3", "via3", "met4", "via4", "met5")
GROUPS = {
    "base": "Cell layers below mcon",
    "mcon": "mcon",
    "routing": "Routing met1 to met5 with vias",
    "other": "Layers not in the sky130 table",
}
WORKERS = 2


def say(message):
    print(f"mask_list: {message}", flush=True)


class Failure(Exception):
    pass


def describe(key):
    """Return name, level, mask and group of a (layer, datatype)."""
    if key not in LAYERS:
        return f"{key[0]}/{key[1]}", "-", "-", "other"
    name, mask = LAYERS[key]
    level = name.split(".")[0]
    if level == "mcon":
        group = "mcon"
    elif level in ROUTING_LEVELS:
        group = "routing"
    else:
        group = "base"
    return name, level, mask, group


def label(key):
    """Return the layer name, with its numbers if another layer has the same name."""
    name = describe(key)[0]
    if sum(1 for other in LAYERS.values() if other[0] == name) > 1:
        return f"{name}({key[0]}/{key[1]})"
    return name


def read_top(path, top_name):
    layout = db.Layout()
    say(f"reading {path}")
    try:
        layout.read(path)
    except Exception as error:
        raise Failure(f"cannot read {path}: {str(error).splitlines()[0]}")
    if not layout.has_cell(top_name):
        tops = " ".join(cell.name for cell in layout.top_cells()) or "none"
        raise Failure(f"no cell {top_name} in {path} (top cells: {tops})")
    top = layout.cell(top_name)
    say(f"{path}: {layout.cells()} cells, database unit {layout.dbu} um")
    return layout, top


def layers_with_shapes(layout, top):
    """Return {(layer, datatype): layer index} of the layers with shapes under top."""
    found = {}
    for index in layout.layer_indexes():
        iterator = top.begin_shapes_rec(index)
        if not iterator.at_end():
            info = layout.get_info(index)
            found[(info.layer, info.datatype)] = index
    return found


def shapes_of(top, index, flags):
    if index is None:
        return None
    iterator = top.begin_shapes_rec(index)
    iterator.shape_flags = flags
    if iterator.at_end():
        return None
    return iterator


# Both layouts, set before the workers are forked so that each inherits them
sides = []
store = None


def start_worker():
    global store
    store = db.DeepShapeStore()
    store.threads = 1


def compare_layer(key):
    """Return the figures of one layer in both files."""
    start = time.time()
    base, changed = sides
    row = {"key": key}
    polygon_flags = db.Shapes.SAll & ~db.Shapes.STexts
    regions = []
    row["polygons"] = []
    for top, found in (base[1:], changed[1:]):
        iterator = shapes_of(top, found.get(key), polygon_flags)
        row["polygons"].append(iterator is not None)
        regions.append(db.Region(iterator, store) if iterator else db.Region())
    difference = (regions[0] ^ regions[1]).merged()
    row["xor_polygons"] = difference.count()
    row["xor_area"] = difference.area() * base[0].dbu ** 2

    # Compare labels as 2x2 dbu boxes that carry the string as a property
    # and cancel only against a box with the same string. Region has no
    # XOR under a property constraint, so it is done as two NOTs.
    boxes = []
    row["texts"] = []
    for top, found in (base[1:], changed[1:]):
        iterator = shapes_of(top, found.get(key), db.Shapes.STexts)
        row["texts"].append(iterator is not None)
        boxes.append(db.Texts(iterator, store).polygons(1, "text") if iterator else db.Region())
    row["text_diffs"] = 0
    if any(row["texts"]):
        same = db.PropertyConstraint.SamePropertiesConstraint
        row["text_diffs"] = boxes[0].not_(boxes[1], same).count() + boxes[1].not_(boxes[0], same).count()
    row["changed"] = row["xor_polygons"] > 0 or row["text_diffs"] > 0
    row["seconds"] = time.time() - start
    return row


def presence(flags):
    return {(True, True): "both", (True, False): "base", (False, True): "changed", (False, False): "-"}[tuple(flags)]


def frozen_keys(tokens, keys):
    """Return the layers that a --frozen list names, failing on a token that names none."""
    selected = set()
    for token in tokens:
        matches = {key for key in set(keys) | set(LAYERS)
                   if token in describe(key) or token == f"{key[0]}/{key[1]}"}
        if not matches and token not in GROUPS:
            raise Failure(f"--frozen names an unknown layer or group: {token}")
        selected |= matches & set(keys)
    return selected


def format_table(rows):
    header = ("Group", "Layer", "GDS", "Mask", "Polygons in", "Texts in",
              "XOR um2", "XOR polygons", "Text diffs", "Status")
    lines = [header]
    for row in rows:
        name, level, mask, group = describe(row["key"])
        lines.append((group, name, f"{row['key'][0]}/{row['key'][1]}", mask,
                      presence(row["polygons"]), presence(row["texts"]),
                      f"{row['xor_area']:.4f}", str(row["xor_polygons"]), str(row["text_diffs"]),
                      "changed" if row["changed"] else "same"))
    widths = [max(len(line[column]) for line in lines) for column in range(len(header))]
    return ["  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip() for line in lines]


def summarize(rows):
    """Return the summary lines and the sets of changed and unchanged masks."""
    lines = []
    for group, title in GROUPS.items():
        members = [row for row in rows if describe(row["key"])[3] == group]
        if not members:
            continue
        changed = [label(row["key"]) for row in members if row["changed"]]
        if changed:
            lines.append(f"{title}: {len(changed)} of {len(members)} layers changed: {' '.join(changed)}")
        else:
            lines.append(f"{title}: all {len(members)} layers unchanged")

    masks = {}
    levels = {}
    for row in rows:
        name, level, mask, group = describe(row["key"])
        if mask != "-":
            masks[mask] = masks.get(mask, False) or row["changed"]
            if level != mask and level not in levels.setdefault(mask, []):
                levels[mask].append(level)
    changed_masks = [mask for mask, changed in masks.items() if changed]
    unchanged_masks = [mask for mask, changed in masks.items() if not changed]

    def spell(names):
        return " ".join(f"{mask} ({', '.join(levels[mask])})" for mask in names) or "none"

    other = [label(row["key"]) for row in rows if row["changed"] and describe(row["key"])[2] == "-"]
    lines.append(f"Masks changed ({len(changed_masks)}): {spell(changed_masks)}")
    lines.append(f"Masks unchanged ({len(unchanged_masks)}): {spell(unchanged_masks)}")
    lines.append(f"Layers of no mask changed ({len(other)}): {' '.join(other) or 'none'}")
    return lines, changed_masks, unchanged_masks


def main(args):
    start = time.time()

    base = read_top(args.base, args.top)
    changed = read_top(args.changed, args.top)
    if abs(base[0].dbu - changed[0].dbu) > 1e-9:
        raise Failure(f"database units differ: {base[0].dbu} and {changed[0].dbu} um")
    base = base + (layers_with_shapes(*base),)
    changed = changed + (layers_with_shapes(*changed),)
    for path, side in ((args.base, base), (args.changed, changed)):
        if not side[2]:
            raise Failure(f"{path}: no shapes under {args.top}")
    keys = sorted(set(base[2]) | set(changed[2]),
                  key=lambda key: (list(GROUPS).index(describe(key)[3]), key))
    for key in keys:
        if key not in LAYERS:
            say(f"layer {key[0]}/{key[1]} is not in the sky130 table, listed under other")
    tokens = args.frozen.replace(",", " ").split()
    frozen = frozen_keys(tokens, keys)
    say(f"{len(keys)} layers to compare, {len(frozen)} of them frozen, {WORKERS} workers")

    # Compare the layers in two forked workers of one thread each. A deep
    # boolean keeps barely more than one core busy, even when given two
    # threads, so two layers at a time nearly halve the run time.
    sides[:] = [base, changed]
    rows = []
    with multiprocessing.get_context("fork").Pool(WORKERS, initializer=start_worker) as pool:
        for row in pool.imap_unordered(compare_layer, keys):
            rows.append(row)
            key = row["key"]
            only = ""
            if key not in base[2]:
                only = ", only in the changed file"
            elif key not in changed[2]:
                only = ", only in the base file"
            say(f"{label(key)} {key[0]}/{key[1]}: {'changed' if row['changed'] else 'same'}, "
                f"XOR {row['xor_polygons']} polygons {row['xor_area']:.4f} um2, {row['text_diffs']} text diffs{only} "
                f"({row['seconds']:.1f} s)")
    rows.sort(key=lambda row: keys.index(row["key"]))

    for side, path in enumerate((args.base, args.changed)):
        if not any(row["polygons"][side] for row in rows):
            raise Failure(f"{path}: no polygons on any layer under {args.top}")

    # Write the table and the verdict
    elapsed = time.time() - start
    summary, changed_masks, unchanged_masks = summarize(rows)
    broken = [label(row["key"]) for row in rows if row["key"] in frozen and row["changed"]]
    lines = [
        f"Mask list of {args.changed} against {args.base}, top cell {args.top}",
        "",
        "Polygons are compared by the XOR of the flattened layers. Labels (texts) are compared on every",
        "layer by string and origin, and their orientation, size and font are not compared. Text diffs",
        "counts the labels that either file lacks, so a moved label counts twice.",
        "",
    ]
    lines += format_table(rows)
    lines += [""] + summary
    if tokens:
        lines.append(f"Frozen: {' '.join(tokens)} ({len(frozen)} layers)")
    lines.append(f"Time: {elapsed:.0f} s")
    if broken:
        verdict = f"mask_list: FAIL, frozen layers changed: {' '.join(broken)}"
    else:
        verdict = (f"mask_list: PASS, {len(changed_masks)} masks changed, {len(unchanged_masks)} unchanged"
                   f"{', frozen layers unchanged' if frozen else ''}")
    lines.append(verdict)

    text = "\n".join(lines) + "\n"
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)
    return 1 if broken else 0


def fail(args, message, status):
    """Print the verdict and put it in the report too, so that no older report stands."""
    verdict = f"mask_list: FAIL {message}"
    print(verdict, flush=True)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(verdict + "\n")
    sys.exit(status)


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description="Compare two GDS files layer by layer and list the masks that differ")
    parser.add_argument("--base", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--report")
    parser.add_argument("--frozen", default="",
                        help="layers that must not differ: groups (base, mcon, routing), masks, levels, names or L/D")
    arguments = parser.parse_args()
    try:
        sys.exit(main(arguments))
    except Failure as failure:
        fail(arguments, str(failure), 1)
    except Exception as error:
        fail(arguments, f"unexpected error: {type(error).__name__}: {error}", 2)
