#!/usr/bin/env python3
# Macro clock edges against the port selects, from a VCD

import argparse
import sys

# Used macro clock pins with the select pin of the same port; the second
# history bank stands only at the full history depth
SECOND_HISTORY_BANK = ("u_history.u_sram1.u_bank.u_macro", "clk0", "csb0")
PINS = [
    ("u_history.u_sram0.u_macro", "clk0", "csb0"),
    SECOND_HISTORY_BANK,
    ("u_spectrum.u_sram0.u_macro", "clk0", "csb0"),
    ("u_spectrum.u_sram1.u_macro", "clk0", "csb0"),
    ("u_transform.u_work0.u_macro", "clk0", "csb0"),
    ("u_transform.u_work0.u_macro", "clk1", "csb1"),
    ("u_transform.u_work1.u_macro", "clk0", "csb0"),
    ("u_transform.u_work1.u_macro", "clk1", "csb1"),
]

UNKNOWN = "xz"
TIME_UNITS = {"s": 10 ** 12, "ms": 10 ** 9, "us": 10 ** 6, "ns": 10 ** 3, "ps": 1, "fs": 10 ** -3}
COMMANDS = {"$dumpvars", "$dumpall", "$dumpon", "$dumpoff", "$end"}


class VcdError(Exception):
    pass


def say(message):
    print(f"macro-clock: {message}", flush=True)


def clean(name):
    return name[1:] if name.startswith("\\") else name


def read_header(lines):
    """Return the variables as (scope, name, code, width) and the time unit in ps."""
    variables = []
    scopes = []
    unit_ps = None
    tokens = []
    for number, line in lines:
        tokens.extend((number, token) for token in line.split())
        if tokens and tokens[-1][1] == "$end" and any(t == "$enddefinitions" for _, t in tokens):
            break
    else:
        raise VcdError("the header has no $enddefinitions, so the file is cut or no VCD")

    position = 0
    while position < len(tokens):
        number, keyword = tokens[position]
        end = position + 1
        while end < len(tokens) and tokens[end][1] != "$end":
            end += 1
        if end == len(tokens):
            raise VcdError(f"line {number}: {keyword} has no $end")
        words = [token for _, token in tokens[position + 1:end]]
        if keyword == "$scope":
            if len(words) != 2:
                raise VcdError(f"line {number}: unparsed scope {' '.join(words)}")
            scopes.append(clean(words[1]))
        elif keyword == "$upscope":
            if not scopes:
                raise VcdError(f"line {number}: $upscope without a scope")
            scopes.pop()
        elif keyword == "$var":
            if len(words) not in (4, 5) or not words[1].isdigit():
                raise VcdError(f"line {number}: unparsed variable {' '.join(words)}")
            variables.append((".".join(scopes), clean(words[3]), words[2], int(words[1])))
        elif keyword == "$timescale":
            text = "".join(words)
            digits = text.rstrip("munpfs")
            unit = text[len(digits):]
            if digits not in ("1", "10", "100") or unit not in TIME_UNITS:
                raise VcdError(f"line {number}: unparsed timescale {text}")
            unit_ps = int(digits) * TIME_UNITS[unit]
        elif keyword in ("$date", "$version", "$comment", "$enddefinitions"):
            pass
        else:
            raise VcdError(f"line {number}: unparsed header keyword {keyword}")
        position = end + 1
    if unit_ps is None:
        raise VcdError("the header has no $timescale")
    return variables, unit_ps


def find(variables, instance, pin):
    """Return the code of a pin, dumped as INSTANCE/PIN or as PIN in scope INSTANCE."""
    matches = {code for scope, name, code, width in variables
               if width == 1 and (name == f"{instance}/{pin}" or
                                  (name == pin and clean(scope.split(".")[-1]) == instance))}
    if len(matches) > 1:
        raise VcdError(f"{instance}/{pin} is dumped under {len(matches)} codes")
    return matches.pop() if matches else None


def judge(pending, settled, moved):
    """Count the clock edges of a time step against each select as it stood before the step."""
    # A select that moves in the edge's own time step races the macro's
    # sampling, so it counts as unknown
    for pin, kind in pending:
        pin[kind] += 1
        if kind != "edges":
            continue
        select = settled[pin["select"]]
        if select in UNKNOWN or pin["select"] in moved:
            pin["unknown"] += 1
        elif select == "1":
            pin["unselected"] += 1
    pending.clear()


def main():
    parser = argparse.ArgumentParser(description="Macro clock edges against the port selects")
    parser.add_argument("vcd")
    parser.add_argument("--end-ps", type=int, required=True,
                        help="time at which the simulation ended, which the file must reach")
    parser.add_argument("--clock", default="clk", help="the design's clock port")
    parser.add_argument("--report", help="file for the per-pin table")
    parser.add_argument("--history-banks", type=int, choices=(1, 2), default=2,
                        help="history banks of the netlist, two at 1,024 samples and one at 512")
    parser.add_argument("--title", default="", help="line above the table in the report")
    args = parser.parse_args()

    try:
        result = check(args)
    except (OSError, UnicodeDecodeError, VcdError) as error:
        say(f"FAIL, {args.vcd}: {error}")
        return 1
    return result


def check(args):
    say(f"reading {args.vcd}")
    with open(args.vcd) as handle:
        lines = enumerate(handle, 1)
        variables, unit_ps = read_header(lines)
        say(f"{len(variables)} variables, time unit {unit_ps} ps")

        # Find the clock and every pin with its select
        clock_codes = {code for _, name, code, width in variables if name == args.clock and width == 1}
        if len(clock_codes) != 1:
            raise VcdError(f"{len(clock_codes)} one-bit variables named {args.clock}, and one is needed")
        clock_code = clock_codes.pop()
        pins = []
        missing = []
        used = [pin for pin in PINS if args.history_banks == 2 or pin != SECOND_HISTORY_BANK]
        for instance, clock_pin, select_pin in used:
            clock = find(variables, instance, clock_pin)
            select = find(variables, instance, select_pin)
            if clock is None or select is None:
                missing.append(f"{instance}/{clock_pin if clock is None else select_pin}")
            pins.append({"name": f"{instance}/{clock_pin}", "clock": clock, "select": select,
                         "edges": 0, "unselected": 0, "unknown": 0, "unknown_edges": 0})
        for name in missing:
            say(f"no pin {name} in {args.vcd}")

        # Follow every value through the body, a time step at a time
        watched = {clock_code} | {pin[key] for pin in pins for key in ("clock", "select") if pin[key]}
        declared = {code for _, _, code, _ in variables}
        value = {code: "x" for code in watched}
        settled = dict(value)
        moved = set()
        by_clock = {}
        for pin in pins:
            if pin["clock"] and pin["select"]:
                by_clock.setdefault(pin["clock"], []).append(pin)
        pending = []
        cycles = 0
        last_rise = None
        period = None
        time = None
        for number, line in lines:
            tokens = line.split()
            position = 0
            while position < len(tokens):
                token = tokens[position]
                position += 1
                if token.startswith("#"):
                    try:
                        new_time = int(token[1:])
                    except ValueError:
                        raise VcdError(f"line {number}: unparsed time {token}") from None
                    if time is not None and new_time < time:
                        raise VcdError(f"line {number}: time {new_time} does not follow {time}")
                    if new_time == time:
                        continue
                    judge(pending, settled, moved)
                    time = new_time
                    settled = dict(value)
                    moved.clear()
                    continue
                if token in COMMANDS:
                    continue
                if token == "$comment":
                    while position < len(tokens) and tokens[position] != "$end":
                        position += 1
                    position += 1
                    continue
                if token[0] in "bBrR":
                    if position == len(tokens):
                        raise VcdError(f"line {number}: unparsed line {line.strip()}")
                    code = tokens[position]
                    position += 1
                    if code not in declared:
                        raise VcdError(f"line {number}: undeclared code {code}")
                    if code in watched:
                        raise VcdError(f"line {number}: a vector value for the one-bit {code}")
                    continue
                new, code = token[0].lower(), token[1:]
                if new not in "01xz" or not code:
                    raise VcdError(f"line {number}: unparsed line {line.strip()}")
                if code not in declared:
                    raise VcdError(f"line {number}: undeclared code {code}")
                if code not in watched:
                    continue
                if time is None:
                    raise VcdError(f"line {number}: a value before the first time")
                old = value[code]
                value[code] = new
                moved.add(code)

                # Count the design's clocks and their period
                if code == clock_code and old == "0" and new == "1":
                    cycles += 1
                    if last_rise is not None:
                        period = time - last_rise
                    last_rise = time

                for pin in by_clock.get(code, []):
                    if old == "0" and new == "1":
                        pending.append((pin, "edges"))
                    elif (old == "0" and new in UNKNOWN) or (old in UNKNOWN and new == "1"):
                        pending.append((pin, "unknown_edges"))
        judge(pending, settled, moved)

    # Hold the last time against the end of the run, to find a cut file
    if time is None:
        raise VcdError("no time step in the body")
    if cycles < 2:
        raise VcdError(f"{cycles} rising edges of {args.clock}")
    end_time = time * unit_ps
    if end_time > args.end_ps:
        raise VcdError(f"the last time is {end_time} ps, after the end of the run at {args.end_ps} ps")
    if args.end_ps - end_time >= period * unit_ps:
        raise VcdError(f"the last time is {end_time} ps and the run ended at {args.end_ps} ps, "
                       f"so the file is cut")
    say(f"{cycles} cycles of {args.clock}, period {period * unit_ps} ps, file complete to {end_time} ps")

    # Judge and tabulate every pin
    rows = [f"{'pin':<36} {'edges':>9} {'unselected':>10} {'unknown':>8} {'selected':>9} {'share':>7}  verdict"]
    verdicts = []
    failed = []
    for pin in pins:
        name = pin["name"]
        if pin["clock"] is None or pin["select"] is None:
            rows.append(f"{name:<36} {'-':>9} {'-':>10} {'-':>8} {'-':>9} {'-':>7}  FAIL")
            verdicts.append(f"FAIL {name}: not found in {args.vcd}")
            failed.append(name)
            continue
        selected = pin["edges"] - pin["unselected"] - pin["unknown"]
        share = 100.0 * selected / cycles
        problems = []
        if pin["edges"] == 0:
            problems.append("no rising edge")
        if pin["unselected"]:
            problems.append(f"{pin['unselected']} edges while not selected")
        if pin["unknown"]:
            problems.append(f"{pin['unknown']} edges with the select unknown or moving")
        if pin["unknown_edges"]:
            problems.append(f"{pin['unknown_edges']} edges to or from an unknown clock")
        verdict = "FAIL" if problems else "PASS"
        rows.append(f"{name:<36} {pin['edges']:>9} {pin['unselected']:>10} {pin['unknown'] + pin['unknown_edges']:>8} "
                    f"{selected:>9} {share:>6.2f}%  {verdict}")
        if problems:
            verdicts.append(f"FAIL {name}: {', '.join(problems)}")
            failed.append(name)
        else:
            verdicts.append(f"PASS {name}: {pin['edges']} edges, every one selected")

    table = "\n".join(rows)
    print(table)
    for line in verdicts:
        print(line)
    if failed:
        summary = f"macro-clock: FAIL, {len(failed)} of {len(pins)} pins: {' '.join(failed)}"
    else:
        summary = f"macro-clock: PASS, {len(pins)} of {len(pins)} pins clocked only while selected"
    print(summary)
    if args.report:
        with open(args.report, "a") as handle:
            if args.title:
                handle.write(f"{args.title}\n")
            handle.write(f"{cycles} cycles of {args.clock} in {args.vcd}\n{table}\n")
            handle.write("\n".join(verdicts) + f"\n{summary}\n\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
