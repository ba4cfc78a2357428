#!/usr/bin/env python3
"""Sign-off configuration of a layout variant against the block's.

The strip derivative signs off the block's design in another slot. Its
configuration may differ from the block's only in its build folder, its
layout's files, the limits file that it includes, whose content must
equal the block's limits, and the bounds of its power goal, and it may add
faults of its own. Everything
else, the design description, modes, constraints, macros and the faults
that both have, must be the same.

  variant_config.py check BLOCK_TOML VARIANT_TOML

It prints a line that starts with 'variant_config: PASS' or
'variant_config: FAIL'.
"""

import sys
import tomllib


def fail(message):
    print(f"variant_config: FAIL {message}")
    sys.exit(1)


def load(path):
    try:
        with open(path, "rb") as handle:
            return tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {path}: {error}")


def differences(left, right, path=""):
    """Every path at which two parsed values differ."""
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


def renamed(value, old, new):
    """A parsed value with one string replaced everywhere."""
    if isinstance(value, dict):
        return {key: renamed(item, old, new) for key, item in value.items()}
    if isinstance(value, list):
        return [renamed(item, old, new) for item in value]
    if isinstance(value, str):
        return value.replace(old, new)
    return value


def main(argv):
    if len(argv) != 4 or argv[1] != "check":
        print(__doc__)
        fail("usage: variant_config.py check BLOCK_TOML VARIANT_TOML")
    block_path, variant_path = argv[2], argv[3]
    block = load(block_path)
    variant = load(variant_path)
    print(f"variant_config: comparing {variant_path} with {block_path}")

    # Build folders
    block_build = block.get("vars", {}).get("build")
    variant_build = variant.get("vars", {}).get("build")
    if not block_build or not variant_build or block_build == variant_build:
        fail(f"the build folders must be given and differ: {block_build} and {variant_build}")
    print(f"variant_config: build folder {variant_build} against {block_build}")

    # Included files: the same, but for the limits, whose content must match
    block_includes = block.get("include", [])
    variant_includes = variant.get("include", [])
    if len(block_includes) != len(variant_includes):
        fail(f"{len(variant_includes)} included files against {len(block_includes)}")
    for mine, theirs in zip(variant_includes, block_includes):
        if mine == theirs:
            continue
        if not (mine.endswith(".limits.toml") and theirs.endswith(".limits.toml")):
            fail(f"includes {mine} where the block includes {theirs}")
        found = differences(load(theirs), load(mine))
        if found:
            fail(f"{mine} differs from {theirs} at {', '.join(found[:8])}")
        print(f"variant_config: {mine} has the content of {theirs}")

    # Everything else, with the build folder and the layout variant named
    # alike, and with the variant's own faults set aside
    variant = renamed(variant, variant_build, block_build)
    variant = renamed(variant, "VARIANT=strip ", "")
    block_faults = {fault.get("name", fault.get("patch")) for fault in block.get("fault", [])}
    own = [fault for fault in variant.get("fault", []) if fault.get("name", fault.get("patch")) not in block_faults]
    variant["fault"] = [fault for fault in variant.get("fault", []) if fault not in own]
    for table in (block, variant):
        table.pop("include", None)
        table.pop("name", None)

    # Power goals: each layout has its own bounds on the same figure
    bounds = {}
    for label, table in (("block", block), ("variant", variant)):
        for goal in table.get("goal", []):
            if goal.get("figure") == "power_mw":
                bounds[label] = {key: goal.pop(key) for key in ("min", "max") if key in goal}
    if set(bounds) == {"block", "variant"}:
        print(f"variant_config: power_mw goal {bounds['variant']} against the block's {bounds['block']}")
    found = differences(block, variant)
    if found:
        shown = ", ".join(found[:8]) + (" and more" if len(found) > 8 else "")
        fail(f"{variant_path} differs from {block_path} beyond the build folder and limits file at {len(found)} places: {shown}")
    names = ", ".join(fault.get("name", "?") for fault in own) or "none"
    print(f"variant_config: PASS {variant_path} equals {block_path} but for the build folder, limits file and power goal, "
          f"with {len(block.get('mode', []))} modes, design {block.get('design')}, "
          f"{len(block.get('fault', []))} shared faults and its own faults: {names}")


if __name__ == "__main__":
    main(sys.argv)
