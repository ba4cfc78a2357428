#!/usr/bin/env python3
# Residual streams of two netlists, cycle for cycle

import itertools
import os
import re
import sys

NETLISTS = ("sky130", "ihp")
FIELDS = ("cycle", "rst_n", "res_valid", "res_i", "res_q")
LINE = re.compile(r"^(\d+) ([01]) ([01]) ([0-9a-f]{3}) ([0-9a-f]{3})$")
MIN_CYCLES = 1000
MIN_RESIDUALS = 100


def say(message):
    print(f"compare_residuals: {message}", flush=True)


def status(run_dir, netlist):
    path = os.path.join(run_dir, f"{netlist}.status")
    if not os.path.isfile(path):
        return f"no status file {path}"
    with open(path) as handle:
        text = handle.readline().strip()
    if text == "pass":
        return None
    return text.removeprefix("fail: ") or f"empty status file {path}"


def parse(netlist, number, line, expected_cycle):
    match = LINE.match(line)
    if not match:
        return None, f"{netlist} line {number} unreadable or unknown: {line!r}"
    if int(match.group(1)) != expected_cycle:
        return None, f"{netlist} line {number} has cycle {match.group(1)}, {expected_cycle} expected"
    return match.groups(), None


def compare(run_dir):
    """Return (cycles, residuals, errors) for one run."""
    name = os.path.basename(os.path.normpath(run_dir))

    # Each simulation must have passed its own checks
    errors = []
    for netlist in NETLISTS:
        problem = status(run_dir, netlist)
        if problem:
            errors.append(f"{name}: the {netlist} simulation failed its own checks ({problem})")
    cycles, residuals, error = compare_streams(run_dir, name)
    if error:
        errors.append(error)
    return cycles, residuals, errors


def compare_streams(run_dir, name):
    paths = [os.path.join(run_dir, f"{netlist}.res") for netlist in NETLISTS]
    for path in paths:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            return 0, 0, f"{name}: {path} is missing or empty"

    # Walk both streams together and stop at the first difference
    cycles = 0
    residuals = 0
    with open(paths[0]) as first, open(paths[1]) as second:
        for number, (line_a, line_b) in enumerate(itertools.zip_longest(first, second), start=1):
            if line_a is None or line_b is None:
                short = NETLISTS[0] if line_a is None else NETLISTS[1]
                return cycles, residuals, f"{name}: {short} stream ends after {cycles} cycles, the other goes on"
            fields_a, error = parse(NETLISTS[0], number, line_a.strip(), cycles)
            if error:
                return cycles, residuals, f"{name}: {error}"
            fields_b, error = parse(NETLISTS[1], number, line_b.strip(), cycles)
            if error:
                return cycles, residuals, f"{name}: {error}"
            if fields_a != fields_b:
                different = [f"{field} {a} against {b}"
                             for field, a, b in zip(FIELDS, fields_a, fields_b) if a != b]
                return cycles, residuals, (f"{name}: first difference at cycle {cycles} ({', '.join(different)})\n"
                                           f"  {NETLISTS[0]}: {line_a.strip()}\n  {NETLISTS[1]}: {line_b.strip()}")
            cycles += 1
            if fields_a[2] == "1":
                residuals += 1

    if cycles < MIN_CYCLES or residuals < MIN_RESIDUALS:
        return cycles, residuals, (f"{name}: only {cycles} cycles and {residuals} residuals, "
                                   f"at least {MIN_CYCLES} and {MIN_RESIDUALS} needed")
    return cycles, residuals, None


def main():
    run_dirs = sys.argv[1:]
    if not run_dirs:
        say("FAIL, no runs given (usage: compare_residuals.py RUN_DIR...)")
        return 1

    total_cycles = 0
    total_residuals = 0
    failed = 0
    for run_dir in run_dirs:
        cycles, residuals, errors = compare(run_dir)
        total_cycles += cycles
        total_residuals += residuals
        if errors:
            failed += 1
            for error in errors:
                say(f"FAIL {error}")
        else:
            say(f"{os.path.basename(os.path.normpath(run_dir))}: {cycles} cycles and {residuals} residuals equal")

    if failed:
        say(f"FAIL, {failed} of {len(run_dirs)} runs failed; {total_cycles} cycles and "
            f"{total_residuals} residuals equal before the failures")
        return 1
    runs = f"{len(run_dirs)} run" + ("s" if len(run_dirs) != 1 else "")
    say(f"PASS, {runs}, {total_cycles} cycles and {total_residuals} residuals equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
