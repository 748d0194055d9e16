#!/usr/bin/env python3
"""Maximum transition on the routed levels, by mode and corner.

Reads the logs of scripts/clock_transition.tcl, one session a level, mode
and corner, and fails on any pin over its limit, on a session that did not
end, on a line it cannot read and on unannotated nets with loads.
"""

import argparse
import re
import sys

OVER = re.compile(r"^over (\S+) ([-0-9.]+) ([-0-9.]+) (clock|data)$")
CLOCK = re.compile(r"^clock_slew (\S+) ([-0-9.]+)$")


def read_session(path, expected):
    misses = []
    facts = {"over": [], "clock": [], "count": None, "clock_pins": None, "unannotated": None}
    try:
        lines = open(path, errors="replace").read().splitlines()
    except OSError as error:
        return [f"{expected}: not run, {error}"], facts
    if f"session {expected}" not in lines:
        misses.append(f"{expected}: the log is of no such session")
    if "session end" not in lines:
        misses.append(f"{expected}: the session did not end (see {path})")
    for line in lines:
        if line.startswith("unparsed "):
            misses.append(f"{expected}: unparsed report line: {line[9:]}")
        elif line.startswith("violation_count "):
            facts["count"] = int(line.split()[1])
        elif line.startswith("clock_pins "):
            facts["clock_pins"] = int(line.split()[1])
        elif line.startswith("unannotated_loaded "):
            facts["unannotated"] = int(line.split()[1])
        elif OVER.match(line):
            name, limit, slew, kind = OVER.match(line).groups()
            facts["over"].append((name, float(limit), float(slew), kind))
        elif CLOCK.match(line):
            name, slew = CLOCK.match(line).groups()
            facts["clock"].append((name, float(slew)))
    if facts["count"] is None or facts["clock_pins"] is None or facts["unannotated"] is None:
        misses.append(f"{expected}: a figure is missing from the log")
        return misses, facts
    if facts["count"] != len(facts["over"]):
        misses.append(f"{expected}: the timer counts {facts['count']} pins over, the report lists {len(facts['over'])}")
    if facts["clock_pins"] == 0 or not facts["clock"]:
        misses.append(f"{expected}: no clock network pin found")
    if facts["unannotated"]:
        misses.append(f"{expected}: {facts['unannotated']} loaded nets have no parasitics")
    if facts["over"]:
        clock = [row for row in facts["over"] if row[3] == "clock"]
        worst = sorted(facts["over"], key=lambda row: row[2] - row[1], reverse=True)[:3]
        listed = ", ".join(f"{name} {slew:.1f} ps (at most {limit:.0f})" for name, limit, slew, _ in worst)
        misses.append(f"{expected}: {len(facts['over'])} pins over, {len(clock)} on clock paths; worst {listed}")
    return misses, facts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sessions", nargs="+", required=True, help="level:mode:corner, one a log, after the logs")
    parser.add_argument("--output", required=True)
    parser.add_argument("logs", nargs="+")
    arguments = parser.parse_args()
    if len(arguments.sessions) != len(arguments.logs):
        print("one log a session is needed")
        return 1

    report = []
    failed = 0
    for session, path in zip(arguments.sessions, arguments.logs):
        expected = " ".join(session.split(":"))
        misses, facts = read_session(path, expected)
        if misses:
            failed += 1
            report += [f"MISS {miss}" for miss in misses]
        else:
            name, slew = facts["clock"][0]
            report.append(f"PASS {expected}: no pin over its limit; slowest clock edge {slew:.1f} ps at {name}"
                          f" ({facts['clock_pins']} clock pins)")
        for name, slew in facts["clock"][:5]:
            report.append(f"  clock {name} {slew:.1f}")
    report.append(f"FAIL: {failed} of {len(arguments.sessions)} sessions" if failed
                  else f"PASS: {len(arguments.sessions)} sessions")
    with open(arguments.output, "w") as stream:
        stream.write("\n".join(report) + "\n")
    print("\n".join(report))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
