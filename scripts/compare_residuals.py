#!/usr/bin/env python3
# Residual streams of two netlists, cycle for cycle

import argparse
import itertools
import os
import re
import sys

NETLISTS = ("sky130", "ihp")
FIELDS = ("cycle", "rst_n", "res_valid", "res_i", "res_q")
LINE = re.compile(r"^(\d+) ([01]) ([01]) ([0-9a-f]{3}) ([0-9a-f]{3})$")
REGREAD_LINE = re.compile(r"^\d+ [0-9a-f]{3} [01] [0-9a-f]{8}$")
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


def compare_reads(run_dir, name):
    """Return (reads, error): the register reads of both netlists, line for line."""
    streams = []
    for netlist in NETLISTS:
        path = os.path.join(run_dir, f"{netlist}.reg")
        if not os.path.isfile(path):
            return 0, f"{name}: {path} is missing"
        with open(path) as handle:
            lines = [line.strip() for line in handle]
        for number, line in enumerate(lines, start=1):
            if not REGREAD_LINE.match(line):
                return 0, f"{name}: {netlist} register read {number} unreadable: {line!r}"
        streams.append(lines)
    for number, (line_a, line_b) in enumerate(itertools.zip_longest(*streams), start=1):
        if line_a != line_b:
            return number - 1, (f"{name}: register read {number} differs\n"
                                f"  {NETLISTS[0]}: {line_a}\n  {NETLISTS[1]}: {line_b}")
    return len(streams[0]), None


def compare(run_dir, with_reads):
    """Return (cycles, residuals, reads, errors) for one run."""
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
    reads = 0
    if with_reads:
        reads, error = compare_reads(run_dir, name)
        if error:
            errors.append(error)
    return cycles, residuals, reads, errors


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
    parser = argparse.ArgumentParser()
    parser.add_argument("--reads", action="store_true",
                        help="also compare the register reads (NETLIST.reg), which must not all be empty")
    parser.add_argument("run_dirs", nargs="*")
    args = parser.parse_args()
    run_dirs = args.run_dirs
    if not run_dirs:
        say("FAIL, no runs given (usage: compare_residuals.py [--reads] RUN_DIR...)")
        return 1

    total_cycles = 0
    total_residuals = 0
    total_reads = 0
    failed = 0
    for run_dir in run_dirs:
        cycles, residuals, reads, errors = compare(run_dir, args.reads)
        total_cycles += cycles
        total_residuals += residuals
        total_reads += reads
        if errors:
            failed += 1
            for error in errors:
                say(f"FAIL {error}")
        else:
            read_text = f" and {reads} register reads" if args.reads else ""
            say(f"{os.path.basename(os.path.normpath(run_dir))}: {cycles} cycles, {residuals} residuals{read_text} equal")

    read_text = f" and {total_reads} register reads" if args.reads else ""
    if failed:
        say(f"FAIL, {failed} of {len(run_dirs)} runs failed; {total_cycles} cycles, "
            f"{total_residuals} residuals{read_text} equal before the failures")
        return 1
    if args.reads and total_reads == 0:
        say("FAIL, no run logged a register read")
        return 1
    runs = f"{len(run_dirs)} run" + ("s" if len(run_dirs) != 1 else "")
    say(f"PASS, {runs}, {total_cycles} cycles, {total_residuals} residuals{read_text} equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
