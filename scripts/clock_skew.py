#!/usr/bin/env python3
import argparse
import fnmatch
import sys

# TARGETS
# The partition's port budgets allow 40 ps of clock skew between a top
# register and a partition register (constraints of pf_part, functional mode).
LEVEL_SKEW_PS = 40.0
LEVEL_CLOCK = "clk"

# Launching and capturing groups written by clock_skew.tcl. A port's side is
# the reference register of its budget.
PAIR_GROUPS = ("core_north_in", "core_north_out", "core_south_in", "core_south_out", "slice_east_in",
               "slice_east_out", "register_west_in", "register_west_out", "crossbar_slice", "arbiter_broadcast",
               "broadcast_partition")


class CheckError(Exception):
    pass


def read_sinks(path):
    corner = None
    sinks = []
    macros = {}
    edges = []
    branches = {}
    pairs = []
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
            elif line.startswith("# branch "):
                _, _, tap, pin = line.split()
                branches[pin] = tap
            elif line.startswith("# pair "):
                _, _, group, check, slack, start, end, launch, capture = line.split()
                pairs.append({"group": group, "check": check, "slack": float(slack), "start": start, "end": end,
                              "launch": launch, "capture": capture})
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
    return corner, sinks, macros, edges, branches, pairs, unannotated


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


def report_branches(corner, clocked, branches, partitions, lines, misses):
    taps = {}
    for sink in clocked:
        if sink["clock"] == LEVEL_CLOCK and sink["pin"].split("/", 1)[0] not in partitions:
            taps.setdefault(branches.get(sink["pin"], "none"), []).append(sink)
    if not branches:
        misses.append(f"{corner}: no sink of the top was traced to a tap of the clock trunk")
        return
    lines.append("")
    lines.append(f"{'top branch':<18} {'sinks':>6} {'min ps':>8} {'max ps':>8} {'mean ps':>8} {'spread ps':>9} "
                 f"{'5% ps':>7} {'95% ps':>7}")
    for tap in sorted(taps):
        figure = summary(taps[tap])
        middle = sorted((sink["arrival"][0] + sink["arrival"][1]) / 2 for sink in taps[tap])
        low = middle[int(0.05 * (len(middle) - 1))]
        high = middle[int(0.95 * (len(middle) - 1))]
        lines.append(f"{tap:<18} {figure['sinks']:>6} {figure['min']:>8.1f} {figure['max']:>8.1f} "
                     f"{figure['mean']:>8.1f} {figure['spread']:>9.1f} {low:>7.1f} {high:>7.1f}")


def report_pairs(corner, clocked, pairs, lines, misses):
    middle = {sink["pin"]: (sink["arrival"][0] + sink["arrival"][1]) / 2 for sink in clocked}
    found = {}
    for pair in pairs:
        if pair["launch"] not in middle or pair["capture"] not in middle:
            continue
        skew = middle[pair["capture"]] - middle[pair["launch"]]
        found.setdefault((pair["group"], pair["check"]), []).append((skew, pair))
    lines.append("")
    lines.append(f"{'register pairs':<20} {'check':<6} {'pairs':>6} {'skew min':>9} {'skew max':>9} "
                 f"{'skew mean':>9} {'slack':>8}  worst path")
    for group in PAIR_GROUPS:
        for check in ("setup", "hold"):
            rows = found.get((group, check))
            if not rows:
                misses.append(f"{corner}: no {check} path found for the register pairs {group}")
                continue
            skews = [skew for skew, _ in rows]
            skew, worst = min(rows, key=lambda row: row[1]["slack"])
            lines.append(f"{group:<20} {check:<6} {len(rows):>6} {min(skews):>+9.1f} {max(skews):>+9.1f} "
                         f"{sum(skews) / len(skews):>+9.1f} {worst['slack']:>8.1f}  {worst['start']} -> "
                         f"{worst['end']} (skew {skew:+.1f})")


def check_corner(path, partitions, own, lines, misses):
    corner, sinks, macros, edges, branches, pairs, unannotated = read_sinks(path)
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
    if partitions:
        report_branches(corner, clocked, branches, partitions, lines, misses)
        report_pairs(corner, clocked, pairs, lines, misses)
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
    lines.append("A pair's skew is its capturing clock pin's midpoint less its launching one's, so a positive skew")
    lines.append("gives setup time and takes hold time; its slack is the worst path into its capturing register.")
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
