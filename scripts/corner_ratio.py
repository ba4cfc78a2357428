#!/usr/bin/env python3
# Delay ratios between Liberty corners

import argparse
import bisect
import re
import statistics
import sys
from pathlib import Path

OLD_MACRO = "sram_1rw1r_32_256_8_sky130"
OLD_MACRO_VIEWS = ["TT_1p8V_25C", "SS_1p8V_25C", "FF_1p8V_25C", "TT_1p7V_25C",
                   "TT_1p9V_25C", "TT_1p8V_0C", "TT_1p8V_100C"]
CELL_BASE = "tt_025C_1v80"
CELL_CORNERS = ["ss_100C_1v60", "tt_100C_1v80", "ff_n40C_1v95"]
DELAY_TYPES = {"combinational", "rising_edge", "falling_edge"}
IHP_BASE = "typ_1p20V_25C"
IHP_SLOW = "slow_1p08V_125C"
IHP_FAST = "fast_1p32V_m55C"
IHP_CELL_FAST = "fast_1p32V_m40C"
CHECK_TYPES = ("setup_rising", "hold_rising")


def tokens_of(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)


def parse(path):
    tokens = tokens_of(path)
    position = 0

    def group():
        nonlocal position
        node = {"type": tokens[position], "args": [], "attrs": {}, "groups": []}
        position += 2
        while tokens[position] != ")":
            if tokens[position] != ",":
                node["args"].append(tokens[position].strip('"'))
            position += 1
        position += 2
        while tokens[position] != "}":
            name = tokens[position]
            if tokens[position + 1] == ":":
                node["attrs"][name] = tokens[position + 2].strip('"')
                position += 3
            elif tokens[position + 1] == "(":
                end = position + 2
                depth = 1
                while depth:
                    depth += {"(": 1, ")": -1}.get(tokens[end], 0)
                    end += 1
                if tokens[end] == "{":
                    node["groups"].append(group())
                    continue
                node["attrs"].setdefault(name, [t.strip('"') for t in tokens[position + 2:end - 1] if t != ","])
                position = end
            else:
                position += 1
            if tokens[position] == ";":
                position += 1
        position += 1
        return node

    library = group()
    if library["type"] != "library":
        raise SystemExit(f"corner_ratio: {path} holds no library group")
    return library


def numbers(values):
    return [float(x) for value in values for x in value.replace(" ", "").split(",") if x]


def interpolate(xs, ys, x):
    if len(xs) == 1:
        return ys[0]
    x = min(max(x, xs[0]), xs[-1])
    i = max(1, min(len(xs) - 1, bisect.bisect_left(xs, x)))
    return ys[i - 1] + (ys[i] - ys[i - 1]) * (x - xs[i - 1]) / (xs[i] - xs[i - 1])


def lookup(table, template, slew, load):
    first = numbers(table["attrs"].get("index_1", template.get("index_1", [])))
    second = numbers(table["attrs"].get("index_2", template.get("index_2", [])))
    values = numbers(table["attrs"]["values"])
    loads_first = "capacitance" in template.get("variable_1", "")
    if not second:
        return interpolate(first, values, load if loads_first else slew)
    rows = [values[i * len(second):(i + 1) * len(second)] for i in range(len(first))]
    x, y = (load, slew) if loads_first else (slew, load)
    return interpolate(first, [interpolate(second, row, y) for row in rows], x)


def pins_of(group):
    for pin in (g for g in group["groups"] if g["type"] in ("pin", "bus")):
        yield pin
        yield from pins_of(pin)


def delays(library, slew, load):
    templates = {g["args"][0]: g["attrs"] for g in library["groups"] if g["type"] == "lu_table_template"}
    found = {}
    for cell in (g for g in library["groups"] if g["type"] == "cell"):
        for pin in pins_of(cell):
            for timing in (g for g in pin["groups"] if g["type"] == "timing"):
                if timing["attrs"].get("timing_type", "combinational") not in DELAY_TYPES:
                    continue
                for table in (g for g in timing["groups"] if g["type"] in ("cell_rise", "cell_fall")):
                    template = templates.get(table["args"][0], {}) if table["args"] else {}
                    key = (cell["args"][0], pin["args"][0], timing["attrs"].get("related_pin", ""), table["type"])
                    found.setdefault(key, lookup(table, template, slew, load))
    if not found:
        raise SystemExit("corner_ratio: no delay tables found")
    return found


def checks(library, slew):
    """Setup and hold times of every timing check, both slews at slew"""
    templates = {g["args"][0]: g["attrs"] for g in library["groups"] if g["type"] == "lu_table_template"}
    found = {}
    for cell in (g for g in library["groups"] if g["type"] == "cell"):
        for pin in pins_of(cell):
            for timing in (g for g in pin["groups"] if g["type"] == "timing"):
                kind = timing["attrs"].get("timing_type", "")
                if kind not in CHECK_TYPES:
                    continue
                for table in (g for g in timing["groups"] if g["type"] in ("rise_constraint", "fall_constraint")):
                    template = templates.get(table["args"][0], {}) if table["args"] else {}
                    key = (cell["args"][0], pin["args"][0], timing["attrs"].get("related_pin", ""), kind, table["type"])
                    found.setdefault(key, lookup(table, template, slew, slew))
    if not found:
        raise SystemExit("corner_ratio: no setup or hold tables found")
    return found


def spread(ratios, what):
    ratios = sorted(ratios)
    if len(ratios) < 10:
        raise SystemExit(f"corner_ratio: only {len(ratios)} {what} matched")
    return (f"{len(ratios)} {what}, median {statistics.median(ratios):.3f}, "
            f"10% {ratios[len(ratios) // 10]:.3f}, 90% {ratios[9 * len(ratios) // 10]:.3f}")


def check_ratios(base, other, kind):
    """Ratios of the check times of one kind that are over 20 ps in the base"""
    return [other[k] / base[k] for k in base if k[3] == kind and k in other and abs(base[k]) > 0.02]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sram-lib-dir", required=True)
    parser.add_argument("--cell-lib-dir", required=True)
    parser.add_argument("--ihp-dir", help="IHP SG13G2 libs.ref, whose SRAMs have slow views")
    parser.add_argument("--ihp-macros", nargs="*", default=[])
    parser.add_argument("--slew", type=float, default=0.1, help="input slew in ns")
    parser.add_argument("--load", type=float, default=0.005, help="load in pF")
    args = parser.parse_args()

    # Read the older macro's clock-to-output delay in each view
    print(f"corner_ratio: {OLD_MACRO} clock to dout at its smallest load")
    base = None
    for view in OLD_MACRO_VIEWS:
        library = parse(Path(args.sram_lib_dir) / f"{OLD_MACRO}_{view}.lib")
        reads = [v for k, v in delays(library, 0.0, 0.0).items() if k[1].startswith("dout")]
        if not reads:
            raise SystemExit(f"corner_ratio: no dout arc in the {view} view")
        delay = max(reads)
        base = base or delay
        print(f"corner_ratio: {view:13s} {delay:.3f} ns, {delay / base:.3f} of TT 1.8 V 25 C")

    # Compare every delay arc of the cells at one slew and load
    print(f"corner_ratio: standard cells at {args.slew} ns and {args.load * 1000:.0f} fF, against {CELL_BASE}")
    directory = Path(args.cell_lib_dir)
    prefix = "sky130_fd_sc_hd__"
    reference = delays(parse(directory / f"{prefix}{CELL_BASE}.lib"), args.slew, args.load)
    reference_checks = checks(parse(directory / f"{prefix}{CELL_BASE}.lib"), args.slew)
    for corner in CELL_CORNERS:
        library = parse(directory / f"{prefix}{corner}.lib")
        other = delays(library, args.slew, args.load)
        ratios = [other[k] / reference[k] for k in reference if k in other and reference[k] > 0.01]
        if len(ratios) < 100:
            raise SystemExit(f"corner_ratio: only {len(ratios)} arcs matched in {corner}")
        print(f"corner_ratio: {corner} delay {spread(ratios, 'arcs')}")
        other_checks = checks(library, args.slew)
        for kind in CHECK_TYPES:
            print(f"corner_ratio: {corner} {kind} {spread(check_ratios(reference_checks, other_checks, kind), 'checks')}")
    if not args.ihp_dir:
        return 0

    # Compare the IHP SRAMs' read, setup and hold with the IHP cells, from
    # typical to slow and to fast
    ihp = Path(args.ihp_dir)
    for corner in (IHP_SLOW, IHP_FAST):
        print(f"corner_ratio: IHP SG13G2 {corner} against {IHP_BASE}")
        for macro in args.ihp_macros:
            typical_lib = parse(ihp / "sg13g2_sram/lib" / f"{macro}_{IHP_BASE}.lib")
            other_lib = parse(ihp / "sg13g2_sram/lib" / f"{macro}_{corner}.lib")
            typical = delays(typical_lib, args.slew, args.load)
            other = delays(other_lib, args.slew, args.load)
            reads = [k for k in typical if "DOUT" in k[1] and k in other]
            if not reads:
                raise SystemExit(f"corner_ratio: no read data arc in {macro}")
            ratios = [other[k] / typical[k] for k in reads]
            print(f"corner_ratio: {macro} clock to read data {max(other[k] for k in reads):.3f} ns, "
                  f"{min(ratios):.3f} to {max(ratios):.3f} of typical")
            typical_checks = checks(typical_lib, args.slew)
            other_checks = checks(other_lib, args.slew)
            for kind in CHECK_TYPES:
                pairs = [(typical_checks[k], other_checks[k]) for k in typical_checks
                         if k[3] == kind and k in other_checks and "BIST" not in k[1]]
                if not pairs:
                    raise SystemExit(f"corner_ratio: no {kind} check in {macro}")
                positive = [b / a for a, b in pairs if a > 0.02]
                negative = [b / a for a, b in pairs if a < -0.02]
                line = f"corner_ratio: {macro} {kind} {len(pairs)} checks"
                for sign, ratios in (("positive", positive), ("negative", negative)):
                    if ratios:
                        line += f", {len(ratios)} {sign} {min(ratios):.3f} to {max(ratios):.3f}"
                print(line)
    typical = delays(parse(ihp / "sg13g2_stdcell/lib" / f"sg13g2_stdcell_{IHP_BASE}.lib"), args.slew, args.load)
    for corner in (IHP_SLOW, IHP_CELL_FAST):
        other = delays(parse(ihp / "sg13g2_stdcell/lib" / f"sg13g2_stdcell_{corner}.lib"), args.slew, args.load)
        ratios = [other[k] / typical[k] for k in typical if k in other and typical[k] > 0.01]
        print(f"corner_ratio: IHP cells {corner} delay {spread(ratios, 'arcs')}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
