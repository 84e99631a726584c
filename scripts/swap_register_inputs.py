#!/usr/bin/env python3
"""Copy a flat Verilog netlist with the data inputs of two registers swapped."""
import re
import sys

first, second, source, target = sys.argv[1:5]
text = open(source).read()


def data_pin(register):
    cell = re.search(r"\\%s\$\S*\s*\((.*?)\);" % re.escape(register), text, re.S)
    if not cell:
        sys.exit("no register %s in %s" % (register, source))
    pin = re.search(r"\.D\(([^()]*)\)", cell.group(1))
    if not pin:
        sys.exit("register %s in %s has no D pin" % (register, source))
    return cell.start(1) + pin.start(1), cell.start(1) + pin.end(1)


spans = sorted([data_pin(first), data_pin(second)])
(start1, end1), (start2, end2) = spans
text = text[:start1] + text[start2:end2] + text[end1:start2] + text[start1:end1] + text[end2:]
open(target, "w").write(text)
