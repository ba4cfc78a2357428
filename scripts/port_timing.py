#!/usr/bin/env python3
"""Port timing of the block's timing models, by interface, against a base"""
import argparse
import os
import sys

GROUPS = (
    ("received samples", ("rx_",)),
    ("transmitted samples", ("tx_",)),
    ("residual", ("res_",)),
    ("pilot link", ("pil_",)),
    ("AHB-Lite and hresetn", ("h",)),
    ("test and scan", ("test_mode", "scan_")),
    ("rst_n", ("rst_n",)),
)

# Figure, corner, file kind, and whether the worst is the largest
FIGURES = (
    ("input setup", "slow", "setup", True),
    ("input hold", "fast", "hold", True),
    ("clock to output, late", "slow", "output_max", True),
    ("clock to output, early", "fast", "output_min", False),
)


def fail(message):
    print(f"port_timing: FAIL {message}")
    sys.exit(1)


def group_of(port):
    base = port.split("[")[0]
    for name, prefixes in GROUPS:
        if any(base.startswith(prefix) for prefix in prefixes):
            return name
    fail(f"port {port} is in no interface")


# Lines 'KIND CLOCK PORT EDGE VALUE' of the view check's model figures of
# one grade
def read_figures(folder, level):
    figures = {}
    for corner in ("slow", "fast"):
        path = os.path.join(folder, f"model_{level}_{corner}.txt" if level else f"model_{corner}.txt")
        if not os.path.isfile(path):
            fail(f"no file {path}")
        count = 0
        with open(path) as lines:
            for number, line in enumerate(lines, 1):
                fields = line.split()
                if not fields:
                    continue
                if len(fields) != 5 or fields[0] not in ("setup", "hold", "output_max", "output_min"):
                    fail(f"unparsed line {number} of {path}: {line.strip()}")
                kind, clock, port, edge, value = fields
                key = (corner, kind, port)
                figures[key] = max(figures.get(key, float("-inf")), float(value)) if kind != "output_min" \
                    else min(figures.get(key, float("inf")), float(value))
                count += 1
        if not count:
            fail(f"{path} holds no figure")
    return figures


def worst(figures, corner, kind, largest, group):
    values = [(value, port) for (c, k, port), value in figures.items()
              if c == corner and k == kind and group_of(port) == group]
    if not values:
        return None
    return max(values) if largest else min(values)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("figures", help="folder of the view check's model_LEVEL_slow.txt and model_LEVEL_fast.txt")
    parser.add_argument("level", help="speed grade, such as echo_canceller or echo_canceller_bw10")
    parser.add_argument("--base", help="the same folder of the build compared with")
    parser.add_argument("--base-level", help="grade of the base, if not the same; give '' for a folder "
                        "whose files are model_slow.txt and model_fast.txt, from before the grades")
    parser.add_argument("--changed", type=float, default=0.010, help="ns; list ports that moved more")
    args = parser.parse_args()
    figures = read_figures(args.figures, args.level)
    base_level = args.level if args.base_level is None else args.base_level
    base = read_figures(args.base, base_level) if args.base else None
    print(f"port_timing: {args.level} models in {args.figures}" + (f", against {base_level or 'the single grade'} in {args.base}" if base else ""))

    print("interface | figure | corner | worst (ns) | port" + (" | base (ns) | change (ns)" if base else ""))
    for group, _ in GROUPS:
        for figure, corner, kind, largest in FIGURES:
            found = worst(figures, corner, kind, largest, group)
            if found is None:
                continue
            value, port = found
            line = f"{group} | {figure} | {corner} | {value:.3f} | {port}"
            if base:
                before = worst(base, corner, kind, largest, group)
                if before is None:
                    fail(f"the base has no {figure} for {group}")
                line += f" | {before[0]:.3f} | {value - before[0]:+.3f}"
            print(line)

    if base:
        if set(base) != set(figures):
            fail(f"the base times {len(base)} port figures and this build {len(figures)}")
        moved = sorted(((abs(figures[key] - base[key]), key) for key in figures
                        if abs(figures[key] - base[key]) > args.changed), reverse=True)
        print(f"port_timing: {len(moved)} port figures moved by more than {args.changed * 1000:.0f} ps")
        for change, (corner, kind, port) in moved:
            print(f"port_timing: {kind} {port} at {corner}: {base[(corner, kind, port)]:.3f} to "
                  f"{figures[(corner, kind, port)]:.3f} ns")


if __name__ == "__main__":
    main()
