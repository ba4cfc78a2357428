#!/usr/bin/env python3
# Pilot counts and residual streams of one bench run in several views

import argparse
import itertools
import os
import re
import sys

SUMMARY = re.compile(r"\] (\d+) checks, (\d+) errors, (\d+) pilots, (\d+) updates, (\d+) cycles$")
SUMMARY_FIELDS = ("checks", "errors", "pilots", "updates", "cycles")
RESIDUAL = re.compile(r"^RESIDUAL (\d+) ([01xz]) ([01xz]) ([0-9a-fxz]{3}) ([0-9a-fxz]{3})$")
RESIDUAL_FIELDS = ("cycle", "rst_n", "res_valid", "res_i", "res_q")
MIN_CYCLES = 1000
MIN_RESIDUALS = 100


def say(message):
    print(f"compare_runs: {message}", flush=True)


def read_view(run_dir, view):
    """Return (summaries, residual lines, problem) of one view of a run."""
    log = os.path.join(run_dir, f"{view}.log")
    exit_file = os.path.join(run_dir, f"{view}.exit")
    if not os.path.isfile(log):
        return None, None, f"no log {log}"
    if not os.path.isfile(exit_file):
        return None, None, f"no exit status {exit_file}"
    with open(exit_file) as handle:
        code = handle.readline().strip()
    summaries = []
    residuals = []
    verdicts = []
    with open(log, errors="replace") as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("RESIDUAL "):
                residuals.append(line)
            elif line.startswith("BENCH "):
                verdicts.append(line)
            else:
                match = SUMMARY.search(line)
                if match:
                    summaries.append(tuple(int(value) for value in match.groups()))
    if code != "0":
        return summaries, residuals, f"exit status {code or 'missing'}, see {log}"
    if not verdicts or verdicts[-1] != "BENCH PASS" or any(v.startswith("BENCH FAIL") for v in verdicts):
        last = verdicts[-1] if verdicts else "no verdict"
        return summaries, residuals, f"'{last}', see {log}"
    if not summaries:
        return summaries, residuals, f"no summary line with the pilot count in {log}"
    return summaries, residuals, None


def compare_summaries(name, views, summaries):
    reference = summaries[views[0]]
    for view in views[1:]:
        other = summaries[view]
        if len(other) != len(reference):
            return f"{name}: {views[0]} has {len(reference)} test summaries, {view} {len(other)}"
        for test, (a, b) in enumerate(zip(reference, other), start=1):
            if a != b:
                different = [f"{field} {x} against {y}" for field, x, y in zip(SUMMARY_FIELDS, a, b) if x != y]
                return f"{name}: test {test} of the run differs, {views[0]} against {view}: {', '.join(different)}"
    return None


def compare_streams(name, views, streams):
    """Return (cycles, residuals, problem), walking every stream against the first."""
    cycles = 0
    residuals = 0
    first = views[0]
    for number, lines in enumerate(itertools.zip_longest(*(streams[view] for view in views)), start=1):
        if any(line is None for line in lines):
            short = [view for view, line in zip(views, lines) if line is None]
            return cycles, residuals, f"{name}: the stream of {', '.join(short)} ends after {cycles} cycles"
        fields = []
        for view, line in zip(views, lines):
            match = RESIDUAL.match(line)
            if not match:
                return cycles, residuals, f"{name}: {view} line {number} unreadable: {line!r}"
            if int(match.group(1)) != cycles:
                return cycles, residuals, f"{name}: {view} line {number} has cycle {match.group(1)}, {cycles} expected"
            if re.search(r"[xz]", "".join(match.groups()[1:])):
                return cycles, residuals, f"{name}: {view} has unknown bits at cycle {cycles}: {line}"
            fields.append(match.groups())
        for view, line, values in zip(views[1:], lines[1:], fields[1:]):
            if values != fields[0]:
                different = [f"{field} {a} against {b}"
                             for field, a, b in zip(RESIDUAL_FIELDS, fields[0], values) if a != b]
                return cycles, residuals, (f"{name}: first difference at cycle {cycles} ({', '.join(different)})\n"
                                           f"  {first}: {lines[0]}\n  {view}: {line}")
        cycles += 1
        if fields[0][2] == "1":
            residuals += 1
    if cycles < MIN_CYCLES or residuals < MIN_RESIDUALS:
        return cycles, residuals, (f"{name}: only {cycles} cycles and {residuals} residuals, "
                                   f"at least {MIN_CYCLES} and {MIN_RESIDUALS} needed")
    return cycles, residuals, None


def compare(run_dir, views):
    name = os.path.basename(os.path.normpath(run_dir))
    summaries = {}
    streams = {}
    problems = []
    for view in views:
        summaries[view], streams[view], problem = read_view(run_dir, view)
        if problem:
            problems.append(f"{name}: the {view} simulation failed ({problem})")
    if problems:
        return 0, 0, None, problems
    problem = compare_summaries(name, views, summaries)
    if problem:
        problems.append(problem)
    cycles, residuals, problem = compare_streams(name, views, streams)
    if problem:
        problems.append(problem)
    pilots = sum(summary[2] for summary in summaries[views[0]])
    return cycles, residuals, pilots, problems


def main():
    parser = argparse.ArgumentParser(description="Compare the views of bench runs")
    parser.add_argument("--views", required=True, help="names of the views, comma-separated, the first is the reference")
    parser.add_argument("runs", nargs="*", help="run folders holding VIEW.log and VIEW.exit")
    options = parser.parse_args()
    options.views = [view for view in options.views.split(",") if view]
    if len(options.views) < 2:
        say("FAIL, at least two views are needed")
        return 1
    if not options.runs:
        say("FAIL, no runs given")
        return 1

    failed = 0
    total_cycles = 0
    total_pilots = 0
    for run_dir in options.runs:
        cycles, residuals, pilots, problems = compare(run_dir, options.views)
        total_cycles += cycles
        if problems:
            failed += 1
            for problem in problems:
                say(f"FAIL {problem}")
        else:
            total_pilots += pilots
            say(f"{os.path.basename(os.path.normpath(run_dir))}: {pilots} pilots, {cycles} cycles and "
                f"{residuals} residuals equal in {len(options.views)} views")

    views = ", ".join(options.views)
    if failed:
        say(f"FAIL, {failed} of {len(options.runs)} runs differ or failed in the views {views}")
        return 1
    say(f"PASS, {len(options.runs)} runs, {total_pilots} pilots and {total_cycles} cycles equal in the views {views}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
