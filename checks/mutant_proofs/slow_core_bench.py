#!/usr/bin/env python3
# ============================================================================
# slow_core_bench.py  --  slow_core run on the RTL and a mutant
# ============================================================================
"""Usage: checks/mutant_proofs/slow_core_bench.py [--work DIR]

Runs the testbench's slow_core run on rtl/ and on a copy in which the core
end's reset synchronizer has its first stage stuck at 1. Passes only if the
RTL passes and the copy fails on the early reg_ack. SIM_CMD gives the
simulator, as in the Makefile."""

import argparse
import json
import os
import shlex
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
MODELS = [
    f"{KIT}/sg13g2_stdcell/verilog/sg13g2_udp.v",
    f"{KIT}/sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v",
]
RUN = ["+test=slow_core", "+seed=11"]
EARLY = "reg_ack of the first access after reset at"


def verdict(passed, text):
    print(f"{'PASS' if passed else 'FAIL'}: slow_core bench: {text}")
    sys.exit(0 if passed else 1)


def simulate(name, command, sources, work):
    folder = os.path.join(work, name)
    os.makedirs(folder, exist_ok=True)
    files = os.path.join(folder, "files.f")
    with open(files, "w") as listing:
        listing.write("\n".join(MODELS + sources + [os.path.join(ROOT, "tb", "azdec_tb.sv")]) + "\n")
    log_path = os.path.join(folder, "sim.log")
    with open(log_path, "w") as log:
        result = subprocess.run(shlex.split(command.format(files=files, top="azdec_tb")) + RUN,
                                cwd=folder, stdout=log, stderr=subprocess.STDOUT)
    with open(log_path) as log:
        lines = log.read().splitlines()
    for line in lines:
        if line.startswith(("ERROR", "first reg_ack", "BENCH")):
            print(f"{name}: {line}")
    passed = result.returncode == 0 and bool(lines) and lines[-1].strip() == "BENCH PASS"
    if not passed and not any(line.startswith("BENCH") for line in lines):
        print(f"{name}: no verdict from the bench (simulator exit {result.returncode}, log {log_path})")
    return passed, lines


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("--work", default="build/mutant_proofs/slow_core")
    args = parser.parse_args()

    command = os.environ.get("SIM_CMD")
    if not command:
        verdict(False, "SIM_CMD is not set")
    with open(os.path.join(ROOT, "design.json")) as design:
        names = [os.path.basename(path) for path in json.load(design)["files"]]
    work = os.path.abspath(args.work)

    copy = os.path.join(work, "rtl_mutant")
    made = subprocess.run([sys.executable, os.path.join(HERE, "mutate.py"), "back_rst_sync_stuck",
                           os.path.join(ROOT, "rtl"), copy])
    if made.returncode != 0:
        verdict(False, "the mutant could not be applied")

    rtl_passed, _ = simulate("rtl", command, [os.path.join(ROOT, "rtl", name) for name in names], work)
    mutant_passed, mutant_lines = simulate("mutant", command, [os.path.join(copy, name) for name in names], work)

    if not rtl_passed:
        verdict(False, "the run fails on the RTL")
    if mutant_passed:
        verdict(False, "the run passes with the core end's synchronizer stuck")
    if not any(EARLY in line for line in mutant_lines):
        verdict(False, "the mutant failed, but not on the early reg_ack")
    verdict(True, "the RTL passes and the early release of the core end is caught")


if __name__ == "__main__":
    main()
