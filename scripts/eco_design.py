#!/usr/bin/env python3
# =============================================================================
# eco_design.py
# Design description of an ECO's patched source copy
# =============================================================================
#
# Usage: eco_design.py SOURCE_DIR NAME OUT_JSON OUT_SOURCES [--period NS] [--sdc FILE]..
# Reads SOURCE_DIR/designs/NAME.json, as the patch left it, points its RTL,
# bench and model files into SOURCE_DIR, and writes the description to
# OUT_JSON and the RTL files, one a line, to OUT_SOURCES. Exits 1 when a
# named file is missing.
#
# A speed grade's description gives --period, the period of clk in ns, which
# becomes the clock's period and target and is passed to every bench run as
# +period_ns, and --sdc, the grade's functional constraints.

import argparse
import json
import os
import sys


def fail(message):
    print(f"eco_design: {message}", file=sys.stderr)
    sys.exit(1)


def moved(source_dir, path):
    target = os.path.join(source_dir, path)
    if not os.path.exists(target):
        fail(f"{path} is not in the patched copy {source_dir}")
    return target


def main():
    parser = argparse.ArgumentParser(prog="eco_design.py")
    parser.add_argument("source_dir")
    parser.add_argument("name")
    parser.add_argument("out_json")
    parser.add_argument("out_sources")
    parser.add_argument("--period", type=float)
    parser.add_argument("--sdc", action="append", default=[])
    arguments = parser.parse_args()
    source_dir, name = arguments.source_dir, arguments.name
    out_json, out_sources = arguments.out_json, arguments.out_sources
    path = os.path.join(source_dir, "designs", f"{name}.json")
    try:
        with open(path) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")

    # RTL, includes, bench and model follow the patch; the specification,
    # constraints and flow stay the repository's.
    design["files"] = [moved(source_dir, item) for item in design["files"]]
    design["inc"] = [moved(source_dir, item) for item in design.get("inc", [])]
    bench = design.get("bench")
    if bench:
        for key in ("files", "inc", "data"):
            bench[key] = [moved(source_dir, item) for item in bench.get(key, [])]
    if design.get("model"):
        design["model"] = moved(source_dir, design["model"])

    if arguments.period is not None:
        clocks = [clock for clock in design.get("clocks", []) if clock.get("port") == "clk"]
        if len(clocks) != 1:
            fail(f"{path} has no single clock on port clk")
        clocks[0]["period_ns"] = arguments.period
        clocks[0]["target_ns"] = arguments.period
        if bench:
            bench["plusargs"] = [f"{item} +period_ns={arguments.period:.3f}" for item in bench.get("plusargs", [])]
    if arguments.sdc:
        for item in arguments.sdc:
            if not os.path.exists(item):
                fail(f"{item} does not exist")
        design.setdefault("flow", {})["sdc"] = arguments.sdc

    with open(out_json, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    with open(out_sources, "w") as handle:
        handle.write("\n".join(design["files"]) + "\n")
    print(f"eco_design: {len(design['files'])} RTL files of {name} from {source_dir}")


if __name__ == "__main__":
    main()
