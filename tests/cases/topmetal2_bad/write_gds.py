#!/usr/bin/env python3
"""Writes one small GDS for each case of cases.txt, with a cell of the same name."""
import os
import sys

import klayout.db as db

cases, out = sys.argv[1], sys.argv[2]
os.makedirs(out, exist_ok=True)
for line in open(cases):
    words = line.split()
    if not words or words[0].startswith("#"):
        continue
    name, boxes = words[0], words[3:]
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell(name)
    for start in range(0, len(boxes), 5):
        layer, datatype = (int(n) for n in boxes[start].split("/"))
        x1, y1, x2, y2 = (float(n) for n in boxes[start + 1:start + 5])
        cell.shapes(layout.layer(layer, datatype)).insert(db.DBox(x1, y1, x2, y2))
    layout.write(os.path.join(out, name + ".gds"))
