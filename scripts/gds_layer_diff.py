#!/usr/bin/env python3
"""Per-layer comparison of two GDS files of one block: the masks that a change needs again.

The top cells' own shapes are compared layer by layer (an XOR of the two regions), and the
instances of the top cells by cell name and placement. Every cell that both files hold is compared
the same way, so that a changed cell layout is seen as well.
"""
import argparse
import sys
from collections import Counter

import klayout.db as kdb


def layer_names(map_file):
    names = {}
    if map_file:
        for line in open(map_file):
            fields = line.split()
            if len(fields) >= 4 and not line.startswith("#"):
                names.setdefault((int(fields[2]), int(fields[3])), fields[0])
    return names


def cell_layers(layout, cell):
    result = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = cell.shapes(index)
        if not shapes.is_empty():
            result[(info.layer, info.datatype)] = index
    return result


def instances(cell):
    return Counter((instance.cell.name, str(instance.cplx_trans)) for instance in cell.each_inst())


def all_layers(layout, cell):
    """Layers of a cell and of everything below it."""
    result = set()
    for index in layout.layer_indexes():
        if not kdb.Region(cell.begin_shapes_rec(index)).is_empty():
            info = layout.get_info(index)
            result.add((info.layer, info.datatype))
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--top", default="correlator")
    parser.add_argument("--map", help="layer map of the kit, for the layers' names")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    names = layer_names(args.map)
    layouts = []
    for path in (args.before, args.after):
        layout = kdb.Layout()
        layout.read(path)
        layouts.append(layout)
    before, after = layouts

    lines = []
    changed = set()
    compared = 0
    for name in sorted({cell.name for cell in before.each_cell()} | {cell.name for cell in after.each_cell()}):
        old = before.cell(name)
        new = after.cell(name)
        if old is None or new is None:
            lines.append(f"cell {name}: only in {'the second' if old is None else 'the first'} file")
            changed.add(("cell", name))
            continue
        old_layers = cell_layers(before, old)
        new_layers = cell_layers(after, new)
        for key in sorted(set(old_layers) | set(new_layers)):
            old_region = kdb.Region(old.shapes(old_layers[key])) if key in old_layers else kdb.Region()
            new_region = kdb.Region(new.shapes(new_layers[key])) if key in new_layers else kdb.Region()
            compared += 1
            difference = old_region ^ new_region
            if not difference.is_empty():
                label = names.get(key, "layer %d/%d" % key)
                lines.append("cell %s, %s (%d/%d): %d differing polygons, %.3f um2"
                             % (name, label, key[0], key[1], difference.count(),
                                difference.area() * after.dbu * after.dbu))
                changed.add(key)
        # Placed cells that differ (the router's vias are cells of the GDS too) change the masks of
        # their layers.
        old_instances = instances(old)
        new_instances = instances(new)
        if old_instances != new_instances:
            difference = (old_instances - new_instances) + (new_instances - old_instances)
            for cell_name, count in sorted(Counter(cell for cell, _ in difference.elements()).items()):
                layers = all_layers(after if after.cell(cell_name) else before,
                                    after.cell(cell_name) or before.cell(cell_name))
                lines.append("cell %s: %d placements of %s differ (%s)" % (
                    name, count, cell_name, ", ".join(names.get(key, "%d/%d" % key) for key in sorted(layers))))
                changed |= layers

    with open(args.out, "w") as out:
        out.write(f"# {args.before} against {args.after}, {compared} cell layers compared\n")
        for line in lines:
            out.write(line + "\n")
        layers = sorted(key for key in changed if isinstance(key[0], int))
        out.write("layers changed: %s\n" % (", ".join(names.get(key, "%d/%d" % key) for key in layers) or "none"))
        other = sorted(key for key in changed if not isinstance(key[0], int))
        out.write("other changes: %s\n" % (", ".join(" ".join(key) for key in other) or "none"))
    print(open(args.out).read(), end="")
    if compared == 0:
        sys.exit("gds_layer_diff: no layer compared")


if __name__ == "__main__":
    main()
