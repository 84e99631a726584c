#!/usr/bin/env python3
"""Writes the pin order page of the correlator from a final DEF."""

import argparse
import re
import sys
from fractions import Fraction

COMMAND = "python3 scripts/pin_order.py --def FINAL.def --out doc/pin_order.rst"

# Each orientation's image of an offset (x, y)
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (-y, -x),
    "FE": lambda x, y: (y, x),
}


def fail(message):
    sys.exit(f"pin_order: {message}")


def read_pins(path):
    with open(path) as def_file:
        text = def_file.read()

    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        fail(f"{path} lacks UNITS, DIEAREA or the PINS section")
    units = int(units.group(1))
    west, south, east, north = (int(value) for value in die.groups())

    statements = [s.strip() for s in section.group(2).split(";") if s.strip()]
    if len(statements) != int(section.group(1)):
        fail(f"{path} declares {section.group(1)} pins and holds {len(statements)}")

    pins = []
    for statement in statements:
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if tokens[0] != "-":
            fail(f"unparsed pin statement: {statement[:60]}")
        pin = {"name": tokens[1], "direction": None, "use": "SIGNAL", "shapes": []}
        shapes = []
        index = 2
        while index < len(tokens):
            token = tokens[index]
            if token == "DIRECTION":
                pin["direction"] = tokens[index + 1].lower()
                index += 2
            elif token == "USE":
                pin["use"] = tokens[index + 1]
                index += 2
            elif token == "LAYER":
                rectangle = tokens[index + 2:index + 10]
                if [rectangle[i] for i in (0, 3, 4, 7) if i < len(rectangle)] != ["(", ")", "(", ")"]:
                    fail(f"unparsed shape {' '.join(tokens[index:index + 10])} in pin {pin['name']}")
                shapes.append((tokens[index + 1], [int(t) for t in rectangle if t not in "()"]))
                index += 10
            elif token in ("FIXED", "PLACED", "COVER"):
                x, y, orientation = int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5]
                if orientation not in ORIENTATIONS:
                    fail(f"pin {pin['name']} has the orientation {orientation}")
                turn = ORIENTATIONS[orientation]
                for layer, (x1, y1, x2, y2) in shapes:
                    (xa, ya), (xb, yb) = turn(x1, y1), turn(x2, y2)
                    pin["shapes"].append((layer, x + Fraction(xa + xb, 2), y + min(ya, yb), y + max(ya, yb)))
                shapes = []
                index += 6
            elif token == "NET":
                index += 2
            elif token in ("+", "SPECIAL", "PORT"):
                index += 1
            else:
                fail(f"unparsed token {token} in pin {pin['name']}")
        if shapes or not pin["shapes"] or not pin["direction"]:
            fail(f"pin {pin['name']} has no placement, shape or direction")
        pins.append(pin)
    return pins, units, (west, south, east, north)


def microns(value, units):
    value = Fraction(value, units)
    digits = 3 if (value * 1000).denominator == 1 else 4
    return f"{float(value):.{digits}f}"


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def page(pins, units, die):
    west, south, _, north = die
    signals = []
    supplies = []
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            # A supply pin is a set of straps with stubs at their ends, so the page counts the
            # straps that span the die instead of giving one position.
            straps = sum(1 for _, _, bottom, top in pin["shapes"] if top == north and bottom == south)
            supplies.append((pin["name"], pin["shapes"][0][0], str(straps), pin["direction"]))
            continue
        if len(pin["shapes"]) != 1:
            fail(f"signal pin {pin['name']} has {len(pin['shapes'])} shapes")
        layer, centre, _, top = pin["shapes"][0]
        if top != north:
            fail(f"signal pin {pin['name']} is not on the north edge")
        signals.append((centre - west, pin["name"], layer, pin["direction"]))
    signals.sort()

    signal_rows = [(name, layer, microns(x, units), direction) for x, name, layer, direction in signals]
    return f"""Pin order
=========

Every signal pin of the correlator is on Metal4 at the north edge of the
die. The table lists them from west to east, with the x position of each
pin's centre measured from the west edge. The positions were read from the
final layout of the base revision (run r08), and revision B must give the
same table.

This page is generated from a final DEF by the command below, and
``make check-pin-order`` compares it with a layout::

    {COMMAND}

{table(("Pin", "Layer", "x (um)", "Direction"), signal_rows)}

The supply pins are vertical straps over the whole height of the die. Their
positions are given by the abstract (LEF).

{table(("Pin", "Layer", "Straps", "Direction"), supplies)}
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF of a layout")
    parser.add_argument("--out", required=True, help="page to write")
    arguments = parser.parse_args()

    pins, units, die = read_pins(arguments.def_path)
    with open(arguments.out, "w") as out:
        out.write(page(pins, units, die))


if __name__ == "__main__":
    main()
