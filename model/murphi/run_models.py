#!/usr/bin/env python3
"""Build and run the protocol models with rumur, and check every outcome."""

import argparse
import concurrent.futures
import datetime
import pathlib
import re
import shutil
import subprocess
import sys
import time

HERE = pathlib.Path(__file__).resolve().parent
TIME_LIMIT = 300
THREADS = 2

# RUNS
# (name, model, deadlock detection, constant overrides, expected failures)
# A run with a switch off must stop with one of its expected messages. The
# verifier's threads race, so one fault can surface through either of two
# checks.
MESSAGES_DEEP = {"NCORE": "1", "NENTRY": "3", "NCREDIT": "3", "NUPDATE": "6", "NXBAR": "2", "NSLOT": "3"}
MESSAGES_SMALL = {"NCORE": "1", "NENTRY": "1", "NCREDIT": "2", "NUPDATE": "3"}
PIPELINE_CREDITS = {"NENTRY": "1", "NCREDIT": "2"}

RUNS = [
    ("messages_pair", "pf_messages.m", "off", {}, None),
    ("messages_deep", "pf_messages.m", "off", MESSAGES_DEEP, None),
    ("pipeline_entries", "pf_pipeline.m", "stuttering", {}, None),
    ("pipeline_credits", "pf_pipeline.m", "stuttering", PIPELINE_CREDITS, None),

    # switches off, each must be caught
    ("messages_no_notice_hold", "pf_messages.m", "off",
     {**MESSAGES_SMALL, "HOLD_NOTICES_FOR_VICTIM": "false"},
     ('invariant "a held line is visible to a lookup" failed',
      "lookup does not probe a core that holds the line")),
    ("messages_no_install_match", "pf_messages.m", "off",
     {**MESSAGES_SMALL, "MATCH_PENDING_INSTALLS": "false"},
     ('invariant "a held line is visible to a lookup" failed',
      "lookup does not probe a core that holds the line")),
    ("messages_removal_passes_notice", "pf_messages.m", "off",
     {**MESSAGES_SMALL, "STRICT_UPDATE_ORDER": "false"},
     ("invariant \"quiet shadow equals the core's tags\" failed",)),
    ("messages_slow_fifo", "pf_messages.m", "off",
     {**MESSAGES_SMALL, "FIFO_DRAINS_WITH_BEATS": "false"},
     ('liveness property "everything drains" violated',)),
    ("messages_entry_until_freed", "pf_messages.m", "off",
     {"INFLIGHT_ENDS_AT_DONE": "false"},
     ("lookup does not probe a core that holds the line",)),
    ("messages_probes_requester", "pf_messages.m", "off",
     {**MESSAGES_SMALL, "NEVER_PROBE_REQUESTER": "false"},
     ('liveness property "everything drains" violated',)),
    ("messages_own_inflight_ignored", "pf_messages.m", "off",
     {**MESSAGES_SMALL, "OWN_INFLIGHT_COUNTS": "false"},
     ("lookup misses a victim on its way to the L3",)),
    ("messages_no_victim_match", "pf_messages.m", "off",
     {**MESSAGES_SMALL, "MATCH_VICTIMS_UNTIL_RESPONSE": "false"},
     ("slice reads memory while the line is on the chip",)),
    ("messages_early_not_held", "pf_messages.m", "off",
     {"NOT_HELD_AFTER_ACCEPT": "false"},
     ("slice reads memory while the line is on the chip",)),
    ("messages_no_repeat_lookup", "pf_messages.m", "off",
     {"REPEAT_EMPTY_LOOKUP": "false"},
     ("slice reads memory while the line is on the chip",)),
    ("messages_credit_past_slots", "pf_messages.m", "off",
     {**MESSAGES_DEEP, "NSLOT": "2", "CREDITS_WITHIN_SLOTS": "false"},
     ("line lands with no free slot", 'invariant "credits within the crossbar slots" failed')),
    ("pipeline_no_cycle3_merge", "pf_pipeline.m", "stuttering",
     {**PIPELINE_CREDITS, "MERGE_CYCLE3": "false"},
     ("lookup misses a tag", "lookup misses a victim in flight")),
    ("pipeline_removal_clears_bad_way", "pf_pipeline.m", "stuttering",
     {**PIPELINE_CREDITS, "REMOVAL_SKIPS_BAD_WAY": "false"},
     ("lookup misses a parity error", "lookup misses a tag")),
    ("pipeline_no_notice_hold", "pf_pipeline.m", "stuttering",
     {**PIPELINE_CREDITS, "HOLD_NOTICES_FOR_VICTIM": "false"},
     ("lookup misses a tag", "lookup misses a parity error")),
    ("pipeline_entry_until_freed", "pf_pipeline.m", "stuttering",
     {**PIPELINE_CREDITS, "INFLIGHT_ENDS_AT_DONE": "false"},
     ("a hit is reported in flight instead of probed", "lookup reports a tag that is gone")),
    ("pipeline_spec_waiting_victim", "pf_pipeline.m", "stuttering",
     {**PIPELINE_CREDITS, "DEFER_FOR_WAITING_VICTIM": "false"},
     ("lookup reports a tag that is gone",)),
    ("pipeline_spec_hit_in_flight", "pf_pipeline.m", "stuttering",
     {**PIPELINE_CREDITS, "HIT_FREE_WHILE_INFLIGHT": "false"},
     ("lookup reports a tag that is gone", "lookup misses a tag")),
    ("pipeline_spec_bad_way_rewritten", "pf_pipeline.m", "stuttering",
     {**PIPELINE_CREDITS, "BAD_WAY_FREE_UNTIL_CREDIT": "false"},
     ("lookup reports a parity error that is gone", "lookup reports a tag that is gone")),
    ("pipeline_spec_injected_install", "pf_pipeline.m", "stuttering",
     {**PIPELINE_CREDITS, "PERR_FREE_UNTIL_WRITE": "false"},
     ("lookup misses a parity error",)),
]


def fail(message):
    print(f"model: {message}", file=sys.stderr)
    sys.exit(1)


def write_variant(source, target, overrides):
    text = source.read_text()
    for name, value in overrides.items():
        pattern = re.compile(rf"^(\s*{name}\s*:\s*)[^;]+;", re.MULTILINE)
        text, count = pattern.subn(rf"\g<1>{value};", text)
        if count != 1:
            fail(f"{source.name}: constant {name} found {count} times")
    target.write_text(text)


def build(name, model, deadlock, overrides, folder):
    variant = folder / f"{name}.m"
    verifier = folder / name
    write_variant(HERE / model, variant, overrides)
    subprocess.run(["rumur", "--threads", str(THREADS), "--deadlock-detection", deadlock,
                    "--colour", "off", "--output", f"{verifier}.c", str(variant)], check=True)
    subprocess.run(["cc", "-std=gnu11", "-O2", "-mcx16", "-o", str(verifier), f"{verifier}.c",
                    "-lpthread"], check=True)


def run(name, expected, folder):
    verifier = folder / name
    log = folder / f"{name}.log"

    start = time.monotonic()
    try:
        result = subprocess.run([str(verifier)], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=TIME_LIMIT)
    except subprocess.TimeoutExpired as expired:
        log.write_text(expired.stdout.decode() if expired.stdout else "")
        return "TIMEOUT", f"stopped after {TIME_LIMIT} s"
    seconds = time.monotonic() - start
    log.write_text(result.stdout)

    summary = re.search(r"(\d+) states, (\d+) rules fired", result.stdout)
    if summary is None:
        return "FAIL", "no state count in the verifier output"
    figures = f"{int(summary[1]):,} states, {int(summary[2]):,} rules, {seconds:.0f} s"
    clean = result.returncode == 0 and "No error found." in result.stdout

    if expected is None:
        if clean:
            return "PASS", figures
        found = re.search(r"(Assertion failed.*|invariant .* failed|liveness .* violated|deadlock)",
                          result.stdout)
        return "FAIL", found[0] if found else f"exit {result.returncode}"
    if clean:
        return "FAIL", "expected failure not found: " + " or ".join(expected)
    if not any(message in result.stdout for message in expected):
        return "FAIL", "failed, but not with: " + " or ".join(expected)
    return "CAUGHT", figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build/model")
    parser.add_argument("--only", nargs="*", help="run names")
    args = parser.parse_args()

    for tool in ("rumur", "cc"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found; install the Debian package rumur (apt-get install rumur)")

    folder = pathlib.Path(args.build).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    stamp = datetime.datetime.now().strftime("%Y-%m-%d %H:%M")
    version = subprocess.run(["rumur", "--version"], stdout=subprocess.PIPE, text=True).stdout.strip()
    lines = [f"make model, {stamp}, {version}, {THREADS} threads"]

    runs = [entry for entry in RUNS if not args.only or entry[0] in args.only]

    # Compiling takes longer than most runs, so two compilers go at once.
    with concurrent.futures.ThreadPoolExecutor(max_workers=THREADS) as pool:
        jobs = [pool.submit(build, name, model, deadlock, overrides, folder)
                for name, model, deadlock, overrides, _ in runs]
        for job in jobs:
            job.result()

    bad = 0
    for name, _, _, _, expected in runs:
        status, detail = run(name, expected, folder)
        if status not in ("PASS", "CAUGHT"):
            bad += 1
        line = f"{status:8} {name:34} {detail}"
        print(line, flush=True)
        lines.append(line)

    (folder / "summary.txt").write_text("\n".join(lines) + "\n")
    if bad:
        fail(f"{bad} run(s) failed; logs in {folder}")


if __name__ == "__main__":
    main()
