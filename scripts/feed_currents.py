#!/usr/bin/env python3
"""Current at each feed point of sign-off's static drop analysis, from its segment currents."""
import argparse
import csv
import os
import sys
import tomllib


def fail(message):
    print(f"FAIL feed currents: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True, help="the level's sign-off configuration")
    parser.add_argument("--run", required=True, help="a sign-off run's folder, with ir/")
    arguments = parser.parse_args()

    with open(arguments.config, "rb") as handle:
        sources = tomllib.load(handle).get("power", {}).get("sources", {})
    if not sources:
        fail(f"no [power] sources in {arguments.config}")

    # Sign-off feeds each point as a small box on its strap, moved along the strap onto the
    # nearest node. The current that leaves the box runs in the segments with one end inside it.
    reach_x, reach_y = 1.2, 5.0
    print("===== ====== ========= ========= ========= =====================")
    print("Net   Points Total mA  Mean mA   Most mA   At (um)")
    print("===== ====== ========= ========= ========= =====================")
    for net, points in sources.items():
        path = os.path.join(arguments.run, "ir", f"{net}.current.csv")
        if not os.path.isfile(path):
            fail(f"missing {path}")
        current = [0.0] * len(points)
        met = [0] * len(points)

        def inside(layer, x, y):
            for index, (point_layer, point_x, point_y) in enumerate(points):
                if layer == point_layer and abs(x - point_x) <= reach_x and abs(y - point_y) <= reach_y:
                    return index
            return None

        with open(path) as table:
            for row in csv.reader(table):
                if row[0].startswith("Node0") or "TopMetal1" not in (row[0], row[3]):
                    continue
                first = inside(row[0], float(row[1]), float(row[2]))
                second = inside(row[3], float(row[4]), float(row[5]))
                if first == second:
                    continue
                for index in (first, second):
                    if index is not None:
                        current[index] += float(row[6])
                        met[index] += 1
        missing = [points[index] for index, count in enumerate(met) if count == 0]
        if missing:
            fail(f"{len(missing)} feed points of {net} meet no segment, e.g. {missing[0]}")
        total = sum(current) * 1e3
        most = max(range(len(points)), key=lambda index: current[index])
        print(f"{net:<5} {len(points):6d} {total:9.2f} {total / len(points):9.3f} {current[most] * 1e3:9.3f} "
              f"({points[most][1]:.1f}, {points[most][2]:.1f})")
    print("===== ====== ========= ========= ========= =====================")
    return 0


if __name__ == "__main__":
    sys.exit(main())
