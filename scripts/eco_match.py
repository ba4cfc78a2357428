#!/usr/bin/env python3
"""Nets of a start netlist that carry an AND of register outputs"""
import argparse
import itertools
import random
import sys

from eco_netlist import Netlist, compile_functions, read_liberty, simulate

VECTORS = 4096


def fail(message):
    print(f"eco_match: FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="the start netlist")
    parser.add_argument("liberty", help="Liberty file with the cells' functions")
    parser.add_argument("output", help="table of the nets found: name, term, net, polarity")
    parser.add_argument("terms", nargs="+",
                        help="NAME=LITERAL,LITERAL,... with a literal a register, ! in front for its complement")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    print(f"eco_match: reading {args.liberty}")
    cells = read_liberty(args.liberty)
    compile_functions(cells)
    print(f"eco_match: reading {args.netlist}")
    netlist = Netlist(args.netlist, cells)
    registers = {}
    for instance in netlist.instances:
        if netlist.is_register(instance):
            registers.setdefault(netlist.register_name(instance), instance)

    # Simulate every combinational cell from random register and port values
    outputs = [net for name, (master, pins) in netlist.instances.items()
               if master in cells and not cells[master].sequential
               for pin, net in pins.items() if pin in cells[master].outputs]
    order, leaves = netlist.fan_in(outputs)
    generator = random.Random(args.seed)
    mask = (1 << VECTORS) - 1
    values = {leaf: 0 if leaf == "1'b0" else mask if leaf == "1'b1" else generator.getrandbits(VECTORS)
              for leaf in leaves}
    simulate(netlist, order, values, mask)
    print(f"eco_match: {len(order)} cells simulated on {VECTORS} vectors from {len(leaves)} leaf nets")

    rows = []
    for term in args.terms:
        name, _, text = term.partition("=")
        literals = []
        for literal in text.split(","):
            register = literal.lstrip("!")
            if register not in registers:
                fail(f"no register {register} for {name}")
            pins = netlist.instances[registers[register]][1]
            literals.append((pins["Q"], literal.startswith("!")))
        target = mask
        for net, inverted in literals:
            target &= ~values[net] if inverted else values[net]
        target &= mask
        if target in (0, mask):
            fail(f"{name} is constant on the vectors")

        # Candidates by their values, then each proved over its term's
        # registers alone, with its cone walked back to them
        support = {net for net, _ in literals}
        found = 0
        for net, value in values.items():
            polarity = 0 if value == target else 1 if value == target ^ mask else None
            if polarity is None or net in support:
                continue
            cone, cone_leaves = netlist.fan_in([net])
            if not cone_leaves <= support:
                print(f"eco_match: {name} {net} reads {len(cone_leaves - support)} nets outside the term, left out")
                continue
            ordered = sorted(support)
            for bits in itertools.product((0, 1), repeat=len(ordered)):
                assignment = dict(zip(ordered, bits))
                simulate(netlist, cone, assignment, 1)
                want = all(assignment[literal] != inverted for literal, inverted in literals)
                if assignment[net] != (want ^ polarity):
                    fail(f"{name} {net} matched on the vectors but not for {assignment}")
            rows.append(f"{name}\t{net}\t{polarity}")
            found += 1
            print(f"eco_match: {name} is {'the complement of ' if polarity else ''}{net}, "
                  f"proved over {len(ordered)} registers")
        if not found:
            fail(f"no net carries {name}")

    with open(args.output, "w") as output:
        output.write("name\tnet\tpolarity\n")
        output.write("\n".join(rows) + "\n")
    print(f"eco_match: {len(rows)} nets written to {args.output}")


if __name__ == "__main__":
    main()
