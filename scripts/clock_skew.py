#!/usr/bin/env python3
import argparse
import fnmatch
import sys

# TARGETS
# The partition's port budgets allow 40 ps of clock skew between a top
# register and a partition register (constraints of pf_part, functional mode).
LEVEL_SKEW_PS = 40.0
LEVEL_CLOCK = "clk"


class CheckError(Exception):
    pass


def read_sinks(path):
    corner = None
    sinks = []
    macros = {}
    edges = []
    unannotated = None
    complete = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("# corner "):
                corner = line.split()[2]
            elif line.startswith("# instances "):
                _, _, pattern, count = line.split()
                macros[pattern] = int(count)
            elif line.startswith("# edge "):
                _, _, partition, clock, pin, early, late = line.split()
                edges.append({"partition": partition, "clock": clock, "pin": pin,
                              "arrival": (float(early), float(late))})
            elif line.startswith("# unannotated_loaded "):
                unannotated = int(line.split()[2])
            elif line == "# end":
                complete = True
            else:
                fields = line.split("\t")
                if len(fields) != 5:
                    raise CheckError(f"{path}:{number}: unread line {line[:80]!r}")
                clock, master, pin, early, late = fields
                arrival = None if clock == "-" else (float(early), float(late))
                sinks.append({"clock": clock, "master": master, "pin": pin, "arrival": arrival})
    if corner is None or not complete or unannotated is None:
        raise CheckError(f"{path} is incomplete: the session ended early")
    if not sinks:
        raise CheckError(f"{path} lists no clock pins")
    return corner, sinks, macros, edges, unannotated


def level_of(pin, partitions, own):
    head = pin.split("/", 1)[0]
    return head if head in partitions else own


def summary(sinks):
    early = [sink["arrival"][0] for sink in sinks]
    late = [sink["arrival"][1] for sink in sinks]
    middle = [(a + b) / 2 for a, b in zip(early, late)]
    return {
        "sinks": len(sinks),
        "min": min(early),
        "max": max(late),
        "mean": sum(middle) / len(middle),
        "spread": max(middle) - min(middle),
    }


def check_corner(path, partitions, own, lines, misses):
    corner, sinks, macros, edges, unannotated = read_sinks(path)
    patterns = list(macros)
    if unannotated:
        misses.append(f"{corner}: {unannotated} loaded nets have no parasitics")

    # Unclocked sinks
    unclocked = [sink["pin"] for sink in sinks if sink["arrival"] is None]
    if unclocked:
        misses.append(f"{corner}: {len(unclocked)} clock pins see no rising clock edge, first {unclocked[0]}")
    clocked = [sink for sink in sinks if sink["arrival"] is not None]

    # Macros on the tree
    for pattern, count in macros.items():
        reached = {sink["pin"] for sink in clocked if fnmatch.fnmatchcase(sink["master"], pattern)}
        if len(reached) < count:
            misses.append(f"{corner}: {count - len(reached)} of {count} {pattern} instances have no clocked pin")

    # Figures by clock, level and kind
    lines.append(f"corner {corner}")
    lines.append(f"{'clock':<10} {'level':<10} {'kind':<10} {'sinks':>6} {'min ps':>8} {'max ps':>8} "
                 f"{'mean ps':>8} {'spread ps':>9}")
    groups = {}
    for sink in clocked:
        level = level_of(sink["pin"], partitions, own)
        kind = "macro" if any(fnmatch.fnmatchcase(sink["master"], pattern) for pattern in patterns) else "register"
        for key in ((sink["clock"], level, kind), (sink["clock"], level, "all"), (sink["clock"], "flat", "all")):
            groups.setdefault(key, []).append(sink)
    order = [own] + sorted(partitions) + ["flat"]
    figures = {}
    for key in sorted(groups, key=lambda key: (key[0], order.index(key[1]), key[2])):
        if key[1] == "flat" and not partitions:
            continue
        figures[key] = summary(groups[key])
        figure = figures[key]
        lines.append(f"{key[0]:<10} {key[1]:<10} {key[2]:<10} {figure['sinks']:>6} {figure['min']:>8.1f} "
                     f"{figure['max']:>8.1f} {figure['mean']:>8.1f} {figure['spread']:>9.1f}")

    # Insertion at the partitions' clock pins
    if partitions:
        lines.append("")
        lines.append(f"{'partition':<10} {'clock':<10} {'pins':>5} {'edge min':>9} {'edge max':>9}")
    for partition in sorted(partitions):
        found = [edge for edge in edges if edge["partition"] == partition]
        if not found:
            misses.append(f"{corner}: no clock reaches the clock pin of {partition}")
            continue
        for clock in sorted({edge["clock"] for edge in found}):
            arrivals = [edge["arrival"] for edge in found if edge["clock"] == clock]
            lines.append(f"{partition:<10} {clock:<10} {len(arrivals):>5} {min(a for a, _ in arrivals):>9.1f} "
                         f"{max(b for _, b in arrivals):>9.1f}")

    # Skew between the levels
    if partitions:
        top = figures.get((LEVEL_CLOCK, own, "all"))
        if top is None:
            misses.append(f"{corner}: the top has no {LEVEL_CLOCK} sinks of its own")
        for partition in sorted(partitions):
            inside = figures.get((LEVEL_CLOCK, partition, "all"))
            if inside is None:
                misses.append(f"{corner}: {partition} has no {LEVEL_CLOCK} sinks")
                continue
            if top is None:
                continue
            gap = inside["mean"] - top["mean"]
            lines.append(f"level skew {corner} {partition} {gap:+.1f} ps against the top's own registers")
            if abs(gap) > LEVEL_SKEW_PS:
                misses.append(f"{corner}: {partition} is clocked {gap:+.1f} ps from the top's registers, "
                              f"beyond {LEVEL_SKEW_PS:.0f} ps")
    lines.append("")
    return corner


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sinks", nargs="+", help="clock pins written by clock_skew.tcl, one file a corner")
    parser.add_argument("--name", required=True, help="the level whose own clock pins these are")
    parser.add_argument("--partitions", nargs="*", default=[], help="partition instances of a flat design")
    parser.add_argument("--corners", nargs="+", required=True, help="corners that must be present")
    parser.add_argument("--output", help="report file")
    args = parser.parse_args()

    lines = [f"clock skew of {args.name}{' and its partitions, flat' if args.partitions else ''}", ""]
    misses = []
    seen = []
    for path in args.sinks:
        try:
            seen.append(check_corner(path, set(args.partitions), args.name, lines, misses))
        except (CheckError, OSError, ValueError) as error:
            misses.append(f"cannot read {path}: {error}")
    for corner in args.corners:
        if corner not in seen:
            misses.append(f"corner {corner} was not measured")

    lines.append("Arrivals in ps from the clock port. min is the earliest early arrival and max the latest late one,")
    lines.append("both derated; mean and spread are of each pin's midpoint between its early and late arrival.")
    lines.append("")
    lines += [f"MISS {miss}" for miss in misses]
    lines.append(f"CLOCK SKEW {'FAIL' if misses else 'PASS'} {args.name}")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
