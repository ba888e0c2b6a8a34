#!/usr/bin/env python3
# =============================================================================
# spare_report.py
# Spare clusters: kinds, reach, ties and placement
# =============================================================================
#
# Usage: spare_report.py FACTS REPORT --level bank --netlist FINAL.v [--reach 20.0]
#                        [--route-max 100.0] [--used ECO_SPARES.rpt]
# Reads FACTS of scripts/spare_dump.tcl and the final netlist, and writes
# REPORT. Exits 1 when a rule is broken or an input cannot be read.
# With --used, the final database is an ECO's, and the spares named in its
# record count as used.

import argparse
import math
import re
import statistics
import sys
import textwrap
from collections import Counter, defaultdict

SECTIONS = ["placed", "design", "spares", "cells", "global_route"]
RECIPE = {"inv1": "INVx1", "inv2": "INVx2", "buf2": "BUFx2", "buf4": "BUFx4",
          "nand2": "NAND2x1", "nor2": "NOR2x1", "and2": "AND2x2", "or2": "OR2x2",
          "aoi21": "AOI21x1", "oai21": "OAI21x1", "aoi22": "AOI22x1", "oai22": "OAI22x1",
          "xor2": "XOR2x1", "xnor2": "XNOR2x1", "flop": "SDFHx1"}
TIES = {"tielo": ("TIELOx1", "low"), "tiehi": ("TIEHIx1", "high")}
SUFFIX = "_ASAP7_75t_R"
NAME = re.compile(r"^spare_c(\d{2,})_(?:(tielo|tiehi)|([a-z0-9]+)_(\d+))$")
INSTANCE = re.compile(r"^\s*(\S+)\s+(spare_c\w*)\s*\(", re.M)
SHOWN = 12
ROUTE_LAYERS = {"bank": ["M2", "M3", "M4", "M5", "M6"], "top": ["M2", "M3", "M4", "M5", "M6", "M7"]}
ROUTE_MARGIN = 2.0


def fail(message):
    print(f"spare_report: FAIL {message}")
    sys.exit(1)


# -----------------------------------------------------------------------------
# Facts
# -----------------------------------------------------------------------------
def read_sections(path):
    try:
        with open(path) as file:
            lines = file.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    sections = {}
    current = None
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "section" and current is None and len(words) == 2:
            current = words[1]
            sections[current] = []
        elif words[0] == "end" and len(words) == 2 and words[1] == current:
            current = None
        elif current is None:
            fail(f"{path}:{number}: line outside a section")
        else:
            sections[current].append((number, words))
    if current is not None:
        fail(f"{path}: section {current} is not closed")
    for name in SECTIONS:
        if name not in sections:
            fail(f"{path}: section {name} is missing")
    return sections


def read_spare(words):
    name, master, status, orient = words[1:5]
    x, y, x0, y0, x1, y1 = (int(w) for w in words[5:11])
    return name, {"master": master, "status": status, "orient": orient,
                  "origin": (x, y), "box": (x0, y0, x1, y1), "pins": []}


def load(path):
    sections = read_sections(path)
    facts = {"placed": {}, "spares": {}, "registers": [], "standard": None}
    where = path
    try:
        for number, words in sections["placed"]:
            where = f"{path}:{number}"
            if words[0] == "database":
                facts["floorplan"] = words[1]
            elif words[0] == "spare" and len(words) == 11:
                name, spare = read_spare(words)
                facts["placed"][name] = spare
            else:
                fail(f"{where}: cannot read '{' '.join(words)}'")

        design = {words[0]: words[1:] for number, words in sections["design"]}
        facts["final"] = design["database"][0]
        facts["dbu"] = int(design["dbu"][0])
        facts["die"] = tuple(int(w) for w in design["die"])

        for number, words in sections["spares"]:
            where = f"{path}:{number}"
            if words[0] == "spare" and len(words) == 11:
                name, spare = read_spare(words)
                facts["spares"][name] = spare
            elif words[0] == "pin" and len(words) == 8 and words[1] in facts["spares"]:
                net = None if words[4] == "-" else words[4]
                drivers = [] if words[6] == "-" else words[6].split(",")
                facts["spares"][words[1]]["pins"].append(
                    {"pin": words[2], "direction": words[3], "net": net, "type": words[5],
                     "drivers": drivers, "loads": int(words[7])})
            else:
                fail(f"{where}: cannot read '{' '.join(words)}'")

        for number, words in sections["cells"]:
            where = f"{path}:{number}"
            if words[0] == "register" and len(words) == 7:
                name = words[1].replace("\\", "")
                facts["registers"].append((name, words[2], tuple(int(w) for w in words[3:7])))
            elif words[0] == "standard" and len(words) == 3:
                facts["standard"] = (int(words[1]), int(words[2]))
            else:
                fail(f"{where}: cannot read '{' '.join(words)}'")

        route = {"cells": {}}
        for number, words in sections["global_route"]:
            where = f"{path}:{number}"
            if words[0] == "database" and len(words) == 2:
                route["database"] = words[1]
            elif words[0] == "die" and len(words) == 5:
                route["die"] = tuple(int(w) for w in words[1:])
            elif words[0] == "layers" and len(words) > 1:
                route["layers"] = words[1:]
            elif words[0] == "adjustment" and len(words) > 1:
                route["adjustment"] = " ".join(words[1:])
            elif words[0] in ("gcell_x", "gcell_y") and len(words) > 1:
                route[words[0]] = [int(w) for w in words[1:]]
            elif words[0] == "gcell" and "layers" in route and len(words) == 3 + 2 * len(route["layers"]):
                values = [float(w) for w in words[3:]]
                route["cells"][(int(words[1]), int(words[2]))] = (values[0::2], values[1::2])
            else:
                fail(f"{where}: cannot read '{' '.join(words)}'")
        facts["route"] = route
    except (KeyError, IndexError, ValueError) as error:
        fail(f"{where}: a fact cannot be read ({type(error).__name__}: {error})")
    if facts["standard"] is None or "floorplan" not in facts:
        fail(f"{path} has no standard-cell count or no floorplan database")
    for what in ["database", "die", "layers", "adjustment", "gcell_x", "gcell_y"]:
        if what not in route:
            fail(f"{path}: the global route has no {what}")
    if not route["cells"]:
        fail(f"{path}: the global route gave no gcells")
    if route["die"] != facts["die"]:
        fail(f"{path}: the die of {route['database']} is not the final database's")
    for i in range(len(route["gcell_x"])):
        for j in range(len(route["gcell_y"])):
            if (i, j) not in route["cells"]:
                fail(f"{path}: gcell {i} {j} is missing from the global route")
    return facts


def read_netlist(path):
    try:
        with open(path) as file:
            text = file.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not re.search(r"^\s*module\s", text, re.M):
        fail(f"{path} holds no module")
    return {name: master for master, name in INSTANCE.findall(text)}


# -----------------------------------------------------------------------------
# Rules
# -----------------------------------------------------------------------------
def parse_name(name):
    match = NAME.match(name)
    if not match:
        return None
    cluster, tie, kind, index = match.groups()
    return {"cluster": cluster, "kind": tie or kind, "tie": tie is not None}


def box_distance(point, box):
    x, y = point
    x0, y0, x1, y1 = box
    return max(x0 - x, 0, x - x1) + max(y0 - y, 0, y - y1)


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def check_names(spares, problems):
    kinds = {}
    for name, spare in spares.items():
        parsed = parse_name(name)
        if parsed is None:
            problems.append(("names", f"{name} does not follow the spare naming rule"))
            continue
        kinds[name] = parsed
        wanted = TIES[parsed["kind"]][0] if parsed["tie"] else RECIPE.get(parsed["kind"])
        if wanted is not None and spare["master"] != wanted + SUFFIX:
            problems.append(("names", f"{name} is {spare['master']}, not {wanted + SUFFIX}"))
    return kinds


def clusters_of(spares, kinds):
    clusters = defaultdict(lambda: {"cells": 0, "kinds": set(), "box": None})
    for name, parsed in kinds.items():
        cluster = clusters[parsed["cluster"]]
        cluster["cells"] += 1
        cluster["kinds"].add(parsed["kind"])
        box = spares[name]["box"]
        old = cluster["box"] or box
        cluster["box"] = (min(old[0], box[0]), min(old[1], box[1]), max(old[2], box[2]), max(old[3], box[3]))
    for cluster in clusters.values():
        cluster["complete"] = set(RECIPE) <= cluster["kinds"]
    return dict(sorted(clusters.items(), key=lambda item: int(item[0])))


def check_reach(registers, clusters, limit, dbu, problems):
    complete = {number: cluster["box"] for number, cluster in clusters.items() if cluster["complete"]}
    if not registers:
        problems.append(("reach", "the level has no registers"))
        return None
    if not complete:
        problems.append(("reach", "no cluster is complete, so no register has a spare in reach"))
        return None
    reach = []
    for name, master, box in registers:
        point = centre(box)
        number = min(complete, key=lambda n: box_distance(point, complete[n]))
        reach.append((box_distance(point, complete[number]) / dbu, name, master, number))
    reach.sort(reverse=True)
    distances = sorted(entry[0] for entry in reach)
    figures = {"largest": distances[-1],
               "p95": distances[math.ceil(0.95 * len(distances)) - 1],
               "mean": statistics.fmean(distances),
               "worst": reach[:5], "complete": len(complete)}
    if figures["largest"] > limit:
        name = reach[0][1]
        problems.append(("reach", f"{name} lies {figures['largest']:.2f} um from cluster c{reach[0][3]}, "
                                  f"more than {limit:.1f} um"))
    return figures


def check_ties(spares, kinds, problems):
    counts = {"tied inputs": 0, "clock pins": 0, "outputs": 0}
    judged = set()
    for name, parsed in kinds.items():
        cluster = parsed["cluster"]
        own = {f"spare_c{cluster}_low": f"spare_c{cluster}_tielo",
               f"spare_c{cluster}_high": f"spare_c{cluster}_tiehi"}
        for pin in spares[name]["pins"]:
            label = f"{name}/{pin['pin']}"
            if pin["direction"] == "output":
                counts["outputs"] += 1
                if parsed["tie"]:
                    wanted = f"spare_c{cluster}_{TIES[parsed['kind']][1]}"
                    if pin["net"] != wanted:
                        problems.append(("ties", f"{label} drives {pin['net'] or 'no net'}, not {wanted}"))
                elif pin["loads"] > 0:
                    problems.append(("ties", f"{label} drives {pin['loads']} loads on {pin['net']}"))
            elif pin["pin"] == "CLK":
                counts["clock pins"] += 1
                if pin["net"] is None or pin["type"] != "CLOCK" or pin["net"].startswith("spare_c"):
                    problems.append(("ties", f"{label} is on {pin['net'] or 'no net'} "
                                             f"({pin['type']}), not a clock net"))
            else:
                counts["tied inputs"] += 1
                if pin["net"] not in own:
                    problems.append(("ties", f"{label} is on {pin['net'] or 'no net'}, "
                                             f"not spare_c{cluster}_low or spare_c{cluster}_high"))
                elif pin["net"] not in judged and [driver.split("/")[0] for driver in pin["drivers"]] != [own[pin["net"]]]:
                    judged.add(pin["net"])
                    problems.append(("ties", f"{pin['net']} is driven by {','.join(pin['drivers']) or 'nothing'}, "
                                             f"not {own[pin['net']]}"))
    return counts


# Use in % per layer, None where a layer has neither capacity nor use
def check_route(route, clusters, level, limit, dbu, problems):
    if route["layers"] != ROUTE_LAYERS[level]:
        fail(f"the global route holds layers {' '.join(route['layers'])}, "
             f"not {' '.join(ROUTE_LAYERS[level])}")
    xs = route["gcell_x"] + [route["die"][2]]
    ys = route["gcell_y"] + [route["die"][3]]
    grow = round(ROUTE_MARGIN * dbu)
    figures = {}
    for number, cluster in clusters.items():
        x0, y0, x1, y1 = cluster["box"]
        columns = [i for i in range(len(xs) - 1) if xs[i] < x1 + grow and x0 - grow < xs[i + 1]]
        rows = [j for j in range(len(ys) - 1) if ys[j] < y1 + grow and y0 - grow < ys[j + 1]]
        cells = [route["cells"][(i, j)] for i in columns for j in rows]
        if not cells:
            fail(f"no gcell overlaps cluster c{number}")
        use = []
        for k, layer in enumerate(route["layers"]):
            capacity = sum(cell[0][k] for cell in cells)
            usage = sum(cell[1][k] for cell in cells)
            if capacity > 0:
                use.append(100.0 * usage / capacity)
            else:
                use.append(None)
                if usage > 0:
                    problems.append(("route", f"c{number} uses {usage:.0f} global-route tracks on {layer}, "
                                              "where it has no capacity"))
        known = [(value, layer) for value, layer in zip(use, route["layers"]) if value is not None]
        if not known:
            fail(f"no layer has capacity over cluster c{number}")
        fullest, layer = max(known)
        if fullest > limit:
            problems.append(("route", f"c{number} reaches {fullest:.1f} % global-route use on {layer}, "
                                      f"above the limit of {limit:g} %"))
        figures[number] = {"gcells": len(cells), "use": use, "fullest": (layer, fullest)}
    return figures


def check_placement(placed, final, netlist, dbu, problems):
    counts = {"missing": 0, "resized": 0, "moved": 0, "not fixed": 0, "extra": 0, "netlist": 0}
    if not placed:
        problems.append(("placement", "the floorplan holds no spare cells"))
    if not final:
        problems.append(("placement", "the final database holds no spare cells"))
    moves = defaultdict(list)
    for name, spare in placed.items():
        if spare["status"] != "FIXED":
            counts["not fixed"] += 1
            problems.append(("placement", f"{name} is {spare['status']} at the floorplan, not FIXED"))
        if name not in final:
            counts["missing"] += 1
            problems.append(("placement", f"{name} is missing from the final database"))
            continue
        after = final[name]
        if after["master"] != spare["master"]:
            counts["resized"] += 1
            problems.append(("placement", f"{name} was resized from {spare['master']} to {after['master']}"))
        if after["origin"] != spare["origin"] or after["orient"] != spare["orient"]:
            counts["moved"] += 1
            dx = (after["origin"][0] - spare["origin"][0]) / dbu
            dy = (after["origin"][1] - spare["origin"][1]) / dbu
            turned = "" if after["orient"] == spare["orient"] else f" and turned {spare['orient']} to {after['orient']}"
            moves[(name.split("_")[1], f"moved by {dx:+.3f} {dy:+.3f} um{turned}")].append(name)

    # Spares of one cluster that moved alike are given on one line
    for (cluster, move), names in moves.items():
        if len(names) == 1:
            problems.append(("placement", f"{names[0]} {move}"))
        else:
            problems.append(("placement", f"{len(names)} spares of cluster {cluster} {move}, first {names[0]}"))
    for name, spare in final.items():
        if name not in placed:
            counts["extra"] += 1
            problems.append(("placement", f"{name} is an extra spare, not placed at the floorplan"))
        if spare["status"] != "FIXED":
            counts["not fixed"] += 1
            problems.append(("placement", f"{name} is {spare['status']} in the final database, not FIXED"))
        if name not in netlist:
            counts["netlist"] += 1
            problems.append(("netlist", f"{name} is missing from the final netlist"))
        elif netlist[name] != spare["master"]:
            counts["netlist"] += 1
            problems.append(("netlist", f"{name} is {netlist[name]} in the final netlist, {spare['master']} in the database"))
    for name in netlist:
        if name not in final:
            counts["netlist"] += 1
            problems.append(("netlist", f"{name} is in the final netlist but not in the database"))
    return counts


# -----------------------------------------------------------------------------
# Spares used by an ECO
# -----------------------------------------------------------------------------
# The record counts the spares by cluster and kind, then lists each with the
# object it holds, and hold buffers on lines of their own.
def read_used(path):
    try:
        with open(path) as file:
            lines = file.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    record = {"path": path, "spares": {}, "counts": Counter()}
    part = None
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        if words == ["cluster", "spares", "used", "by", "kind"]:
            part = "counts"
        elif words == ["spare", "kind", "cluster", "object"]:
            part = "list"
        elif part == "counts" and len(words) >= 3 and len(words) % 2 == 1 and all(w.isdigit() for w in words[2::2]):
            for kind, count in zip(words[1::2], words[2::2]):
                record["counts"][(words[0], kind)] += int(count)
        elif part == "list" and (len(words) == 4 or (len(words) == 5 and words[:2] == ["hold", "buffer"])):
            if len(words) == 4:
                name, kind, cluster, held = words
            else:
                name = words[2]
                parsed = parse_name(name)
                if parsed is None or words[3] != "before":
                    fail(f"{path}:{number}: cannot read '{line.strip()}'")
                kind, cluster, held = parsed["kind"], parsed["cluster"], f"hold buffer before {words[4]}"
            if name in record["spares"]:
                fail(f"{path}:{number}: {name} is listed twice")
            record["spares"][name] = {"kind": kind, "cluster": cluster, "object": held}
        else:
            fail(f"{path}:{number}: cannot read '{line.strip()}'")
    if not record["spares"]:
        fail(f"{path} lists no spare")
    return record


# A tie cell is never used. Another spare is connected once an input other
# than its clock leaves its own cluster's tie nets or its output drives a load.
def connected(parsed, spare):
    own = {f"spare_c{parsed['cluster']}_low", f"spare_c{parsed['cluster']}_high"}
    for pin in spare["pins"]:
        if pin["direction"] == "output":
            if pin["loads"] > 0:
                return True
        elif pin["pin"] != "CLK" and pin["net"] not in own:
            return True
    return False


def check_use(spares, kinds, record, problems):
    listed = Counter()
    for name, entry in record["spares"].items():
        if not entry["object"].startswith("hold buffer"):
            listed[(entry["cluster"], entry["kind"])] += 1
    for key in sorted(set(listed) | set(record["counts"])):
        if listed[key] != record["counts"][key]:
            problems.append(("eco", f"the record counts {record['counts'][key]} {key[1]} in cluster {key[0]} "
                                    f"but lists {listed[key]}"))

    used = {}
    for name, entry in record["spares"].items():
        parsed = kinds.get(name)
        if name not in spares:
            problems.append(("eco", f"{name} is in the ECO's record but not in the final database"))
            continue
        if parsed is None:
            continue
        if parsed["tie"]:
            problems.append(("eco", f"{name} is a tie cell, which the ECO's record lists as used"))
            continue
        if (entry["kind"], entry["cluster"]) != (parsed["kind"], parsed["cluster"]):
            problems.append(("eco", f"{name} is recorded as {entry['kind']} of cluster {entry['cluster']}"))
        used[name] = entry
        if not connected(parsed, spares[name]):
            problems.append(("eco", f"{name} is in the ECO's record, but its inputs are all tied "
                                    "and its output drives nothing"))
            continue
        low = f"spare_c{parsed['cluster']}_low"
        for pin in spares[name]["pins"]:
            label = f"{name}/{pin['pin']}"
            if pin["direction"] == "output" and pin["loads"] == 0:
                problems.append(("eco", f"{label} drives nothing, though {name} is used"))
            elif pin["pin"] == "CLK" and (pin["net"] is None or pin["type"] != "CLOCK" or pin["net"].startswith("spare_c")):
                problems.append(("eco", f"{label} is on {pin['net'] or 'no net'} ({pin['type']}), not a clock net"))
            elif pin["pin"] == "SE" and pin["net"] != low:
                problems.append(("eco", f"{label} is on {pin['net'] or 'no net'}, not {low}, "
                                        "so the flop need not capture D"))

    unlisted = set()
    for name, parsed in kinds.items():
        if name in record["spares"] or parsed["tie"] or name not in spares:
            continue
        if connected(parsed, spares[name]):
            unlisted.add(name)
            problems.append(("eco", f"{name} is connected in the final database, "
                                    "but the ECO's record does not list it"))
    return {"used": used, "judged": set(used) | unlisted}


def inventory(facts, kinds, use, limit):
    spares = facts["spares"]
    free = {name: parsed for name, parsed in kinds.items() if name not in use["used"]}
    free_clusters = clusters_of(spares, free)
    rows_kind = []
    for kind in RECIPE:
        cells = sum(1 for parsed in kinds.values() if parsed["kind"] == kind)
        used = sum(1 for name in use["used"] if kinds[name]["kind"] == kind)
        rows_kind.append((kind, cells, used, cells - used))
    rows_cluster = []
    for number in clusters_of(spares, kinds):
        logic = [name for name, parsed in kinds.items() if parsed["cluster"] == number and not parsed["tie"]]
        used = [name for name in logic if name in use["used"]]
        flops = [name for name in logic if kinds[name]["kind"] == "flop" and name not in use["used"]]
        lacking = sorted(set(RECIPE) - free_clusters[number]["kinds"]) if number in free_clusters else sorted(RECIPE)
        rows_cluster.append((f"c{number}", len(logic), len(used), len(logic) - len(used), len(flops),
                             "yes" if not lacking else "no, lacks " + ",".join(lacking)))
    scratch = []
    reach = check_reach(facts["registers"], free_clusters, limit, facts["dbu"], scratch)
    return {"kinds": rows_kind, "clusters": rows_cluster, "reach": reach}


def eco_flops(facts, kinds, use):
    rows = []
    for name in sorted(use["used"], key=lambda name: use["used"][name]["object"]):
        if kinds[name]["kind"] != "flop":
            continue
        nets = {pin["pin"]: pin for pin in facts["spares"][name]["pins"]}
        held = use["used"][name]["object"]
        held = held[len("flop:"):] if held.startswith("flop:") else held
        low, high = f"spare_c{kinds[name]['cluster']}_low", f"spare_c{kinds[name]['cluster']}_high"
        scanned = "no" if nets.get("SE", {}).get("net") == low and nets.get("SI", {}).get("net") in (low, high) else "yes"
        rows.append((name, held, nets.get("SE", {}).get("net") or "-", nets.get("SI", {}).get("net") or "-",
                     sum(pin["loads"] for pin in nets.values() if pin["direction"] == "output"), scanned))
    registers = len(facts["registers"])
    scan = sum(1 for name, master, box in facts["registers"] if master.startswith("SDF"))
    unscanned = sum(1 for row in rows if row[5] == "no")
    return {"rows": rows, "registers": registers, "scan": scan, "unscanned": unscanned,
            "share": 100.0 * unscanned / max(registers + len(rows), 1)}


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
def table(rows, header, aligns):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    def line(row):
        cells = [str(cell).ljust(width) if align == "<" else str(cell).rjust(width)
                 for cell, width, align in zip(row, widths, aligns)]
        return "  " + "  ".join(cells).rstrip()
    return [line(header), "  " + "  ".join("-" * width for width in widths)] + [line(row) for row in rows]


def write_report(args, facts, kinds, clusters, reach, ties, placement, netlist, route, problems, use=None):
    dbu = facts["dbu"]
    spares = facts["spares"]
    um = lambda value: f"{value / dbu:.3f}"
    area = lambda box: (box[2] - box[0]) * (box[3] - box[1]) / dbu / dbu
    lines = [f"Spare cells of the {args.level}" + (" after the ECO" if use else ""), "",
             f"  final database      {facts['final']}",
             f"  floorplan database  {facts['floorplan']}",
             f"  final netlist       {args.netlist}",
             f"  global route        {facts['route']['database']}"]
    if use:
        lines.append(f"  ECO record          {args.used}")
    lines.append("")

    lines += ["1. Spares by kind", ""]
    by_kind = defaultdict(lambda: [set(), 0, 0.0])
    for name, parsed in kinds.items():
        entry = by_kind[parsed["kind"]]
        entry[0].add(spares[name]["master"])
        entry[1] += 1
        entry[2] += area(spares[name]["box"])
    order = list(RECIPE) + list(TIES) + sorted(set(by_kind) - set(RECIPE) - set(TIES))
    rows = [(kind, ",".join(sorted(by_kind[kind][0])) or "-", by_kind[kind][1], f"{by_kind[kind][2]:.2f}")
            for kind in order]
    total_area = sum(area(spare["box"]) for spare in spares.values())
    rows.append(("total", "", len(spares), f"{total_area:.2f}"))
    lines += table(rows, ("kind", "master", "cells", "area um2"), "<<>>") + [""]
    standard_count, standard_area = facts["standard"][0], facts["standard"][1] / dbu / dbu
    lines.append(f"  Spares are {len(spares)} of the level's {standard_count} standard cells "
                 f"({100.0 * len(spares) / max(standard_count, 1):.2f} %) and {total_area:.1f} of their "
                 f"{standard_area:.1f} um2 ({100.0 * total_area / max(standard_area, 1e-9):.2f} %).")
    lines.append("  Standard cells leave out taps, fill and blocks.")
    lines.append("")

    lines += ["2. Clusters", ""]
    rows = []
    for number, cluster in clusters.items():
        box = cluster["box"]
        x, y = centre(box)
        missing = sorted(set(RECIPE) - cluster["kinds"])
        rows.append((f"c{number}", cluster["cells"], "yes" if cluster["complete"] else "no, lacks " + ",".join(missing),
                     um(box[0]), um(box[1]), um(box[2]), um(box[3]), um(x), um(y)))
    if rows:
        lines += table(rows, ("cluster", "cells", "complete", "x0 um", "y0 um", "x1 um", "y1 um",
                              "centre x", "centre y"), "<><>>>>>>")
    else:
        lines.append("  none")
    lines.append("")

    lines += ["3. Reach from the registers", "",
              "  Each register's centre is measured to the nearest point of the bounding box of",
              "  the nearest complete cluster, as a Manhattan distance. The 95th percentile is",
              "  taken by nearest rank.", ""]
    lines.append(f"  registers          {len(facts['registers']):8d}")
    lines.append(f"  complete clusters  {reach['complete'] if reach else 0:8d}")
    if reach:
        lines.append(f"  largest            {reach['largest']:8.2f} um (limit {args.reach:.1f} um)")
        lines.append(f"  95th percentile    {reach['p95']:8.2f} um")
        lines.append(f"  mean               {reach['mean']:8.2f} um")
    lines.append("")
    if reach:
        rows = [(name, master, f"{distance:.2f}", f"c{number}") for distance, name, master, number in reach["worst"]]
        lines += table(rows, ("farthest registers", "master", "um", "cluster"), "<<><") + [""]

    lines += ["4. Ties and outputs", ""]
    if use:
        lines += ["  The spares that the ECO used are judged in section 7.", ""]
    rows = [(kind, count) for kind, count in ties.items()]
    rows.append(("problems", sum(1 for section, text in problems if section == "ties")))
    lines += table(rows, ("pins", "count"), "<>") + [""]

    lines += ["5. Placement against the floorplan", ""]
    rows = [("placed at the floorplan", len(facts["placed"])),
            ("in the final database", len(spares)),
            ("in the final netlist", len(netlist))]
    rows += [(kind, count) for kind, count in placement.items() if kind != "netlist"]
    rows.append(("netlist mismatches", placement["netlist"]))
    lines += table(rows, ("spares", "count"), "<>") + [""]

    lines += ["6. Global-route use over each cluster", ""]
    layers = facts["route"]["layers"]
    xs, ys = facts["route"]["gcell_x"], facts["route"]["gcell_y"]
    gcell = f"{um(xs[1] - xs[0]) if len(xs) > 1 else '-'} x {um(ys[1] - ys[0]) if len(ys) > 1 else '-'} um"
    text = (f"The database after repair at global route is routed globally again with the level's "
            f"layers ({layers[0]}-{layers[-1]}) and adjustment ({facts['route']['adjustment']}). "
            f"Each cluster's bounding box is grown by {ROUTE_MARGIN:.1f} um on every side and takes "
            f"every gcell ({gcell}) that overlaps it. A layer's use is the router's usage over its "
            f"capacity after adjustment, summed over those gcells, and counts what blockages take.")
    lines += textwrap.wrap(text, 86, initial_indent="  ", subsequent_indent="  ")
    if use:
        lines += ["  The ECO routes its nets in detail and leaves this database as it is, so these",
                  "  figures are the base's and leave out the ECO's wires."]
    lines += [f"  No layer over a cluster may exceed {args.route_max:g} %.", ""]
    percent = lambda value: "-" if value is None else f"{value:.1f}"
    rows = [(f"c{number}", figure["gcells"], *[percent(value) for value in figure["use"]],
             figure["fullest"][0], percent(figure["fullest"][1]))
            for number, figure in route.items()]
    summary = []
    for name, pick in (("median", statistics.median), ("largest", max)):
        values = []
        for k in range(len(layers)):
            known = [figure["use"][k] for figure in route.values() if figure["use"][k] is not None]
            values.append(pick(known) if known else None)
        known = [(value, layer) for value, layer in zip(values, layers) if value is not None]
        fullest = max(known) if known else (None, "-")
        summary.append((name, "", *[percent(value) for value in values], fullest[1], percent(fullest[0])))
    if rows:
        body = table(rows + summary, ("cluster", "gcells", *[f"{layer} %" for layer in layers], "fullest", "%"),
                     "<>" + ">" * len(layers) + "<>")
        lines += body[:-len(summary)] + [body[1]] + body[-len(summary):]
    else:
        lines.append("  none")
    lines.append("")

    if use:
        lines += eco_sections(args, facts, kinds, use)
    lines += [f"{10 if use else 7}. Problems", ""]
    lines += [f"  {section:<10} {text}" for section, text in problems] or ["  none"]
    lines.append("")
    lines.append(f"spares {args.level}: {verdict(args, reach, route, len(spares), len(clusters), problems, use)}")

    try:
        with open(args.report, "w") as file:
            file.write("\n".join(lines) + "\n")
    except OSError as error:
        fail(f"cannot write {args.report}: {error.strerror}")


def eco_sections(args, facts, kinds, use):
    lines = ["7. Use by the ECO", ""]
    used = use["used"]
    flops = sum(1 for name in used if kinds[name]["kind"] == "flop")
    held = sum(1 for entry in used.values() if entry["object"].startswith("hold buffer"))
    lines += table([("used", len(used)), ("flops", flops), ("gates", len(used) - flops - held),
                    ("hold buffers", held), ("connected but not recorded", len(use["judged"]) - len(used))],
                   ("spares", "count"), "<>")
    lines += ["", "  A used spare keeps its name, master and place. Its output must drive a load,",
              "  and a used flop keeps SE on its cluster's low tie net so that it captures D.", ""]

    stock = inventory(facts, kinds, use, args.reach)
    lines += ["8. Inventory after the ECO", "", "  Tie cells are left out.", ""]
    lines += table(stock["kinds"], ("kind", "cells", "used", "free"), "<>>>") + [""]
    lines += table(stock["clusters"], ("cluster", "cells", "used", "free", "free flops", "every kind free"),
                   "<>>>><") + [""]
    complete = sum(1 for row in stock["clusters"] if row[5] == "yes")
    lines.append(f"  Clusters with every kind still free  {complete:6d} of {len(stock['clusters'])}")
    if stock["reach"]:
        lines.append(f"  Largest reach to one of them         {stock['reach']['largest']:6.2f} um "
                     f"(limit {args.reach:.1f} um, not judged here)")
        lines.append(f"  95th percentile                      {stock['reach']['p95']:6.2f} um")
    lines.append("")

    figures = eco_flops(facts, kinds, use)
    lines += ["9. The ECO's flops", ""]
    if figures["rows"]:
        lines += table(figures["rows"], ("spare", "register", "SE", "SI", "loads", "on a chain"), "<<<<><") + [""]
    else:
        lines += ["  none", ""]
    total = figures["registers"] + len(figures["rows"])
    lines += table([("registers that are not spares", figures["registers"]),
                    ("  of them scan flops", figures["scan"]),
                    ("flops of the ECO", len(figures["rows"])),
                    ("  of them on no chain", figures["unscanned"]),
                    ("flops after the ECO", total),
                    ("share on no chain", f"{figures['share']:.2f} %")], ("flops of the level", "count"), "<>")
    lines.append("")
    return lines


def eco_summary(facts, kinds, use):
    figures = eco_flops(facts, kinds, use)
    logic = sum(1 for parsed in kinds.values() if not parsed["tie"])
    used = len(use["used"])
    return (f"ECO used {used} spares ({len(figures['rows'])} flops) and left {logic - used} free, "
            f"and its {figures['unscanned']} flops on no chain are {figures['share']:.2f} % of the level's "
            f"{figures['registers'] + len(figures['rows'])} flops")


def verdict(args, reach, route, spares, clusters, problems, use=None):
    if problems:
        count = f"{len(problems)} problem" + ("s" if len(problems) > 1 else "")
        return f"FAIL {count}, see {args.report}"
    fullest = max(figure["fullest"][1] for figure in route.values())
    return (f"PASS {spares} spares in {clusters} clusters, "
            + (f"{len(use['used'])} used by the ECO, " if use else "")
            + f"largest reach {reach['largest']:.2f} um of {args.reach:.1f}, "
            f"fullest global route {fullest:.1f} % of {args.route_max:g}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("facts")
    parser.add_argument("report")
    parser.add_argument("--level", required=True, choices=["bank", "top"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--reach", type=float, default=20.0)
    parser.add_argument("--route-max", type=float, default=100.0)
    parser.add_argument("--used")
    args = parser.parse_args()

    facts = load(args.facts)
    netlist = read_netlist(args.netlist)
    problems = []
    kinds = check_names(facts["spares"], problems)
    clusters = clusters_of(facts["spares"], kinds)
    reach = check_reach(facts["registers"], clusters, args.reach, facts["dbu"], problems)
    use = None
    if args.used:
        use = check_use(facts["spares"], kinds, read_used(args.used), problems)
        unused = {name: parsed for name, parsed in kinds.items() if name not in use["judged"]}
        ties = check_ties(facts["spares"], unused, problems)
    else:
        ties = check_ties(facts["spares"], kinds, problems)
    placement = check_placement(facts["placed"], facts["spares"], netlist, facts["dbu"], problems)
    route = check_route(facts["route"], clusters, args.level, args.route_max, facts["dbu"], problems)
    write_report(args, facts, kinds, clusters, reach, ties, placement, netlist, route, problems, use)

    for section, text in problems[:SHOWN]:
        print(f"FAIL {section}: {text}")
    if len(problems) > SHOWN:
        print(f"FAIL and {len(problems) - SHOWN} more, listed in the report")
    if use:
        print(eco_summary(facts, kinds, use))
    print(verdict(args, reach, route, len(facts["spares"]), len(clusters), problems, use))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
