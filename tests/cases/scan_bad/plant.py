#!/usr/bin/env python3
"""Writes a copy of a stitched netlist with one scan fault planted in it."""
import argparse
import re
import sys


def read_chain(path, chain):
    names = []
    for line in open(path):
        words = line.split()
        if int(words[0]) == chain:
            names.append(words[2].replace("\\", ""))
    return names


def statement(netlist, name):
    match = re.search(r"\n\s*\w+\s+\\?" + re.escape(name) + r"\s+\(.*?\);", netlist, re.S)
    if not match:
        sys.exit(f"plant: no instance {name}")
    return match


def pin_net(netlist, name, pin):
    return re.search(r"\." + pin + r"\((.*?)\)[,)]", statement(netlist, name).group(0), re.S).group(1)


def connect(netlist, name, pin, net):
    match = statement(netlist, name)
    text = re.sub(r"\." + pin + r"\(.*?\)([,)])", lambda m: f".{pin}({net}){m.group(1)}", match.group(0),
                  count=1, flags=re.S)
    return netlist[:match.start()] + text + netlist[match.end():]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=["cut", "swap"])
    parser.add_argument("chain", type=int)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    netlist = open(args.netlist).read()
    chain = read_chain(args.chains, args.chain)

    # Cut: a flip-flop in the middle of the chain takes a constant instead of its predecessor
    if args.fault == "cut":
        netlist = connect(netlist, chain[len(chain) // 2], "SCD", "1'b0")

    # Swap: two flip-flops exchange places in the chain, which keeps its length
    else:
        first, second = len(chain) // 4, len(chain) // 2
        a, b = chain[first], chain[second]
        after_a, after_b = chain[first + 1], chain[second + 1]
        scd_a, scd_b = pin_net(netlist, a, "SCD"), pin_net(netlist, b, "SCD")
        q_a, q_b = pin_net(netlist, a, "Q"), pin_net(netlist, b, "Q")
        netlist = connect(netlist, a, "SCD", scd_b)
        netlist = connect(netlist, b, "SCD", scd_a)
        netlist = connect(netlist, after_a, "SCD", q_b)
        netlist = connect(netlist, after_b, "SCD", q_a)

    open(args.out, "w").write(netlist)


if __name__ == "__main__":
    main()
