#!/usr/bin/env python3
"""Writes the hand-off list of spare cells from a final DEF: cell, place, inputs and their tie nets."""
import argparse
import csv
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.settings).read()
    lists = {}
    for key in ("spare_cells", "spare_sites"):
        match = re.search(r"set %s \{([^}]*)\}" % key, text)
        if not match:
            sys.exit(f"FAIL spare list: no {key} in {args.settings}")
        lists[key] = match.group(1).split()
    groups = lists["spare_sites"][0::3]
    expected = {f"spare_{g}_{i}": cell for g in groups for i, cell in enumerate(lists["spare_cells"])}

    layout = open(args.def_file).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", layout).group(1))
    components = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", layout, re.S).group(1)
    nets = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", layout, re.S).group(1)
    places = {}
    for match in re.finditer(r"- (spare_\S+) (\S+) \+ (FIXED|PLACED) \( (\d+) (\d+) \) (\S+)", components):
        name, cell, status, x, y, orient = match.groups()
        places[name] = (cell, status, int(x) / dbu, int(y) / dbu, orient)
    pins = {}
    for statement in nets.split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        for component, pin in re.findall(r"\( (spare_\S+) (\S+) \)", statement):
            pins.setdefault(component, []).append((pin, words[1]))

    # A spare whose output drives a net has been put to use by a metal-only change.
    outputs = {"X", "Y", "Q", "Q_N"}
    used = {name for name, connections in pins.items() if any(pin in outputs for pin, _ in connections)}

    faults = []
    rows = []
    for name, cell in expected.items():
        if name not in places:
            faults.append(f"{name} is missing")
            continue
        placed_cell, status, x, y, orient = places[name]
        if placed_cell != cell or status != "FIXED":
            faults.append(f"{name} is {placed_cell} ({status}), the settings give {cell} fixed")
        group = name[len("spare_"):].rsplit("_", 1)[0]
        state = "tie" if cell.startswith("sg13g2_tie") else "used" if name in used else "free"
        rows.append([name, group, cell, f"{x:.2f}", f"{y:.2f}", orient, state,
                     " ".join(f"{pin}={net}" for pin, net in sorted(pins.get(name, [])))])
    extra = sorted(set(places) - set(expected))
    if extra:
        faults.append(f"{len(extra)} spare cells that the settings do not list, such as {extra[0]}")
    if faults:
        for fault in faults[:20]:
            print("FAIL spare list: " + fault)
        sys.exit(1)

    free = {}
    for row in rows:
        free.setdefault(row[1], 0)
        if row[6] == "free":
            free[row[1]] += 1
    for row in rows:
        row.insert(7, free[row[1]])

    with open(args.out, "w", newline="") as handle:
        writer = csv.writer(handle)
        handle.write(f"# Spare cells of {args.def_file}, written by scripts/spare_list.py\n")
        writer.writerow(["instance", "group", "cell", "x_um", "y_um", "orientation", "state", "free_in_group",
                         "connections"])
        writer.writerows(rows)
    print(f"spare list: {len(rows)} cells in {len(groups)} groups, {sum(row[6] == 'used' for row in rows)} used, "
          f"written to {args.out}")
    for group in groups:
        logic = sum(1 for row in rows if row[1] == group and row[6] != "tie")
        if free[group] != logic:
            print(f"spare list: group {group} has {free[group]} of {logic} logic cells free")


if __name__ == "__main__":
    main()
