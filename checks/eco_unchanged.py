#!/usr/bin/env python3
# ============================================================================
# eco_unchanged.py  --  ECO 1's bench cases against the RTL without the change
# ============================================================================
"""Usage: checks/eco_unchanged.py --sim CMD --models F.. --rtl DIR --src DIR
                                  --work DIR

Runs every run of the patched copy's bench (SRC/design.json) on the RTL in
DIR. Each run that carries ECO 1's new cases must fail with an error on one
of the new items: SAT_COUNT (register 0x03), STATUS bit 13 SATURATED or the
ID of version 2. The runs without new cases are listed with their outcome.

CMD is the simulator's command line with {files} for a source list and
{top} for the bench. The check's own negative test gives it the patched
RTL, on which it must fail."""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time

TITLE = "ECO bench without the change"

# The runs into which ECO 1's cases were folded (doc/verification.rst,
# section 4), by test name and seed
NEW_CASE_RUNS = {("stress", "1"), ("bursts", "3"), ("registers", "4"),
                 ("rounding", "7"), ("reset_core", "8"), ("reset_reg", "9")}

# An error line that only a new item can give
NEW_ITEM = re.compile(r"SAT_COUNT|SATURATED|register 0x03\b|0x415a4402", re.IGNORECASE)
ERROR = re.compile(r"^ERROR\b")
VERDICT = re.compile(r"^BENCH (PASS|FAIL)")


def run_one(args, plusargs, files_f, folder):
    os.makedirs(folder, exist_ok=True)
    command = args.sim.replace("{files}", files_f).replace("{top}", args.top)
    command += " " + plusargs
    start = time.time()
    with open(os.path.join(folder, "sim.log"), "w") as log:
        status = subprocess.call(command, shell=True, stdout=log, stderr=subprocess.STDOUT,
                                 cwd=folder)
    seconds = time.time() - start
    errors, new_errors, verdict = [], [], None
    with open(os.path.join(folder, "sim.log"), errors="replace") as log:
        for line in log:
            line = line.rstrip()
            if ERROR.match(line):
                errors.append(line)
                if NEW_ITEM.search(line):
                    new_errors.append(line)
            found = VERDICT.match(line)
            if found:
                verdict = found.group(1)
    return status, verdict, errors, new_errors, seconds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--src", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    with open(os.path.join(args.src, "design.json")) as source:
        design = json.load(source)
    bench = design["bench"]
    args.top = bench["top"]
    rtl = [os.path.join(args.rtl, os.path.basename(path)) for path in design["files"]]
    missing = [path for path in rtl + args.models if not os.path.isfile(path)]
    if missing:
        print(f"FAIL: {TITLE}: missing {', '.join(missing)}")
        return 1
    benches = [os.path.abspath(path) for path in bench["files"]]

    os.makedirs(args.work, exist_ok=True)
    files_f = os.path.abspath(os.path.join(args.work, "files.f"))
    with open(files_f, "w") as listing:
        listing.write("\n".join(os.path.abspath(path) for path in args.models + rtl + benches) + "\n")

    runs = []
    for plusargs in bench["plusargs"]:
        fields = dict(re.findall(r"\+(\w+)=(\S+)", plusargs))
        if "test" not in fields:
            print(f"FAIL: {TITLE}: a run without +test: {plusargs}")
            return 1
        # Case folders are named relative to the project folder
        plusargs = re.sub(r"\+cases=(\S+)", lambda m: "+cases=" + os.path.abspath(m.group(1)), plusargs)
        runs.append((fields["test"], fields.get("seed", "-"), plusargs))
    listed = {(test, seed) for test, seed, _ in runs}
    if not NEW_CASE_RUNS <= listed:
        print(f"FAIL: {TITLE}: runs not in the bench: {sorted(NEW_CASE_RUNS - listed)}")
        return 1

    print(f"rtl {args.rtl}, bench {', '.join(benches)}")
    print(f"{'run':<12} {'seed':>4}  {'new cases':<9}  {'outcome':<8} {'errors':>6} {'on new':>6} {'s':>5}  first error on a new item")
    bad = []
    for test, seed, plusargs in runs:
        folder = os.path.join(args.work, f"{test}_{seed}")
        status, verdict, errors, new_errors, seconds = run_one(args, plusargs, files_f, folder)
        if verdict is None:
            bad.append(f"{test}: no BENCH verdict (simulator exit {status}, log {folder}/sim.log)")
            outcome = "none"
        else:
            outcome = "pass" if verdict == "PASS" and status == 0 else "fail"
        carries = (test, seed) in NEW_CASE_RUNS
        first = new_errors[0] if new_errors else ""
        print(f"{test:<12} {seed:>4}  {'yes' if carries else 'no':<9}  {outcome:<8} {len(errors):>6} "
              f"{len(new_errors):>6} {seconds:>5.0f}  {first[:110]}")
        if carries and not new_errors:
            bad.append(f"{test}: no error on a new item ({outcome}, log {folder}/sim.log)")

    if bad:
        print(f"FAIL: {TITLE}: " + "; ".join(bad))
        return 1
    print(f"PASS: {TITLE}: each of the {len(NEW_CASE_RUNS)} runs with new cases fails on a new item")
    return 0


if __name__ == "__main__":
    sys.exit(main())
