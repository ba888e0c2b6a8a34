#!/usr/bin/env python3
# =============================================================================
# slvt_report.py
# Where a netlist's SLVT cells went, by role
# =============================================================================
#
# Usage: slvt_report.py LEVEL=NETLIST.. [--out FILE] [--max PCT]
#
# With --max, exits 1 when a level's SLVT share of its standard cells, clock
# tree and spares included, is over PCT.

import argparse
import re
import sys

CELL = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*_ASAP7_75t_(R|L|SL))\s+(\\\S+|\S+)\s*\(")

# Roles by instance name, first match wins
ROLES = [
    ("clock tree", re.compile(r"^(clkbuf|clkload|macro_clock|cts)")),
    ("clock gates", re.compile(r"gate")),
    ("port buffers", re.compile(r"^(input|output|clk_port)\d")),
    ("hold buffers", re.compile(r"^hold\d")),
    ("spare cells", re.compile(r"^spare_")),
    ("repair buffers", re.compile(r"^(rebuffer|split|buffer|wire|max_cap|max_length|fanout)\d")),
    ("rebuilt logic", re.compile(r"^(remap|clone|gate_clone)\d")),
    ("registers", re.compile(r"\$_[A-Z]*DFF")),
]


def fail(message):
    print(f"slvt report: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def role(name, master):
    for label, pattern in ROLES:
        if pattern.search(name):
            if label == "clock gates" and not master.startswith("ICG"):
                continue
            return label
    if master.startswith(("TAPCELL", "FILLER", "DECAP")):
        return None
    return "logic from synthesis"


def count(path):
    counts = {}
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        for line in handle:
            match = CELL.match(line)
            if not match:
                continue
            master, vt, name = match.groups()
            label = role(name.lstrip("\\"), master)
            if label is None:
                continue
            total, slvt = counts.get(label, (0, 0))
            counts[label] = (total + 1, slvt + (vt == "SL"))
    if not counts:
        fail(f"no ASAP7 cell in {path}")
    return counts


def main():
    parser = argparse.ArgumentParser(prog="slvt_report.py")
    parser.add_argument("netlists", nargs="+", help="LEVEL=NETLIST")
    parser.add_argument("--out")
    parser.add_argument("--max", type=float)
    arguments = parser.parse_args()

    lines = []
    over = []
    for item in arguments.netlists:
        if "=" not in item:
            fail(f"{item} is not LEVEL=NETLIST")
        level, path = item.split("=", 1)
        counts = count(path)
        cells = sum(total for total, _ in counts.values())
        slvt = sum(low for _, low in counts.values())
        lines.append(f"{level}: {path}")
        lines.append(f"{'role':24s} {'cells':>8s} {'SLVT':>8s} {'SLVT in role':>13s} {'of level SLVT':>14s}")
        order = [label for label, _ in ROLES] + ["logic from synthesis"]
        for label in order:
            if label not in counts:
                continue
            total, low = counts[label]
            lines.append(f"{label:24s} {total:8d} {low:8d} {100.0 * low / total:12.1f}% {100.0 * low / max(slvt, 1):13.1f}%")
        lines.append(f"{'all standard cells':24s} {cells:8d} {slvt:8d} {100.0 * slvt / cells:12.1f}% {100.0:13.1f}%")
        lines.append("")
        share = 100.0 * slvt / cells
        if arguments.max is not None and share > arguments.max:
            over.append(f"{level} {share:.2f}% SLVT, over {arguments.max:g}%")
        elif arguments.max is not None:
            lines.append(f"slvt report: {level} {share:.2f}% SLVT, within {arguments.max:g}%")
            lines.append("")
    text = "\n".join(lines)
    print(text)
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(text + "\n")
    if over:
        fail("; ".join(over))


if __name__ == "__main__":
    main()
