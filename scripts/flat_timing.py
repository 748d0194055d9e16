#!/usr/bin/env python3
import argparse
import json
import re
import sys

CROSSING_LINES = 10                # worst crossing paths listed for each check
PORT_CLOCKS = ("clk", "clk_reg")   # clocks of the port budgets


class CheckError(Exception):
    pass


def read_session(path):
    session = {"crossing_setup": [], "crossing_hold": [], "port_setup": [], "port_hold": [], "levels": {},
               "references": {}, "complete": False}
    with open(path, errors="replace") as handle:
        log = handle.read().splitlines()
    for line in log:
        words = line.split()
        if not words:
            continue
        if words[:2] == ["session", "mode"] and len(words) == 5:
            session["mode"], session["corner"] = words[2], words[4]
        elif words == ["session", "end"]:
            session["complete"] = True
        elif words[0] in ("setup_wns", "setup_tns", "hold_wns", "hold_tns") and len(words) == 2:
            session[words[0]] = float(words[1])
        elif words[0] in ("unannotated_drivers", "edge_pins") and len(words) == 2:
            session[words[0]] = int(words[1])
        elif words[0] == "unannotated_loaded" and len(words) >= 2:
            session["unannotated_loaded"] = int(words[1])
            session["unannotated_names"] = words[2:]
        elif words[0] in ("crossing_setup_paths", "crossing_hold_paths") and len(words) == 2:
            session[words[0]] = int(words[1])
        elif words[0] in ("crossing_setup", "crossing_hold", "port_setup", "port_hold") and len(words) == 4:
            session[words[0]].append((float(words[1]), words[2], words[3]))
        elif words[0] in ("port_setup_paths", "port_hold_paths") and len(words) == 2:
            session[words[0]] = int(words[1])
        elif words[0] == "port_reference" and len(words) == 6:
            session["references"][words[1]] = {"pin": words[2], "arrival": float(words[3]),
                                               "mean": float(words[4]), "registers": int(words[5])}
        elif words[0] in ("level_setup", "level_hold") and len(words) == 3:
            slack = None if words[2] == "none" else float(words[2])
            session["levels"].setdefault(words[1], {})[words[0][6:]] = slack
        elif re.match(r"(Error|\[ERROR)", line):
            session.setdefault("errors", []).append(line)
    if "mode" not in session:
        raise CheckError(f"{path} has no session line: the session did not start")
    if not session["complete"]:
        tail = " | ".join(log[-3:])
        raise CheckError(f"{path} ({session['mode']} {session['corner']}) ended early: {tail}")
    missing = [key for key in ("setup_wns", "setup_tns", "hold_wns", "hold_tns", "unannotated_loaded",
                               "edge_pins", "crossing_setup_paths", "crossing_hold_paths",
                               "port_setup_paths", "port_hold_paths") if key not in session]
    if missing:
        raise CheckError(f"{path} lacks {', '.join(missing)}")
    return session


def judge(session, misses):
    name = f"{session['mode']} {session['corner']}"
    for check in ("setup", "hold"):
        if session[f"{check}_wns"] < 0:
            misses.append(f"{name} {check} WNS {session[f'{check}_wns']:.2f} ps, "
                          f"TNS {session[f'{check}_tns']:.2f} ps")
        if session[f"crossing_{check}_paths"] == 0:
            misses.append(f"{name} no {check} path crosses a partition edge, so the partitions are not timed in place")
        if session[f"port_{check}_paths"] == 0:
            misses.append(f"{name} no {check} path starts or ends at a port")
    for clock in PORT_CLOCKS:
        reference = session["references"].get(clock)
        if reference is None:
            misses.append(f"{name} the port budgets of {clock} were not referred to a register of the top's own")
        elif "/" in reference["pin"].rsplit("/", 1)[0]:
            misses.append(f"{name} the port budgets of {clock} are referred to {reference['pin']}, inside a partition")
    if not session["levels"]:
        misses.append(f"{name} no slack by level was written")
    for level, slacks in session["levels"].items():
        for check in ("setup", "hold"):
            if slacks.get(check) is None:
                misses.append(f"{name} {level} has no {check} check on its data pins")
    if session["edge_pins"] == 0:
        misses.append(f"{name} the partitions show no pins")
    if session["unannotated_loaded"]:
        misses.append(f"{name} {session['unannotated_loaded']} loaded nets have no parasitics, "
                      f"first {' '.join(session['unannotated_names'][:1])}")
    for error in session.get("errors", []):
        misses.append(f"{name} the session reported: {error}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("logs", nargs="+", help="logs of flat_timing.tcl, one a mode and corner")
    parser.add_argument("--sessions", nargs="+", required=True, help="MODE:CORNER pairs that must be present")
    parser.add_argument("--output", help="report file")
    parser.add_argument("--partition-report", help="report.json of the partition's own sign-off run, for comparison")
    args = parser.parse_args()

    own = {}
    if args.partition_report:
        try:
            with open(args.partition_report) as handle:
                own = json.load(handle).get("figures", {})
        except (OSError, ValueError) as error:
            print(f"note: no figures of the partition's own run ({error})")

    sessions = []
    misses = []
    for path in args.logs:
        try:
            sessions.append(read_session(path))
        except (CheckError, OSError, ValueError) as error:
            misses.append(f"cannot read {path}: {error}")
    present = {f"{session['mode']}:{session['corner']}" for session in sessions}
    for wanted in args.sessions:
        if wanted not in present:
            misses.append(f"{wanted.replace(':', ' ')} was not timed")

    lines = ["flat timing of pf_top with its partitions", "",
             f"{'mode':<6} {'corner':<6} {'setup WNS':>10} {'setup TNS':>12} {'hold WNS':>10} {'hold TNS':>12} "
             f"{'cross setup':>12} {'cross hold':>11} {'port setup':>11} {'port hold':>10}"]
    for session in sessions:
        worst = {check: (min(slack for slack, _, _ in session[f"crossing_{check}"])
                         if session[f"crossing_{check}"] else float("nan")) for check in ("setup", "hold")}
        ports = {check: (min(slack for slack, _, _ in session[f"port_{check}"])
                         if session[f"port_{check}"] else float("nan")) for check in ("setup", "hold")}
        lines.append(f"{session['mode']:<6} {session['corner']:<6} {session['setup_wns']:>10.2f} "
                     f"{session['setup_tns']:>12.2f} {session['hold_wns']:>10.2f} {session['hold_tns']:>12.2f} "
                     f"{worst['setup']:>12.2f} {worst['hold']:>11.2f} {ports['setup']:>11.2f} {ports['hold']:>10.2f}")
        judge(session, misses)
    lines.append("")
    lines.append("Slacks in ps. The cross columns are the worst paths through a partition's pins, the port columns")
    lines.append("the worst paths from inputs and to outputs.")
    for session in sessions:
        lines.append("")
        lines.append(f"worst slack at the data pins of each level, {session['mode']} {session['corner']}:")
        for level, slacks in session["levels"].items():
            text = "  ".join(f"{check} {slacks[check]:>8.2f}" if slacks.get(check) is not None else f"{check} {'none':>8}"
                             for check in ("setup", "hold"))
            lines.append(f"  {level:<8} {text}")
        figures = [own.get(f"{check}_slack_{session['mode']}_{session['corner']}_ns") for check in ("setup", "hold")]
        if None not in figures:
            lines.append(f"  {'alone':<8} setup {1000 * figures[0]:>8.2f}  hold {1000 * figures[1]:>8.2f}"
                         "  (the partition's own sign-off run, ports against their budgets)")
    lines.append("")
    lines.append("Port budgets count from the clock arrival at these registers of the top's own, each the nearest")
    lines.append("to the mean of the top's registers (ps):")
    lines.append(f"  {'mode':<6} {'corner':<6} {'clock':<8} {'registers':>9} {'mean':>8} {'reference':>9}  pin")
    for session in sessions:
        for clock, reference in sorted(session["references"].items()):
            lines.append(f"  {session['mode']:<6} {session['corner']:<6} {clock:<8} {reference['registers']:>9} "
                         f"{reference['mean']:>8.2f} {reference['arrival']:>9.2f}  {reference['pin']}")
    for session in sessions:
        for check in ("setup", "hold"):
            lines.append("")
            lines.append(f"worst {check} paths from and to ports, {session['mode']} {session['corner']}:")
            for slack, start, end in sorted(session[f"port_{check}"])[:CROSSING_LINES]:
                lines.append(f"  {slack:>9.2f}  {start} -> {end}")
    for session in sessions:
        for check in ("setup", "hold"):
            lines.append("")
            lines.append(f"worst {check} paths across partition edges, {session['mode']} {session['corner']}:")
            for slack, start, end in sorted(session[f"crossing_{check}"])[:CROSSING_LINES]:
                lines.append(f"  {slack:>9.2f}  {start} -> {end}")
        lines.append(f"unannotated drivers {session.get('unannotated_drivers', 0)}, "
                     f"with loads {session['unannotated_loaded']}")

    lines.append("")
    lines += [f"MISS {miss}" for miss in misses]
    lines.append(f"FLAT TIMING {'FAIL' if misses else 'PASS'}")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
