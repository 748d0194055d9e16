#!/usr/bin/env python3
import argparse
import os
import shlex
import subprocess
import sys
import time

TAIL_LINES = 20


def parse_step(text):
    name, _, needs = text.partition(":")
    return name, [need for need in needs.split(",") if need]


def run_step(make, name, log_dir):
    log_path = os.path.join(log_dir, f"{name}.log")
    start = time.monotonic()
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(make + ["--no-print-directory", name], stdin=subprocess.DEVNULL,
                                    stdout=log, stderr=subprocess.STDOUT).returncode
    except OSError as error:
        with open(log_path, "a") as log:
            log.write(f"could not run {' '.join(make)} {name}: {error}\n")
        status = -1
    return status, time.monotonic() - start, log_path


def last_line(path):
    try:
        with open(path, errors="replace") as log:
            lines = [line.strip() for line in log if line.strip() and not line.startswith("make")]
    except OSError:
        return ""
    return lines[-1][:120] if lines else ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--logs", required=True, help="folder for one log a step")
    parser.add_argument("--result", action="append", default=[],
                        help="a step that gives a verdict or a check result, listed in the summary")
    parser.add_argument("steps", nargs="*", help="NAME or NAME:NEED,NEED, in the order they run")
    arguments = parser.parse_args()

    # An empty plan fails, so that a broken call can never read as a pass.
    if not arguments.steps:
        print("no steps given")
        print("0 passed, 1 failed")
        return 1

    plan = [parse_step(text) for text in arguments.steps]
    names = [name for name, _ in plan]
    unknown = sorted({need for _, needs in plan for need in needs if need not in names})
    late = [f"{name} needs {need}, which runs after it" for index, (name, needs) in enumerate(plan)
            for need in needs if need in names and names.index(need) > index]
    missing_results = [name for name in arguments.result if name not in names]
    if unknown or late or missing_results:
        for need in unknown:
            print(f"plan error: {need} is needed but not in the plan")
        for text in late:
            print(f"plan error: {text}")
        for name in missing_results:
            print(f"plan error: result {name} is not in the plan")
        print("0 passed, 1 failed")
        return 1

    os.makedirs(arguments.logs, exist_ok=True)
    make = shlex.split(os.environ.get("CHECK_MAKE", "make"))
    outcome = {}
    total_start = time.monotonic()
    for name, needs in plan:
        blocked = [need for need in needs if outcome[need][0] != "PASS"]
        if blocked:
            reason = "; ".join(f"needs {need}, which {'failed' if outcome[need][0] == 'FAIL' else 'was not run'}"
                               for need in blocked)
            outcome[name] = ("NOT RUN", reason)
            print(f"NOT RUN {name}: {reason}", flush=True)
            continue
        status, seconds, log_path = run_step(make, name, arguments.logs)
        if status == 0:
            outcome[name] = ("PASS", last_line(log_path))
            print(f"PASS {name} ({seconds:.0f} s)", flush=True)
            continue
        outcome[name] = ("FAIL", f"exit {status}: {last_line(log_path)} ({log_path})")
        print(f"FAIL {name} ({seconds:.0f} s, exit {status}), last lines of {log_path}:")
        with open(log_path, errors="replace") as log:
            for line in log.readlines()[-TAIL_LINES:]:
                print("    " + line.rstrip())
        sys.stdout.flush()

    # SUMMARY
    # Every configuration and check, then each build step that failed or was
    # not run, since that is why the steps after it were not run.
    print(f"total {time.monotonic() - total_start:.0f} s")
    print("summary:")
    width = max(len(name) for name in names)
    for name in arguments.result:
        status, detail = outcome[name]
        print(f"  {status:<7} {name:<{width}}  {detail}")
    for name in names:
        if name not in arguments.result and outcome[name][0] != "PASS":
            print(f"  {outcome[name][0]:<7} {name:<{width}}  build step, {outcome[name][1]}")

    passed = sum(1 for name in names if outcome[name][0] == "PASS")
    failed = sum(1 for name in names if outcome[name][0] == "FAIL")
    not_run = sum(1 for name in names if outcome[name][0] == "NOT RUN")
    print(f"{passed} passed, {failed} failed, {not_run} not run")
    return 0 if failed == 0 and not_run == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
