#!/usr/bin/env python3
"""Routes of some nets from one DEF put into another"""
import argparse
import re
import sys


def fail(message):
    print(f"def_splice: FAIL {message}")
    sys.exit(1)


# Statements of the NETS section, by net name, with the text around them
def split_nets(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    match = re.search(r"^NETS (\d+) ;\s*$", text, re.M)
    if not match:
        fail(f"no NETS section in {path}")
    end = text.find("\nEND NETS", match.end())
    if end < 0:
        fail(f"{path} ends inside its NETS section")
    statements = [item.strip() for item in text[match.end():end].split(";") if item.strip()]
    if len(statements) != int(match.group(1)):
        fail(f"{path} declares {match.group(1)} nets and holds {len(statements)}")
    nets = {}
    for statement in statements:
        name = re.match(r"-\s+(\S+)", statement)
        if not name:
            fail(f"unparsed net in {path}: {statement[:80]}")
        nets[name.group(1)] = statement
    return text[:match.start()], statements, nets, text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="DEF whose nets are kept")
    parser.add_argument("routed", help="DEF with the new routes")
    parser.add_argument("nets", help="file with one net name a line")
    parser.add_argument("output")
    args = parser.parse_args()

    names = [line.strip() for line in open(args.nets) if line.strip()]
    if not names:
        fail(f"no net in {args.nets}")
    head, statements, base_nets, tail = split_nets(args.base)
    _, _, routed_nets, _ = split_nets(args.routed)

    # DEF escapes the brackets of bus bits in names
    def key(name):
        return name if name in base_nets else re.sub(r"([\[\]])", r"\\\1", name)

    replaced = 0
    lines = []
    wanted = {key(name) for name in names}
    for name in wanted:
        if name not in base_nets:
            fail(f"net {name} is not in {args.base}")
        if name not in routed_nets:
            fail(f"net {name} is not routed in {args.routed}")
        pins = re.findall(r"\(\s*\S+\s+\S+\s*\)", routed_nets[name].split("+")[0])
        if len(pins) > 1 and "ROUTED" not in routed_nets[name]:
            fail(f"net {name} joins {len(pins)} pins and has no wires in {args.routed}")
        if len(pins) < 2:
            print(f"def_splice: {name} joins {len(pins)} pin and takes no wires")
    for statement in statements:
        name = re.match(r"-\s+(\S+)", statement).group(1)
        if name in wanted:
            statement = routed_nets[name]
            replaced += 1
        lines.append(f"{statement} ;")
    with open(args.output, "w") as output:
        output.write(head)
        output.write(f"NETS {len(statements)} ;\n")
        output.write("\n".join(lines) + "\n")
        output.write(tail[1:])
    print(f"def_splice: {replaced} nets of {len(statements)} take their routes from {args.routed}")


if __name__ == "__main__":
    main()
