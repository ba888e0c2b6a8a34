#!/usr/bin/env python3
# =============================================================================
# drc_windows.py
# Union of the DRC windows that sign-off runs drew
# =============================================================================
#
# Usage: drc_windows.py [--eco DEF NETS] WIDTH HEIGHT COLUMNS ROWS DRC_FOLDER..
# Each sign-off DRC folder holds one clipped GDS a window. A window's place is
# the centre of the median box of the layers with 100 shapes or more in its
# clip (long wires and a partition's edge stretch a few layers past the
# window), taken to the grid of COLUMNS x ROWS windows over the die.
# With --eco, the windows crossed by the routing of the nets listed in NETS
# (one name a line) in the routed DEF are counted as drawn or undrawn.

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
# Windows crossed by the listed nets
# -----------------------------------------------------------------------------
def net_windows(def_path, nets_path, width, height, columns, rows):
    names = {line.split()[0] for line in open(nets_path) if line.strip()}
    units = None
    cells = set()
    found = set()
    inside = False
    current = None
    with open(def_path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("NETS "):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                current = text.split()[1].replace("\\", "")
                current = current if current in names else None
                continue
            if current is None:
                continue
            if not re.match(r"(\+ (ROUTED|FIXED|COVER|NOSHIELD) |NEW )", text):
                continue
            text = re.sub(r"RECT \([^)]*\)", "", text)
            points = []
            last = None
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)", text):
                if x == "*" and last is None or y == "*" and last is None:
                    raise SystemExit(f"drc windows: FAIL unparsed point in net {current}: {text}")
                point = (float(last[0] if x == "*" else x), float(last[1] if y == "*" else y))
                points.append(point)
                last = point
            if not points:
                continue
            found.add(current)
            xs = [x / units for x, _ in points]
            ys = [y / units for _, y in points]
            for column in range(int(min(xs) / (width / columns)), int(max(xs) / (width / columns)) + 1):
                for row in range(int(min(ys) / (height / rows)), int(max(ys) / (height / rows)) + 1):
                    cells.add((min(columns - 1, column), min(rows - 1, row)))
    if units is None or not inside:
        raise SystemExit(f"drc windows: FAIL no units or no NETS section in {def_path}")
    missing = names - found
    if missing:
        raise SystemExit(f"drc windows: FAIL {len(missing)} listed nets have no routing in {def_path}, "
                         f"such as {sorted(missing)[:3]}")
    return cells


# -----------------------------------------------------------------------------
# Union over the folders
# -----------------------------------------------------------------------------
def main():
    arguments = sys.argv[1:]
    eco = None
    if arguments[:1] == ["--eco"]:
        eco = arguments[1:3]
        arguments = arguments[3:]
    if len(arguments) < 5:
        raise SystemExit("usage: drc_windows.py [--eco DEF NETS] WIDTH HEIGHT COLUMNS ROWS DRC_FOLDER..")
    width, height = float(arguments[0]), float(arguments[1])
    columns, rows = int(arguments[2]), int(arguments[3])
    union = set()
    for folder in arguments[4:]:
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
    if eco:
        marked = net_windows(eco[0], eco[1], width, height, columns, rows)
        drawn = marked & union
        print(f"ECO windows {len(marked)}, drawn {len(drawn)}, undrawn {len(marked - drawn)}")
        for column, row in sorted(marked - drawn):
            print(f"undrawn window column {column} row {row} "
                  f"(x {column * width / columns:.1f} um, y {row * height / rows:.1f} um)")


if __name__ == "__main__":
    main()
