#!/usr/bin/env python3
# Logic ahead of some registers, as a list for the layout

import argparse
import sys

from eco1_netlist import Netlist, read_liberty


def main():
    parser = argparse.ArgumentParser(description="List the cells ahead of some registers of a netlist as Tcl.")
    parser.add_argument("netlist", help="the synthesized netlist that has the registers")
    parser.add_argument("liberty", help="Liberty file of the cells")
    parser.add_argument("output", help="Tcl file with the cells and their nets")
    parser.add_argument("name", help="Tcl array to write (cone_NAME)")
    parser.add_argument("registers", nargs="+", help="registers whose D logic is taken")
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    netlist = Netlist(args.netlist, cells)
    roots = {}
    for register in args.registers:
        flop = netlist.find_register(register)
        roots[register] = netlist.instances[flop][1]["D"]
    order, leaves = netlist.fan_in(list(roots.values()))
    print(f"eco1_cone: {args.name} takes {len(order)} cells from {len(leaves)} nets")

    # Name every net as the start database will find it: a register's
    # output by the register, a port by itself, the rest as new nets
    def reference(net):
        if net in leaves:
            kind, source, pin = netlist.leaf_source(net)
            if kind == "register" and pin == "Q":
                return f"register {source}"
            if kind == "port":
                return f"port {source}"
            sys.exit(f"eco1_cone: {args.name} reaches {net}, which no register or port drives")
        return f"cell {net}"

    with open(args.output, "w") as output:
        output.write(f"set cone_{args.name}(cells) {{\n")
        for instance in order:
            master, pins = netlist.instances[instance]
            connections = " ".join(f"{pin} {{{reference(net)}}}" for pin, net in sorted(pins.items()))
            output.write(f"  {{{{{instance}}} {master} {{{connections}}}}}\n")
        output.write("}\n")
        output.write(f"set cone_{args.name}(roots) {{\n")
        for register, net in roots.items():
            output.write(f"  {{{{{register}}} {{{reference(net)}}}}}\n")
        output.write("}\n")
        for leaf in sorted(leaves):
            print(f"eco1_cone: {args.name} reads {reference(leaf)}")


if __name__ == "__main__":
    main()
