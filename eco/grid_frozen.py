#!/usr/bin/env python3
import argparse
import collections
import re
import sys


class CheckError(Exception):
    pass


# DEF
# The special nets' wires and vias, and the supply pins with their shapes,
# each statement as one string, so that two DEFs compare as multisets.
def read_grid(path):
    wires = collections.Counter()
    pins = collections.Counter()
    section = None
    statement = ""
    found = set()
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                if re.match(r"^SPECIALNETS\s+\d+\s*;", stripped):
                    section = "SPECIALNETS"
                    found.add(section)
                elif re.match(r"^PINS\s+\d+\s*;", stripped):
                    section = "PINS"
                    found.add(section)
                continue
            if stripped.startswith("END " + section):
                section = None
                continue
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            if section == "SPECIALNETS":
                add_special_net(statement, wires)
            elif re.search(r"\+\s+USE\s+(POWER|GROUND)\b", statement):
                pins[" ".join(statement.split())] += 1
            statement = ""
    if found != {"SPECIALNETS", "PINS"}:
        raise CheckError(f"{path} lacks a complete {' or '.join(sorted({'SPECIALNETS', 'PINS'} - found))} section")
    if not wires:
        raise CheckError(f"{path} has no special wires")
    return wires, pins


def add_special_net(statement, wires):
    match = re.match(r"\s*-\s+(\S+)", statement)
    if not match:
        raise CheckError(f"unread special net: {statement[:120]}")
    net = match.group(1)
    # Each wire or via starts with ROUTED, FIXED, COVER or NEW.
    for piece in re.split(r"\+\s+(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)\b|\bNEW\b", statement)[1:]:
        piece = re.split(r"\s\+\s+(?:USE|SOURCE|WEIGHT|PROPERTY)\b|;", piece)[0]
        wires[net + " " + " ".join(piece.split())] += 1


# COMPARISON
def differences(start, final):
    missing = start - final
    extra = final - start
    return sum(missing.values()), sum(extra.values()), sorted(missing)[:3], sorted(extra)[:3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="DEF of the start")
    parser.add_argument("final", help="DEF after the ECO")
    arguments = parser.parse_args()

    try:
        start_wires, start_pins = read_grid(arguments.start)
        final_wires, final_pins = read_grid(arguments.final)
    except (CheckError, OSError) as error:
        print(f"MISS grid not checked: {error}")
        return 1

    failed = False
    for kind, start, final in (("special wires and vias", start_wires, final_wires),
                               ("supply pins", start_pins, final_pins)):
        missing, extra, first_missing, first_extra = differences(start, final)
        print(f"{kind}: {sum(start.values())} at the start, {sum(final.values())} after")
        if missing or extra:
            failed = True
            print(f"MISS {kind}: {missing} gone, {extra} new")
            for shape in first_missing:
                print(f"  gone: {shape[:160]}")
            for shape in first_extra:
                print(f"  new:  {shape[:160]}")

    print("GRID MISS" if failed else "GRID PASS: supply wires, vias and pins unchanged")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
