#!/usr/bin/env python3
"""Writes a copy of a netlist in which one output's driving flip-flop loses its reset, or the output its driver."""
import argparse
import re
import sys

OUTPUT_PINS = ("Q", "X", "Y")


def driver(netlist, net):
    """The instance statement whose output pin drives net."""
    pins = "|".join(OUTPUT_PINS)
    pattern = r"\n\s*\w+\s+\\?\S+\s+\((?:[^;]*?,\s*)?\.(?:" + pins + r")\(" + re.escape(net) + r"\s*\)[^;]*?\);"
    match = re.search(pattern, netlist, re.S)
    if not match:
        sys.exit(f"plant: nothing drives {net}")
    return match


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=["no_reset", "undriven"])
    parser.add_argument("output")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    netlist = open(args.netlist).read()

    # Undriven: the driver's output pin is left open
    match = driver(netlist, args.output)
    if args.fault == "undriven":
        text = re.sub(r"\.(" + "|".join(OUTPUT_PINS) + r")\(" + re.escape(args.output) + r"\s*\)", r".\1()",
                      match.group(0))

    # No reset: follow buffers and inverters back to the flip-flop and tie its reset off
    else:
        while ".RESET_B(" not in match.group(0):
            source = re.search(r"\.A\((.*?)\)[,)]", match.group(0), re.S)
            if not source or not re.search(r"sg13g2_(buf|inv)_", match.group(0)):
                sys.exit(f"plant: {args.output} is not driven by a flip-flop through buffers")
            match = driver(netlist, source.group(1).strip())
        text = re.sub(r"\.RESET_B\(.*?\)([,)])", r".RESET_B(1'b1)\1", match.group(0), count=1, flags=re.S)

    open(args.out, "w").write(netlist[:match.start()] + text + netlist[match.end():])


if __name__ == "__main__":
    main()
