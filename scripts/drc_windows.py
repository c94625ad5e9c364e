"""List the die windows that a sign-off DRC run drew, from the shapes in each window's GDS.

Usage: $PYTHON_EXE scripts/drc_windows.py DRC_FOLDER [OTHER_DRC_FOLDER]
With two folders it also counts the windows that both draws checked and those that either checked.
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

    # Rails, straps and the boundary run past the window, so only shapes
    # smaller than 2 um count, and the cell that holds most of their centres
    # is the window. Shapes that reach over its edge fall in its neighbours.
    width = die.width() / columns
    height = die.height() / rows
    votes = {}
    limit = int(2.0 / layout.dbu)
    for layer in layout.layer_indexes():
        shapes = top.begin_shapes_rec(layer)
        while not shapes.at_end():
            shape_box = shapes.shape().bbox().transformed(shapes.trans())
            if shape_box.width() < limit and shape_box.height() < limit:
                centre = shape_box.to_dtype(layout.dbu).center()
                cell = (int((centre.x - die.left) / width), int((centre.y - die.bottom) / height))
                votes[cell] = votes.get(cell, 0) + 1
            shapes.next()
    if not votes:
        sys.exit(f"drc_windows: {path} holds no small shape")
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
