import glob
import json
import math
import os
import re
import sys

import klayout.db as db

# the sign-off's grid of windows, about 10 um each
WINDOW = 10.0


def window_cell(path):
    # a window's GDS holds the whole die's outline, the shapes of the window
    # and some of its neighbours' near the edge; the grid place that the
    # layers of window size overlap most is the window
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    die = top.dbbox()
    if die.left != 0 or die.bottom != 0:
        sys.exit(f"{path}: the die's outline does not start at the origin")
    grid = (math.ceil(die.right / WINDOW), math.ceil(die.top / WINDOW))
    width = die.right / grid[0]
    height = die.top / grid[1]
    overlap = {}
    for index in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        box = region.bbox().to_dtype(layout.dbu)
        if box.width() >= 16 or box.height() >= 16:
            continue
        for column in range(int(box.left // width), min(int(box.right // width), grid[0] - 1) + 1):
            for row in range(int(box.bottom // height), min(int(box.top // height), grid[1] - 1) + 1):
                cell = db.DBox(column * width, row * height, (column + 1) * width, (row + 1) * height)
                common = cell & box
                if not common.empty():
                    overlap[column, row] = overlap.get((column, row), 0.0) + common.area()
    if not overlap:
        sys.exit(f"{path}: no layer lies within one window")
    return grid, max(overlap, key=overlap.get)


# usage: drc_windows.py OUT.json RUN=FOLDER ... with each FOLDER a sign-off
# run's drc folder
runs = {}
covered = set()
grid = None
for argument in sys.argv[2:]:
    name, folder = argument.split("=", 1)
    paths = glob.glob(os.path.join(folder, "window*.gds"))
    if not paths:
        sys.exit(f"{folder}: no window GDS")
    paths.sort(key=lambda path: int(re.search(r"window(\d+)\.gds$", path)[1]))
    places = [window_cell(path) for path in paths]
    grids = {grid for grid, _ in places}
    if len(grids) != 1 or (grid is not None and grids != {grid}):
        sys.exit(f"{folder}: windows of another die ({sorted(grids)})")
    grid = grids.pop()
    cells = sorted({cell for _, cell in places})
    if len(cells) != len(paths):
        sys.exit(f"{folder}: {len(paths)} windows fall on {len(cells)} places of the grid")
    new = set(cells) - covered
    covered |= set(cells)
    runs[name] = {"windows": len(cells), "new": len(new), "covered": len(covered), "cells": cells}
    print(f"{name}: {len(cells)} windows, {len(new)} not checked before, {len(covered)} of {grid[0] * grid[1]} checked")
missing = sorted({(column, row) for column in range(grid[0]) for row in range(grid[1])} - covered)
with open(sys.argv[1], "w") as output:
    json.dump({"runs": runs, "missing": missing}, output, indent=1)
print(f"not checked: {len(missing)} windows")
