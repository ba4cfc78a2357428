#!/usr/bin/env python3
# Clamp nets of the residual's saturation

import argparse
import random
import sys

from eco1_netlist import Netlist, compile_functions, read_liberty, simulate

WIDTH = 12
ESTIMATE_LOW = 13
ESTIMATE_HIGH = 35
VECTORS = 8192


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def stimulus(generator):
    """One received sample and estimate[35:13], a quarter of them fully
    random and the rest with the difference near or past the clamp"""
    received = generator.randrange(-2048, 2048)
    low_bit = generator.randrange(2)
    kind = generator.randrange(4)
    if kind == 0:
        estimate = generator.getrandbits(ESTIMATE_HIGH - ESTIMATE_LOW + 1)
        return received, estimate
    if kind == 1:
        difference = generator.randrange(-4400, 4400)
    elif kind == 2:
        difference = generator.choice([2046, 2047, 2048, 2049, -2047, -2048, -2049, -2050])
    else:
        difference = generator.randrange(-(1 << 22), 1 << 22)
    scaled = received - low_bit - difference
    scaled = max(min(scaled, (1 << 21) - 1), -(1 << 21))
    estimate = ((scaled << 1) | low_bit) & ((1 << (ESTIMATE_HIGH - ESTIMATE_LOW + 1)) - 1)
    return received, estimate


def main():
    parser = argparse.ArgumentParser(
        description="Find the nets of the start netlist that flag the clamp of error_i and error_q.")
    parser.add_argument("netlist", help="the start netlist")
    parser.add_argument("liberty", help="Liberty file with the cells' functions")
    parser.add_argument("output", help="Tcl file that names the nets found")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    print(f"eco1_match: reading {args.liberty}")
    cells = read_liberty(args.liberty)
    compile_functions(cells)
    print(f"eco1_match: reading {args.netlist}")
    netlist = Netlist(args.netlist, cells)

    generator = random.Random(args.seed)
    mask = (1 << VECTORS) - 1
    found = {}
    for lane in ("i", "q"):
        roots = []
        for bit in range(WIDTH):
            flop = netlist.find_register(f"u_residual.error_{lane}[{bit}]")
            roots.append(netlist.instances[flop][1]["D"])
        order, leaves = netlist.fan_in(roots)
        print(f"eco1_match: error_{lane} takes {len(order)} cells from {len(leaves)} nets")

        # Drive the cone's registers with the vectors
        vectors = [stimulus(generator) for _ in range(VECTORS)]
        values = {}
        for leaf in leaves:
            kind, register, pin = netlist.leaf_source(leaf)
            if kind != "register" or pin != "Q":
                sys.exit(f"eco1_match: the cone of error_{lane} reaches {leaf}, not a register output")
            name, _, index = register.rpartition("[")
            index = int(index.rstrip("]"))
            if name == f"u_sample_in.rx_sample_{lane}" and index < WIDTH:
                word = [received for received, estimate in vectors]
            elif name == f"u_residual.estimate_{lane}" and ESTIMATE_LOW <= index <= ESTIMATE_HIGH:
                word = [estimate for received, estimate in vectors]
                index -= ESTIMATE_LOW
            else:
                sys.exit(f"eco1_match: the cone of error_{lane} reads {register}")
            values[leaf] = sum(((value >> index) & 1) << number for number, value in enumerate(word))
        simulate(netlist, order, values, mask)

        # Check the model against the flops' own data
        high = low = 0
        results = [0] * WIDTH
        for number, (received, estimate) in enumerate(vectors):
            difference = received - signed(estimate >> 1, ESTIMATE_HIGH - ESTIMATE_LOW) - (estimate & 1)
            high |= (difference > 2047) << number
            low |= (difference < -2048) << number
            result = max(-2048, min(2047, difference))
            for bit in range(WIDTH):
                results[bit] |= ((result >> bit) & 1) << number
        for bit in range(WIDTH):
            if values[roots[bit]] != results[bit]:
                sys.exit(f"eco1_match: error_{lane}[{bit}] differs from the model of the saturation")
        expected = {"high": high, "low": low, "clamp": high | low}
        print(f"eco1_match: {bin(high).count('1')} vectors clamp high, {bin(low).count('1')} low")

        # Nets equal to a clamp flag or to its complement
        matches = {}
        for net in sorted(values):
            for flag, value in expected.items():
                if values[net] == value:
                    matches.setdefault(flag, []).append((net, 1))
                elif values[net] == value ^ mask:
                    matches.setdefault(flag, []).append((net, 0))
        for flag, nets in sorted(matches.items()):
            print(f"eco1_match: {lane} {flag}: " + " ".join(f"{net}{'' if polarity else ' (inverted)'}"
                                                          for net, polarity in nets))
        if "clamp" in matches:
            found[lane] = [sorted(matches["clamp"], key=preference)[0]]
        elif "high" in matches and "low" in matches:
            found[lane] = [sorted(matches[flag], key=preference)[0] for flag in ("high", "low")]
        else:
            sys.exit(f"eco1_match: no net of error_{lane}'s cone flags the clamp")

    with open(args.output, "w") as output:
        for lane, nets in found.items():
            terms = " ".join("{%s %d}" % (net, polarity) for net, polarity in nets)
            output.write(f"set clamp_nets({lane}) {{{terms}}}\n")
            print(f"eco1_match: clamp of {lane} from {terms}")


def preference(match):
    """Prefer a net in its true polarity, then the first name in sort order"""
    net, polarity = match
    return (-polarity, net)


if __name__ == "__main__":
    main()
