#!/usr/bin/env python3
import argparse
import re
import sys

# A message of the timer between the markers, such as an object that
# matches nothing ("port 'x' not found") or a command that failed.
MESSAGE = re.compile(r"\b(warning|error)\b", re.IGNORECASE)

# Commands that would make the file depend on another one.
OUTSIDE = re.compile(r"^\s*(source|read_sdc|load|package\s+require)\b|\[\s*file\s")


def section(lines, begin, end):
    if begin not in lines or end not in lines:
        return None
    return lines[lines.index(begin) + 1:lines.index(end)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdc", help="hand-off SDC")
    parser.add_argument("log", help="log of handoff_sdc_check.tcl on that SDC")
    parser.add_argument("--reference", required=True,
                        help="log of handoff_sdc_check.tcl on the project's constraints of the same mode")
    arguments = parser.parse_args()

    misses = []
    with open(arguments.sdc) as handle:
        commands = [line.rstrip("\n") for line in handle if line.strip() and not line.lstrip().startswith("#")]
    for line in commands:
        if OUTSIDE.search(line):
            misses.append(f"reads another file: {line.strip()[:100]}")
    with open(arguments.log, errors="replace") as handle:
        log = [line.rstrip("\n") for line in handle]

    reading = section(log, "HANDOFF_SDC_BEGIN", "HANDOFF_SDC_END")
    if reading is None:
        misses.append("the session stopped before the SDC was read to its end")
    else:
        misses += [f"while reading: {line.strip()[:160]}" for line in reading if MESSAGE.search(line)]
    # The findings of check_setup belong to the constraints, so the hand-off
    # SDC must leave exactly those of the project's own.
    with open(arguments.reference, errors="replace") as handle:
        reference_log = [line.rstrip("\n") for line in handle]
    setup = section(log, "HANDOFF_SETUP_BEGIN", "HANDOFF_SETUP_END")
    reference = section(reference_log, "HANDOFF_SETUP_BEGIN", "HANDOFF_SETUP_END")
    if setup is None:
        misses.append("the session stopped before check_setup ended")
    elif reference is None:
        misses.append(f"the session on the project's constraints stopped before check_setup ended ({arguments.reference})")
    else:
        setup = [line.strip() for line in setup if line.strip()]
        reference = [line.strip() for line in reference if line.strip()]
        misses += [f"check_setup finds only here: {line[:160]}" for line in setup if line not in reference]
        misses += [f"check_setup finds only with the project's constraints: {line[:160]}"
                   for line in reference if line not in setup]
    clocks = [line.split()[1] for line in log if line.startswith("HANDOFF_CLOCKS ")]
    if not clocks or clocks[0] == "0":
        misses.append("no clock was defined")

    if misses:
        for miss in misses:
            print(f"MISS {arguments.sdc}: {miss}")
        print(f"FAIL {arguments.sdc}: {len(misses)} misses")
        return 1
    print(f"PASS {arguments.sdc}: {len(commands)} commands read with no message, {clocks[0]} clocks, "
          f"no other file read, check_setup as with the project's constraints ({len(setup)} lines)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
