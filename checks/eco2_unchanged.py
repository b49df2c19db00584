#!/usr/bin/env python3
# ============================================================================
# eco2_unchanged.py  --  ECO 2's bench runs against a design
# ============================================================================
"""Usage: checks/eco2_unchanged.py --sim CMD --models F.. --sources F..
                                   --src DIR --work DIR [--runs TEST..]
                                   [--more ARGS] [--jobs N] [--pass]

Runs the chosen runs (all by default) of the patched copy's bench
(SRC/design.json) on the design in the source files, which may be RTL or a
netlist. Each chosen run that carries ECO 2's new items must fail with an
error on one of them: SHORT_COUNT (register 0x07) or the ID of version 3.
The other runs are listed with their outcome. With --pass every chosen run
must pass instead, as it must on the patched RTL. ARGS are added to the
command line of every run, such as plusargs or a random start.

CMD is the simulator's command line with {files} for a source list and
{top} for the bench. At most two runs go at once."""

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import time

TITLE = "ECO 2 bench without the change"

# Runs that carry ECO 2's items, by test name and seed. slow_core reads
# only the ID; the others also carry the new cases of SHORT_COUNT.
NEW_ITEM_RUNS = {("registers", "4"), ("malformed", "6"), ("reset_core", "8"),
                 ("reset_reg", "9"), ("reset_both", "10"), ("slow_core", "11")}

# An error line that only a new item can give
NEW_ITEM = re.compile(r"SHORT_COUNT|register 0x07\b|0x415a4403", re.IGNORECASE)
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
    parser.add_argument("--sources", nargs="+", required=True)
    parser.add_argument("--src", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--runs", nargs="+")
    parser.add_argument("--more", default="")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--pass", dest="must_pass", action="store_true")
    args = parser.parse_args()
    global TITLE
    if args.must_pass:
        TITLE = "ECO 2 bench"

    design_file = os.path.join(args.src, "design.json")
    if not os.path.isfile(design_file):
        print(f"FAIL: {TITLE}: no design file {design_file}")
        return 1
    with open(design_file) as source:
        design = json.load(source)
    bench = design["bench"]
    args.top = bench["top"]
    benches = [os.path.abspath(path) for path in bench["files"]]
    missing = [path for path in args.sources + args.models + benches if not os.path.isfile(path)]
    if missing:
        print(f"FAIL: {TITLE}: missing {', '.join(missing)}")
        return 1

    os.makedirs(args.work, exist_ok=True)
    files_f = os.path.abspath(os.path.join(args.work, "files.f"))
    with open(files_f, "w") as listing:
        listing.write("\n".join(os.path.abspath(path) for path in args.models + args.sources + benches) + "\n")

    # Case folders are named relative to the project folder
    runs = []
    for plusargs in bench["plusargs"]:
        fields = dict(re.findall(r"\+(\w+)=(\S+)", plusargs))
        if "test" not in fields:
            print(f"FAIL: {TITLE}: a run without +test: {plusargs}")
            return 1
        plusargs = re.sub(r"\+cases=(\S+)", lambda m: "+cases=" + os.path.abspath(m.group(1)), plusargs)
        runs.append((fields["test"], fields.get("seed", "-"), f"{plusargs} {args.more}".strip()))
    listed = {(test, seed) for test, seed, _ in runs}
    if not NEW_ITEM_RUNS <= listed:
        print(f"FAIL: {TITLE}: runs not in the bench: {sorted(NEW_ITEM_RUNS - listed)}")
        return 1
    if args.runs:
        unknown = sorted(set(args.runs) - {test for test, _, _ in runs})
        if unknown:
            print(f"FAIL: {TITLE}: no run named {', '.join(unknown)}")
            return 1
        runs = [run for run in runs if run[0] in args.runs]
    chosen_new = [run for run in runs if run[:2] in NEW_ITEM_RUNS]
    if not args.must_pass and not chosen_new:
        print(f"FAIL: {TITLE}: none of the chosen runs carries a new item")
        return 1

    folders = sorted({os.path.dirname(path) or "." for path in args.sources})
    print(f"sources: {len(args.sources)} files in {', '.join(folders)}")
    print(f"bench {', '.join(benches)}, {'every run must pass' if args.must_pass else 'runs with new items must fail on one'}")
    jobs = max(1, min(args.jobs, 2))
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        results = list(pool.map(
            lambda run: run_one(args, run[2], files_f, os.path.join(args.work, f"{run[0]}_{run[1]}")),
            runs))

    print(f"{'run':<12} {'seed':>4}  {'new items':<9}  {'outcome':<8} {'errors':>6} {'on new':>6} {'s':>6}  first error")
    bad = []
    for (test, seed, _), (status, verdict, errors, new_errors, seconds) in zip(runs, results):
        folder = os.path.join(args.work, f"{test}_{seed}")
        if verdict is None:
            bad.append(f"{test}: no BENCH verdict (simulator exit {status}, log {folder}/sim.log)")
            outcome = "none"
        else:
            outcome = "pass" if verdict == "PASS" and status == 0 and not errors else "fail"
        carries = (test, seed) in NEW_ITEM_RUNS
        first = (new_errors or errors or [""])[0]
        print(f"{test:<12} {seed:>4}  {'yes' if carries else 'no':<9}  {outcome:<8} {len(errors):>6} "
              f"{len(new_errors):>6} {seconds:>6.0f}  {first[:120]}")
        if args.must_pass and outcome != "pass":
            bad.append(f"{test}: {outcome} (log {folder}/sim.log)")
        elif not args.must_pass and carries and not new_errors:
            bad.append(f"{test}: no error on a new item ({outcome}, log {folder}/sim.log)")

    if bad:
        print(f"FAIL: {TITLE}: " + "; ".join(bad))
        return 1
    if args.must_pass:
        print(f"PASS: {TITLE}: all {len(runs)} runs pass")
    else:
        print(f"PASS: {TITLE}: each of the {len(chosen_new)} chosen runs with new items fails on a new item")
    return 0


if __name__ == "__main__":
    sys.exit(main())
