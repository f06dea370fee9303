import glob
import json
import os
import re
import statistics
import sys

import klayout.db as db

# the die in the sign-off's grid of windows, 31 columns by 16 rows
DIE_X = 309.48
DIE_Y = 154.74
COLUMNS = 31
ROWS = 16


def window_cell(path):
    # a window's GDS holds the whole die's outline and the shapes near the
    # window; the median centre of the layers that stay inside a window's
    # size gives its place in the grid
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    xs = []
    ys = []
    for index in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        box = region.bbox().to_dtype(layout.dbu)
        if box.width() < 16 and box.height() < 16:
            xs.append((box.left + box.right) / 2)
            ys.append((box.bottom + box.top) / 2)
    if not xs:
        sys.exit(f"{path}: no layer lies within one window")
    column = int(statistics.median(xs) // (DIE_X / COLUMNS))
    row = int(statistics.median(ys) // (DIE_Y / ROWS))
    return column, row


# usage: drc_windows.py OUT.json RUN=FOLDER ... with each FOLDER a sign-off
# run's drc folder
runs = {}
covered = set()
for argument in sys.argv[2:]:
    name, folder = argument.split("=", 1)
    paths = glob.glob(os.path.join(folder, "window*.gds"))
    if not paths:
        sys.exit(f"{folder}: no window GDS")
    paths.sort(key=lambda path: int(re.search(r"window(\d+)\.gds$", path)[1]))
    cells = sorted({window_cell(path) for path in paths})
    if len(cells) != len(paths):
        sys.exit(f"{folder}: {len(paths)} windows fall on {len(cells)} places of the grid")
    new = set(cells) - covered
    covered |= set(cells)
    runs[name] = {"windows": len(cells), "new": len(new), "covered": len(covered), "cells": cells}
    print(f"{name}: {len(cells)} windows, {len(new)} not checked before, {len(covered)} of {COLUMNS * ROWS} checked")
missing = sorted({(column, row) for column in range(COLUMNS) for row in range(ROWS)} - covered)
with open(sys.argv[1], "w") as output:
    json.dump({"runs": runs, "missing": missing}, output, indent=1)
print(f"not checked: {len(missing)} windows")
