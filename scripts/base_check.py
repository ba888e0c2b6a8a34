#!/usr/bin/env python3
# =============================================================================
# base_check.py
# Rebuilt ECO base against a release's digests
# =============================================================================
#
# Usage:
#   base_check.py record BUILD DIGESTS --source "release 1.4, run 27, commit 455af7d"
#   base_check.py check BUILD DIGESTS [--release RELEASE_BUILD]
#
# BUILD holds LEVEL/final.def and the final netlist of the bank and the top.
# check exits 1 on any difference, or on a file, section or line that cannot
# be read. With --release, a failing item also names its first differing
# line, taken from the release build when that build still matches the record.

import argparse
import hashlib
import os
import re
import sys

LEVELS = ["bank", "top"]
NETLISTS = {"bank": "tobago_bank_final.v", "top": "tobago_bpu_final.v"}
DEF_ITEMS = ["components", "die_rows", "pins", "specialnets", "nets", "other"]
ITEMS = DEF_ITEMS + ["netlist"]
UNITS = {"components": "components", "die_rows": "statements", "pins": "pins",
         "specialnets": "special nets", "nets": "nets", "other": "statements",
         "netlist": "lines"}

RECORD_SECTIONS = {"COMPONENTS": "components", "PINS": "pins",
                   "SPECIALNETS": "specialnets", "NETS": "nets"}
OTHER_SECTIONS = {"VIAS", "NONDEFAULTRULES", "REGIONS", "BLOCKAGES", "GROUPS",
                  "PROPERTYDEFINITIONS", "FILLS", "SCANCHAINS", "SLOTS", "STYLES",
                  "PINPROPERTIES"}
OTHER_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS",
                    "TRACKS", "GCELLGRID", "TECHNOLOGY", "HISTORY"}
PLACEMENTS = {"PLACED", "FIXED", "COVER"}
ATTRIBUTES = {"SOURCE", "REGION", "HALO", "ROUTEHALO", "WEIGHT", "EEQMASTER",
              "PROPERTY", "MASKSHIFT"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
INTEGER = re.compile(r"-?\d+$")
DIGEST = re.compile(r"[0-9a-f]{64}$")


class BaseError(Exception):
    pass


def digest_lines(lines):
    hasher = hashlib.sha256()
    for line in lines:
        hasher.update(line.encode())
        hasher.update(b"\n")
    return hasher.hexdigest()


# -----------------------------------------------------------------------------
# Components
# -----------------------------------------------------------------------------
# One line a component (name, master, status, x, y, orientation, then any
# further attributes), and the lines sorted by name. Pins and nets are
# sorted by name too, so only DIEAREA, the rows and the other statements
# keep their written order.
def component_line(tokens, where):
    if len(tokens) < 4 or tokens[-1] != ";":
        raise BaseError(f"{where}: unparsed component")
    name, master = tokens[1], tokens[2]
    groups = []
    for token in tokens[3:-1]:
        if token == "+":
            groups.append([])
        elif groups:
            groups[-1].append(token)
        else:
            raise BaseError(f"{where}: unparsed component {name}")

    place = None
    extras = []
    for group in groups:
        keyword = group[0] if group else ""
        if keyword in PLACEMENTS:
            if place or len(group) != 6 or group[1] != "(" or group[4] != ")" \
                    or not INTEGER.match(group[2]) or not INTEGER.match(group[3]) \
                    or group[5] not in ORIENTATIONS:
                raise BaseError(f"{where}: unparsed placement of {name}")
            place = f"{keyword} {group[2]} {group[3]} {group[5]}"
        elif keyword == "UNPLACED" and len(group) == 1 and not place:
            place = "UNPLACED - - -"
        elif keyword in ATTRIBUTES and len(group) > 1:
            extras.append(" ".join(group))
        else:
            raise BaseError(f"{where}: unparsed attribute '{' '.join(group)}' of {name}")
    return name, " ".join([name, master, place or "UNPLACED - - -"] + extras)


# -----------------------------------------------------------------------------
# Routed DEF
# -----------------------------------------------------------------------------
# Records of one section, up to its END line. A record that misses its
# semicolon runs into the next one, and the count in the header catches it.
def read_records(lines, path, section, declared, table):
    record = None
    start = 0
    for number, line in lines:
        tokens = line.split()
        if not tokens:
            continue
        if record is not None:
            record.extend(tokens)
        elif tokens[0] == "-" and len(tokens) > 1:
            record = tokens
            start = number
        elif tokens == ["END", section]:
            if len(table) != declared:
                raise BaseError(f"{path}:{number}: {section} declares {declared} records, holds {len(table)}")
            return
        else:
            raise BaseError(f"{path}:{number}: unparsed line in {section}")
        if tokens[-1] != ";":
            continue
        if section == "COMPONENTS":
            name, text = component_line(record, f"{path}:{start}")
        else:
            name = record[1]
            text = hashlib.sha256(" ".join(record).encode()).hexdigest()
        if name in table:
            raise BaseError(f"{path}:{start}: {name} is listed twice in {section}")
        table[name] = text
        record = None
    raise BaseError(f"{path}: ends inside {section}")


# Every line lands in one item or stops the read, so that a statement this
# script does not know is never left out of the digests.
def read_def(path):
    records = {}
    ordered = {"die_rows": [], "other": []}
    statement = []
    ended = False

    try:
        file = open(path, encoding="latin-1")
    except OSError as error:
        raise BaseError(f"cannot read {path}: {error.strerror}")

    with file:
        lines = enumerate(file, 1)
        for number, line in lines:
            tokens = line.split()
            if not tokens or tokens[0].startswith("#"):
                continue
            where = f"{path}:{number}"
            if ended:
                raise BaseError(f"{where}: unparsed line after END DESIGN")

            statement.extend(tokens)
            keyword = statement[0]
            if statement[-1] != ";" and keyword not in OTHER_SECTIONS and statement != ["END", "DESIGN"]:
                continue
            words = statement
            text = " ".join(words)
            statement = []

            # Records of components, pins and nets
            if keyword in RECORD_SECTIONS:
                item = RECORD_SECTIONS[keyword]
                if len(words) != 3 or not words[1].isdigit():
                    raise BaseError(f"{where}: unparsed header '{text[:60]}'")
                if item in records:
                    raise BaseError(f"{where}: second {keyword} section")
                records[item] = {}
                read_records(lines, path, keyword, int(words[1]), records[item])

            # Sections kept as written
            elif keyword in OTHER_SECTIONS:
                ordered["other"].append(text)
                for number, line in lines:
                    tokens = line.split()
                    if tokens:
                        ordered["other"].append(" ".join(tokens))
                    if tokens == ["END", keyword]:
                        break
                else:
                    raise BaseError(f"{path}: ends inside {keyword}")

            # Statements
            elif keyword in ("DIEAREA", "ROW"):
                ordered["die_rows"].append(text)
            elif keyword in OTHER_STATEMENTS:
                ordered["other"].append(text)
            elif text == "END DESIGN":
                ended = True
            else:
                raise BaseError(f"{where}: unparsed line '{text[:60]}'")

    if statement:
        raise BaseError(f"{path}: ends inside a statement")
    if not ended:
        raise BaseError(f"{path}: no END DESIGN, the file is cut short")
    for keyword in ("DIEAREA", "ROW"):
        if not any(line.startswith(keyword + " ") for line in ordered["die_rows"]):
            raise BaseError(f"{path}: no {keyword}")
    for keyword, item in RECORD_SECTIONS.items():
        if not records.get(item):
            raise BaseError(f"{path}: no {keyword} section or an empty one")

    level = {}
    for item, table in records.items():
        names = sorted(table)
        if item == "components":
            lines = [table[name] for name in names]
        else:
            lines = [f"{name} {table[name]}" for name in names]
        level[item] = (digest_lines(lines), len(names), table)
    for item, lines in ordered.items():
        level[item] = (digest_lines(lines), len(lines), lines)
    return level


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------
def read_netlist(path):
    hasher = hashlib.sha256()
    lines = 0
    try:
        with open(path, "rb") as file:
            while True:
                chunk = file.read(1 << 20)
                if not chunk:
                    break
                hasher.update(chunk)
                lines += chunk.count(b"\n")
    except OSError as error:
        raise BaseError(f"cannot read {path}: {error.strerror}")
    if lines == 0:
        raise BaseError(f"{path} is empty")
    return hasher.hexdigest(), lines, path


def read_build(build):
    results = {}
    for level in LEVELS:
        try:
            for item, value in read_def(os.path.join(build, level, "final.def")).items():
                results[(level, item)] = value
        except BaseError as error:
            for item in DEF_ITEMS:
                results[(level, item)] = error
        try:
            results[(level, "netlist")] = read_netlist(os.path.join(build, level, NETLISTS[level]))
        except BaseError as error:
            results[(level, "netlist")] = error
    return results


# -----------------------------------------------------------------------------
# Digest file
# -----------------------------------------------------------------------------
def write_digests(path, source, results):
    header = f"# Generated by scripts/base_check.py record from {source}"
    rows = []
    for level in LEVELS:
        for item in ITEMS:
            value = results[(level, item)]
            if isinstance(value, BaseError):
                raise value
            rows.append((level, item, value[0], str(value[1])))
    with open(path + ".new", "w") as file:
        file.write(header + "\n")
        file.write(f"# {'level':<5}  {'item':<11}  {'sha256':<64}  {'count':>7}\n")
        for level, item, digest, count in rows:
            file.write(f"{level:<7}  {item:<11}  {digest}  {count:>7}\n")
    os.replace(path + ".new", path)
    return rows


def read_digests(path):
    try:
        with open(path) as file:
            lines = file.read().splitlines()
    except OSError as error:
        raise BaseError(f"cannot read {path}: {error.strerror}")
    source = None
    if lines and lines[0].startswith("# Generated by scripts/base_check.py record from "):
        source = lines[0].split(" from ", 1)[1].strip()
    if not source:
        raise BaseError(f"{path}:1: no line naming the build it was recorded from")

    recorded = {}
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) != 4 or fields[0] not in LEVELS or fields[1] not in ITEMS \
                or not DIGEST.match(fields[2]) or not fields[3].isdigit():
            raise BaseError(f"{path}:{number}: unparsed line '{line.strip()[:60]}'")
        key = (fields[0], fields[1])
        if key in recorded:
            raise BaseError(f"{path}:{number}: {fields[0]} {fields[1]} is recorded twice")
        recorded[key] = (fields[2], int(fields[3]))
    for level in LEVELS:
        for item in ITEMS:
            if (level, item) not in recorded:
                raise BaseError(f"{path}: no digest for {level} {item}")
    return source, recorded


# -----------------------------------------------------------------------------
# First difference
# -----------------------------------------------------------------------------
def first_keyed(item, old, new):
    names = sorted(set(old) | set(new))
    differ = [name for name in names if old.get(name) != new.get(name)]
    if not differ:
        return "no record differs, only their digest"
    name = differ[0]
    unit = UNITS[item]
    if name not in new:
        what = f"{name} is missing"
    elif name not in old:
        what = f"{name} is new"
    elif item == "components":
        what = f"{name} was '{old[name].split(' ', 1)[1]}', is '{new[name].split(' ', 1)[1]}'"
    else:
        what = f"{name} differs"
    return f"{len(differ)} of {len(names)} {unit} differ, first {what}"


def first_ordered(old, new):
    for index in range(max(len(old), len(new))):
        before = old[index] if index < len(old) else "(none)"
        after = new[index] if index < len(new) else "(none)"
        if before != after:
            return f"statement {index + 1} was '{before[:70]}', is '{after[:70]}'"
    return "no statement differs, only their digest"


def first_netlist_line(old_path, new_path):
    with open(old_path, "rb") as old, open(new_path, "rb") as new:
        number = 0
        while True:
            number += 1
            before, after = old.readline(), new.readline()
            if before != after:
                before = before.decode("latin-1").strip()[:70] or "(end)"
                after = after.decode("latin-1").strip()[:70] or "(end)"
                return f"line {number} was '{before}', is '{after}'"
            if not before:
                return "no line differs, only their digest"


def first_difference(item, old, new):
    if item == "netlist":
        return first_netlist_line(old[2], new[2])
    if item in ("die_rows", "other"):
        return first_ordered(old[2], new[2])
    return first_keyed(item, old[2], new[2])


# -----------------------------------------------------------------------------
# Commands
# -----------------------------------------------------------------------------
def record(arguments):
    results = read_build(arguments.build)
    try:
        rows = write_digests(arguments.digests, arguments.source, results)
    except BaseError as error:
        print(f"base record: FAIL {error}")
        return 1
    for level, item, digest, count in rows:
        print(f"{level:<4}  {item:<11}  {digest[:16]}  {int(count):>7} {UNITS[item]}")
    print(f"base record: {len(rows)} digests of {arguments.build} written to {arguments.digests}")
    return 0


def check(arguments):
    try:
        source, recorded = read_digests(arguments.digests)
    except BaseError as error:
        print(f"base check: FAIL {error}")
        return 1
    results = read_build(arguments.build)
    release = read_build(arguments.release) if arguments.release else None

    failed = 0
    for level in LEVELS:
        for item in ITEMS:
            digest, count = recorded[(level, item)]
            value = results[(level, item)]
            unit = UNITS[item]
            if isinstance(value, BaseError):
                status, message = "FAIL", str(value)
            elif value[0] == digest:
                status, message = "PASS", f"{value[1]} {unit}"
            else:
                status = "FAIL"
                message = f"{value[1]} {unit} against {count} recorded, sha256 {value[0][:12]} against {digest[:12]}"
                old = release[(level, item)] if release else None
                if old is None:
                    message += " (--release names the first difference)"
                elif isinstance(old, BaseError) or old[0] != digest:
                    message += f", and {arguments.release} does not match the record either"
                else:
                    message += f": {first_difference(item, old, value)}"
            failed += status == "FAIL"
            print(f"{status}  {level:<4}  {item:<11}  {message}")

    total = len(LEVELS) * len(ITEMS)
    if failed:
        print(f"base check: FAIL {failed} of {total} items of {arguments.build} do not match {source}")
        return 1
    print(f"base check: PASS all {total} items of {arguments.build} match {source}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    record_parser = commands.add_parser("record")
    record_parser.add_argument("build")
    record_parser.add_argument("digests")
    record_parser.add_argument("--source", required=True)
    check_parser = commands.add_parser("check")
    check_parser.add_argument("build")
    check_parser.add_argument("digests")
    check_parser.add_argument("--release")
    arguments = parser.parse_args()
    return record(arguments) if arguments.command == "record" else check(arguments)


if __name__ == "__main__":
    sys.exit(main())
