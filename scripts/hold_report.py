#!/usr/bin/env python3
# =============================================================================
# hold_report.py
# Hold repair and hold slack by endpoint class
# =============================================================================
#
# Usage: hold_report.py DIR --modes "func bist shift" [--near 55] [--limit 120]
#        [--source LEVEL=DIR ...]
# Reads DIR/cells_LEVEL.txt of scripts/hold_classes.tcl and
# DIR/slack_LEVEL_STAGE_MODE.txt of scripts/hold_slack.tcl for the bank and
# the top, and writes DIR/hold.rpt. Exits 1 when a file, a mode or a line is
# missing or cannot be read.

import argparse
import math
import statistics
import sys

LEVELS = ["bank", "top"]
STAGES = ["global_route", "routed"]
LOAD_KINDS = ["output_port", "bank_pin", "scan_in", "other_pin", "buffers"]
CELL_CLASSES = ["block input ports", "bank boundaries", "scan shift", "functional"]
SLACK_CLASSES = ["block input ports", "bank inputs", "bank scan inputs", "bank outputs",
                 "output ports", "scan shift", "functional"]


def fail(message):
    print(f"hold_report: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def read_lines(path):
    try:
        with open(path) as file:
            return file.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# -----------------------------------------------------------------------------
# Hold chains
# -----------------------------------------------------------------------------
def read_cells(path):
    counts = None
    chains = []
    end = None
    for number, line in enumerate(read_lines(path), 1):
        words = line.split()
        if not words or words[0] == "#":
            continue
        where = f"{path}:{number}"
        try:
            if words[0] == "cells" and len(words) == 13:
                counts = {words[i]: int(words[i + 1]) for i in range(1, 13, 2)}
            elif words[0] == "chain" and len(words) == 20 and words[2] == "cells" \
                    and words[4] == "driver" and words[7] == "through" and words[9] == "loads":
                loads = {words[i]: int(words[i + 1]) for i in range(10, 20, 2)}
                if sorted(loads) != sorted(LOAD_KINDS):
                    fail(f"{where}: unknown load kinds")
                chains.append({"head": words[1], "cells": int(words[3]), "driver": words[5],
                               "pin": words[6], "through": int(words[8]), "loads": loads})
            elif words[0] == "end" and len(words) == 6 and words[2:4] == ["chains", "of"]:
                end = (int(words[1]), int(words[4]))
            else:
                fail(f"{where}: cannot read '{line}'")
        except ValueError:
            fail(f"{where}: cannot read '{line}'")
    if counts is None or end is None:
        fail(f"{path} has no cell count or no end line")
    for name in ["standard", "taps", "decaps", "fillers", "blocks", "hold"]:
        if name not in counts:
            fail(f"{path} has no count of {name}")
    chained = sum(chain["cells"] for chain in chains)
    if end != (len(chains), chained):
        fail(f"{path} ends with {end[0]} chains of {end[1]} cells, but lists {len(chains)} of {chained}")
    if chained != counts["hold"]:
        fail(f"{path}: the chains hold {chained} cells, but the design has {counts['hold']} hold cells")
    return counts, chains


# Port drivers come first, so a chain from a port into a bank is a port chain
def cell_class(level, chain):
    loads = chain["loads"]
    if chain["driver"] == "port":
        return "block input ports"
    if level == "top" and (chain["driver"] == "bank" or loads["bank_pin"]):
        return "bank boundaries"
    if loads["scan_in"] and not (loads["other_pin"] or loads["output_port"] or loads["bank_pin"]):
        return "scan shift"
    return "functional"


def cell_table(level, counts, chains):
    rows = {name: [0, 0] for name in CELL_CLASSES}
    mixed = [0, 0]
    output = [0, 0]
    through = [0, 0]
    for chain in chains:
        name = cell_class(level, chain)
        rows[name][0] += 1
        rows[name][1] += chain["cells"]
        if name == "functional" and chain["loads"]["scan_in"]:
            mixed[0] += 1
            mixed[1] += chain["cells"]
        if name == "functional" and chain["loads"]["output_port"]:
            output[0] += 1
            output[1] += chain["cells"]
        if chain["through"]:
            through[0] += 1
            through[1] += chain["cells"]
    total = counts["hold"]
    lines = []
    lines.append(f"{'class':<34} {'chains':>7} {'cells':>7} {'share':>7}")
    lines.append("-" * 58)
    for name in CELL_CLASSES:
        if level == "bank" and name == "bank boundaries":
            continue
        chains_in, cells_in = rows[name]
        share = f"{100.0 * cells_in / total:6.1f}%" if total else "      -"
        lines.append(f"{name:<34} {chains_in:>7} {cells_in:>7} {share:>7}")
        if name == "functional":
            lines.append(f"{'  of which mixed SI and D loads':<34} {mixed[0]:>7} {mixed[1]:>7}")
            lines.append(f"{'  of which to output ports':<34} {output[0]:>7} {output[1]:>7}")
    lines.append("-" * 58)
    lines.append(f"{'hold cells':<34} {len(chains):>7} {total:>7}")
    lines.append(f"{'  driven through plain buffers':<34} {through[0]:>7} {through[1]:>7}")
    share = 100.0 * total / counts["standard"] if counts["standard"] else float("nan")
    lines.append(f"{'standard cells':<34} {'':>7} {counts['standard']:>7}")
    lines.append(f"{'  of which taps':<34} {'':>7} {counts['taps']:>7}")
    lines.append(f"{'  of which decaps':<34} {'':>7} {counts['decaps']:>7}")
    lines.append(f"{'  hold cells of standard cells':<34} {'':>7} {share:>6.1f}%")
    lines.append(f"{'fillers (not counted)':<34} {'':>7} {counts['fillers']:>7}")
    lines.append(f"{'blocks (not counted)':<34} {'':>7} {counts['blocks']:>7}")
    return lines


# -----------------------------------------------------------------------------
# Hold slack
# -----------------------------------------------------------------------------
def read_slack(path, level, stage, mode, limit):
    lines = read_lines(path)
    header = ["#", "level", level, "stage", stage, "mode", mode, "corner", "fast", "limit"]
    words = lines[0].split() if lines else []
    try:
        same = words[:-1] == header and len(words) == 11 and float(words[-1]) == limit
    except ValueError:
        same = False
    if not same:
        fail(f"{path} does not begin with '{' '.join(header)} {limit:g}'")
    endpoints = {}
    count = 0
    end = None
    for number, line in enumerate(lines[1:], 2):
        words = line.split()
        where = f"{path}:{number}"
        if end is not None:
            fail(f"{where}: line after the end line")
        if words and words[0] == "end" and len(words) == 5 and words[2:4] == ["endpoints", "worst"]:
            try:
                end = int(words[1])
                float(words[4])
            except ValueError:
                fail(f"{where}: cannot read '{line}'")
            continue
        if len(words) != 8 or words[0] != "endpoint" or words[3] != "startpoint" \
                or words[6] != "slack" or words[1] not in ("pin", "port") or words[4] not in ("pin", "port"):
            fail(f"{where}: cannot read '{line}'")
        try:
            slack = float(words[7])
        except ValueError:
            fail(f"{where}: cannot read '{line}'")
        # The dump rounds to 0.01 ps, so a slack just under the limit can read as it
        if not math.isfinite(slack) or slack > limit + 0.005:
            fail(f"{where}: slack {words[7]} is not under {limit:g} ps")
        count += 1
        key = (words[1], words[2])
        if key not in endpoints or slack < endpoints[key][2]:
            endpoints[key] = (words[4], words[5], slack)
    if end is None:
        fail(f"{path} has no end line, the session stopped early")
    if end != count:
        fail(f"{path} ends with {end} endpoints, but lists {count}")
    return endpoints


# A bank pin as endpoint decides first, so scan_in ports into a bank count as
# bank scan inputs
def slack_class(level, endpoint, start):
    kind, name = endpoint
    start_kind, start_name = start
    if level == "top" and kind == "pin" and name.startswith("u_bank_"):
        return "bank scan inputs" if name.split("/")[-1].startswith("scan_in") else "bank inputs"
    if start_kind == "port":
        return "block input ports"
    if level == "top" and start_name.startswith("u_bank_"):
        return "bank outputs"
    if kind == "port":
        return "output ports"
    if name.endswith("/SI"):
        return "scan shift"
    return "functional"


def rank(values, fraction):
    return values[max(0, math.ceil(fraction * len(values)) - 1)]


def number(value):
    if value is None:
        return "-"
    if value == -math.inf:
        return "gain"
    text = f"{value:.1f}"
    return "0.0" if text == "-0.0" else text


def slack_table(level, global_route, routed, near, limit):
    classes = {}
    for endpoint, (start_kind, start_name, slack) in routed.items():
        name = slack_class(level, endpoint, (start_kind, start_name))
        classes.setdefault(name, {"routed": [], "global": [], "loss": [], "gained": 0})
        classes[name]["routed"].append(slack)
    for endpoint, (start_kind, start_name, slack) in global_route.items():
        if endpoint in routed:
            start_kind, start_name = routed[endpoint][:2]
        name = slack_class(level, endpoint, (start_kind, start_name))
        classes.setdefault(name, {"routed": [], "global": [], "loss": [], "gained": 0})
        entry = classes[name]
        entry["global"].append(slack)
        if slack < near:
            if endpoint in routed:
                entry["loss"].append(slack - routed[endpoint][2])
            else:
                # Routed slack at or above the limit: a gain beyond the dump
                entry["loss"].append(-math.inf)
                entry["gained"] += 1
    lines = []
    lines.append(f"{'class':<18} {'GR n':>6} {'GR min':>7} {'routed n':>8} {'min':>7} {'p5':>7}"
                 f" {'near n':>7} {'loss max':>8} {'p99':>6} {'p95':>6} {'median':>6}")
    lines.append("-" * 99)
    names = [name for name in SLACK_CLASSES if name in classes]
    for name in names:
        entry = classes[name]
        routed_values = sorted(entry["routed"])
        loss = sorted(entry["loss"])
        routed_min = routed_values[0] if routed_values else None
        routed_p5 = rank(routed_values, 0.05) if routed_values else None
        global_min = min(entry["global"]) if entry["global"] else None
        if loss:
            median = statistics.median(loss) if loss[len(loss) // 2] != -math.inf else -math.inf
            figures = [loss[-1], rank(loss, 0.99), rank(loss, 0.95), median]
        else:
            figures = [None] * 4
        lines.append(f"{name:<18} {len(entry['global']):>6} {number(global_min):>7} {len(routed_values):>8}"
                     f" {number(routed_min):>7} {number(routed_p5):>7} {len(loss):>7}"
                     f" {number(figures[0]):>8} {number(figures[1]):>6} {number(figures[2]):>6}"
                     f" {number(figures[3]):>6}")
    gained = sum(entry["gained"] for entry in classes.values())
    return lines, gained


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("dir")
    parser.add_argument("--modes", required=True)
    parser.add_argument("--near", type=float, default=55.0)
    parser.add_argument("--limit", type=float, default=120.0)
    parser.add_argument("--source", action="append", default=[])
    arguments = parser.parse_args()
    modes = arguments.modes.split()
    if not modes:
        fail("no modes given")
    sources = dict(item.split("=", 1) for item in arguments.source if "=" in item)

    out = []
    out.append("Hold repair and hold slack by endpoint class")
    out.append("=" * 44)
    for level in LEVELS:
        out.append(f"{level:<5} {sources.get(level, '-')}")
    out.append("")

    out.append("1. Cells inserted by hold repair")
    out.append("")
    out.append("A chain starts at a hold buffer whose input is not driven by another hold buffer")
    out.append("and runs through every hold buffer below it to the other loads. The driver is")
    out.append("found through plain buffers (such as port buffers) and so are the loads. A chain")
    out.append("driven by an input port (scan_in included) is a port chain first. At the top, a")
    out.append("chain from a bank output pin or into a bank input pin is a bank chain. A chain")
    out.append("whose loads are all SI pins of scan flops is a scan shift chain. All others are")
    out.append("functional, including chains with both SI and other loads, which are also listed")
    out.append("apart. Standard cells exclude fillers and blocks (macros, banks) and include taps")
    out.append("and decaps.")
    for level in LEVELS:
        counts, chains = read_cells(f"{arguments.dir}/cells_{level}.txt")
        out.append("")
        out.append(f"1.{LEVELS.index(level) + 1} {level}")
        out.append("")
        out.extend(cell_table(level, counts, chains))
    out.append("")

    out.append("2. Hold slack by class at the fast corner")
    out.append("")
    out.append(f"Every endpoint under {arguments.limit:g} ps of hold slack, on the database after repair")
    out.append("at global route (routed globally again, estimated parasitics) and on the routed")
    out.append("database with extracted parasitics. An endpoint on a bank pin is a bank input")
    out.append("(scan_in pins apart) whatever its startpoint. Then a port startpoint makes a block")
    out.append("input port, a bank startpoint a bank output, a port endpoint an output port, and an")
    out.append("SI endpoint scan shift. A routed endpoint takes the class of its routed path.")
    out.append(f"The loss is global-route slack minus routed slack, for endpoints under {arguments.near:g} ps")
    out.append("at global route (near n), so a positive loss is slack taken by detailed routing.")
    out.append("Percentiles are nearest-rank. 'gain' marks a figure at an endpoint whose routed")
    out.append(f"slack is {arguments.limit:g} ps or more.")
    number_in_section = 0
    for level in LEVELS:
        for mode in modes:
            global_route = read_slack(f"{arguments.dir}/slack_{level}_global_route_{mode}.txt",
                                      level, "global_route", mode, arguments.limit)
            routed = read_slack(f"{arguments.dir}/slack_{level}_routed_{mode}.txt",
                                level, "routed", mode, arguments.limit)
            lines, gained = slack_table(level, global_route, routed, arguments.near, arguments.limit)
            number_in_section += 1
            out.append("")
            out.append(f"2.{number_in_section} {level}, {mode} mode")
            out.append("")
            out.extend(lines)
            if gained:
                out.append(f"{gained} near endpoints reach {arguments.limit:g} ps or more when routed.")

    with open(f"{arguments.dir}/hold.rpt", "w") as report:
        report.write("\n".join(out) + "\n")
    print(f"hold report: {arguments.dir}/hold.rpt, {len(LEVELS)} levels, modes {' '.join(modes)}")


if __name__ == "__main__":
    main()
