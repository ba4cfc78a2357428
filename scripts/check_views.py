# Read-back check of the hand-off views

import concurrent.futures
import filecmp
import os
import re
import subprocess
import sys

import klayout.db as db

DESIGN = os.environ["DESIGN_TOP"]
VIEWS = os.environ["VIEWS"]
WORK = os.path.join(os.environ["VIEWS_WORK"], "check")
DEF_FILE = os.environ["CHECK_DEF"]
MACRO_LIBS = os.environ["MACRO_LIBS"].split()
SUPPLY_NETS = [os.environ["POWER_NET"], os.environ["GROUND_NET"]]
ROUTING_LAYERS = os.environ["CHECK_ROUTING_LAYERS"].split()
SUPPLY_LAYER = os.environ["CHECK_SUPPLY_LAYER"]
JOBS = int(os.environ.get("CHECK_JOBS", "2"))
CORNERS = ("slow", "typical", "fast")
KIT_LIBS = {corner: os.environ[f"LIB_{corner.upper()}"] for corner in CORNERS}

# Speed grades as LEVEL:PERIOD, such as echo_canceller_bw10:9.722
GRADES = dict(item.partition(":")[::2] for item in os.environ.get("CHECK_GRADES", "").split())


def view(name, override=None):
    return os.environ.get(override, "") or os.path.join(VIEWS, name)


def override(kind, level, name):
    """CHECK_LIB_SLOW for the block's level, CHECK_LIB_BW10_SLOW for echo_canceller_bw10"""
    tag = level[len(DESIGN):].strip("_").upper() if level.startswith(DESIGN) else level.upper()
    return "_".join(["CHECK", kind] + ([tag] if tag else []) + [name.upper()])


GDS_VIEW = view(f"{DESIGN}.gds", "CHECK_GDS")
LEF_VIEW = view(f"{DESIGN}.lef", "CHECK_LEF")
NETLIST_VIEW = view(f"{DESIGN}.v", "CHECK_NETLIST")
DEF_VIEW = view(f"{DESIGN}.def", "CHECK_DEF_VIEW")
POWER_NETLIST_VIEW = view(f"{DESIGN}_power.v", "CHECK_POWER_NETLIST")
LIB_VIEWS = {(level, corner): view(f"{level}_{corner}.lib", override("LIB", level, corner))
             for level in GRADES for corner in CORNERS}
SPEF_VIEWS = {corner: view(f"{DESIGN}_{corner}.spef", f"CHECK_SPEF_{corner.upper()}") for corner in CORNERS}
SDC_VIEWS = {(level, "func"): view(f"{level}_func.sdc", override("SDC", level, "func")) for level in GRADES}
SDC_VIEWS[(DESIGN, "shift")] = view(f"{DESIGN}_shift.sdc", "CHECK_SDC_SHIFT")

# Tolerances
# Pins and die within one step of the kit's manufacturing grid
POSITION_TOLERANCE_UM = 0.005
# Model against the flat netlist: 10 ps plus 1% of the figure, since the
# model is written by the router's timer and the netlist is timed here
TIMING_TOLERANCE_NS = 0.010
TIMING_TOLERANCE_SHARE = 0.01
# Resolved constraints against the mode's own SDC in a session of all three
# corners, as they were resolved, to the 0.1 ps that the file carries
SLACK_TOLERANCE_NS = 0.001

passed = 0
failed = 0
grade_counts = {level: [0, 0] for level in GRADES}
capacitance = {}


def report(ok, what, detail="", grade=None):
    global passed, failed
    if ok:
        passed += 1
    else:
        failed += 1
    if grade in grade_counts:
        grade_counts[grade][0 if ok else 1] += 1
    print(f"check_views: {'PASS' if ok else 'FAIL'} {what}{': ' + detail if detail else ''}", flush=True)


def unparsed(what, bad, grade=None):
    """FAIL for the lines of a session's output that no reader took"""
    if bad:
        report(False, f"read {what}", f"{len(bad)} unparsed lines, first '{bad[0]}'", grade)
    return bool(bad)


def sdc_label(level, mode):
    return f"{level} {mode}" if mode == "func" else mode


def note(line):
    print(f"check_views: {line}", flush=True)


def readable(path, grade=None):
    if not os.path.isfile(path):
        report(False, f"read {path}", "missing", grade)
        return False
    return True


def sta(task, output, **settings):
    """Run one task of the timing read-back in OpenSTA; its output lines, or None"""
    environment = dict(os.environ, CHECK_TASK=task, CHECK_OUT=output)
    environment.update({key: str(value) for key, value in settings.items()})
    log = output + ".log"
    with open(log, "w") as handle:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit",
                                 "scripts/check_views_timing.tcl"],
                                env=environment, stdout=handle, stderr=subprocess.STDOUT)
    with open(log) as handle:
        lines = handle.read().splitlines()
    # Fill and tap cells have no timing view and stand as black boxes, the
    # SRAMs' one library is read again at each corner, and the SRAMs' late
    # derate of 2.2 is over the 2.0 that the timer warns of
    errors = [line for line in lines if re.match(r"(Error|Warning)", line)
              and not re.match(r"Warning (198|1140):", line)
              and not re.match(r"Warning 469: .*derating factor greater than 2\.0", line)]
    if result.returncode != 0 or errors or not os.path.isfile(output):
        return None, errors[:5] or [f"exit {result.returncode}, see {log}"]
    with open(output) as handle:
        return handle.read().splitlines(), []


# LEF view

def read_lef(path):
    with open(path) as handle:
        text = handle.read()
    macro = re.search(r"\nMACRO (\S+)(.*?)\nEND \1", text, re.S)
    if not macro:
        raise ValueError(f"no MACRO in {path}")
    body = macro.group(2)
    size = re.search(r"\n\s*SIZE ([\d.]+) BY ([\d.]+) ;", body)
    origin = re.search(r"\n\s*ORIGIN ([-\d.]+) ([-\d.]+) ;", body)
    if not size:
        raise ValueError(f"no SIZE in {path}")
    if origin and (float(origin.group(1)) or float(origin.group(2))):
        raise ValueError(f"origin {origin.group(1)} {origin.group(2)} is not 0 0")
    pins = {}
    for pin in re.finditer(r"\n  PIN (\S+)\n(.*?)\n  END \1(?=\n)", body, re.S):
        shapes = []
        for port in re.finditer(r"\n\s*PORT\n(.*?)\n\s*END(?=\n|$)", pin.group(2), re.S):
            layer = None
            for line in port.group(1).splitlines():
                words = line.split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"]:
                    shapes.append((layer, tuple(float(word) for word in words[1:5])))
                elif words:
                    raise ValueError(f"pin {pin.group(1)}: unread line '{line.strip()}'")
        use = re.search(r"\n\s*USE (\w+) ;", pin.group(2))
        pins[pin.group(1)] = {"use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    obstructions = {}
    section = re.search(r"\n  OBS\n(.*?)\n  END\n", body + "\n", re.S)
    if section:
        layer = None
        for line in section.group(1).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                obstructions.setdefault(layer, []).append(tuple(float(word) for word in words[1:5]))
    return macro.group(1), (float(size.group(1)), float(size.group(2))), pins, obstructions


# GDS view: pin shapes on each metal's pin datatype in the top cell, named
# by the labels on its label datatype
METALS = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
PIN_DATATYPE = 16
LABEL_DATATYPE = 5
DRAWING_DATATYPE = 20
BOUNDARY = (235, 4)


def read_gds(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{len(tops)} top cells")
    top = tops[0]
    unit = layout.dbu
    boundary_layer = layout.find_layer(*BOUNDARY)
    boundary = None
    if boundary_layer is not None:
        boxes = [shape.bbox() for shape in top.shapes(boundary_layer).each()]
        if len(boxes) == 1:
            boundary = boxes[0]
    pins = {}
    uncovered = []
    for metal, number in METALS.items():
        pin_layer = layout.find_layer(number, PIN_DATATYPE)
        label_layer = layout.find_layer(number, LABEL_DATATYPE)
        if pin_layer is None:
            continue
        shapes = [shape for shape in top.shapes(pin_layer).each() if not shape.is_text()]
        labels = []
        if label_layer is not None:
            labels = [shape.text for shape in top.shapes(label_layer).each() if shape.is_text()]
        drawing_layer = layout.find_layer(number, DRAWING_DATATYPE)
        for shape in shapes:
            box = shape.bbox()
            names = {text.string for text in labels if box.contains(text.trans.disp.to_p())}
            if len(names) > 1:
                raise ValueError(f"{metal} pin shape at {box.to_dtype(unit)} has labels {sorted(names)}")
            name = names.pop() if names else None
            pins.setdefault(name, []).append((metal, (box.left * unit, box.bottom * unit, box.right * unit, box.top * unit)))
            drawn = db.Region(top.begin_shapes_rec_touching(drawing_layer, box)) if drawing_layer is not None else db.Region()
            if not (db.Region(box) - drawn).is_empty():
                uncovered.append(name)
    return top.name, boundary and boundary.to_dtype(unit), pins, uncovered


def edge_of(rect, width, height):
    left, bottom, right, top = rect
    edges = [name for name, touches in (("west", left <= POSITION_TOLERANCE_UM),
                                        ("east", right >= width - POSITION_TOLERANCE_UM),
                                        ("south", bottom <= POSITION_TOLERANCE_UM),
                                        ("north", top >= height - POSITION_TOLERANCE_UM)) if touches]
    return edges[0] if len(edges) == 1 else "inside" if not edges else "corner"


def same_shapes(first, second):
    if len(first) != len(second):
        return False
    return all(a[0] == b[0] and all(abs(x - y) <= POSITION_TOLERANCE_UM for x, y in zip(a[1], b[1]))
               for a, b in zip(sorted(first), sorted(second)))


def netlist_ports(path):
    with open(path) as handle:
        text = handle.read()
    module = re.search(r"\nmodule (\S+)\s*\((.*?)\);(.*?)\nendmodule", "\n" + text, re.S)
    if not module:
        raise ValueError(f"no module in {path}")
    ports = {}
    for direction, msb, lsb, names in re.findall(r"\n\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", module.group(3)):
        for name in names.replace(",", " ").split():
            if msb:
                for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    instances = re.findall(r"\n\s*(\w+)\s+(\\\S+|\w+)\s*\(", module.group(3))
    return module.group(1), ports, instances, module.group(2), module.group(3)


def check_abstract(ports):
    note("reading the LEF and GDS views")
    if not (readable(LEF_VIEW) and readable(GDS_VIEW)):
        return
    try:
        name, (width, height), lef_pins, obstructions = read_lef(LEF_VIEW)
    except (ValueError, IndexError) as error:
        report(False, f"read {LEF_VIEW}", str(error))
        return
    try:
        top, boundary, gds_pins, uncovered = read_gds(GDS_VIEW)
    except (ValueError, RuntimeError) as error:
        report(False, f"read {GDS_VIEW}", str(error))
        return
    report(name == DESIGN and top == DESIGN, "LEF macro and GDS top cell name the design", f"{name}, {top}")

    # Die
    with open(DEF_FILE) as handle:
        head = handle.read(20000)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", head)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", head)
    if not (die and units):
        report(False, f"read the die of {DEF_FILE}")
        return
    scale = int(units.group(1))
    die = [int(value) / scale for value in die.groups()]
    database = (die[2] - die[0], die[3] - die[1])
    if boundary is None:
        report(False, "GDS die boundary", f"no single shape on {BOUNDARY[0]}/{BOUNDARY[1]}")
    else:
        drawn = (boundary.width(), boundary.height())
        report(all(abs(a - b) <= POSITION_TOLERANCE_UM for a, b in zip((width, height), drawn))
               and all(abs(a - b) <= POSITION_TOLERANCE_UM for a, b in zip(database, drawn))
               and abs(boundary.left - die[0]) <= POSITION_TOLERANCE_UM
               and abs(boundary.bottom - die[1]) <= POSITION_TOLERANCE_UM,
               "die size of LEF, GDS and database",
               f"LEF {width:.3f} x {height:.3f}, GDS {drawn[0]:.3f} x {drawn[1]:.3f}, "
               f"database {database[0]:.3f} x {database[1]:.3f} um")

    # Name each unlabeled shape by the LEF pin that has it, which only the
    # straps of a supply pin may need, since each carries one label
    unlabeled = gds_pins.pop(None, [])
    unmatched = []
    for layer, rect in unlabeled:
        owners = [pin for pin, data in lef_pins.items()
                  if any(same_shapes([(layer, rect)], [shape]) for shape in data["shapes"])]
        if len(owners) == 1 and owners[0] in SUPPLY_NETS and owners[0] in gds_pins:
            gds_pins[owners[0]].append((layer, rect))
        else:
            unmatched.append(f"{layer} {rect}")
    report(not unmatched, "unlabeled GDS pin shapes are straps of a labeled supply pin",
           f"{len(unlabeled)} unlabeled" + (f", of no supply pin: {unmatched[:3]}" if unmatched else ""))

    # Pin names
    expected = set(ports) | set(SUPPLY_NETS)
    missing = sorted(expected - set(lef_pins))
    extra = sorted(set(lef_pins) - expected)
    report(not missing and not extra, "LEF pins are the netlist's ports and supplies",
           f"{len(lef_pins)} pins" + (f", missing {missing[:5]}" if missing else "") + (f", extra {extra[:5]}" if extra else ""))
    missing = sorted(set(lef_pins) - set(gds_pins))
    extra = sorted(set(gds_pins) - set(lef_pins))
    report(not missing and not extra, "GDS pins are the LEF's pins",
           f"{len(gds_pins)} pins" + (f", not in GDS {missing[:5]}" if missing else "") + (f", not in LEF {extra[:5]}" if extra else ""))

    # Shapes, layers and edges
    wrong_shape = []
    wrong_edge = []
    edges = {}
    for pin, data in sorted(lef_pins.items()):
        if pin not in gds_pins:
            continue
        if not same_shapes(data["shapes"], gds_pins[pin]):
            wrong_shape.append(pin)
        if pin in SUPPLY_NETS:
            continue
        lef_edges = {(layer, edge_of(rect, width, height)) for layer, rect in data["shapes"]}
        gds_edges = {(layer, edge_of(rect, width, height)) for layer, rect in gds_pins[pin]}
        if lef_edges != gds_edges or len(lef_edges) != 1 or next(iter(lef_edges))[1] in ("inside", "corner"):
            wrong_edge.append(pin)
        else:
            edges.setdefault(next(iter(lef_edges)), []).append(pin)
    report(not wrong_shape, f"pin shapes of LEF and GDS within {POSITION_TOLERANCE_UM} um",
           f"{sum(len(data['shapes']) for data in lef_pins.values())} shapes" + (f", differ on {wrong_shape[:5]}" if wrong_shape else ""))
    report(not wrong_edge, "each signal pin on one edge and layer in both",
           ", ".join(f"{edge} {layer} {len(pins)}" for (layer, edge), pins in sorted(edges.items()))
           + (f", wrong on {wrong_edge[:5]}" if wrong_edge else ""))

    # Supply pins and obstructions
    supply_layers = {layer for pin in SUPPLY_NETS if pin in lef_pins for layer, _ in lef_pins[pin]["shapes"]}
    report(supply_layers == {SUPPLY_LAYER} and all(lef_pins.get(pin, {}).get("use") in ("POWER", "GROUND") for pin in SUPPLY_NETS),
           f"supply pins on {SUPPLY_LAYER} only", f"layers {sorted(supply_layers)}")
    whole = (0.0, 0.0, width, height)
    report(sorted(obstructions) == sorted(ROUTING_LAYERS)
           and all(any(all(abs(a - b) <= POSITION_TOLERANCE_UM for a, b in zip(rect, whole)) for rect in rects)
                   for rects in obstructions.values()),
           f"obstructions over the die on {' '.join(ROUTING_LAYERS)} only", f"layers {sorted(obstructions)}")
    report(not uncovered, "every pin shape drawn on its metal in the GDS",
           f"{len(set(uncovered))} pins have part of their pin shape without drawn metal")


def check_netlists(ports, instances):
    note("reading the netlist views")
    with open(DEF_FILE) as handle:
        text = handle.read()
    components = re.search(r"\nCOMPONENTS (\d+) ;(.*?)\nEND COMPONENTS", text, re.S)
    if not components:
        report(False, f"read the components of {DEF_FILE}")
        return None
    placed = {name.replace("\\", "") for name in re.findall(r"\n\s*- (\S+) \S+", components.group(2))}
    if len(placed) != int(components.group(1)):
        report(False, f"read the components of {DEF_FILE}", f"{len(placed)} of {components.group(1)}")
    names = {name.lstrip("\\") for _, name in instances}
    report(names == placed, "netlist instances are the database's components",
           f"{len(names)} instances, {len(placed)} components")
    if not readable(POWER_NETLIST_VIEW):
        return text
    try:
        _, power_ports, power_instances, _, power_body = netlist_ports(POWER_NETLIST_VIEW)
    except ValueError as error:
        report(False, f"read {POWER_NETLIST_VIEW}", str(error))
        return text
    supplies = {port: direction for port, direction in power_ports.items() if port not in ports}
    unpowered = len(re.findall(r"\.VPWR\(", power_body)) - len(re.findall(r"\.VPWR\(\s*" + re.escape(SUPPLY_NETS[0]) + r"\s*\)", power_body))
    report({name.lstrip("\\") for _, name in power_instances} == names
           and sorted(supplies) == sorted(SUPPLY_NETS) and unpowered == 0,
           "supply netlist has the same instances and the supply ports",
           f"{len(power_instances)} instances, extra ports {sorted(supplies)}, "
           f"{len(re.findall(r'[.]VPWR[(]', power_body))} VPWR pins on {SUPPLY_NETS[0]}")
    return text


def spef_nets(path):
    names = {}
    nets = {}
    header = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                words = line.split()
                name = names.get(words[1], words[1])
                nets[name.replace("\\", "")] = float(words[2])
            elif line.startswith("*") and not nets:
                words = line.split(None, 1)
                if re.match(r"\*\d+$", words[0]) and len(words) == 2:
                    names[words[0]] = words[1].strip()
                elif len(words) == 2:
                    header[words[0]] = words[1].strip()
    return header, nets


def check_parasitics(corner, lines, database_text):
    path = SPEF_VIEWS[corner]
    header, nets = spef_nets(path)
    report(header.get("*DESIGN") == f'"{DESIGN}"' and header.get("*T_UNIT") and header.get("*C_UNIT"),
           f"{corner} SPEF header", f"design {header.get('*DESIGN')}, {len(nets)} nets")
    capacitance[corner] = (sum(nets.values()), header.get("*C_UNIT"))
    pins = {}
    unannotated = []
    counts = {}
    bad = []
    for line in lines:
        words = line.split()
        if len(words) == 3 and words[0] == "net" and words[2].isdigit():
            pins[words[1].replace("\\", "")] = int(words[2])
        elif len(words) == 3 and words[0] == "unannotated":
            unannotated.append((words[1], words[2].replace("\\", "")))
        elif len(words) == 3 and words[0] == "count" and words[2].isdigit():
            counts[words[1]] = int(words[2])
        elif words:
            bad.append(line.strip())
    if unparsed(f"the {corner} nets and annotation", bad):
        return
    if "unannotated" not in counts or "partially_unannotated" not in counts:
        report(False, f"{corner} SPEF annotation report read", f"counts {counts}")
        return
    loaded = {net for net, count in pins.items() if count >= 2}
    missing = sorted(loaded - set(nets))
    unknown = sorted(set(nets) - set(pins))
    report(not missing, f"{corner} SPEF has every net with a load",
           f"{len(loaded)} nets with a load, {len(nets)} in the SPEF" + (f", missing {missing[:5]}" if missing else ""))
    report(not unknown, f"{corner} SPEF names only nets of the netlist", f"{len(unknown)} unknown" + (f": {unknown[:5]}" if unknown else ""))
    bad = sorted(pin for pin, net in unannotated if net != "none" and pins.get(net, 0) >= 2)
    report(not bad and counts["partially_unannotated"] == 0 and len(unannotated) == counts["unannotated"],
           f"{corner} SPEF annotates every driver with a load",
           f"{counts['unannotated']} unannotated drivers, all without a load; {counts['partially_unannotated']} partly annotated"
           + (f"; with a load: {bad[:5]}" if bad else ""))
    empty = sorted(net for net in loaded if net in nets and nets[net] <= 0)
    report(not empty, f"{corner} SPEF gives each loaded net a capacitance", f"{len(empty)} without" + (f": {empty[:5]}" if empty else ""))
    section = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", database_text, re.S)
    routed = {match.group(1).replace("\\", "") for match in re.finditer(r"\n\s*- (\S+)[^;]*?\+ ROUTED", section.group(1), re.S)} if section else set()
    absent = sorted(routed - set(nets))
    report(bool(section) and not absent, f"{corner} SPEF has every net routed in the database",
           f"{len(routed)} routed nets" + (f", absent {absent[:5]}" if absent else ""))


def wrapper(header, body):
    """A top of the model cell alone, with the netlist's ports"""
    declarations = re.findall(r"\n\s*((?:input|output|inout)\s[^;]*;)", body)
    names = [name.strip() for name in header.replace("\n", " ").split(",")]
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    path = os.path.join(WORK, f"{DESIGN}_model_top.v")
    with open(path, "w") as handle:
        handle.write(f"// Top of the {DESIGN} timing model, written by scripts/check_views.py\n")
        handle.write(f"module {DESIGN}_model_top ({', '.join(names)});\n")
        for declaration in declarations:
            handle.write(f"  {declaration}\n")
        handle.write(f"  {DESIGN} u_block (\n    {connections});\nendmodule\n")
    return path


def read_figures(lines):
    figures = {}
    bad = []
    for line in lines:
        fields = line.split()
        try:
            kind, clock, port, edge, value = fields
            if kind not in ("setup", "hold", "output_max", "output_min") or edge not in ("rise", "fall"):
                raise ValueError
            figures[(kind, clock, port, edge)] = float(value)
        except ValueError:
            if fields:
                bad.append(line.strip())
    return figures, bad


def compare_timing(level, corner, flat, model):
    flat, flat_bad = read_figures(flat)
    model, model_bad = read_figures(model)
    flat_unparsed = unparsed(f"{level} {corner} netlist figures", flat_bad, level)
    model_unparsed = unparsed(f"{level} {corner} model figures", model_bad, level)
    if flat_unparsed or model_unparsed:
        return
    kinds = {"setup": "setup", "hold": "hold", "output_max": "clock-to-output, late", "output_min": "clock-to-output, early"}
    for kind, label in kinds.items():
        keys = sorted(key for key in set(flat) | set(model) if key[0] == kind)
        only_flat = [key for key in keys if key not in model]
        only_model = [key for key in keys if key not in flat]
        worst = None
        bad = []
        for key in keys:
            if key in flat and key in model:
                difference = model[key] - flat[key]
                allowed = TIMING_TOLERANCE_NS + TIMING_TOLERANCE_SHARE * abs(flat[key])
                if worst is None or abs(difference) > abs(worst[0]):
                    worst = (difference, key)
                if abs(difference) > allowed:
                    bad.append(f"{key[2]} {key[3]} at {key[1]}: model {model[key]:.3f}, netlist {flat[key]:.3f}")
        detail = f"{len(keys) - len(only_flat) - len(only_model)} arcs"
        if worst:
            detail += f", largest difference {worst[0] * 1000:+.1f} ps at {worst[1][2]} {worst[1][3]} ({worst[1][1]})"
        if only_flat:
            detail += f", only in the netlist: {' '.join(f'{k[2]} {k[3]} ({k[1]})' for k in only_flat[:4])}"
        if only_model:
            detail += f", only in the model: {' '.join(f'{k[2]} {k[3]} ({k[1]})' for k in only_model[:4])}"
        if bad:
            detail += f"; out of tolerance: {'; '.join(bad[:4])}"
        report(keys and not bad and not only_flat and not only_model, f"{level} {corner} Liberty {label}", detail, level)


def check_library(level, corner):
    """The model's library is named by grade and corner, its one cell as the netlist's module"""
    with open(LIB_VIEWS[(level, corner)]) as handle:
        text = handle.read()
    libraries = re.findall(r"^library\s*\(\s*\"?([^\s\")]+)\"?\s*\)", text, re.M)
    cells = re.findall(r"^\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)", text, re.M)
    report(libraries == [f"{level}_{corner}"] and cells == [DESIGN], f"{level} {corner} Liberty names",
           f"library {' '.join(libraries) or 'none'}, cell {' '.join(cells) or 'none'}", level)


def read_slacks(lines):
    slacks = {}
    unconstrained = set()
    bad = []
    for line in lines:
        words = line.split(None, 1)
        fields = line.split()
        if words[:1] == ["slack"] and len(fields) >= 6 and re.match(r"-?[\d.]+$", fields[-1]):
            slacks[(fields[1], fields[2], " ".join(fields[3:-2]))] = float(fields[-1])
        elif words[:1] == ["check_setup"]:
            unconstrained.add(words[1] if len(words) > 1 else "")
        elif words:
            bad.append(line.strip())
    return slacks, unconstrained, bad


def compare_constraints(level, mode, resolved, original):
    grade = level if mode == "func" else None
    label = sdc_label(level, mode)
    resolved, resolved_setup, resolved_bad = read_slacks(resolved)
    original, original_setup, original_bad = read_slacks(original)
    resolved_unparsed = unparsed(f"{label} SDC slacks", resolved_bad, grade)
    original_unparsed = unparsed(f"{label} mode's own constraints' slacks", original_bad, grade)
    if resolved_unparsed or original_unparsed:
        return
    for corner in CORNERS:
        keys = {key for key in set(resolved) | set(original) if key[0] == corner}
        differences = {key: resolved[key] - original[key] for key in keys if key in resolved and key in original}
        worst = max(differences.items(), key=lambda item: abs(item[1]), default=None)
        report(bool(differences) and len(differences) == len(keys)
               and all(abs(value) <= SLACK_TOLERANCE_NS for value in differences.values()),
               f"{label} SDC at the {corner} corner times as the mode's own constraints",
               f"{len(differences)} path groups" + (f", largest difference {worst[1] * 1000:+.1f} ps ({worst[0][1]} {worst[0][2]})" if worst else "")
               + (f", in one only: {sorted(key[1:] for key in keys if key not in differences)}" if len(differences) != len(keys) else ""),
               grade)
    report(resolved_setup == original_setup, f"{label} SDC leaves the same check_setup findings",
           f"{len(resolved_setup)} lines, {len(original_setup)} with the mode's own constraints", grade)


def main():
    os.makedirs(WORK, exist_ok=True)
    note(f"tolerances: positions {POSITION_TOLERANCE_UM} um, model figures {TIMING_TOLERANCE_NS * 1000:.0f} ps + "
         f"{TIMING_TOLERANCE_SHARE * 100:.0f}%, constraint slacks {SLACK_TOLERANCE_NS * 1000:.0f} ps")
    periods = {level: re.match(r"\d+(\.\d+)?$", period) and float(period) for level, period in GRADES.items()}
    report(GRADES and all(level == DESIGN or level.startswith(DESIGN + "_") for level in GRADES) and all(periods.values()),
           "speed grades given with their core periods",
           ", ".join(f"{level} at {period or '?'} ns" for level, period in GRADES.items()) or "none in CHECK_GRADES")
    for path in [NETLIST_VIEW, DEF_FILE]:
        if not readable(path):
            return
    if readable(DEF_VIEW):
        report(filecmp.cmp(DEF_VIEW, DEF_FILE, shallow=False), "DEF view is the final layout's DEF",
               f"{DEF_VIEW} against {DEF_FILE}")
    try:
        _, ports, instances, header, body = netlist_ports(NETLIST_VIEW)
    except ValueError as error:
        report(False, f"read {NETLIST_VIEW}", str(error))
        return
    check_abstract(ports)
    database_text = check_netlists(ports, instances)

    # Resolved constraints, each functional one with its grade's core period
    for (level, mode), path in SDC_VIEWS.items():
        grade = level if mode == "func" else None
        if not readable(path, grade):
            continue
        with open(path) as handle:
            text = handle.read()
        outside = sorted(set(re.findall(r"at_mean_arrival|mean_clock_arrival|/opt/signoff|^\s*source\b", text, re.M)))
        report(not outside, f"{sdc_label(level, mode)} SDC stands alone",
               f"{len(text.splitlines())} lines" + (f", names {outside}" if outside else ""), grade)
        if grade:
            clocks = re.findall(r"^create_clock -name clk -period ([\d.]+) ", text, re.M)
            report(len(clocks) == 1 and periods[level] and abs(float(clocks[0]) - periods[level]) < 0.00005,
                   f"{level} func SDC has clk at {GRADES[level]} ns", f"periods {' '.join(clocks) or 'none'}", grade)

    # Timing sessions, two at a time, the longest first. The functional
    # constraints of each grade are timed at its period, and the nets and
    # their annotation are written with the first grade's netlist figures.
    tasks = {}
    if all(os.path.isfile(SPEF_VIEWS[corner]) for corner in CORNERS):
        corners = dict(CHECK_CORNERS=" ".join(CORNERS), CHECK_NETLIST=NETLIST_VIEW, CHECK_TOP=DESIGN)
        for corner in CORNERS:
            corners[f"CHECK_LIBS_{corner}"] = " ".join([KIT_LIBS[corner]] + MACRO_LIBS)
            corners[f"CHECK_SPEF_{corner}"] = SPEF_VIEWS[corner]
        for (level, mode), path in SDC_VIEWS.items():
            if os.path.isfile(path):
                period = dict(CORE_PERIOD=GRADES[level]) if mode == "func" else {}
                tasks[("resolved", level, mode)] = ("constraints", dict(corners, CHECK_SDC=path))
                tasks[("original", level, mode)] = ("constraints", dict(corners, CHECK_SDC=f"constraints/{mode}.sdc", **period))
    model_top = wrapper(header, body)
    nets_level = next(iter(GRADES), None)
    for level in GRADES:
        for corner in CORNERS:
            if not (readable(SPEF_VIEWS[corner]) and readable(LIB_VIEWS[(level, corner)], level)
                    and os.path.isfile(SDC_VIEWS[(level, "func")])):
                continue
            check_library(level, corner)
            nets = dict(CHECK_NETS_OUT=os.path.join(WORK, f"nets_{corner}.txt")) if level == nets_level else {}
            tasks[("flat", level, corner)] = ("figures", dict(
                CHECK_LIBS=" ".join([KIT_LIBS[corner]] + MACRO_LIBS), CHECK_NETLIST=NETLIST_VIEW, CHECK_TOP=DESIGN,
                CHECK_SPEF=SPEF_VIEWS[corner], CHECK_SDC=SDC_VIEWS[(level, "func")], CHECK_DERATES="all", **nets))
            tasks[("model", level, corner)] = ("figures", dict(
                CHECK_LIBS=LIB_VIEWS[(level, corner)], CHECK_NETLIST=model_top, CHECK_TOP=f"{DESIGN}_model_top",
                CHECK_SDC=SDC_VIEWS[(level, "func")], CHECK_DERATES="global"))
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=JOBS) as pool:
        futures = {pool.submit(sta, task, os.path.join(WORK, "_".join(key) + ".txt"), **settings): key
                   for key, (task, settings) in tasks.items()}
        for future in concurrent.futures.as_completed(futures):
            key = futures[future]
            kind, level, name = key
            grade = level if kind in ("flat", "model") or name == "func" else None
            lines, errors = future.result()
            if lines is None:
                report(False, f"timing session {' '.join(key)}", "; ".join(errors), grade)
                continue
            results[key] = lines
            note(f"timing session {' '.join(key)} done")
            if kind == "flat" and level == nets_level and database_text:
                with open(os.path.join(WORK, f"nets_{name}.txt")) as handle:
                    check_parasitics(name, handle.read().splitlines(), database_text)
            if kind in ("flat", "model") and ("flat", level, name) in results and ("model", level, name) in results:
                compare_timing(level, name, results[("flat", level, name)], results[("model", level, name)])
            if kind in ("resolved", "original") and ("resolved", level, name) in results and ("original", level, name) in results:
                compare_constraints(level, name, results[("resolved", level, name)], results[("original", level, name)])

    # Rules of each corner, from the total capacitance
    if len(capacitance) == len(CORNERS):
        totals = [capacitance[corner][0] for corner in ("fast", "typical", "slow")]
        units = {capacitance[corner][1] for corner in CORNERS}
        report(len(units) == 1 and totals[0] < totals[1] < totals[2],
               "SPEF capacitance rises from the fast to the typical to the slow corner",
               ", ".join(f"{corner} {capacitance[corner][0]:.2f}" for corner in ("fast", "typical", "slow"))
               + f" in {' '.join(sorted(str(unit) for unit in units))}")


if __name__ == "__main__":
    main()
    for level, (grade_passed, grade_failed) in grade_counts.items():
        print(f"check_views: {level} at clk {GRADES[level]} ns: {grade_passed} passed, {grade_failed} failed")
    print(f"check_views: {passed} passed, {failed} failed")
    sys.exit(1 if failed or not passed else 0)
