#!/usr/bin/env python3
# Failing endpoints of a speed grade by path class

import argparse
import re
import statistics
import sys

CLASSES = [
    "lane multiply-accumulate",
    "coefficient bank and swap",
    "delay line",
    "history",
    "spectrum read-modify-write",
    "transform butterflies and twiddles",
    "update and stepping",
    "pilot input",
    "sample ports",
    "scan ports",
    "residual",
    "SRAM reads and writes",
    "crossings (clk/hclk)",
    "resets",
]

COLUMNS = ["slack", "arrival", "required", "startpoint", "start_cell", "endpoint", "end_cell",
           "start_clock", "end_clock", "depth"]
SUMMARY_KEYS = ["stage", "database", "parasitics", "constraints", "clk_period", "setup_wns", "setup_tns",
                "failing_endpoints", "hold_wns"]

RESET_PORTS = {"rst_n", "hresetn"}
RESET_SYNCHRONIZERS = ("u_rst_sync.", "u_regs_sync.u_hresetn_clk.", "u_regs_sync.u_rst_n_hclk.")
RESET_PINS = {"RESET_B", "SET_B"}
PILOT_PORT = re.compile(r"pil_\w+(\[\d+\])?$")
SAMPLE_PORT = re.compile(r"(rx|tx|res)_\w+(\[\d+\])?$")
SCAN_PORT = re.compile(r"(scan_in|scan_out|scan_en|test_mode)(\[\d+\])?$")
LANE = re.compile(r"g_lane\[\d+\]\.u_lane\.")

# Classes of the units, by endpoint, for paths that no earlier rule takes
UNIT_CLASSES = [
    ("u_coeff_bank.", "coefficient bank and swap"),
    ("u_delay_line.", "delay line"),
    ("u_history.", "history"),
    ("u_spectrum.", "spectrum read-modify-write"),
    ("u_transform.", "transform butterflies and twiddles"),
    ("u_update.", "update and stepping"),
    ("u_pilot_in.", "pilot input"),
    ("u_miso_split.", "pilot input"),
    ("u_sample_in.", "sample ports"),
    ("u_residual.", "residual"),
    ("u_regs_sync.", "crossings (clk/hclk)"),
]


def fail(message):
    print(f"grade_classes: FAIL {message}")
    sys.exit(1)


def pin_name(point):
    return point.rsplit("/", 1)[-1] if "/" in point else ""


def classify(row):
    start, end = row["startpoint"], row["endpoint"]
    start_port = row["start_cell"] == "port"
    end_port = row["end_cell"] == "port"

    # Resets and crossings first, since they cut across the units
    if (start_port and start in RESET_PORTS) or start.startswith(RESET_SYNCHRONIZERS) \
            or pin_name(end) in RESET_PINS:
        return "resets"
    if "none" not in (row["start_clock"], row["end_clock"]) and row["start_clock"] != row["end_clock"]:
        return "crossings (clk/hclk)"

    # Ports and SRAM pins
    if (start_port and PILOT_PORT.match(start)) or (end_port and PILOT_PORT.match(end)):
        return "pilot input"
    if (start_port and SAMPLE_PORT.match(start)) or (end_port and SAMPLE_PORT.match(end)):
        return "sample ports"
    if (start_port and SCAN_PORT.match(start)) or (end_port and SCAN_PORT.match(end)):
        return "scan ports"
    if row["start_cell"].startswith("sky130_sram_") or row["end_cell"].startswith("sky130_sram_"):
        return "SRAM reads and writes"

    # The lanes take their operands and their sums into the estimate, then
    # every other path goes by the unit of its endpoint
    if LANE.match(start) or LANE.match(end):
        return "lane multiply-accumulate"
    for prefix, name in UNIT_CLASSES:
        if end.startswith(prefix):
            return name
    return None


def register_group(point):
    """Register or port of a point, without bit indices, pin or cell suffix"""
    name = point.rsplit("/", 1)[0] if "/" in point else point
    name = re.sub(r"\$_[A-Za-z0-9_]*$", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def read_table(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    summary = {}
    rows = []
    header = None
    for number, line in enumerate(lines, 1):
        if line.startswith("# "):
            key, _, value = line[2:].partition(" ")
            if key not in SUMMARY_KEYS or not value:
                fail(f"{path}:{number}: unknown summary line '{line}'")
            summary[key] = value
            continue
        fields = line.split("\t")
        if header is None:
            if fields != COLUMNS:
                fail(f"{path}:{number}: header is '{line}', not the columns {' '.join(COLUMNS)}")
            header = fields
            continue
        if len(fields) != len(COLUMNS):
            fail(f"{path}:{number}: {len(fields)} fields, not {len(COLUMNS)}")
        row = dict(zip(COLUMNS, fields))
        try:
            negative = row["slack"].startswith("-")
            for key in ("slack", "arrival", "required"):
                row[key] = float(row[key])
            row["depth"] = int(row["depth"])
        except ValueError:
            fail(f"{path}:{number}: unparsed figures in '{line}'")
        # A slack under half a picosecond is written as -0.000
        if row["slack"] > 0 or not negative:
            fail(f"{path}:{number}: slack {row['slack']} is not negative")
        rows.append(row)
    if header is None:
        fail(f"{path}: no header line")
    missing = [key for key in SUMMARY_KEYS if key not in summary]
    if missing:
        fail(f"{path}: no summary line for {', '.join(missing)}")

    # Check the rows against the timer's own figures
    try:
        count = int(summary["failing_endpoints"])
        for key in ("clk_period", "setup_wns", "setup_tns", "hold_wns"):
            summary[key] = float(summary[key])
        wns = summary["setup_wns"]
        tns = summary["setup_tns"]
    except ValueError:
        fail(f"{path}: unparsed summary figures")
    if count != len(rows):
        fail(f"{path}: {len(rows)} rows, the summary counts {count} failing endpoints")
    if rows and abs(min(row["slack"] for row in rows) - wns) > 0.0015:
        fail(f"{path}: the worst row's slack differs from the WNS {wns}")
    if abs(sum(row["slack"] for row in rows) - tns) > 0.0005 * len(rows) + 0.002:
        fail(f"{path}: the rows' slacks add up to {sum(row['slack'] for row in rows):.3f}, not the TNS {tns}")
    ends = [row["endpoint"] for row in rows]
    if len(set(ends)) != len(ends):
        fail(f"{path}: an endpoint is listed twice")
    return summary, rows


def read_ports(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not lines or lines[0].split("\t") != ["port", "direction", "slack", "other_end", "depth"]:
        fail(f"{path}: no header line")
    buses = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 5 or fields[1] not in ("input", "output"):
            fail(f"{path}:{number}: unparsed line '{line}'")
        port, direction, slack, other, _ = fields
        if slack != "none":
            try:
                slack = float(slack)
            except ValueError:
                fail(f"{path}:{number}: unparsed slack '{slack}'")
        bus = re.sub(r"\[\d+\]$", "[*]", port)
        entry = buses.setdefault(bus, {"direction": direction, "ports": 0, "slack": None, "other": "-"})
        entry["ports"] += 1
        if slack != "none" and (entry["slack"] is None or slack < entry["slack"]):
            entry["slack"] = slack
            entry["other"] = register_group(other)
    return buses


def print_table(title, headers, rows, style):
    print()
    if style == "rst":
        print(f".. list-table:: {title}")
        print("   :header-rows: 1")
        print()
        for row in [headers] + rows:
            for index, cell in enumerate(row):
                print(f"   {'*' if index == 0 else ' '} - {cell}")
        return
    print(title)
    widths = [max(len(str(row[index])) for row in [headers] + rows) for index in range(len(headers))]
    for row in [headers] + rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())


def read_near(path, period):
    """Endpoints within a margin of zero slack, and the margin"""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    summary = {}
    rows = []
    header = None
    for number, line in enumerate(lines, 1):
        if line.startswith("# "):
            key, _, value = line[2:].partition(" ")
            if key not in ("stage", "clk_period", "near_ns", "near_endpoints") or not value:
                fail(f"{path}:{number}: unknown summary line '{line}'")
            summary[key] = value
            continue
        fields = line.split("\t")
        if header is None:
            if fields != COLUMNS:
                fail(f"{path}:{number}: header is '{line}', not the columns {' '.join(COLUMNS)}")
            header = fields
            continue
        if len(fields) != len(COLUMNS):
            fail(f"{path}:{number}: {len(fields)} fields, not {len(COLUMNS)}")
        row = dict(zip(COLUMNS, fields))
        try:
            for key in ("slack", "arrival", "required"):
                row[key] = float(row[key])
            row["depth"] = int(row["depth"])
        except ValueError:
            fail(f"{path}:{number}: unparsed figures in '{line}'")
        rows.append(row)
    if header is None or len(summary) != 4:
        fail(f"{path}: no header or summary lines")
    try:
        margin = float(summary["near_ns"])
        count = int(summary["near_endpoints"])
        near_period = float(summary["clk_period"])
    except ValueError:
        fail(f"{path}: unparsed summary figures")
    if count != len(rows):
        fail(f"{path}: {len(rows)} rows, the summary counts {count}")
    if abs(near_period - period) > 1e-6:
        fail(f"{path}: clk period {near_period}, not the table's {period}")
    if any(row["slack"] > margin + 0.0005 for row in rows):
        fail(f"{path}: a row lies beyond the margin of {margin} ns")
    return margin, rows


def main():
    parser = argparse.ArgumentParser(description="Group the failing endpoints of a speed grade by path class.")
    parser.add_argument("table", help="failing endpoints written by scripts/grade_timing.tcl")
    parser.add_argument("--ports", help="worst slack of each port, written beside the table")
    parser.add_argument("--near", help="endpoints within a margin of zero slack, written beside the table")
    parser.add_argument("--format", choices=("text", "rst"), default="text")
    args = parser.parse_args()

    summary, rows = read_table(args.table)
    print(f"grade_classes: {args.table}, {len(rows)} failing endpoints")

    # Classify every endpoint, and stop on any that no rule takes
    unmatched = []
    for row in rows:
        row["class"] = classify(row)
        if row["class"] is None:
            unmatched.append(row)
    for row in unmatched:
        print(f"grade_classes: no class for {row['startpoint']} -> {row['endpoint']} "
              f"({row['start_clock']} to {row['end_clock']}, slack {row['slack']:.3f})")
    if unmatched:
        fail(f"no class for {len(unmatched)} of {len(rows)} endpoints")

    print()
    print(f"Stage {summary['stage']}, clk period {summary['clk_period']:.3f} ns, "
          f"parasitics {summary['parasitics']}")
    print(f"Setup WNS {summary['setup_wns']:.3f} ns, TNS {summary['setup_tns']:.3f} ns, "
          f"{len(rows)} failing endpoints, hold WNS {summary['hold_wns']:.3f} ns")

    # Tabulate the classes
    table = []
    for name in CLASSES:
        members = [row for row in rows if row["class"] == name]
        if not members:
            table.append([name, 0, "-", "-", "-", "-"])
            continue
        worst = min(members, key=lambda row: row["slack"])
        depths = [row["depth"] for row in members]
        table.append([name, len(members), f"{worst['slack']:.3f}", max(depths), statistics.median_low(depths),
                      register_group(worst["endpoint"])])
    if sum(row[1] for row in table) != len(rows):
        fail("the classes do not add up to the failing endpoints")
    print_table(f"Failing endpoints by class ({summary['stage']})",
                ["Class", "Endpoints", "Worst slack (ns)", "Depth, max", "Depth, median", "Worst endpoint"],
                table, args.format)

    # Tabulate the register groups of each class
    # The period at zero slack holds for paths that launch and capture on
    # rising edges of clk, since only the period moves their slack.
    period = summary["clk_period"]
    groups = {}
    for row in rows:
        key = (row["class"], register_group(row["startpoint"]), register_group(row["endpoint"]))
        groups.setdefault(key, []).append(row)
    table = []
    for (name, start, end), members in sorted(groups.items(), key=lambda item: (
            CLASSES.index(item[0][0]), min(row["slack"] for row in item[1]))):
        worst = min(members, key=lambda row: row["slack"])
        table.append([name, start, end, len(members), f"{worst['slack']:.3f}", f"{period - worst['slack']:.3f}",
                      worst["depth"]])
    print_table(f"Failing endpoints by register group ({summary['stage']})",
                ["Class", "From", "To", "Endpoints", "Worst slack (ns)", "Period at zero slack (ns)", "Depth"],
                table, args.format)

    # Tabulate the worst slack of every class, failing or not
    if args.near:
        margin, near_rows = read_near(args.near, summary["clk_period"])
        unmatched = [row for row in near_rows if classify(row) is None]
        if unmatched:
            fail(f"no class for {len(unmatched)} of {len(near_rows)} endpoints within {margin} ns, "
                 f"first {unmatched[0]['startpoint']} -> {unmatched[0]['endpoint']}")
        table = []
        for name in CLASSES:
            members = [row for row in near_rows if classify(row) == name]
            if not members:
                table.append([name, 0, f"over {margin:.3f}", "-"])
                continue
            worst = min(members, key=lambda row: row["slack"])
            table.append([name, len(members), f"{worst['slack']:.3f}",
                          f"{register_group(worst['startpoint'])} -> {register_group(worst['endpoint'])}"])
        print_table(f"Worst slack of each class, endpoints within {margin:.3f} ns ({summary['stage']})",
                    ["Class", "Endpoints", "Worst slack (ns)", "Worst path"], table, args.format)

    # Tabulate the ports
    if args.ports:
        buses = read_ports(args.ports)
        table = [[bus, entry["direction"], entry["ports"],
                  "untimed" if entry["slack"] is None else f"{entry['slack']:.3f}", entry["other"]]
                 for bus, entry in sorted(buses.items())]
        print_table(f"Worst setup slack of each port ({summary['stage']})",
                    ["Port", "Direction", "Bits", "Worst slack (ns)", "Other end"], table, args.format)

    classes = {row["class"] for row in rows}
    print()
    print(f"grade_classes: {len(rows)} endpoints in {len(classes)} of {len(CLASSES)} classes")


if __name__ == "__main__":
    main()
