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
    parser.add_argument("fault", choices=["cut", "no_shift"])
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

    # No shift: a flip-flop in the middle of the chain has its scan enable tied off, so that it
    # keeps loading its functional input while the chain shifts
    else:
        netlist = connect(netlist, chain[len(chain) // 2], "SCE", "1'b0")

    open(args.out, "w").write(netlist)


if __name__ == "__main__":
    main()
