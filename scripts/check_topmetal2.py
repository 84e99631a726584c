#!/usr/bin/env python3
"""Counts TopMetal2 shapes in a GDS, which the block must not have, and measures the kit's TM2.bR rule."""
import argparse
import os
import sys

import klayout.db as db

# TM2.bR: 5 um between TopMetal2 lines where one is wider than 5 um and they run side by side for over 50 um
WIDE_LINE_UM = 5.0
WIDE_SPACE_UM = 5.0
PARALLEL_RUN_UM = 50.0


def fail(message):
    print(f"FAIL TopMetal2 check: {message}")
    sys.exit(1)


def topmetal2_layer(layer_map):
    """Layer number and drawing datatype of TopMetal2 in the kit's layer map."""
    for line in open(layer_map):
        words = line.split()
        if len(words) == 4 and words[0] == "TopMetal2" and "NET" in words[1].split(","):
            return int(words[2]), int(words[3])
    fail(f"no TopMetal2 drawing layer in {layer_map}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", help="top cell; default: the only top cell")
    parser.add_argument("--layer-map", default=os.path.expandvars(
        "$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map"))
    args = parser.parse_args()

    for path in (args.gds, args.layer_map):
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    number, drawing = topmetal2_layer(args.layer_map)

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        fail(f"cannot read {args.gds}: {error}")
    if args.top:
        top = layout.cell(args.top)
        if top is None:
            fail(f"no cell {args.top} in {args.gds}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            fail(f"{len(tops)} top cells in {args.gds}; name one with --top")
        top = tops[0]

    # Shapes on every datatype of TopMetal2, through the whole hierarchy
    counts = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == number:
            shapes = top.begin_shapes_rec(index)
            counts[info.datatype] = sum(1 for _ in shapes.each())
    total = sum(counts.values())

    # TM2.bR on the drawing layer
    dbu = layout.dbu
    drawn = db.Region()
    drawing_index = layout.find_layer(number, drawing)
    if drawing_index is not None:
        drawn = db.Region(top.begin_shapes_rec(drawing_index))
    half_width = int(round(WIDE_LINE_UM / 2 / dbu))
    wide = drawn.sized(-half_width).sized(half_width)
    # Shielding is off because a wide line and its own copy in the wide layer would shield each other.
    pairs = drawn.separation_check(wide, int(round(WIDE_SPACE_UM / dbu)), False, db.Region.Euclidian, None,
                                   int(round(PARALLEL_RUN_UM / dbu)) + 1, None, False)
    markers = pairs.polygons().merged()

    by_datatype = ", ".join(f"{number}/{datatype}: {count}" for datatype, count in sorted(counts.items()))
    print(f"topmetal2: {top.name}: {total} shapes ({by_datatype or 'none'})")
    print(f"topmetal2: TM2.bR violations {markers.count()}")
    for marker in list(markers.each())[:10]:
        box = marker.bbox()
        print(f"topmetal2:   at ({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) to "
              f"({box.right * dbu:.2f}, {box.top * dbu:.2f}) um")
    if total or markers.count():
        fail(f"{total} TopMetal2 shapes, {markers.count()} TM2.bR violations in {top.name}")
    print(f"PASS TopMetal2 check: no TopMetal2 shapes in {top.name}")


if __name__ == "__main__":
    main()
