#!/usr/bin/env python3
"""Copy a flat Verilog netlist with one output port turned into an internal wire."""
import re
import sys

port, source, target = sys.argv[1:4]
text = open(source).read()

header_end = text.index(");")
header = text[:header_end]
header = re.sub(r"\s*\b%s\b\s*,?" % re.escape(port), " ", header, count=1)
header = re.sub(r",\s*$", "", header.rstrip())
body = text[header_end:]
body, count = re.subn(r"\boutput\s+(\[[^\]]+\]\s*)?%s\s*;" % re.escape(port), r"wire \1%s;" % port, body, count=1)
if count != 1:
    sys.exit("no output declaration of %s in %s" % (port, source))
open(target, "w").write(header + body)
