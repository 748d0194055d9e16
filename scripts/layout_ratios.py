#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

# TARGETS
SLVT_MAX_PCT = 35.0                # of standard cells, taps and fill apart
HOLD_BUFFER_MAX_PCT = 10.0         # of standard-cell area, taps and fill apart
HOLD_PATTERNS = ("hold*",)         # names that hold repair gives its buffers
SLVT_SUFFIX = "_SL"


class CheckError(Exception):
    pass


# LEF
def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        in_properties = False
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "PROPERTYDEFINITIONS":
                    in_properties = True
                elif in_properties:
                    in_properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                elif words[0] == "MACRO" and len(words) > 1:
                    name = words[1]
                    masters[name] = {"class": None, "area": None}
                elif name and words[0] == "CLASS":
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE" and len(words) >= 4:
                    masters[name]["area"] = float(words[1]) * float(words[3])
                elif name and words[0] == "END" and len(words) == 2 and words[1] == name:
                    name = None
    for name, master in masters.items():
        if master["class"] is None or master["area"] is None:
            raise CheckError(f"LEF macro {name} has no CLASS or SIZE")
    return masters


# DEF
# Only the header and the components are read, so a routed DEF streams past
# its nets without being held in memory.
def read_def(path):
    dbu = None
    die = None
    rows = []
    components = []
    in_components = False
    complete = False
    statement = ""
    with open(path) as handle:
        for line in handle:
            if in_components:
                if line.startswith("END COMPONENTS"):
                    complete = True
                    break
                statement += " " + line.strip()
                if statement.endswith(";"):
                    components.append(parse_component(statement))
                    statement = ""
                continue
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                dbu = int(words[3])
            elif words[0] == "DIEAREA":
                die = [int(value) for value in re.findall(r"-?\d+", line)]
            elif words[0] == "ROW":
                rows.append(parse_row(line))
            elif words[0] == "COMPONENTS":
                in_components = True
    if not complete:
        raise CheckError(f"{path} has no complete COMPONENTS section")
    if dbu is None or die is None or len(die) != 4 or not rows:
        raise CheckError(f"{path} has no units, no rectangular die area or no rows")
    return dbu, die, rows, components


def parse_row(line):
    match = re.match(r"ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", line)
    if not match:
        raise CheckError(f"unread ROW statement: {line.strip()}")
    x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
    return x, y, x + count_x * step_x, y + count_y * step_y


def parse_component(statement):
    match = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
    if not match:
        raise CheckError(f"unread component: {statement[:120]}")
    placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\b", statement) is not None
    return {"name": match.group(1), "master": match.group(2), "placed": placed}


# RATIOS
def measure(def_path, lef_paths, hold_patterns):
    masters = read_lef(lef_paths)
    dbu, die, rows, components = read_def(def_path)
    unknown = sorted({component["master"] for component in components if component["master"] not in masters})
    if unknown:
        raise CheckError(f"{len(unknown)} masters have no LEF, first {unknown[0]}")
    unplaced = [component["name"] for component in components if not component["placed"]]
    if unplaced:
        raise CheckError(f"{len(unplaced)} components are not placed, first {unplaced[0]}")

    # The rows can stop short of the core's upper edge, so the core is taken
    # as the die less the rows' lower-left margin on every side, as the
    # floorplan draws it.
    margin_x = min(row[0] for row in rows) - die[0]
    margin_y = min(row[1] for row in rows) - die[1]
    core = (die[0] + margin_x, die[1] + margin_y, die[2] - margin_x, die[3] - margin_y)
    if max(row[2] for row in rows) > core[2] or max(row[3] for row in rows) > core[3]:
        raise CheckError("the rows reach past a core with the same margin on every side")
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu / dbu

    groups = {"cells": [0, 0.0], "taps": [0, 0.0], "fill": [0, 0.0], "macros": [0, 0.0],
              "slvt": [0, 0.0], "hold": [0, 0.0]}
    hold_masters = {}
    for component in components:
        master = masters[component["master"]]
        kind = master["class"]
        if kind.startswith("BLOCK"):
            group = "macros"
        elif kind == "CORE WELLTAP":
            group = "taps"
        elif kind == "CORE SPACER":
            group = "fill"
        elif kind.startswith("CORE"):
            group = "cells"
        else:
            raise CheckError(f"{component['name']} is of class {kind}, which is not counted")
        groups[group][0] += 1
        groups[group][1] += master["area"]
        if group != "cells":
            continue
        if component["master"].endswith(SLVT_SUFFIX):
            groups["slvt"][0] += 1
            groups["slvt"][1] += master["area"]
        if any(fnmatch.fnmatchcase(component["name"], pattern) for pattern in hold_patterns):
            groups["hold"][0] += 1
            groups["hold"][1] += master["area"]
            hold_masters[component["master"]] = hold_masters.get(component["master"], 0) + 1

    cells, cell_area = groups["cells"]
    if not cells:
        raise CheckError("the layout has no standard cells")
    used = cell_area + groups["taps"][1] + groups["macros"][1]
    return {
        "core_um": ((core[2] - core[0]) / dbu, (core[3] - core[1]) / dbu),
        "core_area": core_area,
        "groups": groups,
        "utilization_pct": 100.0 * used / core_area,
        "slvt_pct": 100.0 * groups["slvt"][0] / cells,
        "slvt_area_pct": 100.0 * groups["slvt"][1] / cell_area,
        "hold_area_pct": 100.0 * groups["hold"][1] / cell_area,
        "hold_masters": hold_masters,
    }


def report(name, figures, hold_patterns):
    groups = figures["groups"]
    lines = [
        f"layout {name}",
        f"core {figures['core_um'][0]:.3f} x {figures['core_um'][1]:.3f} um, {figures['core_area']:.1f} um2",
        "",
        f"{'group':<10} {'instances':>10} {'area um2':>12}",
    ]
    for group in ("cells", "taps", "fill", "macros", "slvt", "hold"):
        lines.append(f"{group:<10} {groups[group][0]:>10} {groups[group][1]:>12.1f}")
    lines += [
        "",
        f"utilization_pct {figures['utilization_pct']:.2f}",
        f"slvt_pct {figures['slvt_pct']:.2f}",
        f"slvt_area_pct {figures['slvt_area_pct']:.2f}",
        f"hold_buffer_area_pct {figures['hold_area_pct']:.2f}",
        "hold buffers by master: " + ", ".join(
            f"{master} {count}" for master, count in sorted(figures["hold_masters"].items())),
    ]

    misses = []
    if figures["slvt_pct"] > SLVT_MAX_PCT:
        misses.append(f"SLVT share {figures['slvt_pct']:.2f}% over {SLVT_MAX_PCT:.0f}%")
    if groups["hold"][0] == 0:
        misses.append(f"no cell is named as a hold buffer ({', '.join(hold_patterns)}), so their area is unknown")
    if figures["hold_area_pct"] > HOLD_BUFFER_MAX_PCT:
        misses.append(f"hold-buffer area {figures['hold_area_pct']:.2f}% over {HOLD_BUFFER_MAX_PCT:.0f}%")
    return lines, misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True, help="cell, macro or block LEF; repeat")
    parser.add_argument("--name", default="layout")
    parser.add_argument("--hold", action="append", help="name pattern of hold buffers; repeat")
    parser.add_argument("--output", help="report file")
    args = parser.parse_args()
    hold_patterns = tuple(args.hold) if args.hold else HOLD_PATTERNS

    try:
        figures = measure(args.def_file, args.lef, hold_patterns)
        lines, misses = report(args.name, figures, hold_patterns)
    except (CheckError, OSError, ValueError) as error:
        lines, misses = [f"layout {args.name}"], [f"cannot measure {args.def_file}: {error}"]

    lines.append("")
    lines += [f"MISS {miss}" for miss in misses]
    lines.append(f"RATIOS {'FAIL' if misses else 'PASS'} {args.name}")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
