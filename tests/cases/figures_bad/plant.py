#!/usr/bin/env python3
"""Writes a copy of a placed DEF, as it is, with every seventh standard cell placed twice, or without a spare."""
import re
import sys

fault, source, target = sys.argv[1:4]
lines = open(source).read().split("\n")
start = next(i for i, line in enumerate(lines) if line.startswith("COMPONENTS "))
end = next(i for i, line in enumerate(lines) if line.startswith("END COMPONENTS"))

# Grow: about 14% more cell area, as from a netlist larger than the outline was made for
if fault == "grow":
    cells = [line for line in lines[start + 1:end] if " + PLACED " in line]
    copies = [re.sub(r"^(\s*- )\S+", rf"\g<1>grown_{i}", line) for i, line in enumerate(cells[::7])]
    count = int(lines[start].split()[1]) + len(copies)
    lines = lines[:start] + [f"COMPONENTS {count} ;"] + lines[start + 1:end] + copies + lines[end:]
# Spare: one spare flip-flop taken out, as a flow step that removed it would leave the layout
elif fault == "spare":
    lines = [line for line in lines if not line.lstrip().startswith("- spare_north_2_11 ")]
    lines[start] = f"COMPONENTS {int(lines[start].split()[1]) - 1} ;"
    lines = [re.sub(r"\( spare_north_2_11 \S+ \) ?", "", line) for line in lines]
elif fault != "copy":
    sys.exit(f"unknown fault {fault}")
open(target, "w").write("\n".join(lines))
