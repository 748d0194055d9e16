#!/usr/bin/env python3

import argparse
import concurrent.futures
import os
import subprocess
import sys
import time

TAIL_LINES = 40


def run_check(target, log_dir, make):
    log_path = os.path.join(log_dir, f"{target}.log")
    start = time.monotonic()
    try:
        with open(log_path, "w") as log:
            result = subprocess.run([make, "--no-print-directory", target],
                                    stdin=subprocess.DEVNULL, stdout=log, stderr=subprocess.STDOUT)
        status = result.returncode
    except OSError as error:
        with open(log_path, "a") as log:
            log.write(f"could not run {make} {target}: {error}\n")
        status = -1
    return status, time.monotonic() - start, log_path


def tail(path, count):
    with open(path, errors="replace") as log:
        return log.readlines()[-count:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--logs", default="build/checks", help="folder for one log a check")
    parser.add_argument("--side", action="append", default=[],
                        help="a check that reads nothing the others build, run beside them")
    parser.add_argument("targets", nargs="*")
    arguments = parser.parse_args()

    # An empty list fails, so that a broken call can never read as a pass.
    if not arguments.targets and not arguments.side:
        print("no checks given")
        print("0 passed, 1 failed")
        return 1

    os.makedirs(arguments.logs, exist_ok=True)
    make = os.environ.get("CHECK_MAKE", "make")
    passed = 0
    failed = []
    total_start = time.monotonic()
    side_runs = concurrent.futures.ThreadPoolExecutor(max_workers=max(1, len(arguments.side)))
    side_results = [(target, side_runs.submit(run_check, target, arguments.logs, make))
                    for target in arguments.side]
    in_order = [(target, None) for target in arguments.targets] + side_results
    for target, future in in_order:
        if future is None:
            status, seconds, log_path = run_check(target, arguments.logs, make)
        else:
            status, seconds, log_path = future.result()
        if status == 0:
            passed += 1
            print(f"PASS {target} ({seconds:.0f} s)", flush=True)
            continue
        failed.append(target)
        print(f"FAIL {target} ({seconds:.0f} s, exit {status}), last lines of {log_path}:")
        for line in tail(log_path, TAIL_LINES):
            print("    " + line.rstrip())
        sys.stdout.flush()

    print(f"total {time.monotonic() - total_start:.0f} s")
    if failed:
        print("failed checks: " + " ".join(failed))
    print(f"{passed} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
