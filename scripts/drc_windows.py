"""List the die windows that a sign-off DRC run drew, from the shapes in each window's GDS.

Usage: $PYTHON_EXE scripts/drc_windows.py DRC_FOLDER [OTHER_DRC_FOLDER]
With two folders it also counts the windows that both draws checked and those that either checked,
and lists those that neither checked.
"""
import glob
import math
import os
import sys

import klayout.db as db


# The die's bounding box is cut into columns and rows of equal size, the
# fewest that keep each under 10 um.
def window_of(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    die = top.dbbox()
    columns = math.ceil(die.width() / 10 - 1e-9)
    rows = math.ceil(die.height() / 10 - 1e-9)

    # Each window's GDS is clipped to the window, but the boundary and a few
    # layers keep the whole die. Every layer whose shapes span at most one and
    # a half windows votes with the centre of their extent.
    width = die.width() / columns
    height = die.height() / rows
    votes = {}
    for layer in layout.layer_indexes():
        extent = db.Region(top.begin_shapes_rec(layer)).bbox().to_dtype(layout.dbu)
        if extent.empty() or extent.width() > 1.5 * width or extent.height() > 1.5 * height:
            continue
        centre = extent.center()
        cell = (int((centre.x - die.left) / width), int((centre.y - die.bottom) / height))
        votes[cell] = votes.get(cell, 0) + 1
    if not votes:
        sys.exit(f"drc_windows: {path} holds no layer within one window")
    column, row = max(votes, key=votes.get)
    return column, row, columns, rows


def windows(folder):
    files = sorted(glob.glob(os.path.join(folder, "window*.gds")))
    if not files:
        sys.exit(f"drc_windows: no window GDS in {folder}")
    found = {}
    grid = None
    for path in files:
        column, row, columns, rows = window_of(path)
        found.setdefault((column, row), []).append(os.path.basename(path))
        grid = (columns, rows)
    shared = {window: names for window, names in found.items() if len(names) > 1}
    if shared:
        print(f"drc_windows: {folder}: files that fall in one window and are counted once: {shared}")
    return set(found), grid


first, grid = windows(sys.argv[1])
print(f"drc_windows: {sys.argv[1]}: {len(first)} of {grid[0] * grid[1]} windows "
      f"({grid[0]} columns, {grid[1]} rows), as column,row:")
print(" ".join(f"{column},{row}" for column, row in sorted(first)))
if len(sys.argv) > 2:
    second, _ = windows(sys.argv[2])
    print(f"drc_windows: {sys.argv[2]}: {len(second)} windows, {len(first & second)} in both draws, "
          f"{len(first | second)} checked by either")
    neither = sorted(set((column, row) for column in range(grid[0]) for row in range(grid[1])) - first - second,
                     key=lambda window: (window[1], window[0]))
    print(f"drc_windows: {len(neither)} windows of the die's bounding box checked by neither draw, by row:")
    for row in sorted({row for _, row in neither}):
        print(f"  row {row}: columns " + " ".join(str(column) for column, other in neither if other == row))
