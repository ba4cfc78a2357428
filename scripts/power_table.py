#!/usr/bin/env python3
"""Power tables of a signed-off level"""
import argparse
import json
import os
import re
import sys
import tomllib
from collections import Counter, defaultdict

TOLERANCE_MW = 0.01
CLASSES = ["registers", "logic", "clock network", "macro clock pins",
           "macro switching", "macro leakage", "stated macro power"]
STANDARD = CLASSES[:3]
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def fail(message):
    print(f"FAIL {message}", file=sys.stderr)
    sys.exit(1)


def progress(message):
    print(message, file=sys.stderr, flush=True)


# Liberty

LIBERTY_TOKEN = re.compile(r"""
    (?P<space>\s+|/\*.*?\*/|\\\n)
  | (?P<group>[A-Za-z_]\w*)\s*\((?P<group_args>[^)]*)\)\s*\{
  | (?P<complex>[A-Za-z_]\w*)\s*\((?P<complex_args>[^)]*)\)\s*;
  | (?P<simple>[A-Za-z_]\w*)\s*:\s*(?P<value>"[^"]*"|[^;\n]*?)\s*;
  | (?P<close>\})
""", re.X | re.S)


class LibertyCell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.sequential = False
        self.clock_gate = False
        self.cell_internal = 0

    def pin(self, name):
        return self.pins.setdefault(name, {"direction": None, "clock": False, "energy": []})


def read_liberty(path, cells):
    text = open(path).read()
    stack = []
    cell = None
    pin_names = []
    position = 0
    count = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            fail(f"{path}:{line}: Liberty text not parsed: {text[position:position + 40]!r}")
        position = match.end()
        if match["space"]:
            continue
        if match["group"]:
            kind = match["group"]
            argument = match["group_args"].strip().strip('"')
            stack.append((kind, argument))
            if kind == "cell" and len(stack) == 2:
                cell = cells[argument] = LibertyCell(argument)
                count += 1
            elif cell and len(stack) == 3 and kind in ("pin", "bus"):
                pin_names = [argument]
            elif cell and len(stack) == 4 and kind == "pin" and stack[2][0] == "bus":
                bus = stack[2][1]
                width = re.fullmatch(re.escape(bus) + r"\[(\d+):(\d+)\]", argument)
                if width:
                    high, low = int(width[1]), int(width[2])
                    pin_names = [f"{bus}[{bit}]" for bit in range(low, high + 1)]
                else:
                    pin_names = [argument]
                for pin in pin_names:
                    cell.pin(pin).update({key: value for key, value in cell.pin(bus).items() if key != "energy"})
            elif cell and len(stack) == 3 and kind in ("ff", "latch", "statetable"):
                cell.sequential = True
            elif cell and len(stack) == 3 and kind == "internal_power":
                cell.cell_internal += 1
            continue
        if match["close"]:
            if not stack:
                fail(f"{path}: unbalanced brace")
            kind, _ = stack.pop()
            if kind == "cell" and len(stack) == 1:
                cell = None
            continue
        if cell is None:
            continue
        kinds = [kind for kind, _ in stack]
        if match["simple"]:
            name, value = match["simple"], match["value"].strip().strip('"')
            if len(stack) == 2 and name == "clock_gating_integrated_cell":
                cell.clock_gate = True
            elif kinds[2:] in (["pin"], ["bus"], ["bus", "pin"]) and name in ("direction", "clock"):
                for pin in pin_names:
                    if name == "direction":
                        cell.pin(pin)["direction"] = value
                    elif value == "true":
                        cell.pin(pin)["clock"] = True
            elif kinds[2:] == ["pin", "internal_power"] and name == "when":
                cell.pin(pin_names[0])["energy"].append({"when": value})
        elif match["complex"] == "values" and kinds[2:4] == ["pin", "internal_power"] and len(kinds) == 5:
            groups = cell.pin(pin_names[0])["energy"]
            if not groups or kinds[4] in groups[-1]:
                groups.append({})
            numbers = re.findall(r"[-+0-9.eE]+", match["complex_args"].replace("\\", ""))
            groups[-1][kinds[4]] = float(numbers[0]) if len(numbers) == 1 else None
    if stack:
        fail(f"{path}: unclosed group")
    progress(f"liberty {path}: {count} cells")


def when_cover(groups):
    """True if the groups' conditions are every product of one set of literals"""
    terms = []
    for group in groups:
        literals = [literal.strip() for literal in group.get("when", "").split("&") if literal.strip()]
        terms.append({literal.lstrip("!"): not literal.startswith("!") for literal in literals})
    names = set(terms[0]) if terms else set()
    if any(set(term) != names for term in terms):
        return False
    seen = {tuple(term[name] for name in sorted(names)) for term in terms}
    return len(seen) == len(terms) == 2 ** len(names)


# Netlist

VERILOG_TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:])", re.S)


def verilog_tokens(path):
    text = open(path).read()
    position = 0
    tokens = []
    while position < len(text):
        match = VERILOG_TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            fail(f"{path}:{line}: Verilog text not parsed: {text[position:position + 40]!r}")
        position = match.end()
        if match[1]:
            tokens.append(match[1])
    return tokens


class Netlist:
    def __init__(self, path):
        self.instances = {}
        self.ports = {}
        tokens = verilog_tokens(path)
        index = 0

        def take(expected=None):
            nonlocal index
            token = tokens[index]
            if expected and token != expected:
                fail(f"{path}: expected {expected!r}, found {token!r} at {' '.join(tokens[index - 5:index + 5])}")
            index += 1
            return token

        def name(token):
            return token[1:] if token.startswith("\\") else token

        def expression():
            if tokens[index] == "{":
                take("{")
                nets = []
                while tokens[index] != "}":
                    nets += expression()
                    if tokens[index] == ",":
                        take(",")
                take("}")
                return nets
            if tokens[index] == ")":
                return []
            base = name(take())
            if "'" in base:
                value = int(base.split("'")[1][1:].replace("_", ""), 2 if base.split("'")[1][0] in "bB" else 16)
                width = int(base.split("'")[0])
                return [f"constant {(value >> bit) & 1}" for bit in reversed(range(width))]
            if tokens[index] == "[":
                take("[")
                high = int(take())
                if tokens[index] == ":":
                    take(":")
                    low = int(take())
                    take("]")
                    step = -1 if high >= low else 1
                    return [f"{base}[{bit}]" for bit in range(high, low + step, step)]
                take("]")
                return [f"{base}[{high}]"]
            return [base]

        modules = 0
        while index < len(tokens):
            token = take()
            if token == "module":
                modules += 1
                take()
                take("(")
                while take() != ")":
                    pass
                take(";")
            elif token in ("input", "output", "inout", "wire"):
                width = None
                if tokens[index] == "[":
                    take("[")
                    high = int(take())
                    take(":")
                    low = int(take())
                    take("]")
                    width = (high, low)
                while True:
                    port = name(take())
                    if token != "wire":
                        bits = [port] if width is None else [f"{port}[{bit}]" for bit in range(min(width), max(width) + 1)]
                        for bit in bits:
                            self.ports[bit] = token
                    if take() == ";":
                        break
            elif token == "endmodule":
                pass
            elif token == "assign":
                fail(f"{path}: assign statements are not expected in a final netlist")
            else:
                instance = name(take())
                take("(")
                pins = {}
                while tokens[index] != ")":
                    take(".")
                    pin = take()
                    take("(")
                    pins[pin] = expression()
                    take(")")
                    if tokens[index] == ",":
                        take(",")
                take(")")
                take(";")
                if instance in self.instances:
                    fail(f"{path}: instance {instance} given twice")
                self.instances[instance] = (token, pins)
        if modules != 1:
            fail(f"{path}: {modules} modules, expected one flat module")
        progress(f"netlist {path}: {len(self.instances)} instances, {len(self.ports)} port bits")


def connect(netlist, liberty):
    """Driver and loads of every net, by the Liberty's pin directions"""
    drivers = {}
    loads = defaultdict(list)
    for port, direction in netlist.ports.items():
        if direction == "input":
            drivers[port] = ("port", port)
        else:
            loads[port].append(("port", port))
    for instance, (cell, pins) in netlist.instances.items():
        if cell not in liberty:
            if pins:
                fail(f"{instance}: cell {cell} has connections but no Liberty")
            continue
        for pin, nets in pins.items():
            names = [pin] if len(nets) == 1 and pin in liberty[cell].pins else [f"{pin}[{bit}]" for bit in reversed(range(len(nets)))]
            for bit, net in zip(names, nets):
                if bit not in liberty[cell].pins or liberty[cell].pins[bit]["direction"] is None:
                    fail(f"{instance}: pin {bit} of {cell} not in its Liberty")
                direction = liberty[cell].pins[bit]["direction"]
                if net.startswith("constant"):
                    continue
                if direction == "output":
                    if net in drivers:
                        fail(f"net {net} driven by {drivers[net]} and {instance}.{bit}")
                    drivers[net] = (instance, bit)
                elif direction == "input":
                    loads[net].append((instance, bit))
                else:
                    fail(f"{instance}.{bit}: direction {direction} not handled")
    return drivers, loads


# Activity of the sign-off's workload

def read_activity(path):
    activity = {}
    other = 0
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for line in open(path):
        match = pattern.match(line.rstrip("\n"))
        if not match:
            other += 1
            continue
        key = re.sub(r"\\(.)", r"\1", match[1])
        activity[key] = (float(match[2]), float(match[3]))
    if not activity:
        fail(f"{path}: no activity read")
    progress(f"activity {path}: {len(activity)} pins and ports, {other} other lines")
    return activity


def main():
    parser = argparse.ArgumentParser(description="Power tables of a signed-off level")
    parser.add_argument("--level", required=True)
    parser.add_argument("--instances", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--macro-liberty", action="append", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--source", default="", help="citation line under the title")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    for path in [arguments.instances, arguments.netlist, arguments.report, arguments.limits, arguments.liberty,
                 arguments.activity] + arguments.macro_liberty:
        if not os.path.isfile(path):
            fail(f"{path}: no such file")

    # Read the per-instance table
    rows = {}
    with open(arguments.instances) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != HEADER:
            fail(f"{arguments.instances}: header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{arguments.instances}:{number}: {len(fields)} fields")
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                fail(f"{arguments.instances}:{number}: not a number")
            if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-18:
                fail(f"{arguments.instances}:{number}: parts do not add up to total_w")
            if fields[0] in rows:
                fail(f"{arguments.instances}:{number}: {fields[0]} given twice")
            rows[fields[0]] = (fields[1], internal * 1e3, switching * 1e3, leakage * 1e3)
    table_sum = sum(sum(row[1:]) for row in rows.values())
    progress(f"instances {arguments.instances}: {len(rows)} rows, {table_sum:.6f} mW")

    # Read the reported total and the stated macro power
    figures = json.load(open(arguments.report))["figures"]
    reported = figures["power_mw"]
    stated_per_cell = tomllib.load(open(arguments.limits, "rb")).get("power", {}).get("macro_mw", {})
    if not stated_per_cell:
        fail(f"{arguments.limits}: no [power] macro_mw")
    macros = {instance: row[0] for instance, row in rows.items() if row[0] in stated_per_cell}
    stated = sum(stated_per_cell[cell] for cell in macros.values())
    progress(f"limits {arguments.limits}: {len(macros)} macros, {stated:.3f} mW stated")
    progress(f"reported {reported:.6f} mW, table plus stated {table_sum + stated:.6f} mW, "
             f"difference {reported - table_sum - stated:+.2e} mW")

    # Read the Liberty and the netlist
    liberty = {}
    read_liberty(arguments.liberty, liberty)
    standard_cells = set(liberty)
    for path in arguments.macro_liberty:
        read_liberty(path, liberty)
    for instance, (cell, *_) in rows.items():
        if cell in liberty and cell not in standard_cells and instance not in macros:
            fail(f"{instance}: macro {cell} has no stated power in {arguments.limits}")
    netlist = Netlist(arguments.netlist)
    if set(netlist.instances) != set(rows):
        only_table = sorted(set(rows) - set(netlist.instances))[:5]
        only_netlist = sorted(set(netlist.instances) - set(rows))[:5]
        fail(f"table and netlist differ: {only_table} only in the table, {only_netlist} only in the netlist")
    for instance, (cell, _) in netlist.instances.items():
        if rows[instance][0] != cell:
            fail(f"{instance}: {rows[instance][0]} in the table, {cell} in the netlist")
        if cell not in liberty and sum(rows[instance][1:]) != 0:
            fail(f"{instance}: {cell} has no Liberty but draws power")
    for cell in set(macros.values()):
        if cell not in liberty:
            fail(f"macro {cell} not in the macro Liberty")
    drivers, loads = connect(netlist, liberty)
    activity = read_activity(arguments.activity)

    # Check that the macros' internal power lies on their clock pins alone
    for cell in sorted(set(macros.values())):
        library = liberty[cell]
        for pin, data in library.pins.items():
            if data["energy"] and not data["clock"]:
                fail(f"{cell}: internal power on {pin}, not a clock pin")
        if library.cell_internal:
            fail(f"{cell}: internal power outside the pins")
        for pin, data in library.pins.items():
            if data["clock"]:
                energies = {group.get(edge) for group in data["energy"] for edge in ("rise_power", "fall_power")}
                data["per_pin"] = len(energies) == 1 and None not in energies and when_cover(data["energy"])
                progress(f"{cell} {pin}: {len(data['energy'])} internal power groups, "
                         f"{sorted(energies)} pJ an edge, split by pin {'possible' if data['per_pin'] else 'not possible'}")

    # Trace every clock pin back to its root
    def output_nets(instance):
        cell, pins = netlist.instances[instance]
        if cell not in liberty:
            return []
        return [net for pin, nets in pins.items() for bit, net in zip(reversed(range(len(nets))), nets)
                if liberty[cell].pins.get(pin if len(nets) == 1 else f"{pin}[{bit}]", {}).get("direction") == "output"]

    def single_stage(cell):
        library = liberty[cell]
        inputs = [pin for pin, data in library.pins.items() if data["direction"] == "input"]
        outputs = [pin for pin, data in library.pins.items() if data["direction"] == "output"]
        return len(inputs) == 1 and len(outputs) == 1 and not library.sequential, inputs[:1]

    trace_cache = {}

    def trace(net):
        """Root of a clock net, the clock gate nearest to it and the cells on the way"""
        if net in trace_cache:
            return trace_cache[net]
        path = []
        gate = None
        current = net
        while True:
            if current in trace_cache:
                root, upper_gate, upper_path = trace_cache[current]
                gate = gate or upper_gate
                path += upper_path
                break
            driver = drivers.get(current)
            if driver is None:
                fail(f"clock net {current} has no driver")
            instance, pin = driver
            if instance == "port":
                root = f"port {pin}"
                break
            cell = netlist.instances[instance][0]
            library = liberty[cell]
            path.append(instance)
            if library.clock_gate:
                gate = gate or instance
                clock_pins = [name for name, data in library.pins.items() if data["clock"] and data["direction"] == "input"]
                current = netlist.instances[instance][1][clock_pins[0]][0]
                continue
            is_stage, inputs = single_stage(cell)
            if is_stage:
                current = netlist.instances[instance][1][inputs[0]][0]
                continue
            if not [name for name, data in library.pins.items() if data["direction"] == "input"]:
                root = "constant"
                break
            fail(f"clock net {net} reaches {cell} {instance}, neither a buffer, an inverter nor a clock gate")
        trace_cache[net] = (root, gate, path)
        return trace_cache[net]

    clock_cells = set()
    sink_gate = {}
    sink_root = {}
    feeds = set()
    tied = []
    for instance, (cell, pins) in netlist.instances.items():
        if cell not in liberty:
            continue
        for pin, data in liberty[cell].pins.items():
            if not (data["clock"] and data["direction"] == "input") or pin not in pins:
                continue
            net = pins[pin][0]
            if net.startswith("constant"):
                tied.append(f"{instance}.{pin}")
                continue
            root, gate, path = trace(net)
            if root == "constant":
                tied.append(f"{instance}.{pin}")
                continue
            clock_cells.update(path)
            sink_gate[instance] = gate
            sink_root[instance] = root
            upper = path[:path.index(gate)] if gate else path
            if gate:
                feeds.update((member, "after") for member in upper)
            else:
                feeds.update((member, "gate" if liberty[cell].clock_gate else "sink") for member in upper)
    roots = Counter(sink_root.values())
    progress(f"clock pins: {sum(roots.values())} traced to {dict(roots)}, {len(tied)} tied to a constant")
    progress(f"clock network: {len(clock_cells)} cells")

    # Class of every cell
    classes = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    class_of = {}
    for instance, (cell, internal, switching, leakage) in rows.items():
        if instance in macros:
            continue
        if instance in clock_cells:
            name = "clock network"
        elif cell in liberty and liberty[cell].sequential and not liberty[cell].clock_gate:
            name = "registers"
        elif cell in liberty and liberty[cell].clock_gate:
            fail(f"{instance}: clock gate {cell} drives no clock pin")
        else:
            name = "logic"
        class_of[instance] = name
        entry = classes[name]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage

    # Split the macros' power by pin
    macro_rows = []
    for instance, cell in sorted(macros.items()):
        _, internal, switching, leakage = rows[instance]
        library = liberty[cell]
        pins = netlist.instances[instance][1]
        pin_power = {}
        for pin, data in sorted(library.pins.items()):
            if not data["clock"]:
                continue
            net = pins.get(pin, [None])[0]
            if net is None or net.startswith("constant") or trace(net)[0] == "constant":
                pin_power[pin] = (0.0, "tied")
                continue
            driver = "{}.{}".format(*drivers[net])
            if driver not in activity:
                fail(f"{instance}.{pin}: no activity for its driver {driver}")
            energy = data["energy"][0]["rise_power"]
            pin_power[pin] = (energy * 1e-12 * activity[driver][0] * 1e3 if data["per_pin"] else None, driver)
        by_pin = [power for power, _ in pin_power.values()]
        if None not in by_pin and abs(sum(by_pin) - internal) > 1e-3 * internal:
            fail(f"{instance}: clock pins give {sum(by_pin):.6f} mW, the table {internal:.6f} mW")
        macro_rows.append((instance, cell, pin_power, internal, switching, leakage, stated_per_cell[cell]))
        progress(f"{instance}: clock pins {internal:.4f} mW "
                 + ", ".join(f"{pin} {power:.4f}" if power is not None else f"{pin} ?" for pin, (power, _) in pin_power.items()))
    macro_internal = sum(row[3] for row in macro_rows)
    macro_switching = sum(row[4] for row in macro_rows)
    macro_leakage = sum(row[5] for row in macro_rows)
    for name, value in (("macro clock pins", macro_internal), ("macro switching", macro_switching),
                        ("macro leakage", macro_leakage), ("stated macro power", stated)):
        classes[name] = [len(macros), 0.0, 0.0, 0.0]
        classes[name][{"macro clock pins": 1, "macro switching": 2}.get(name, 3)] = value
    total = sum(sum(entry[1:]) for entry in classes.values())
    progress(f"classes: {', '.join(f'{name} {sum(classes[name][1:]):.3f}' for name in CLASSES)}, total {total:.4f} mW")
    if abs(total - reported) > TOLERANCE_MW:
        fail(f"classes add up to {total:.4f} mW, the report gives {reported:.4f} mW")
    if len(class_of) + len(macros) != len(rows):
        fail("a cell has no class")

    # Unit of every cell, by its name or else by the units of its loads
    def named_unit(instance):
        parts = instance.split(".")
        if len(parts) == 1:
            return None
        for number, part in enumerate(parts[:-1]):
            if part.startswith("u_"):
                return ".".join(parts[:number + 1])
        return parts[0]

    unit_sets = {}

    def units(instance):
        stack = [instance]
        entered = set()
        while stack:
            current = stack[-1]
            if current in unit_sets:
                stack.pop()
                continue
            name = named_unit(current)
            if name:
                unit_sets[current] = frozenset([name])
                stack.pop()
                continue
            if current.startswith("spare_"):
                unit_sets[current] = frozenset(["spare cells"])
                stack.pop()
                continue
            outputs = output_nets(current)
            if not outputs:
                unit_sets[current] = frozenset(["fill, tap and antenna cells"])
                stack.pop()
                continue
            targets = [load for net in outputs for load, _ in loads.get(net, [])]
            pending = [load for load in targets if load != "port" and load not in unit_sets]
            if pending and current not in entered:
                entered.add(current)
                stack.extend(pending)
                continue
            if pending:
                fail(f"{current}: a loop through unnamed cells")
            found = set()
            for net in outputs:
                for load, pin in loads.get(net, []):
                    found |= {"output ports"} if load == "port" else unit_sets[load]
            unit_sets[current] = frozenset(found) if found else frozenset(["unloaded"])
            stack.pop()
        return unit_sets[instance]

    unit_power = defaultdict(lambda: defaultdict(float))
    unit_cells = Counter()
    for instance, (cell, internal, switching, leakage) in rows.items():
        found = units(instance)
        unit = next(iter(found)) if len(found) == 1 else "shared by units"
        name = class_of.get(instance, "macros")
        unit_power[unit][name] += internal + switching + leakage
        unit_cells[unit] += 1
    for instance, cell in macros.items():
        unit_power[next(iter(units(instance)))]["stated macro power"] += stated_per_cell[cell]
    special = ["shared by units", "output ports", "unloaded", "spare cells", "fill, tap and antenna cells"]
    unit_order = sorted((unit for unit in unit_power if unit not in special),
                        key=lambda unit: -sum(unit_power[unit].values())) + [unit for unit in special if unit in unit_power]
    unit_total = sum(sum(power.values()) for power in unit_power.values())
    if abs(unit_total - total) > 1e-6:
        fail(f"units add up to {unit_total:.6f} mW, the classes to {total:.6f} mW")
    progress(f"units: {len(unit_order)} rows, {unit_total:.4f} mW")

    # Registers behind a clock gate and on the tree, per unit
    gating = defaultdict(lambda: {"gated": [0, 0.0], "ungated": [0, 0.0], "quiet": [0, 0.0]})
    for instance, name in class_of.items():
        if name != "registers" or instance not in sink_gate:
            continue
        cell = rows[instance][0]
        power = sum(rows[instance][1:])
        found = units(instance)
        unit = next(iter(found)) if len(found) == 1 else "shared by units"
        key = "gated" if sink_gate[instance] else "ungated"
        gating[unit][key][0] += 1
        gating[unit][key][1] += power
        output = next((pin for pin, data in liberty[cell].pins.items() if data["direction"] == "output"), None)
        clock_pin = next(pin for pin, data in liberty[cell].pins.items() if data["clock"])
        clock_density = activity.get(f"{instance}.{clock_pin}", (0.0, 0.0))[0]
        output_density = activity.get(f"{instance}.{output}", (None, None))[0]
        if output_density is None:
            fail(f"{instance}.{output}: no activity")
        if key == "ungated" and clock_density and output_density < 0.01 * clock_density / 2:
            gating[unit]["quiet"][0] += 1
            gating[unit]["quiet"][1] += power
    gate_count = Counter(named_unit(gate) for gate in set(sink_gate.values()) if gate)
    if None in gate_count:
        fail("a clock gate without a unit in its name")

    # Clock network above and below the clock gates
    parts = ["tree to registers and macros alone", "tree to clock gates alone", "tree to both",
             "clock gates", "tree after a clock gate"]
    split = defaultdict(lambda: [0, 0.0])
    for instance in clock_cells:
        if liberty[rows[instance][0]].clock_gate:
            key = "clock gates"
        elif (instance, "after") in feeds:
            key = "tree after a clock gate"
        else:
            to_sinks = (instance, "sink") in feeds
            to_gates = (instance, "gate") in feeds
            if not (to_sinks or to_gates):
                fail(f"{instance}: clock cell feeds neither a clock pin nor a clock gate")
            key = parts[2] if to_sinks and to_gates else parts[0] if to_sinks else parts[1]
        split[key][0] += 1
        split[key][1] += sum(rows[instance][1:])
    # Leaves of the ungated tree, by the net that the tree builder grew them from
    leaves = defaultdict(lambda: [0, 0, 0.0, 0.0])
    for instance in clock_cells:
        if (instance, "after") in feeds or liberty[rows[instance][0]].clock_gate:
            continue
        registers = 0
        for net in output_nets(instance):
            for load, pin in loads.get(net, []):
                if load != "port" and class_of.get(load) == "registers" and liberty[rows[load][0]].pins[pin]["clock"]:
                    registers += 1
        if registers:
            match = re.match(r"clkbuf_leaf_\d+_(.+)$", instance)
            entry = leaves[match[1] if match else "other cells"]
            entry[0] += 1
            entry[1] += registers
            entry[2] += rows[instance][1]
            entry[3] += rows[instance][2] + rows[instance][3]

    openings = []
    for gate in {gate for gate in sink_gate.values() if gate}:
        clock_pin = next(pin for pin, data in liberty[rows[gate][0]].pins.items() if data["clock"])
        output = next(pin for pin, data in liberty[rows[gate][0]].pins.items() if data["direction"] == "output")
        if f"{gate}.{clock_pin}" not in activity or f"{gate}.{output}" not in activity:
            fail(f"{gate}: no activity on its pins")
        if activity[f"{gate}.{clock_pin}"][0]:
            openings.append(activity[f"{gate}.{output}"][0] / activity[f"{gate}.{clock_pin}"][0])

    # Write the tables
    out = []
    title = f"Power of {arguments.level}"
    out += [f".. Generated by scripts/power_table.py from the sign-off's per-instance power table; do not edit.", "",
            title, "=" * len(title), ""]
    if arguments.source:
        out += [arguments.source, ""]
    out += [f"The classes add up to {total:.3f} mW against the reported {reported:.3f} mW. The per-instance "
            f"table sums to {table_sum:.3f} mW, and the limits add {stated:.2f} mW of stated macro power to it.", ""]

    def list_table(caption, header, body):
        out.append(f".. list-table:: {caption}")
        out.append("   :header-rows: 1")
        out.append("")
        for row in [header] + body:
            for number, value in enumerate(row):
                out.append(f"   {'* -' if number == 0 else '  -'} {value}".rstrip())
        out.append("")

    body = []
    for name in CLASSES:
        count, internal, switching, leakage = classes[name]
        body.append([name, f"{count:,}", f"{internal:.3f}", f"{switching:.3f}", f"{leakage:.4f}",
                     f"{internal + switching + leakage:.3f}", f"{100 * (internal + switching + leakage) / total:.1f}%"])
    standard = [sum(classes[name][part] for name in STANDARD) for part in range(4)]
    body.append(["standard cells", f"{standard[0]:,}", f"{standard[1]:.3f}", f"{standard[2]:.3f}",
                 f"{standard[3]:.4f}", f"{sum(standard[1:]):.3f}", f"{100 * sum(standard[1:]) / total:.1f}%"])
    body.append(["total", f"{len(rows):,}", "", "", "", f"{total:.3f}", "100.0%"])
    list_table("Power by class, mW", ["Class", "Cells", "Internal", "Switching", "Leakage", "Total", "Share"], body)
    out += [f"The report's own groups are sequential {figures['sequential_power_mw']:.3f}, combinational "
            f"{figures['combinational_power_mw']:.3f}, clock {figures['clock_power_mw']:.3f} and macro "
            f"{figures['macro_power_mw']:.3f} mW.", ""]

    columns = ["registers", "logic", "clock network", "macros", "stated macro power"]
    body = []
    for unit in unit_order:
        power = unit_power[unit]
        body.append([f"``{unit}``" if unit not in special else unit, f"{unit_cells[unit]:,}"]
                    + [f"{power[name]:.3f}" if power[name] else "" for name in columns]
                    + [f"{sum(power.values()):.3f}"])
    body.append(["total", f"{len(rows):,}"] + [f"{sum(unit_power[unit][name] for unit in unit_order):.3f}" for name in columns]
                + [f"{unit_total:.3f}"])
    list_table("Power by unit and class, mW",
               ["Unit", "Cells", "Registers", "Logic", "Clock network", "Macros (Liberty)", "Stated", "Total"], body)

    body = []
    for instance, cell, pin_power, internal, switching, leakage, stated_mw in macro_rows:
        pins = "; ".join(f"``{pin}`` {'tied' if driver == 'tied' else f'{power:.4f}' if power is not None else 'not split'}"
                         for pin, (power, driver) in pin_power.items())
        body.append([f"``{instance}``", cell.replace("sky130_sram_", ""), pins, f"{internal:.4f}",
                     f"{switching * 1e3:.2f}", f"{leakage * 1e3:.2f}", f"{stated_mw:.2f}",
                     f"{internal + switching + leakage + stated_mw:.3f}"])
    body.append(["total", "", "", f"{macro_internal:.4f}", f"{macro_switching * 1e3:.2f}", f"{macro_leakage * 1e3:.2f}",
                 f"{stated:.2f}", f"{macro_internal + macro_switching + macro_leakage + stated:.3f}"])
    for cell in sorted(set(macros.values())):
        energies = sorted({group["rise_power"] for data in liberty[cell].pins.values() if data["clock"] for group in data["energy"]})
        out += [f"The Liberty of ``{cell}`` puts all its internal power on its clock pins, "
                f"{', '.join(f'{energy:g}' for energy in energies)} pJ at each edge in every state of its "
                f"conditions, so a pin draws that energy times its toggle rate.", ""]
    list_table("Power per macro", ["Instance", "Cell", "Each clock pin, mW", "Clock pins, mW", "Switching, uW",
                                   "Leakage, uW", "Stated, mW", "Total, mW"], body)

    body = []
    for unit in sorted(gating, key=lambda unit: -(gating[unit]["gated"][1] + gating[unit]["ungated"][1])):
        entry = gating[unit]
        body.append([f"``{unit}``" if unit not in special else unit, f"{gate_count.get(unit, 0)}", f"{entry['gated'][0]:,}", f"{entry['gated'][1]:.3f}",
                     f"{entry['ungated'][0]:,}", f"{entry['ungated'][1]:.3f}", f"{entry['quiet'][0]:,}", f"{entry['quiet'][1]:.3f}"])
    sums = [sum(gating[unit][key][part] for unit in gating) for key in ("gated", "ungated", "quiet") for part in (0, 1)]
    body.append(["total", f"{sum(gate_count.values())}", f"{sums[0]:,}", f"{sums[1]:.3f}", f"{sums[2]:,}", f"{sums[3]:.3f}",
                 f"{sums[4]:,}", f"{sums[5]:.3f}"])
    list_table("Registers behind a clock gate and on the tree, per unit (power in mW)",
               ["Unit", "Clock gates", "Gated registers", "Power", "Registers on the tree", "Power",
                "On the tree, output changing on under 1% of clocks", "Power"], body)

    body = [[key, f"{split[key][0]:,}", f"{split[key][1]:.3f}"] for key in parts]
    body.append(["total", f"{sum(entry[0] for entry in split.values()):,}", f"{sum(entry[1] for entry in split.values()):.3f}"])
    list_table("Clock network by place in the tree, mW", ["Part", "Cells", "Power"], body)
    out += [f"The {len(openings)} clock gates pass {100 * sum(openings) / len(openings):.1f}% of the clock edges on "
            f"average ({100 * min(openings):.2f} to {100 * max(openings):.1f}%), by the toggles of their "
            f"outputs against their clock pins in the workload.", ""]
    body = [[f"``{net}``" if net != "other cells" else net, f"{entry[0]:,}", f"{entry[1]:,}", f"{entry[1] / entry[0]:.1f}",
             f"{entry[2]:.3f}", f"{entry[3]:.3f}", f"{entry[2] + entry[3]:.3f}"]
            for net, entry in sorted(leaves.items(), key=lambda item: -item[1][1])]
    list_table("Leaves driving registers on the tree, by source net (power in mW)",
               ["Source net", "Leaves", "Registers", "A leaf", "Internal", "Switching and leakage", "Total"], body)
    if tied:
        out += [f"Clock pins tied to a constant: {len(tied)} ({', '.join(f'``{pin}``' for pin in sorted(tied))}).", ""]

    with open(arguments.output, "w") as handle:
        handle.write("\n".join(out))
    comparison = {"registers": figures.get("sequential_power_mw"), "logic": figures.get("combinational_power_mw"),
                  "clock network": figures.get("clock_power_mw")}
    for name, value in comparison.items():
        progress(f"{name}: {sum(classes[name][1:]):.3f} mW here, sign-off group {value:.3f} mW")
    progress(f"wrote {arguments.output}")
    print("PASS power tables", file=sys.stderr)


if __name__ == "__main__":
    main()
