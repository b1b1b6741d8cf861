#!/usr/bin/env python3
# usage: drc_windows.py LEVEL FOLDER... (each a signoff --out folder whose drc ran)
#
# The sign-off deck runs on a sample of windows and keeps each window's clip as drc/windowN.gds. A clip holds every
# shape that touches the window, so a window is placed by the centre of its M5 shapes in x and of its M2 shapes in y
# (all layers where it has none). Two windows that land on one place count once, so the union is a lower bound.
import glob
import os
import sys

import klayout.db as db

grids = {
    "duc_tile": (64.368, 110.16, 7, 12),
    "sherman_duc": (661.23, 250.02, 67, 26),
}
boundary_layer = 235
m2_layer = 20
m5_layer = 50

if len(sys.argv) < 3 or sys.argv[1] not in grids:
    sys.exit("usage: drc_windows.py duc_tile|sherman_duc FOLDER...")
width, height, columns, rows = grids[sys.argv[1]]
pitch_x = width / columns
pitch_y = height / rows


def extent(layout, top, layer):
    region = db.Region()
    for index in layout.layer_indexes():
        number = layout.get_info(index).layer
        if number == layer or (layer is None and number != boundary_layer):
            region += db.Region(top.begin_shapes_rec(index))
    return None if region.is_empty() else region.bbox().to_dtype(layout.dbu)


def place(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    box_x = extent(layout, top, m5_layer) or extent(layout, top, None)
    box_y = extent(layout, top, m2_layer) or extent(layout, top, None)
    if box_x is None or box_y is None:
        sys.exit(f"{path}: no shapes")
    return int(box_x.center().x // pitch_x), int(box_y.center().y // pitch_y)


seen = set()
for folder in sys.argv[2:]:
    clips = glob.glob(os.path.join(folder, "drc", "window*.gds"))
    if not clips:
        sys.exit(f"{folder}: no DRC windows")
    places = {place(path) for path in clips}
    new = places - seen
    seen |= places
    print(f"{folder}: {len(clips)} windows at {len(places)} places, {len(new)} new, union {len(seen)} of {columns * rows}")

# map, north at the top
for row in reversed(range(rows)):
    print("".join("#" if (column, row) in seen else "." for column in range(columns)))
