#!/usr/bin/env python3
"""Current that sign-off's drop analysis delivers to SRAM macros, against the power that it charges them."""
import argparse
import csv
import os
import re
import sys

VOLTS = 1.2
LEF_DIRS = ["platforms/ihp-sg13g2/lef", "ihp-sg13g2/libs.ref/sg13g2_sram/lef"]


def fail(message):
    print(f"FAIL sram supply current: {message}")
    sys.exit(1)


def macro_sizes(masters):
    sizes = {}
    for master in masters:
        for folder in (os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), LEF_DIRS[0]),
                       os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), LEF_DIRS[1])):
            path = os.path.join(folder, master + ".lef")
            if os.path.isfile(path):
                match = re.search(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", open(path).read())
                if match:
                    sizes[master] = (float(match.group(1)), float(match.group(2)))
                    break
        if master not in sizes:
            fail(f"no LEF with a SIZE for {master}")
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="a sign-off run's folder, with power/ and ir/")
    parser.add_argument("--sram-power", required=True, help="configuration part with macro_mw")
    parser.add_argument("--instances", nargs="+", required=True, help="macro instances to report")
    arguments = parser.parse_args()

    added = {}
    for line in open(arguments.sram_power):
        match = re.match(r"\s*macro_mw\.(\w+)\s*=\s*([0-9.eE+-]+)", line)
        if match:
            added[match.group(1)] = float(match.group(2))
    if not added:
        fail(f"no macro_mw in {arguments.sram_power}")

    charged = {}
    with open(os.path.join(arguments.run, "power", "instances.tsv")) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            if row["instance"] in arguments.instances:
                charged[row["instance"]] = (row["cell"], float(row["total_w"]) * 1e3 + added.get(row["cell"], 0.0))
    for name in arguments.instances:
        if name not in charged:
            fail(f"{name} is not in the run's power table")

    # Placement of each macro in the run's final DEF, in um
    def_path = os.path.join(arguments.run, "layout", "final.def")
    text = open(def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    sizes = macro_sizes({cell for cell, _ in charged.values()})
    boxes = {}
    for name, (cell, _) in charged.items():
        def_name = name.replace("[", "\\[").replace("]", "\\]")
        match = re.search(r"- " + re.escape(def_name) + r" " + cell + r" \+ (?:FIXED|PLACED) \( (\d+) (\d+) \) (\w+)", text)
        if not match:
            fail(f"{name} is not placed in {def_path}")
        x, y = float(match.group(1)) / units, float(match.group(2)) / units
        width, height = sizes[cell]
        if match.group(3) in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes[name] = (x, y, x + width, y + height)

    # The macros' supply pins are on Metal4 under the grid's Metal5 straps: the current through
    # the Via4 cuts over a macro is what the analysis delivers to it.
    print("================================================== ====== ======= ======== ======== ======")
    print("Macro                                              Net    Charged Expected Via4     Ratio")
    print("                                                          mW      mA       mA")
    print("================================================== ====== ======= ======== ======== ======")
    for net in ("VDD", "VSS"):
        path = os.path.join(arguments.run, "ir", f"{net}.current.csv")
        if not os.path.isfile(path):
            fail(f"missing {path}")
        current = {name: 0.0 for name in boxes}
        cuts = {name: 0 for name in boxes}
        with open(path) as table:
            for row in csv.reader(table):
                if row[0].startswith("Node0"):
                    continue
                if {row[0], row[3]} != {"Metal4", "Metal5"}:
                    continue
                x, y = float(row[1]), float(row[2])
                for name, (x0, y0, x1, y1) in boxes.items():
                    if x0 <= x <= x1 and y0 <= y <= y1:
                        current[name] += float(row[6])
                        cuts[name] += 1
        for name in arguments.instances:
            if not cuts[name]:
                fail(f"no Via4 cut of {net} over {name} in {path}")
            power = charged[name][1]
            expected = power / VOLTS
            print(f"{name:<50} {net:<6} {power:7.3f} {expected:8.3f} {current[name]*1e3:8.3f} "
                  f"{current[name]*1e3/expected:6.2f}")
    print("================================================== ====== ======= ======== ======== ======")
    return 0


if __name__ == "__main__":
    sys.exit(main())
