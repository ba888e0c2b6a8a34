#!/usr/bin/env python3
# =============================================================================
# drc_windows.py
# Union of the DRC windows that sign-off runs drew
# =============================================================================
#
# Usage: drc_windows.py WIDTH HEIGHT COLUMNS ROWS DRC_FOLDER..
# Each sign-off DRC folder holds one clipped GDS a window. A window's place is
# the centre of the median box of the layers with 100 shapes or more in its
# clip (long wires and a partition's edge stretch a few layers past the
# window), taken to the grid of COLUMNS x ROWS windows over the die.

import glob
import os
import re
import sys

import klayout.db as db

# -----------------------------------------------------------------------------
# Window of one clip
# -----------------------------------------------------------------------------
def median(values):
    return sorted(values)[len(values) // 2]


def window_cell(path, width, height, columns, rows):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cells()[0]
    boxes = []
    for index in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(index))
        if region.count() >= 100:
            boxes.append(region.bbox().to_dtype(layout.dbu))
    if not boxes:
        raise SystemExit(f"drc windows: FAIL no layer with 100 shapes in {path}")
    common = db.DBox(median([box.left for box in boxes]), median([box.bottom for box in boxes]),
                     median([box.right for box in boxes]), median([box.top for box in boxes]))
    x = (common.left + common.right) / 2
    y = (common.bottom + common.top) / 2
    column = min(columns - 1, max(0, int(x / (width / columns))))
    row = min(rows - 1, max(0, int(y / (height / rows))))
    return column, row


# -----------------------------------------------------------------------------
# Union over the folders
# -----------------------------------------------------------------------------
def main():
    if len(sys.argv) < 6:
        raise SystemExit("usage: drc_windows.py WIDTH HEIGHT COLUMNS ROWS DRC_FOLDER..")
    width, height = float(sys.argv[1]), float(sys.argv[2])
    columns, rows = int(sys.argv[3]), int(sys.argv[4])
    union = set()
    for folder in sys.argv[5:]:
        paths = sorted(glob.glob(os.path.join(folder, "window*.gds")),
                       key=lambda path: int(re.findall(r"window(\d+)\.gds$", path)[0]))
        if not paths:
            raise SystemExit(f"drc windows: FAIL no window in {folder}")
        cells = {window_cell(path, width, height, columns, rows) for path in paths}
        if len(cells) != len(paths):
            raise SystemExit(f"drc windows: FAIL {len(paths)} clips in {folder} map to {len(cells)} windows")
        new = len(cells - union)
        union |= cells
        print(f"{folder}: {len(paths)} windows, {new} new, union {len(union)} of {columns * rows}")
    print(f"union {len(union)} of {columns * rows} windows ({100.0 * len(union) / (columns * rows):.1f}%)")


if __name__ == "__main__":
    main()
