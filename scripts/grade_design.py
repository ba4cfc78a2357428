#!/usr/bin/env python3
"""Design description of the faster speed grade.

The 10 MHz channel grade is the same design with clk at 9.722 ns. Its
description differs from the block's in the period of clk alone (period_ns
and target_ns), so that both levels run the same sources, bench runs and
flow.

  grade_design.py write BLOCK GRADE   write GRADE from BLOCK
  grade_design.py check BLOCK GRADE   fail where GRADE differs from BLOCK in
                                      anything but the period of clk

Both print a line that starts with 'grade_design: PASS' or
'grade_design: FAIL'.
"""

import json
import sys

GRADE_PERIOD = 9.722
CLOCK = "clk"


def fail(message):
    print(f"grade_design: FAIL {message}")
    sys.exit(1)


def load(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")


def grade_of(block):
    """The block's description with clk at the grade's period."""
    grade = json.loads(json.dumps(block))
    clocks = [clock for clock in grade.get("clocks", []) if clock.get("port") == CLOCK]
    if len(clocks) != 1:
        fail(f"{len(clocks)} clocks named {CLOCK} in the block's description, not 1")
    clocks[0]["period_ns"] = GRADE_PERIOD
    clocks[0]["target_ns"] = GRADE_PERIOD
    return grade


def differences(left, right, path=""):
    """Every path at which two JSON values differ."""
    if isinstance(left, dict) and isinstance(right, dict):
        found = []
        for key in sorted(set(left) | set(right)):
            where = f"{path}.{key}" if path else key
            if key not in left or key not in right:
                found.append(where)
            else:
                found += differences(left[key], right[key], where)
        return found
    if isinstance(left, list) and isinstance(right, list):
        if len(left) != len(right):
            return [f"{path} (length {len(left)} against {len(right)})"]
        found = []
        for index, (one, other) in enumerate(zip(left, right)):
            found += differences(one, other, f"{path}[{index}]")
        return found
    if type(left) is not type(right) or left != right:
        return [path]
    return []


def main(argv):
    if len(argv) != 4 or argv[1] not in ("write", "check"):
        print(__doc__)
        fail("usage: grade_design.py write|check BLOCK GRADE")
    block = load(argv[2])
    expected = grade_of(block)
    if argv[1] == "write":
        with open(argv[3], "w") as handle:
            json.dump(expected, handle, indent=2)
            handle.write("\n")
        print(f"grade_design: PASS wrote {argv[3]} from {argv[2]}, clk at {GRADE_PERIOD} ns")
        return
    grade = load(argv[3])
    found = differences(expected, grade)
    if found:
        shown = ", ".join(found[:8]) + (" and more" if len(found) > 8 else "")
        fail(f"{argv[3]} differs from {argv[2]} beyond the period of {CLOCK} at {len(found)} places: {shown}")
    runs = len(grade["bench"]["plusargs"])
    print(f"grade_design: PASS {argv[3]} equals {argv[2]} but for {CLOCK} at {GRADE_PERIOD} ns, "
          f"with the same {runs} bench runs")


if __name__ == "__main__":
    main(sys.argv)
