#!/usr/bin/env python3
"""Reach, pitch and count of the spare-cell field, from the slow corner's
Liberty and the flow's wire values

A late change that puts one spare gate into a register's path adds the
wire from the spare to the register, which the same gate standing beside
the register would not have; the gate's own delay is the change's,
wherever the gate stands. The release holds every functional path at the
setup floor or more at the slow corner, so a path at the floor still meets
setup after the change if the spare adds no more than the floor. The reach
of a spare type is the distance (Manhattan) at which that added delay
reaches the floor, with a wire of that length from a gate of the type into
a flop's data pin. The wire from the path's driver into the spare is not
counted, and only the allowance below stands for it. The field's reach is the least reach of
its output types, less the legalisation and routing detour allowance.

A change takes more cells of one type than a group holds, so it needs
several groups within the reach. At the edge of the logic only half of the
Manhattan disc of radius r (area r squared) lies in the core, and a square
lattice at pitch p puts r squared over p squared groups there, so k groups
need p at most r over the square root of k. The count is the free core over
p squared.

Prints every type's figures and, with --check, fails where a setting of
the flow asks for more than the derivation gives.
"""

import argparse
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from corner_ratio import lookup, parse, pins_of  # noqa: E402

PREFIX = "sky130_fd_sc_hd__"
# Input pin that each gate's detour is timed through (the slowest is taken
# over all of its inputs)
SINK_CELL = "sdfrtp_1"
SINK_PIN = "D"


def cell_groups(library):
    return {g["args"][0]: g for g in library["groups"] if g["type"] == "cell"}


def templates_of(library):
    return {g["args"][0]: g["attrs"] for g in library["groups"] if g["type"] == "lu_table_template"}


def pin_cap(cells, cell, pin):
    for group in pins_of(cells[PREFIX + cell]):
        if group["args"][0] == pin:
            return float(group["attrs"]["capacitance"])
    raise SystemExit(f"spare_field: {cell} has no pin {pin}")


def arcs(cells, templates, cell, slew, load):
    """Worst delay and worst output transition of a cell over its input
    pins and both edges, at an input slew and a load"""
    worst_delay = 0.0
    worst_slew = 0.0
    inputs = {}
    found = False
    for pin in pins_of(cells[PREFIX + cell]):
        if pin["attrs"].get("direction") == "input" and "capacitance" in pin["attrs"]:
            inputs[pin["args"][0]] = float(pin["attrs"]["capacitance"])
        for timing in (g for g in pin["groups"] if g["type"] == "timing"):
            if timing["attrs"].get("timing_type", "combinational") != "combinational":
                continue
            for table in timing["groups"]:
                template = templates.get(table["args"][0], {}) if table["args"] else {}
                if table["type"] in ("cell_rise", "cell_fall"):
                    worst_delay = max(worst_delay, lookup(table, template, slew, load))
                    found = True
                elif table["type"] in ("rise_transition", "fall_transition"):
                    worst_slew = max(worst_slew, lookup(table, template, slew, load))
    if not found:
        raise SystemExit(f"spare_field: {cell} has no combinational arc")
    return worst_delay, worst_slew, max(inputs.values())


def detour(cells, templates, cell, length, r_um, c_um, slew_in):
    """Delay that a spare of a type adds at a distance, in ns, over the
    same gate beside the register, and the transition at the register"""
    sink = pin_cap(cells, SINK_CELL, SINK_PIN)
    wire_c = c_um * length
    wire_r = r_um * length
    near_delay, _, _ = arcs(cells, templates, cell, slew_in, sink)
    spare_delay, spare_slew, _ = arcs(cells, templates, cell, slew_in, wire_c + sink)
    wire_delay = wire_r * (wire_c / 2 + sink) * 1e-3
    return spare_delay - near_delay + wire_delay, spare_slew


def reach(cells, templates, cell, floor, r_um, c_um, slew_in):
    """Largest distance, in um, whose detour stays within the floor"""
    low, high = 0.0, 5000.0
    if detour(cells, templates, cell, low, r_um, c_um, slew_in)[0] > floor:
        return 0.0
    for _ in range(40):
        middle = (low + high) / 2
        if detour(cells, templates, cell, middle, r_um, c_um, slew_in)[0] <= floor:
            low = middle
        else:
            high = middle
    return low


def signal_rc(path):
    """Resistance (kohm/um) and capacitance (pF/um) of the signal layer"""
    text = Path(path).read_text()
    layer = re.search(r"^set_wire_rc -signal -layer (\S+)", text, re.M)
    if not layer:
        raise SystemExit(f"spare_field: FAIL, no set_wire_rc -signal line in {path}")
    values = re.search(rf"^set_layer_rc -layer {layer.group(1)} -capacitance (\S+) -resistance (\S+)", text, re.M)
    if not values:
        raise SystemExit(f"spare_field: FAIL, no set_layer_rc line for {layer.group(1)} in {path}")
    return float(values.group(2)), float(values.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", required=True, help="slow-corner Liberty of the cells")
    parser.add_argument("--types", nargs="+", required=True, help="gate types of a group, e.g. nand2_2")
    parser.add_argument("--floor", type=float, required=True, help="setup floor at the slow corner, ns")
    parser.add_argument("--wire-rc", required=True,
                        help="the flow's wire values (set_layer_rc and set_wire_rc -signal lines)")
    parser.add_argument("--slew", type=float, default=0.2, help="input slew of the path's driver, ns")
    parser.add_argument("--allowance", type=float, required=True,
                        help="share of the reach kept for legalisation and routing detours")
    parser.add_argument("--needed-groups", type=int, required=True,
                        help="groups that a change must find within the reach")
    parser.add_argument("--area", type=float, required=True, help="core area that the field covers, um2")
    parser.add_argument("--group-cells", type=int, required=True, help="cells in one group")
    parser.add_argument("--placed-cells", type=int, required=True, help="placed functional cells to compare with")
    parser.add_argument("--check-pitch", type=float, help="fail if this pitch exceeds the derived one")
    parser.add_argument("--check-reach", type=float, help="fail if this reach exceeds the derived one")
    args = parser.parse_args()

    args.r_per_um, args.c_per_um = signal_rc(args.wire_rc)
    library = parse(args.lib)
    cells = cell_groups(library)
    templates = templates_of(library)
    for cell in args.types:
        if PREFIX + cell not in cells:
            raise SystemExit(f"spare_field: FAIL, {cell} is not in {args.lib}")

    print(f"spare_field: detour of one spare at the slow corner, floor {args.floor:.3f} ns, "
          f"wire {args.r_per_um * 1e3:.3f} ohm/um and {args.c_per_um * 1e3:.4f} fF/um")
    print(f"{'type':12s} {'reach um':>9s} {'delay at 100 um':>16s} {'delay at 300 um':>16s} {'slew at reach':>14s}")
    least = None
    for cell in args.types:
        distance = reach(cells, templates, cell, args.floor, args.r_per_um, args.c_per_um, args.slew)
        at_100 = detour(cells, templates, cell, 100.0, args.r_per_um, args.c_per_um, args.slew)[0]
        at_300 = detour(cells, templates, cell, 300.0, args.r_per_um, args.c_per_um, args.slew)[0]
        slew = detour(cells, templates, cell, distance, args.r_per_um, args.c_per_um, args.slew)[1]
        print(f"{cell:12s} {distance:9.0f} {at_100:13.3f} ns {at_300:13.3f} ns {slew:11.3f} ns")
        if least is None or distance < least[1]:
            least = (cell, distance)
    if least[1] <= 0.0:
        print(f"spare_field: FAIL, {least[0]} misses the floor even beside the register")
        return 1
    derived_reach = least[1] * (1.0 - args.allowance)
    pitch = derived_reach / math.sqrt(args.needed_groups)
    groups = math.ceil(args.area / pitch ** 2)
    cells_total = groups * args.group_cells
    print(f"spare_field: least reach {least[1]:.0f} um ({least[0]}), {args.allowance * 100:.0f}% kept for "
          f"detours: reach {derived_reach:.0f} um")
    print(f"spare_field: {args.needed_groups} groups within the reach at the edge of the logic need a pitch "
          f"of at most {pitch:.0f} um")
    print(f"spare_field: pitch {pitch:.0f} um over {args.area:.0f} um2 gives at least {groups} groups of "
          f"{args.group_cells} cells, {cells_total} cells, "
          f"{100.0 * cells_total / args.placed_cells:.1f}% of {args.placed_cells} placed cells")
    status = 0
    if args.check_reach is not None:
        verdict = "PASS" if args.check_reach <= derived_reach + 1e-6 else "FAIL"
        print(f"spare_field: {verdict}, the flow's reach {args.check_reach:.0f} um against {derived_reach:.0f} um derived")
        status |= verdict == "FAIL"
    if args.check_pitch is not None:
        verdict = "PASS" if args.check_pitch <= pitch + 1e-6 else "FAIL"
        print(f"spare_field: {verdict}, the flow's pitch {args.check_pitch:.0f} um against {pitch:.0f} um derived")
        status |= verdict == "FAIL"
    return status


if __name__ == "__main__":
    sys.exit(main())
