#!/usr/bin/env python3
"""Streams a routed DEF into GDS with the kit's layouts of its cells and macros."""
import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--gds", action="append", required=True, help="layouts of the cells and macros")
    parser.add_argument("--map", required=True, help="LEF/DEF layer map of the kit")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Cell and macro layouts, by name
    libraries = []
    drawn = set()
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        libraries.append(library)
        drawn.update(cell.name for cell in library.each_cell())

    # The DEF takes every cell from those layouts, never from the LEF's abstracts.
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = args.lef
    config.map_file = args.map
    config.macro_resolution_mode = 2
    config.macro_layouts = libraries
    config.read_lef_with_def = False
    config.dbu = 0.001
    layout = db.Layout()
    layout.read(args.def_file, options)

    top = layout.top_cells()
    if len(top) != 1:
        sys.exit(f"def_to_gds: {len(top)} top cells in {args.def_file}")
    top = top[0]

    # Every component of the DEF must have come with a layout.
    masters = set()
    with open(args.def_file) as text:
        inside = False
        for line in text:
            words = line.split()
            if words[:1] == ["COMPONENTS"]:
                inside = True
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif inside and words[:1] == ["-"]:
                masters.add(words[2])
    missing = sorted(masters - drawn)
    if missing:
        sys.exit(f"def_to_gds: no layout for {len(missing)} cells: {missing[:10]}")

    layout.write(args.out)
    print(f"def_to_gds: {args.out}, top cell {top.name}, {top.child_instances()} instances")


if __name__ == "__main__":
    main()
