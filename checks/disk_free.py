#!/usr/bin/env python3
# ============================================================================
# disk_free.py  --  free space under the build folder before a long run
# ============================================================================
"""Fail when the file system that holds PATH has less than MIN_GB free.

A full disk stops a long run part way, with errors that name the step
that could not write (a simulator's precompiled header, a layout database)
and not the cause. This check runs first and names the cause.

    disk_free.py --path build --min-gb 15
    disk_free.py --path build --self-test

The self-test asks for more space than any disk here has and fails if
that request passes.
"""

import argparse
import os
import shutil
import sys


def free_gb(path):
    """Free space in GB (10^9 bytes) of the file system that holds path."""
    probe = os.path.realpath(path)
    while not os.path.exists(probe):
        probe = os.path.dirname(probe)
    return shutil.disk_usage(probe).free / 1e9, probe


def check(path, min_gb):
    """Print the figure and return True when at least min_gb are free."""
    gb, probe = free_gb(path)
    verdict = "PASS" if gb >= min_gb else "FAIL"
    print(f"{verdict}: {gb:.1f} GB free at {probe} ({path}); the run needs at least {min_gb:g} GB")
    return gb >= min_gb


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--path", required=True)
    parser.add_argument("--min-gb", type=float, default=15.0)
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        if check(args.path, 1e9):
            print("self-test FAILED: a request of 1e9 GB passed")
            return 1
        print("self-test passed: a request of 1e9 GB fails")
        return 0
    return 0 if check(args.path, args.min_gb) else 1


if __name__ == "__main__":
    sys.exit(main())
