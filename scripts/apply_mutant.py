# Mutants of the RTL as text edits

import argparse
import os
import re
import sys

COLUMNS = ["mutant", "file", "original", "replacement", "tests"]


def unescape(text):
    result = []
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\\" and index + 1 < len(text):
            following = text[index + 1]
            if following not in "nt\\":
                raise ValueError(f"unknown escape \\{following}")
            result.append({"n": "\n", "t": "\t", "\\": "\\"}[following])
            index += 2
        else:
            result.append(char)
            index += 1
    return "".join(result)


def read_table(path):
    mutants = {}
    with open(path) as table:
        lines = table.read().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        raise ValueError(f"{path}: the first line must name the columns {' '.join(COLUMNS)}")
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != len(COLUMNS) or not fields[0] or not fields[1] or not fields[2]:
            raise ValueError(f"{path}:{number}: expected {len(COLUMNS)} fields, with a name, file and original text")
        name, file, original, replacement, tests = fields
        if not re.fullmatch(r"[a-z0-9_]+(;[a-z0-9_]+)*", tests):
            raise ValueError(f"{path}:{number}: tests must be bench test names separated by ';', not '{tests}'")
        try:
            edit = (file, unescape(original), unescape(replacement))
        except ValueError as error:
            raise ValueError(f"{path}:{number}: {error}")
        entry = mutants.setdefault(name, {"edits": [], "tests": tests})
        if entry["tests"] != tests:
            raise ValueError(f"{path}:{number}: {name} names other tests than on its first line")
        entry["edits"].append(edit)
    if not mutants:
        raise ValueError(f"{path}: no mutant")
    return mutants


def apply(mutants, name, tree):
    if name not in mutants:
        raise ValueError(f"no mutant {name}")
    for file, original, replacement in mutants[name]["edits"]:
        path = os.path.join(tree, file)
        with open(path) as source:
            text = source.read()
        count = text.count(original)
        if count != 1:
            raise ValueError(f"{name}: the original text is found {count} times in {file}, not once")
        line = text[:text.index(original)].count("\n") + 1
        with open(path, "w") as source:
            source.write(text.replace(original, replacement))
        print(f"apply_mutant: {name}: {file} changed at line {line}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", help="mutant table, e.g. tests/mutants/schedule.tsv")
    parser.add_argument("--list", action="store_true", help="print each mutant's name and tests")
    parser.add_argument("--mutant", help="mutant to apply")
    parser.add_argument("--tree", help="copy of the sources to change")
    args = parser.parse_args()

    try:
        mutants = read_table(args.table)
        if args.list:
            for name, entry in mutants.items():
                print(f"{name}\t{entry['tests']}")
        elif args.mutant and args.tree:
            apply(mutants, args.mutant, args.tree)
        else:
            raise ValueError("give --list, or --mutant and --tree")
    except (OSError, ValueError) as error:
        print(f"apply_mutant: FAIL, {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
