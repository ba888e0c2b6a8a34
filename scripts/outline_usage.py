#!/usr/bin/env python3
# =============================================================================
# outline_usage.py
# Routing use, pin room and row use of the top, for the outline measurement
# =============================================================================
#
# Reads facts.txt and segments.txt of scripts/outline_dump.tcl and writes:
#   usage.rpt   per layer in the spine and over the banks; per layer along the
#               spine's height in bands; the fullest gcell edges; pin demand
#               against free tracks at the north and south edges; row use;
#               what lies in the channels between the banks of a column
#   usage.png   the map: one panel a layer, each gcell coloured by the use of
#               its fuller edge (white empty, green to yellow to red at 100%,
#               magenta above), banks outlined
#
# Use counts global-route wires crossing a gcell edge against the tracks that
# cross it and are free of supply wires and blockages. Track blocking is
# approximate: a track counts as blocked where a supply wire or a bank's
# blockage comes within the layer's spacing plus half its width.
#
# Usage: outline_usage.py DIR [--gds MERGED.gds]
# Exits 1 when a file is missing or a line cannot be read.

import math

import numpy
import struct
import sys
import zlib
from collections import defaultdict

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
BANK_BLOCKED = {"M1", "M2", "M3", "M4", "M5", "M6"}
BAND_UM = 10.0


def fail(message):
    print(f"outline_usage: {message}", file=sys.stderr)
    sys.exit(1)


def read_facts(path):
    facts = {"blocks": [], "rows": [], "cells": [], "tracks": {}, "straps": [], "pins": []}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        kind = words[0]
        try:
            if kind == "dbu":
                facts["dbu"] = int(words[1])
            elif kind == "die":
                facts["die"] = tuple(int(w) for w in words[1:5])
            elif kind == "block":
                facts["blocks"].append((words[1], *[int(w) for w in words[2:6]], words[6]))
            elif kind == "row":
                facts["rows"].append(tuple(int(w) for w in words[1:5]))
            elif kind == "cell":
                facts["cells"].append((words[1], *[int(w) for w in words[2:6]]))
            elif kind == "tracks":
                facts["tracks"][words[1]] = {
                    "dir": words[2],
                    "width": int(words[3]),
                    "spacing": int(words[4]),
                    "coords": sorted(int(w) for w in words[5:]),
                }
            elif kind == "strap":
                facts["straps"].append((words[1], words[2], *[int(w) for w in words[3:7]]))
            elif kind == "pin":
                facts["pins"].append((words[1], words[2], *[int(w) for w in words[3:7]]))
            else:
                fail(f"{path}:{number}: unknown line '{line}'")
        except (IndexError, ValueError):
            fail(f"{path}:{number}: cannot read '{line}'")
    for key in ("dbu", "die"):
        if key not in facts:
            fail(f"{path}: no {key} line")
    for layer in LAYERS:
        if layer not in facts["tracks"]:
            fail(f"{path}: no tracks of {layer}")
    if len(facts["blocks"]) != 4:
        fail(f"{path}: {len(facts['blocks'])} blocks, not 4")
    return facts


def read_segments(path):
    wires = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    net = None
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        if words == ["("] or words == [")"]:
            continue
        if len(words) == 1:
            net = words[0]
            continue
        if len(words) != 6 or net is None:
            fail(f"{path}:{number}: cannot read '{line}'")
        try:
            x0, y0, x1, y1 = int(words[0]), int(words[1]), int(words[3]), int(words[4])
        except ValueError:
            fail(f"{path}:{number}: cannot read '{line}'")
        if words[2] != words[5]:
            continue  # a via
        if words[2] not in LAYERS:
            fail(f"{path}:{number}: wire on {words[2]}, outside M2 to M7")
        wires.append((words[2], x0, y0, x1, y1))
    if not wires:
        fail(f"{path}: no wires")
    return wires


def gcell_grid(wires, die):
    """Gcell size from the wire end points, which are gcell centres counted
    from the die's corner; the last gcell of a row or column may be short."""
    differences = defaultdict(int)
    for values in ({w[1] for w in wires} | {w[3] for w in wires}, {w[2] for w in wires} | {w[4] for w in wires}):
        ordered = sorted(values)
        for a, b in zip(ordered, ordered[1:]):
            differences[b - a] += 1
    if not differences:
        fail("no gcell size found in the segments")
    step = max(differences, key=differences.get)
    return step, die[0], die[1]


def blockages(facts):
    """Boxes per layer that take tracks: supply wires and bank blockages."""
    boxes = defaultdict(list)
    for _, layer, x0, y0, x1, y1 in facts["straps"]:
        boxes[layer].append((x0, y0, x1, y1))
    # a bank's abstract blocks M1 to M6 over its outline and 0.023 um past its
    # north and south edges
    reach = round(0.023 * facts["dbu"])
    for _, x0, y0, x1, y1, _ in facts["blocks"]:
        for layer in BANK_BLOCKED:
            boxes[layer].append((x0, y0 - reach, x1, y1 + reach))
    return boxes


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def colour(use):
    if use is None:
        return (200, 200, 200)  # no tracks
    if use <= 0.0:
        return (255, 255, 255)
    if use > 1.0:
        return (255, 0, 255)
    if use < 0.5:
        t = use / 0.5
        return (int(255 * t), 200, 0)
    t = (use - 0.5) / 0.5
    return (255, int(200 * (1 - t)), 0)


def main():
    if len(sys.argv) < 2:
        fail("usage: outline_usage.py DIR [--gds MERGED.gds]")
    folder = sys.argv[1]
    gds = None
    if "--gds" in sys.argv:
        gds = sys.argv[sys.argv.index("--gds") + 1]
    facts = read_facts(f"{folder}/facts.txt")
    wires = read_segments(f"{folder}/segments.txt")
    dbu = facts["dbu"]
    die = facts["die"]
    um = lambda value: value / dbu

    step, x_origin, y_origin = gcell_grid(wires, die)
    columns = (die[2] - x_origin + step - 1) // step
    rows = (die[3] - y_origin + step - 1) // step
    cell_x = lambda x: min(columns - 1, (x - x_origin) // step)
    cell_y = lambda y: min(rows - 1, (y - y_origin) // step)

    # Spine: between the two columns of banks
    middle = (die[0] + die[2]) / 2
    spine_x0 = max(b[3] for b in facts["blocks"] if (b[1] + b[3]) / 2 < middle)
    spine_x1 = min(b[1] for b in facts["blocks"] if (b[1] + b[3]) / 2 > middle)

    # Edge demand: horizontal layers cross vertical edges (i, j) between gcell
    # columns i and i+1; vertical layers cross horizontal edges between rows.
    demand = {layer: numpy.zeros((columns, rows), dtype=numpy.int32) for layer in LAYERS}
    for layer, x0, y0, x1, y1 in wires:
        direction = facts["tracks"][layer]["dir"]
        if direction == "horizontal":
            if y0 != y1:
                fail(f"{layer} wire from ({x0}, {y0}) to ({x1}, {y1}) is not horizontal")
            j = cell_y(y0)
            a, b = sorted((cell_x(x0), cell_x(x1)))
            demand[layer][a:b, j] += 1
        else:
            if x0 != x1:
                fail(f"{layer} wire from ({x0}, {y0}) to ({x1}, {y1}) is not vertical")
            i = cell_x(x0)
            a, b = sorted((cell_y(y0), cell_y(y1)))
            demand[layer][i, a:b] += 1

    # Edge capacity: tracks crossing the edge, less those blocked there. The
    # last column (horizontal layers) or row (vertical) has no edge: -1.
    boxes = blockages(facts)
    capacity = {}
    for layer in LAYERS:
        info = facts["tracks"][layer]
        coords = numpy.array(info["coords"], dtype=numpy.int64)
        reach = info["spacing"] + info["width"] / 2
        horizontal = info["dir"] == "horizontal"
        count = columns if horizontal else rows
        origin_along = x_origin if horizontal else y_origin
        origin_across = y_origin if horizontal else x_origin
        cells_across = rows if horizontal else columns
        edges = origin_along + (numpy.arange(count - 1) + 1) * step
        blocked = numpy.zeros((len(coords), count - 1), dtype=bool)
        for bx0, by0, bx1, by1 in boxes[layer]:
            across0, across1, along0, along1 = (by0, by1, bx0, bx1) if horizontal else (bx0, bx1, by0, by1)
            t0 = numpy.searchsorted(coords, across0 - reach, side="right")
            t1 = numpy.searchsorted(coords, across1 + reach, side="left")
            e0 = numpy.searchsorted(edges, along0, side="left")
            e1 = numpy.searchsorted(edges, along1, side="right")
            if t0 < t1 and e0 < e1:
                blocked[t0:t1, e0:e1] = True
        free = numpy.vstack([numpy.zeros((1, count - 1), dtype=numpy.int64),
                             numpy.cumsum(~blocked, axis=0)])
        bounds = numpy.searchsorted(coords, origin_across + numpy.arange(cells_across + 1) * step, side="left")
        per_cell = free[bounds[1:], :] - free[bounds[:-1], :]  # (cells_across, count - 1)
        table = numpy.full((columns, rows), -1, dtype=numpy.int64)
        if horizontal:
            table[:count - 1, :] = per_cell.T
        else:
            table[:, :count - 1] = per_cell
        capacity[layer] = table

    centre_x = x_origin + (numpy.arange(columns) + 0.5) * step
    centre_y = y_origin + (numpy.arange(rows) + 0.5) * step
    spine = (centre_x >= spine_x0) & (centre_x < spine_x1)

    out = []
    out.append("outline measurement of the top (scripts/outline_usage.py)")
    out.append(f"die                 {um(die[2] - die[0]):.3f} x {um(die[3] - die[1]):.3f} um")
    out.append(f"spine               {um(spine_x0):.3f} to {um(spine_x1):.3f} um ({um(spine_x1 - spine_x0):.3f} um)")
    out.append(f"gcell               {um(step):.3f} um, {columns} x {rows}")
    out.append("")

    # -------------------------------------------------------------------------
    # Per layer
    # -------------------------------------------------------------------------
    out.append("global-route use per layer (wire crossings over free tracks at gcell edges)")
    out.append(f"{'layer':6} {'spine use':>10} {'spine max':>10} {'edges>100%':>11} {'banks use':>10}")
    use = {}
    for layer in LAYERS:
        free = capacity[layer]
        used = demand[layer]
        valid = free >= 0
        with numpy.errstate(divide="ignore", invalid="ignore"):
            use[layer] = numpy.where(free > 0, used / numpy.maximum(free, 1), numpy.where(used > 0, numpy.inf, 0.0))
        use[layer][~valid] = numpy.nan
        in_spine = valid & spine[:, None]
        off_spine = valid & ~spine[:, None]
        spine_use = 100.0 * used[in_spine].sum() / max(1, free[in_spine].sum())
        bank_use = 100.0 * used[off_spine].sum() / max(1, free[off_spine].sum())
        worst = numpy.nanmax(numpy.where(in_spine, use[layer], numpy.nan))
        over = int(((used > free) & in_spine).sum())
        out.append(f"{layer:6} {spine_use:9.1f}% {100 * worst:9.0f}% {over:11d} {bank_use:9.1f}%")
    out.append("")

    # -------------------------------------------------------------------------
    # Along the spine's height
    # -------------------------------------------------------------------------
    out.append(f"spine use along its height, {BAND_UM:.0f} um bands: mean / fullest edge per layer")
    out.append(f"{'y um':>13} " + " ".join(f"{layer:>11}" for layer in LAYERS))
    band = round(BAND_UM * dbu)
    bands = int(math.ceil((die[3] - die[1]) / band))
    for b in range(bands):
        low, high = die[1] + b * band, min(die[3], die[1] + (b + 1) * band)
        in_band = (centre_y >= low) & (centre_y < high)
        cells = []
        for layer in LAYERS:
            mask = (capacity[layer] >= 0) & spine[:, None] & in_band[None, :]
            used_sum = demand[layer][mask].sum()
            free_sum = capacity[layer][mask].sum()
            mean = 100.0 * used_sum / free_sum if free_sum else 0.0
            worst = numpy.nanmax(numpy.where(mask, use[layer], numpy.nan)) if mask.any() else 0.0
            cells.append(f"{mean:4.0f}/{100 * worst:4.0f}%")
        out.append(f"{um(low):6.1f}-{um(high):6.1f} " + " ".join(f"{c:>11}" for c in cells))
    out.append("")

    # -------------------------------------------------------------------------
    # Fullest edges
    # -------------------------------------------------------------------------
    fullest = []
    for layer in LAYERS:
        flat = numpy.where(numpy.isnan(use[layer]), -1.0, use[layer])
        for index in numpy.argsort(flat, axis=None)[::-1][:12]:
            i, j = numpy.unravel_index(index, flat.shape)
            if flat[i, j] > 0:
                fullest.append((flat[i, j], layer, i, j, int(demand[layer][i, j]), int(capacity[layer][i, j])))
    fullest.sort(reverse=True)
    out.append("fullest gcell edges")
    for value, layer, i, j, used, free in fullest[:12]:
        out.append(f"  {layer} at ({um(centre_x[i]):7.2f}, {um(centre_y[j]):7.2f}) um: {used} wires on {free} free tracks")
    out.append("")

    # -------------------------------------------------------------------------
    # Pins against free tracks at the edges
    # -------------------------------------------------------------------------
    out.append("pins and free tracks at the north and south edges, across the spine")
    row_x0, row_x1 = spine_x0, spine_x1
    pin_x = [x for p in facts["pins"] for x in (p[2], p[4])]
    out.append(f"pins from           {um(min(pin_x)):.3f} to {um(max(pin_x)):.3f} um")
    out.append(f"{'edge':6} {'layer':6} {'pins':>6} {'tracks':>7} {'free':>6} {'pins/free':>10}")
    for edge, at in (("north", die[3] - 1), ("south", die[1] + 1)):
        for layer in ("M5", "M7"):
            info = facts["tracks"][layer]
            reach = info["spacing"] + info["width"] / 2
            tracks = [t for t in info["coords"] if row_x0 <= t <= row_x1]
            free = 0
            for track in tracks:
                if not any(by0 <= at <= by1 and bx0 - reach < track < bx1 + reach
                           for bx0, by0, bx1, by1 in boxes[layer]):
                    free += 1
            pins = sum(1 for p in facts["pins"] if p[1] == layer
                       and ((edge == "north" and p[5] >= die[3]) or (edge == "south" and p[3] <= die[1])))
            ratio = pins / free if free else float("inf")
            out.append(f"{edge:6} {layer:6} {pins:6d} {len(tracks):7d} {free:6d} {100 * ratio:9.0f}%")
    out.append("")

    # -------------------------------------------------------------------------
    # Row use
    # -------------------------------------------------------------------------
    row_area = sum((r[2] - r[0]) * (r[3] - r[1]) for r in facts["rows"])
    core_area = sum((c[3] - c[1]) * (c[4] - c[2]) for c in facts["cells"] if c[0] != "physical")
    physical_area = sum((c[3] - c[1]) * (c[4] - c[2]) for c in facts["cells"] if c[0] == "physical")
    out.append("spine rows")
    out.append(f"row area            {row_area / dbu / dbu:10.1f} um2")
    out.append(f"cell area           {core_area / dbu / dbu:10.1f} um2 ({100 * core_area / row_area:.1f}%)")
    out.append(f"taps and end caps   {physical_area / dbu / dbu:10.1f} um2 ({100 * physical_area / row_area:.1f}%)")
    out.append("")

    # -------------------------------------------------------------------------
    # Channels between the banks of a column
    # -------------------------------------------------------------------------
    out.append("channels between the banks of a column")
    channels = []
    for side in ("west", "east"):
        column = sorted((b for b in facts["blocks"] if ((b[1] + b[3]) / 2 < middle) == (side == "west")),
                        key=lambda b: b[2])
        for lower, upper in zip(column, column[1:]):
            channels.append((side, lower[1], lower[4], lower[3], upper[2]))
    for side, x0, y0, x1, y1 in channels:
        out.append(f"{side}: x {um(x0):.3f} to {um(x1):.3f}, y {um(y0):.3f} to {um(y1):.3f} um ({um(y1 - y0):.3f} um high)")
        straps = defaultdict(int)
        for net, layer, sx0, sy0, sx1, sy1 in facts["straps"]:
            if sx0 < x1 and sx1 > x0 and sy0 < y1 and sy1 > y0:
                straps[layer] += 1
        out.append("  supply wires:   " + (", ".join(f"{n} on {l}" for l, n in sorted(straps.items())) or "none"))
        routes = defaultdict(int)
        for layer, wx0, wy0, wx1, wy1 in wires:
            if min(wx0, wx1) < x1 and max(wx0, wx1) > x0 and min(wy0, wy1) < y1 and max(wy0, wy1) > y0:
                routes[layer] += 1
        out.append("  global routes:  " + (", ".join(f"{n} on {l}" for l, n in sorted(routes.items())) or "none"))
        cells = sum(1 for c in facts["cells"] if c[1] < x1 and c[3] > x0 and c[2] < y1 and c[4] > y0)
        out.append(f"  cells:          {cells}")
    if gds:
        try:
            import klayout.db as kdb
        except ImportError:
            fail("--gds needs the klayout module")
        layout = kdb.Layout()
        layout.read(gds)
        top = layout.top_cell()
        for side, x0, y0, x1, y1 in channels:
            box = kdb.DBox(um(x0), um(y0), um(x1), um(y1)).to_itype(layout.dbu)
            counts = []
            for index in layout.layer_indexes():
                region = kdb.Region(top.begin_shapes_rec_overlapping(index, box)) & kdb.Region(box)
                area = region.area() * layout.dbu ** 2
                if area >= 0.05:
                    info = layout.get_info(index)
                    counts.append(f"{info.layer}/{info.datatype} {area:.1f}")
            out.append(f"  GDS in the {side} channel, um2 a layer/datatype of 0.05 um2 or more: " + (", ".join(counts) or "nothing"))
    out.append("")

    open(f"{folder}/usage.rpt", "w").write("\n".join(out) + "\n")
    print("\n".join(out))

    # -------------------------------------------------------------------------
    # Map
    # -------------------------------------------------------------------------
    # The map shows the spine and eight gcells of the banks on either side;
    # over the banks only M7 is free, and the use there is given above.
    scale = 2
    gap = 8
    first = max(0, int((spine_x0 - x_origin) // step) - 8)
    last = min(columns - 1, int((spine_x1 - x_origin) // step) + 8)
    shown = last - first + 1
    width = len(LAYERS) * (shown * scale + gap) - gap
    height = rows * scale
    pixels = bytearray([255] * (width * height * 3))

    def paint(px, py, rgb):
        pixels[(py * width + px) * 3:(py * width + px) * 3 + 3] = bytes(rgb)

    for n, layer in enumerate(LAYERS):
        left = n * (shown * scale + gap)
        for i in range(first, last + 1):
            for j in range(rows):
                uses = []
                other = (i - 1, j) if facts["tracks"][layer]["dir"] == "horizontal" else (i, j - 1)
                for a, b in ((i, j), other):
                    if a < 0 or b < 0 or capacity[layer][a, b] < 0:
                        continue
                    free = capacity[layer][a, b]
                    used = demand[layer][a, b]
                    uses.append(None if free == 0 and used == 0 else (used / free if free else 2.0))
                known = [u for u in uses if u is not None]
                rgb = colour(max(known) if known else None)
                for dx in range(scale):
                    for dy in range(scale):
                        paint(left + (i - first) * scale + dx, height - 1 - (j * scale + dy), rgb)
        # bank edges in black
        for _, bx0, by0, bx1, by1, _ in facts["blocks"]:
            for edge_x in (bx0, bx1):
                column = int((edge_x - x_origin) / step) - first
                if 0 <= column < shown:
                    for py in range(max(0, height - 1 - int((by1 - y_origin) / step * scale)),
                                    min(height, height - int((by0 - y_origin) / step * scale))):
                        paint(left + column * scale, py, (0, 0, 0))
            for edge_y in (by0, by1):
                py = min(height - 1, max(0, height - 1 - int((edge_y - y_origin) / step * scale)))
                for column in range(max(0, int((bx0 - x_origin) / step) - first),
                                    min(shown, int((bx1 - x_origin) / step) - first + 1)):
                    for dx in range(scale):
                        paint(left + column * scale + dx, py, (0, 0, 0))
    write_png(f"{folder}/usage.png", pixels, width, height)


if __name__ == "__main__":
    main()
