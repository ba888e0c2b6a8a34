#!/usr/bin/env python3
# =============================================================================
# halo_usage.py
# What each side of the bank's macros uses
# =============================================================================
#
# Usage: halo_usage.py DIR
# Reads DIR/facts.txt of scripts/halo_dump.tcl and writes DIR/halo.rpt.
# Exits 1 when the file, a section or a needed fact is missing.

import bisect
import math
import re
import statistics
import sys
from collections import defaultdict

SECTIONS = ["design", "macros", "macro_masters", "tracks", "rules", "cell_shapes",
            "rows", "cells", "power", "routes", "global_route"]
BANDS = [(0.0, 0.25), (0.25, 0.5), (0.5, 1.0), (1.0, 1.5), (1.5, 2.16)]
HALO = 2.16
CHANNEL = 6.48
SITE = 0.054
TAP_RULE = 30.0
KINDS = {"fakeram_256x64": "256x64", "fakeram7_256x32": "256x32"}
CUT_NAMES = {"M1-M2": "V1", "M2-M3": "V2", "M3-M4": "V3", "M4-M5": "V4", "M5-M6": "V5", "M6-M7": "V6"}
ROUTE_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "V1", "V2", "V3", "V4", "V5"]


def fail(message):
    print(f"halo_usage: FAIL {message}", file=sys.stderr)
    sys.exit(1)


# -----------------------------------------------------------------------------
# Facts
# -----------------------------------------------------------------------------
def read_sections(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    sections = {}
    current = None
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "section":
            if current is not None:
                fail(f"{path}:{number}: section {words[1]} opens inside {current}")
            current = words[1]
            sections[current] = []
        elif words[0] == "end":
            if current != words[1]:
                fail(f"{path}:{number}: end {words[1]} does not close {current}")
            current = None
        elif current is None:
            fail(f"{path}:{number}: line outside a section")
        elif words[0] == "lef":
            sections[current].append(["lef", line[4:]])
        else:
            sections[current].append(words)
    if current is not None:
        fail(f"{path}: section {current} is not closed")
    for name in SECTIONS:
        if name not in sections:
            fail(f"{path}: section {name} is missing")
    return sections


def numbers(words, dbu):
    return [int(w) / dbu for w in words]


def load(path):
    sections = read_sections(path)
    facts = {"macros": [], "terms": defaultdict(list), "masters": {}, "tracks": {},
             "layers": {}, "lef": defaultdict(list), "cell_masters": {},
             "cell_shapes": defaultdict(list), "rows": [], "cells": [], "straps": [],
             "supply_vias": [], "supply_via_counts": [], "wires": [], "vias": [],
             "gr": None}
    try:
        design = {w[0]: w[1:] for w in sections["design"]}
        dbu = int(design["dbu"][0])
        facts["dbu"] = dbu
        facts["database"] = design["database"][0]
        facts["die"] = numbers(design["die"], dbu)

        for w in sections["macros"]:
            if w[0] == "macro":
                facts["macros"].append({"name": w[1], "master": w[2], "orient": w[3],
                                        "box": numbers(w[4:8], dbu)})
            elif w[0] == "term":
                facts["terms"][w[1]].append({"pin": w[2], "type": w[3], "net": w[4],
                                             "box": numbers(w[5:9], dbu)})

        for w in sections["macro_masters"]:
            if w[0] == "master":
                facts["masters"][w[1]] = {"size": numbers(w[2:4], dbu), "pins": [], "obs": []}
            elif w[0] == "pin":
                facts["masters"][w[1]]["pins"].append((w[2], w[3], w[4], numbers(w[5:9], dbu)))
            elif w[0] == "obs":
                facts["masters"][w[1]]["obs"].append((w[2], numbers(w[3:7], dbu)))

        for w in sections["tracks"]:
            facts["tracks"][(w[1], w[2])] = (int(w[3]) / dbu, int(w[4]) / dbu, int(w[5]))

        for w in sections["rules"]:
            if w[0] == "layer":
                facts["layers"][w[1]] = (w[2], *numbers(w[3:6], dbu))
            elif w[0] == "lef":
                match = re.match(r"^LAYER\s+(\S+)", w[1])
                if match:
                    layer = match.group(1)
                facts["lef"][layer].append(w[1])

        for w in sections["cell_shapes"]:
            if w[0] == "cell_master":
                facts["cell_masters"][w[1]] = (w[2], *numbers(w[3:5], dbu))
            else:
                facts["cell_shapes"][w[1]].append((w[2], w[3], numbers(w[4:8], dbu)))

        for w in sections["rows"]:
            facts["rows"].append({"name": w[1], "orient": w[2], "box": numbers(w[3:7], dbu)})
        for w in sections["cells"]:
            facts["cells"].append({"name": w[1], "master": w[2], "type": w[3],
                                   "box": numbers(w[5:9], dbu)})

        for w in sections["power"]:
            if w[0] == "strap":
                facts["straps"].append({"net": w[1], "layer": w[2], "shape": w[3],
                                        "box": numbers(w[4:8], dbu)})
            elif w[0] == "supply_via":
                facts["supply_vias"].append({"net": w[1], "pair": w[2], "box": numbers(w[3:7], dbu)})
            elif w[0] == "supply_via_count":
                facts["supply_via_counts"].append((w[1], w[2], int(w[3])))

        for w in sections["routes"]:
            entry = {"net": w[1], "type": w[2], "whole": w[3] == "1",
                     "layer": CUT_NAMES.get(w[4], w[4]), "box": numbers(w[5:9], dbu)}
            (facts["vias"] if w[0] == "via" else facts["wires"]).append(entry)

        gr = {w[0]: w[1:] for w in sections["global_route"] if w[0] != "gcell"}
        if "skipped" in gr:
            facts["gr_skipped"] = " ".join(gr["skipped"])
        else:
            layers = gr["gcell_layers"]
            cells = {}
            for w in sections["global_route"]:
                if w[0] == "gcell":
                    values = [float(v) for v in w[3:]]
                    if len(values) != 2 * len(layers):
                        fail(f"gcell {w[1]} {w[2]} has {len(values)} values")
                    cells[(int(w[1]), int(w[2]))] = values
            facts["gr"] = {"database": gr["gr_database"][0], "seconds": float(gr["gr_seconds"][0]),
                           "adjustment": " ".join(gr["gr_adjustment"]),
                           "x": numbers(gr["gcell_x"], dbu), "y": numbers(gr["gcell_y"], dbu),
                           "layers": layers, "cells": cells}
    except (KeyError, IndexError, ValueError) as error:
        fail(f"{path}: a fact cannot be read ({type(error).__name__}: {error})")

    for what in ["macros", "masters", "rows", "cells", "straps", "wires", "vias", "cell_masters"]:
        if not facts[what]:
            fail(f"{path}: no {what} in the facts")
    if facts["gr"] is not None and not facts["gr"]["cells"]:
        fail(f"{path}: the global route gave no gcells")
    return facts


# -----------------------------------------------------------------------------
# Geometry
# -----------------------------------------------------------------------------
def side_strip(box, side, near, far):
    x0, y0, x1, y1 = box
    if side == "east":
        return (x1 + near, y0, x1 + far, y1)
    if side == "west":
        return (x0 - far, y0, x0 - near, y1)
    if side == "north":
        return (x0, y1 + near, x1, y1 + far)
    return (x0, y0 - far, x1, y0 - near)


def side_limit(facts, macro, side):
    """Room outward of a side before the next macro that faces it."""
    limit = math.inf
    box = macro["box"]
    for other in facts["macros"]:
        if other is macro:
            continue
        if side in ("east", "west") and (other["box"][1] < box[3] and box[1] < other["box"][3]):
            gap = distance_out(box, side, other["box"])
        elif side in ("north", "south") and (other["box"][0] < box[2] and box[0] < other["box"][2]):
            gap = distance_out(box, side, other["box"])
        else:
            continue
        if gap >= 0:
            limit = min(limit, gap)
    return limit


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def distance_out(box, side, shape):
    """Distance of a shape's near edge from the macro side, outward."""
    if side == "east":
        return shape[0] - box[2]
    if side == "west":
        return box[0] - shape[2]
    if side == "north":
        return shape[1] - box[3]
    return box[1] - shape[3]


def percentile(values, fraction):
    ordered = sorted(values)
    index = max(0, math.ceil(fraction * len(ordered)) - 1)
    return ordered[index]


def summary(values):
    if not values:
        return "      -        -        -        -"
    return (f"{len(values):7d} {statistics.median(values):8.3f} "
            f"{percentile(values, 0.95):8.3f} {max(values):8.3f}")


def kind_of(macro):
    return KINDS.get(macro["master"], macro["master"])


def side_class(facts, macro, side):
    x0, y0, x1, y1 = macro["box"]
    die = facts["die"]
    if side == "east":
        return "pin side"
    if side == "west":
        return "pinless, bank edge" if x0 - die[0] < 0.01 else "pinless, faces channel"
    for other in facts["macros"]:
        if other is macro or other["box"][0] != x0:
            continue
        gap = other["box"][1] - y1 if side == "north" else y0 - other["box"][3]
        if 0 <= gap < HALO:
            return f"pinless, gap in column ({gap:.2f} um)"
    edge = die[3] - y1 if side == "north" else y0 - die[1]
    if edge <= HALO + 0.1:
        return f"pinless, column end at bank edge ({edge:.2f} um)"
    return "pinless, column end facing cells"


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
class Report:
    def __init__(self):
        self.lines = []
        self.needs = []

    def title(self, text):
        self.lines += ["", "=" * 78, text, "=" * 78]

    def line(self, text=""):
        self.lines.append(text)


def macros_pins(facts, report):
    report.title("1. Pins, blockages and supply bars of the macros (LEF frame, MY puts x=0 east)")
    m4_pitch = facts["tracks"][("M4", "y")][1]
    for master, data in facts["masters"].items():
        width, height = data["size"]
        report.line(f"{KINDS.get(master, master)} ({master}), {width:.3f} x {height:.3f} um, "
                    f"M4 track pitch {m4_pitch:.3f} um")
        signal = [p for p in data["pins"] if p[1] not in ("POWER", "GROUND")]
        layers = sorted({p[2] for p in signal})
        ys = sorted((p[3][1] + p[3][3]) / 2 for p in signal)
        steps = sorted({round((b - a) / m4_pitch, 2) for a, b in zip(ys, ys[1:])})
        west = [p for p in signal if p[3][0] <= 0.001]
        report.line(f"  signal pins    {len(signal)} on {','.join(layers)}, {len(west)} touch the LEF "
                    f"west edge (east after MY), x {min(p[3][0] for p in signal):.3f} to "
                    f"{max(p[3][2] for p in signal):.3f}")
        report.line(f"  pin y range    {min(p[3][1] for p in signal):.3f} to {max(p[3][3] for p in signal):.3f} um, "
                    f"pin size {signal[0][3][2] - signal[0][3][0]:.3f} x {signal[0][3][3] - signal[0][3][1]:.3f} um")
        report.line(f"  pin pitch      {', '.join(f'{s:g}' for s in steps)} M4 tracks between neighbours")
        for net in ("POWER", "GROUND"):
            bars = sorted((p for p in data["pins"] if p[1] == net), key=lambda p: p[3][1])
            if not bars:
                continue
            layer = bars[0][2]
            pitch = bars[1][3][1] - bars[0][3][1] if len(bars) > 1 else 0.0
            report.line(f"  {net.lower():6} bars    {len(bars)} on {layer}, {bars[0][3][3] - bars[0][3][1]:.3f} um high, "
                        f"pitch {pitch:.3f} um, y {bars[0][3][1]:.3f} to {bars[-1][3][3]:.3f}, "
                        f"x {bars[0][3][0]:.3f} to {bars[0][3][2]:.3f} "
                        f"(inset {bars[0][3][0]:.3f} west, {width - bars[0][3][2]:.3f} east)")
        for layer, box in data["obs"]:
            report.line(f"  obstruction    {layer} {box[0]:.3f} {box[1]:.3f} {box[2]:.3f} {box[3]:.3f} "
                        f"(inset {box[0]:.3f} {box[1]:.3f} {width - box[2]:.3f} {height - box[3]:.3f})")
        report.line()
    report.line("The sides of every placed macro are classified as follows.")
    report.line(f"{'macro':40} {'kind':7} {'orient':6} {'side':6} class")
    for macro in facts["macros"]:
        if macro["orient"] != "MY":
            fail(f"{macro['name']} is placed {macro['orient']}, not MY")
        for side in ("east", "west", "north", "south"):
            report.line(f"{macro['name']:40} {kind_of(macro):7} {macro['orient']:6} {side:6} "
                        f"{side_class(facts, macro, side)}")


def pin_access(facts, report):
    report.title("2. Pin access as routed (east side)")
    wires_by_net = defaultdict(list)
    vias_by_net = defaultdict(list)
    for wire in facts["wires"]:
        if wire["whole"]:
            wires_by_net[wire["net"]].append(wire)
    for via in facts["vias"]:
        if via["whole"]:
            vias_by_net[via["net"]].append(via)

    results = defaultdict(list)
    unrouted = defaultdict(list)
    for macro in facts["macros"]:
        edge = macro["box"][2]
        for term in facts["terms"][macro["name"]]:
            if term["type"] in ("POWER", "GROUND"):
                continue
            if term["net"] == "-":
                unrouted[kind_of(macro)].append(f"{term['pin']} (no net)")
                continue
            m4 = [w["box"] for w in wires_by_net[term["net"]] if w["layer"] == "M4"]
            chain = [b for b in m4 if touches(b, term["box"])]
            found = list(chain)
            while found:
                found = [b for b in m4 if b not in chain and any(touches(b, c) for c in chain)]
                chain += found
            reach = chain + [term["box"]]
            vias = [v for v in vias_by_net[term["net"]]
                    if v["layer"] in ("V3", "V4") and any(touches(v["box"], c) for c in reach)]
            if not vias:
                unrouted[kind_of(macro)].append(f"{macro['name']}/{term['pin']}")
                continue
            first = min(vias, key=lambda v: abs((v["box"][0] + v["box"][2]) / 2 - edge))
            via_x = (first["box"][0] + first["box"][2]) / 2 - edge
            far = max([c[2] for c in chain], default=edge) - edge
            results[kind_of(macro)].append({"macro": macro["name"], "pin": term["pin"],
                                            "via": first["layer"], "via_x": via_x,
                                            "m4": max(0.0, via_x), "far": far})

    report.line("Each signal pin is followed along the M4 wires of its net that touch it, to the V3 (down)")
    report.line("or V4 (up) cut nearest the macro edge. Distances are in um east of the macro edge, to the")
    report.line("cut centre, and the M4 reach is the farthest point of the pin's M4 wires.")
    report.line()
    report.line(f"{'kind':7} {'figure':28} {'count':>7} {'median':>8} {'p95':>8} {'max':>8}")
    for kind in sorted(results):
        rows = results[kind]
        report.line(f"{kind:7} {'M4 length edge to first cut':28} {summary([r['m4'] for r in rows])}")
        report.line(f"{kind:7} {'x of first cut from edge':28} {summary([r['via_x'] for r in rows])}")
        report.line(f"{kind:7} {'M4 reach from edge':28} {summary([r['far'] for r in rows])}")
        down = sum(r["via"] == "V3" for r in rows)
        up = sum(r["via"] == "V4" for r in rows)
        report.line(f"{kind:7} {'first cut':28} {down} down (V3), {up} up (V4), "
                    f"{len(unrouted[kind])} pins without a route")
        worst = max(rows, key=lambda r: r["via_x"])
        report.line(f"{kind:7} {'farthest first cut':28} {worst['macro']}/{worst['pin']} "
                    f"{worst['via']} at {worst['via_x']:.3f}")
        for name in unrouted[kind][:5]:
            report.line(f"{kind:7} {'no route':28} {name}")
    report.line()
    return results


def bands(facts, report):
    report.title("3. Signal shapes near each side, by layer and band")
    report.line("A wire or cut of a signal or clock net counts in every band that it overlaps, within the")
    report.line("macro's span along the side. Bands are in um from the side, outward, and stop at the")
    report.line("next macro, so inside a column only the 0.96 um gap is counted. A band marked * lies")
    report.line("beyond the next macro for at least one macro of the kind.")
    names = [f"{a:g}-{b:g}" for a, b in BANDS]
    shapes = facts["wires"] + facts["vias"]
    outer = {}
    for kind in sorted({kind_of(m) for m in facts["macros"]}):
        for side in ("east", "west", "north", "south"):
            totals = defaultdict(lambda: [0] * len(BANDS))
            clipped = set()
            for macro in facts["macros"]:
                if kind_of(macro) != kind:
                    continue
                limit = side_limit(facts, macro, side)
                strips = [side_strip(macro["box"], side, a, min(b, limit)) if a < limit else None
                          for a, b in BANDS]
                for index, strip in enumerate(strips):
                    if strip is None:
                        clipped.add(index)
                for shape in shapes:
                    for index, strip in enumerate(strips):
                        if strip is not None and overlaps(shape["box"], strip):
                            totals[shape["layer"]][index] += 1
            report.line()
            report.line(f"{kind} {side} (sums over the macros of the kind)")
            report.line(f"  {'layer':6}" + "".join(f"{n + ('*' if i in clipped else ''):>10}" for i, n in enumerate(names)))
            for layer in ROUTE_LAYERS:
                if layer in totals:
                    report.line(f"  {layer:6}" + "".join(f"{v:10d}" for v in totals[layer]))
            if not totals:
                report.line("  no signal shapes")
            below = [layer for layer in totals if layer in ("M1", "M2", "V1")]
            outer[(kind, side)] = {layer: totals[layer] for layer in totals}
            report.line(f"  layers M1, M2, V1 present: {', '.join(sorted(below)) or 'none'}")
    return outer


def gcell_usage(facts, report):
    report.title("4. Global-route use of the gcells at each side")
    if facts["gr"] is None:
        report.line(f"Not measured: {facts['gr_skipped']}.")
        return None
    gr = facts["gr"]
    die = facts["die"]
    xs = gr["x"] + [die[2]]
    ys = gr["y"] + [die[3]]
    report.line(f"Global route of {gr['database']} with layers M2-M6 (clock M4-M6) and adjustment "
                f"{gr['adjustment']} took {gr['seconds']:.1f} s.")
    report.line(f"Gcells are {xs[1] - xs[0]:.3f} x {ys[1] - ys[0]:.3f} um. A gcell belongs to a strip when its centre")
    report.line("lies in it. Use and capacity are the router's own per gcell and layer, and its use")
    report.line("includes what blockages take, so a gcell that straddles the macro edge reads fuller.")
    report.line(f"Strips: halo is 0 to {HALO} um from the side, channel is {HALO} to {HALO + CHANNEL} um,")
    report.line("both clipped to the bank and to the next macro, so inside a column the halo strip is the gap.")
    layers = gr["layers"]
    result = {}

    def strip_totals(strip):
        cap = [0.0] * len(layers)
        use = [0.0] * len(layers)
        peak = [0.0] * len(layers)
        count = 0
        for i in range(len(xs) - 1):
            cx = (xs[i] + xs[i + 1]) / 2
            if not strip[0] <= cx < strip[2]:
                continue
            for j in range(len(ys) - 1):
                cy = (ys[j] + ys[j + 1]) / 2
                if not strip[1] <= cy < strip[3]:
                    continue
                values = gr["cells"].get((i, j))
                if values is None:
                    continue
                count += 1
                for k in range(len(layers)):
                    cap[k] += values[2 * k]
                    use[k] += values[2 * k + 1]
                    if values[2 * k] > 0:
                        peak[k] = max(peak[k], values[2 * k + 1] / values[2 * k])
        return count, cap, use, peak

    report.line()
    report.line(f"{'kind':7} {'side':6} {'strip':8} {'gcells':>6} " +
                " ".join(f"{layer + ' use/cap':>15}" for layer in layers))
    for kind in sorted({kind_of(m) for m in facts["macros"]}):
        for side in ("east", "west", "north", "south"):
            for label, near, far in (("halo", 0.0, HALO), ("channel", HALO, HALO + CHANNEL)):
                count = 0
                cap = [0.0] * len(layers)
                use = [0.0] * len(layers)
                for macro in facts["macros"]:
                    if kind_of(macro) != kind:
                        continue
                    limit = side_limit(facts, macro, side)
                    if near >= limit:
                        continue
                    strip = side_strip(macro["box"], side, near, min(far, limit))
                    strip = (max(strip[0], die[0]), max(strip[1], die[1]),
                             min(strip[2], die[2]), min(strip[3], die[3]))
                    if strip[0] >= strip[2] or strip[1] >= strip[3]:
                        continue
                    n, c, u, _ = strip_totals(strip)
                    count += n
                    cap = [a + b for a, b in zip(cap, c)]
                    use = [a + b for a, b in zip(use, u)]
                cells = " ".join(f"{(100 * u / c if c else 0):6.1f}% ({int(u):4d})" for u, c in zip(use, cap))
                if count == 0:
                    cells = "no gcell: the strip lies beyond the next macro or the bank edge"
                report.line(f"{kind:7} {side:6} {label:8} {count:6d} {cells}")
                result[(kind, side, label)] = (count, use, cap)
    report.line()
    report.line("The first gcell column east of every macro alone, against its halo strip:")
    for macro in facts["macros"]:
        edge = macro["box"][2]
        i = bisect.bisect_right(xs, edge) - 1
        if xs[i] < edge - 0.001:
            i += 1
        strip = (xs[i], macro["box"][1], xs[i + 1], macro["box"][3])
        n, cap, use, peak = strip_totals(strip)
        cells = " ".join(f"{layer} {(100 * u / c if c else 0):5.1f}%" for layer, u, c in zip(layers, use, cap))
        report.line(f"  {macro['name']:40} x {xs[i]:.3f}-{xs[i + 1]:.3f} {cells}")
    return result


def column_crossings(facts, report):
    report.title("4.1 Routes across the macro columns")
    if facts["gr"] is None:
        fail(f"section 4.1 needs the global route, which was skipped: {facts['gr_skipped']}")
    gr = facts["gr"]
    die = facts["die"]
    xs = gr["x"] + [die[2]]
    ys = gr["y"] + [die[3]]
    order = ["M2", "M4", "M6", "M3", "M5"]
    if any(layer not in gr["layers"] for layer in order):
        fail(f"the gcells hold layers {' '.join(gr['layers'])}, not {' '.join(order)}")
    slots = [gr["layers"].index(layer) for layer in order]

    # columns by x span
    columns = defaultdict(list)
    for macro in facts["macros"]:
        columns[(round(macro["box"][0], 3), round(macro["box"][2], 3))].append(macro)
    if not columns:
        fail("no macros for section 4.1")

    def gcells_in(x0, x1, y0, y1):
        inside = [i for i in range(len(xs) - 1) if x0 <= (xs[i] + xs[i + 1]) / 2 < x1]
        if not inside:
            fail(f"no gcell centre lies between x {x0:.3f} and {x1:.3f}")
        rows = [j for j in range(len(ys) - 1) if y0 <= (ys[j] + ys[j + 1]) / 2 < y1]
        how = "centre"
        if not rows:
            rows = [j for j in range(len(ys) - 1) if ys[j] < y1 and y0 < ys[j + 1]]
            how = "overlap"
        for i in inside:
            for j in rows:
                if (i, j) not in gr["cells"]:
                    fail(f"gcell {i} {j} is missing from the global route")
        return [(i, j) for i in inside for j in rows], how

    def totals(cells):
        use = [sum(gr["cells"][c][2 * k + 1] for c in cells) for k in slots]
        cap = [sum(gr["cells"][c][2 * k] for c in cells) for k in slots]
        return use, cap

    def ratio(use, cap):
        if cap == 0:
            return f"{'no capacity':20}"
        return f"{100 * use / cap:5.1f}% {int(use):6d}/{int(cap):<6d}"

    report.line("The macros are grouped into columns by their x span. A column's gcells are those whose")
    report.line("centre lies within its x span, and a strip takes the gcells whose centre lies within its")
    report.line("y span. A strip that holds no gcell centre takes the gcells that overlap it instead, marked")
    report.line("overlap. A gap gcell can reach over the macros beside it, so blockage use counts there.")
    report.line("Each layer reads use/capacity summed over the strip's gcells. M2, M4 and M6 run east-west")
    report.line("and carry the routes across a column, M3 and M5 are given for completeness. The line over")
    report.line("the macros spans the column's first to last macro, and its height and rows count the")
    report.line("macros alone.")
    crossing = []
    for (x0, x1), macros in sorted(columns.items()):
        macros.sort(key=lambda m: m["box"][1])
        for lower, upper in zip(macros, macros[1:]):
            if upper["box"][1] < lower["box"][3]:
                fail(f"{lower['name']} and {upper['name']} overlap in the column at x {x0:.3f}")
        kinds = defaultdict(int)
        for macro in macros:
            kinds[kind_of(macro)] += 1
        report.line()
        report.line(f"Column x {x0:.3f}-{x1:.3f} um, " +
                    ", ".join(f"{count} x {kind}" for kind, count in sorted(kinds.items())) +
                    ", south to north: " + " ".join(re.sub(r"\.u_collar.*", "", m["name"]).replace("\\", "") for m in macros))
        report.line(f"  {'strip':16} {'y from':>8} {'y to':>8} {'height':>7} {'rows':>4} {'gcells':>6} {'by':8}" +
                    "".join(f"   {layer + ' use/cap':19}" for layer in order).rstrip())

        strips = [("south edge", die[1], macros[0]["box"][1])]
        for number, (lower, upper) in enumerate(zip(macros, macros[1:]), 1):
            strips.append((f"gap {number}", lower["box"][3], upper["box"][1]))
        strips.append(("north edge", macros[-1]["box"][3], die[3]))
        for label, y0, y1 in strips:
            head = f"  {label:16} {y0:8.3f} {y1:8.3f} {y1 - y0:7.3f}"
            if y1 - y0 < 0.001:
                report.line(f"{head} {0:4d} {0:6d} {'-':8} no strip: the macro meets the die edge")
                continue
            cells, how = gcells_in(x0, x1, y0, y1)
            use, cap = totals(cells)
            rows = len({j for _, j in cells})
            report.line((f"{head} {rows:4d} {len(cells):6d} {how:8}" +
                         "".join(f" {ratio(u, c)}" for u, c in zip(use, cap))).rstrip())

        over = set()
        over_how = "centre"
        for macro in macros:
            cells, how = gcells_in(x0, x1, macro["box"][1], macro["box"][3])
            over.update(cells)
            if how != "centre":
                over_how = how
        use, cap = totals(over)
        height = sum(m["box"][3] - m["box"][1] for m in macros)
        rows = len({j for _, j in over})
        report.line(f"  {'over the macros':16} {macros[0]['box'][1]:8.3f} {macros[-1]['box'][3]:8.3f} {height:7.3f} "
                    f"{rows:4d} {len(over):6d} {over_how:8}" +
                    "".join(f" {ratio(u, c)}" for u, c in zip(use, cap)).rstrip())
        m6 = slots[order.index("M6")]
        full = sum(1 for c in over if gr["cells"][c][2 * m6 + 1] >= gr["cells"][c][2 * m6] > 0)
        blocked = sum(1 for c in over if gr["cells"][c][2 * m6] == 0)
        crossing.append((x0, x1, kinds, use[order.index("M6")], cap[order.index("M6")], full, blocked, len(over)))

    report.line()
    report.line("M6 is the crossing layer of every column. Its use over the macros, with the gcells that are")
    report.line("full (use at capacity) and those without M6 capacity:")
    for x0, x1, kinds, use, cap, full, blocked, count in crossing:
        label = ", ".join(f"{n} x {kind}" for kind, n in sorted(kinds.items()))
        report.line(f"  column x {x0:7.3f}-{x1:7.3f} ({label:9}) M6 over the macros {ratio(use, cap).strip()}, "
                    f"{full} of {count} gcells full, {blocked} without capacity")


def taps(facts, report):
    report.title("5. Taps, endcaps and rows")
    tap_cells = [c for c in facts["cells"] if c["type"] == "CORE_WELLTAP"]
    endcaps = [c for c in tap_cells if c["name"].startswith("PHY_EDGE")]
    plain = [c for c in tap_cells if not c["name"].startswith("PHY_EDGE")]
    for label, group in (("endcap", endcaps), ("tap", plain)):
        for master in sorted({c["master"] for c in group}):
            width = facts["cell_masters"][master][1] if master in facts["cell_masters"] else float("nan")
            report.line(f"{label:7} {master} width {width:.3f} um, {sum(c['master'] == master for c in group)} placed")

    report.line()
    report.line("Rows that end at a side, within 3 um, and the endcap at that end:")
    report.line(f"{'macro':40} {'side':6} {'rows':>5} {'end from side':>16} {'endcaps':>8}")
    endcap_at = {(round(c["box"][0], 3), round(c["box"][1], 3)) for c in endcaps}
    endcap_end = {(round(c["box"][2], 3), round(c["box"][1], 3)) for c in endcaps}
    for macro in facts["macros"]:
        x0, y0, x1, y1 = macro["box"]
        for side in ("east", "west"):
            ends = []
            capped = 0
            for row in facts["rows"]:
                rx0, ry0, rx1, ry1 = row["box"]
                if ry1 <= y0 or ry0 >= y1:
                    continue
                if side == "east" and 0 <= rx0 - x1 < 3:
                    ends.append(rx0 - x1)
                    capped += (round(rx0, 3), round(ry0, 3)) in endcap_at
                if side == "west" and 0 <= x0 - rx1 < 3:
                    ends.append(x0 - rx1)
                    capped += (round(rx1, 3), round(ry0, 3)) in endcap_end
            span = f"{min(ends):.3f}-{max(ends):.3f}" if ends else "-"
            report.line(f"{macro['name']:40} {side:6} {len(ends):5d} {span:>16} {capped:8d}")
        for side in ("north", "south"):
            gaps = []
            for row in facts["rows"]:
                rx0, ry0, rx1, ry1 = row["box"]
                if rx1 <= x0 or rx0 >= x1:
                    continue
                gap = ry0 - y1 if side == "north" else y0 - ry1
                if gap >= -0.001:
                    gaps.append(gap)
            text = f"nearest row {min(gaps):.3f} um away" if gaps else "no row beyond"
            report.line(f"{macro['name']:40} {side:6} {text}")

    report.line()
    row_taps = defaultdict(list)
    for tap in tap_cells:
        row_taps[round(tap["box"][1], 3)].append(((tap["box"][0] + tap["box"][2]) / 2, tap["name"]))
    segments = defaultdict(list)
    for row in facts["rows"]:
        segments[round(row["box"][1], 3)].append(row["box"])
    for label, kinds in (("logic cells", {"CORE"}), ("all cells with fill", {"CORE", "CORE_SPACER"})):
        worst = (0.0, None)
        for cell in facts["cells"]:
            if cell["type"] not in kinds:
                continue
            y = round(cell["box"][1], 3)
            segment = next((s for s in segments[y] if s[0] <= cell["box"][0] < s[2]), None)
            if segment is None:
                continue
            centres = [c for c, _ in row_taps[y] if segment[0] <= c <= segment[2]]
            if not centres:
                worst = max(worst, (float("inf"), cell["name"]), key=lambda w: w[0])
                continue
            distance = min(max(abs(cell["box"][0] - c), abs(cell["box"][2] - c)) for c in centres)
            if distance > worst[0]:
                worst = (distance, cell["name"])
        report.line(f"Largest distance of {label} to the nearest tap of their row segment: "
                    f"{worst[0]:.3f} um ({worst[1]}), against the {TAP_RULE:g} um rule")
    report.line("The distance runs from the cell's far edge to the tap's centre; endcaps count as taps.")


def power(facts, report):
    report.title("6. Power grid at each side")
    m5 = sorted((s for s in facts["straps"] if s["layer"] == "M5"), key=lambda s: s["box"][0])
    m6 = [s for s in facts["straps"] if s["layer"] == "M6"]
    rails = [s for s in facts["straps"] if s["shape"] == "FOLLOWPIN"]
    report.line("M5 straps near each macro, as the strap's centre from the macro's west and east edges")
    report.line("(negative is west of the edge), with the net and the strap's y span over the macro:")
    for macro in facts["macros"]:
        x0, y0, x1, y1 = macro["box"]
        near = [s for s in m5 if x0 - 5.4 <= (s["box"][0] + s["box"][2]) / 2 <= x1 + 5.4
                and s["box"][1] < y1 and s["box"][3] > y0]
        report.line(f"  {macro['name']}")
        for strap in near:
            centre = (strap["box"][0] + strap["box"][2]) / 2
            report.line(f"    {strap['net']:4} x {centre:8.3f}  from west {centre - x0:8.3f}  from east {centre - x1:8.3f}  "
                        f"y {max(strap['box'][1], y0):.3f}-{min(strap['box'][3], y1):.3f}")
        outside = [(s["box"][0] + s["box"][2]) / 2 - x1 for s in m5
                   if (s["box"][0] + s["box"][2]) / 2 > x1 and s["box"][1] < y1 and s["box"][3] > y0]
        if outside:
            report.line(f"    first strap east of the macro at {min(outside):.3f} um")
        cuts = defaultdict(int)
        for via in facts["supply_vias"]:
            if overlaps(via["box"], macro["box"]):
                cuts[via["net"]] += 1
        crossing = sum(1 for s in m6 if s["box"][0] < x1 and s["box"][2] > x0 and y0 < s["box"][1] < y1)
        report.line(f"    macro grid: M4-M5 cuts on the macro {dict(cuts)}, M6 straps across it {crossing}")

    report.line()
    report.line("Followpin rail ends near each side, in um from the side (outward):")
    report.line(f"{'macro':40} {'side':6} {'M1 rails':>9} {'M1 ends':>16} {'M2 rails':>9} {'M2 ends':>16}")
    for macro in facts["macros"]:
        x0, y0, x1, y1 = macro["box"]
        for side in ("east", "west", "north", "south"):
            text = ""
            for layer in ("M1", "M2"):
                ends = []
                for rail in rails:
                    if rail["layer"] != layer:
                        continue
                    rx0, ry0, rx1, ry1 = rail["box"]
                    if side in ("east", "west"):
                        if ry1 <= y0 or ry0 >= y1:
                            continue
                        gap = rx0 - x1 if side == "east" else x0 - rx1
                        if -0.001 <= gap < 3:
                            ends.append(gap)
                    else:
                        if rx1 <= x0 or rx0 >= x1:
                            continue
                        gap = ry0 - y1 if side == "north" else y0 - ry1
                        if -0.05 <= gap < 3:
                            ends.append(gap)
                span = f"{min(ends):.3f}-{max(ends):.3f}" if ends else "-"
                text += f" {len(ends):9d} {span:>16}"
            report.line(f"{macro['name']:40} {side:6}{text}")
    report.line()
    report.line("Supply cuts by layer pair over the whole bank:")
    for net, pair, count in facts["supply_via_counts"]:
        report.line(f"  {net:4} {pair:6} {count:6d}")


def rules(facts, report):
    report.title("7. Design rules and the least gap between a macro and a cell")
    rule = {}
    report.line("From the technology LEF (um). Wide spacing is the SPACINGTABLE's value for the widest shape.")
    report.line(f"{'layer':6} {'width':>7} {'spacing':>8} {'wide sp.':>9} {'EOL sp.':>8} {'pitch':>7}")
    for layer in ("M1", "M2", "M3", "M4", "V1", "V2", "V3"):
        text = "\n".join(line.split("#")[0] for line in facts["lef"].get(layer, []))
        if not text:
            fail(f"no technology LEF block for {layer}")
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", text, re.M)
        spacing = re.search(r"^\s*SPACING\s+([\d.]+)\s*;", text, re.M)
        table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH[^;]*;", text, re.S)
        wide = float(re.findall(r"WIDTH\s+[\d.]+\s+([\d.]+)", table.group(0))[-1]) if table else None
        eol = re.search(r"SPACING\s+([\d.]+)\s+ENDOFLINE", text)
        pitch = re.search(r"^\s*PITCH\s+([\d.]+)", text, re.M)
        if layer.startswith("V") and not width:
            cut = re.search(r"CUTCLASS\s+\S+\s+WIDTH\s+([\d.]+)", text)
            default = re.search(r"DEFAULT\s+([\d.]+)", text)
            width = cut
            spacing = default
        if not width or not spacing:
            fail(f"no width or spacing for {layer} in the technology LEF")
        rule[layer] = {"width": float(width.group(1)), "spacing": float(spacing.group(1)),
                       "wide": wide if wide is not None else float(spacing.group(1))}
        report.line(f"{layer:6} {float(width.group(1)):7.3f} {float(spacing.group(1)):8.3f} "
                    f"{(f'{wide:.3f}' if wide else '-'):>9} {(eol.group(1) if eol else '-'):>8} "
                    f"{(pitch.group(1) if pitch else '-'):>7}")

    report.line()
    report.line("Clearance of cell shapes to the cell boundary (um, negative reaches past it), RVT cells:")
    report.line(f"{'masters':24} {'layer':5} {'kind':7} {'x least':>8} {'y least':>8} {'master at x least'}")
    clearance = {}
    for label, names in (("all", list(facts["cell_masters"])), ("TAPCELL_ASAP7_75t_R", ["TAPCELL_ASAP7_75t_R"])):
        for layer in ("M1", "M2"):
            for kind in ("signal", "obs", "supply"):
                best_x = (math.inf, "-")
                best_y = math.inf
                for name in names:
                    _, width, height = facts["cell_masters"][name]
                    for shape_kind, shape_layer, box in facts["cell_shapes"].get(name, []):
                        if shape_kind != kind or shape_layer != layer:
                            continue
                        dx = min(box[0], width - box[2])
                        dy = min(box[1], height - box[3])
                        best_x = min(best_x, (dx, name))
                        best_y = min(best_y, dy)
                if best_x[0] == math.inf:
                    continue
                clearance[(label, layer, kind)] = best_x[0]
                clearance[(label, layer, kind, "y")] = best_y
                report.line(f"{label:24} {layer:5} {kind:7} {best_x[0]:8.3f} {best_y:8.3f} {best_x[1]}")
    report.line()
    report.line("Least x gap between the macro's obstruction and a cell boundary that keeps spacing to the")
    report.line("obstruction, which is as wide as the macro and so takes the wide spacing:")
    gaps = []
    for layer in ("M1", "M2"):
        for kind in ("signal", "obs", "supply"):
            if ("all", layer, kind) not in clearance:
                continue
            gap = max(0.0, rule[layer]["wide"] - clearance[("all", layer, kind)])
            gaps.append((gap, f"{layer} {kind}"))
            report.line(f"  {layer} {kind:7} wide spacing {rule[layer]['wide']:.3f} - clearance "
                        f"{clearance[('all', layer, kind)]:.3f} = {gap:.3f} um")
    least = max(gaps)
    sites = math.ceil(least[0] / SITE - 1e-9)
    report.line(f"  least x gap {least[0]:.3f} um ({least[1]}), {sites} site(s) of {SITE} um = {sites * SITE:.3f} um")
    report.line("  The followpin rails end with their row, so they take the supply figure above.")
    report.line()
    report.line("Least y gap between the obstruction and a row boundary, the same way:")
    gaps_y = []
    for layer in ("M1", "M2"):
        for kind in ("signal", "obs", "supply"):
            if ("all", layer, kind, "y") not in clearance:
                continue
            value = clearance[("all", layer, kind, "y")]
            gap = max(0.0, rule[layer]["wide"] - value)
            gaps_y.append((gap, f"{layer} {kind}"))
            report.line(f"  {layer} {kind:7} spacing {rule[layer]['wide']:.3f} - clearance {value:.3f} = {gap:.3f} um")
    least_y = max(gaps_y)
    report.line(f"  least y gap {least_y[0]:.3f} um ({least_y[1]})")
    return (least, sites * SITE), (least_y,)


def nearest_cells(facts, report):
    report.title("8. Nearest placed cell to each side")
    report.line("Distance from the side to the near edge of a cell that faces it within the macro's span.")
    report.line(f"{'macro':40} {'side':6} {'any cell':>9} {'master':28} {'logic':>8} {'master'}")
    result = {}
    for macro in facts["macros"]:
        for side in ("east", "west", "north", "south"):
            best_any = (math.inf, "-")
            best_logic = (math.inf, "-")
            for cell in facts["cells"]:
                box = cell["box"]
                if side in ("east", "west") and (box[3] <= macro["box"][1] or box[1] >= macro["box"][3]):
                    continue
                if side in ("north", "south") and (box[2] <= macro["box"][0] or box[0] >= macro["box"][2]):
                    continue
                distance = distance_out(macro["box"], side, box)
                if distance < -0.001:
                    continue
                best_any = min(best_any, (distance, cell["master"]))
                if cell["type"] == "CORE":
                    best_logic = min(best_logic, (distance, cell["master"]))
            result[(macro["name"], side)] = (best_any, best_logic)
            fmt = lambda d: f"{d:.3f}" if d != math.inf else "-"
            report.line(f"{macro['name']:40} {side:6} {fmt(best_any[0]):>9} {best_any[1]:28} "
                        f"{fmt(best_logic[0]):>8} {best_logic[1]}")
    return result


def needs(facts, report, access, shape_bands, gr, least):
    report.title("9. Needs by side")
    report.line("Each side's measured need in um and the figure it comes from. No halo is chosen here.")
    gap_x, gap_y = least
    report.line(f"{'kind':7} {'side':7} {'class':32} {'need':>7}  source")
    for kind in sorted({kind_of(m) for m in facts["macros"]}):
        rows = access.get(kind, [])
        if rows:
            reach = max(r["via_x"] for r in rows)
            p95 = percentile([r["via_x"] for r in rows], 0.95)
            report.line(f"{kind:7} {'east':7} {'pin side, routing':32} {reach:7.3f}  largest x of a pin's first cut, "
                        f"p95 {p95:.3f} (section 2)")
        report.line(f"{kind:7} {'east':7} {'pin side, cells':32} {gap_x[1]:7.3f}  least x gap {gap_x[0][0]:.3f} um "
                    f"({gap_x[0][1]}) in whole sites (section 7)")
        seen = set()
        for macro in facts["macros"]:
            if kind_of(macro) != kind:
                continue
            for side in ("west", "north", "south"):
                label = re.sub(r" \(.*\)", "", side_class(facts, macro, side).replace("pinless, ", ""))
                if (side, label) in seen:
                    continue
                seen.add((side, label))
                low = shape_bands.get((kind, side), {})
                low = ",".join(layer for layer in ("M1", "M2", "V1") if any(low.get(layer, [])))
                if label == "bank edge":
                    report.line(f"{kind:7} {side:7} {label:32} {0.0:7.3f}  no row or cell lies beyond the side")
                elif label == "gap in column":
                    gap = side_limit(facts, macro, side)
                    report.line(f"{kind:7} {side:7} {label:32} {'-':>7}  the {gap:.3f} um gap holds no row; "
                                f"signal shapes there on {low or 'no M1, M2 or V1'} (section 3)")
                elif label.startswith("column end at bank edge"):
                    room = facts["die"][3] - macro["box"][3] if side == "north" else macro["box"][1] - facts["die"][1]
                    report.line(f"{kind:7} {side:7} {label:32} {0.0:7.3f}  no row beyond the side; "
                                f"{room:.3f} um to the bank edge")
                elif side == "west":
                    report.line(f"{kind:7} {side:7} {label:32} {gap_x[1]:7.3f}  least x gap in whole sites (section 7); "
                                f"signal shapes on {low or 'no M1, M2 or V1'} within 2.16 um")
                else:
                    report.line(f"{kind:7} {side:7} {label:32} {gap_y[0][0]:7.3f}  least y gap ({gap_y[0][1]}, section 7); "
                                f"signal shapes on {low or 'no M1, M2 or V1'} within 2.16 um")
    if gr is None:
        report.line("The global-route comparison was not run.")


def main():
    if len(sys.argv) != 2:
        fail("usage: halo_usage.py DIR")
    folder = sys.argv[1]
    facts = load(f"{folder}/facts.txt")
    report = Report()
    report.line(f"Macro sides of {facts['database']}, die {facts['die'][2]:.3f} x {facts['die'][3]:.3f} um")
    macros_pins(facts, report)
    access = pin_access(facts, report)
    shape_bands = bands(facts, report)
    gr = gcell_usage(facts, report)
    column_crossings(facts, report)
    taps(facts, report)
    power(facts, report)
    least = rules(facts, report)
    nearest_cells(facts, report)
    needs(facts, report, access, shape_bands, gr, least)
    with open(f"{folder}/halo.rpt", "w") as output:
        output.write("\n".join(report.lines).lstrip("\n") + "\n")
    print(f"halo usage: {folder}/halo.rpt")


if __name__ == "__main__":
    main()
