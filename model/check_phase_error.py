#!/usr/bin/env python3
# =============================================================================
# check_phase_error.py  --  seed phase error over a 4,096-line burst
# =============================================================================

import argparse
import math
import sys
from fractions import Fraction

from azdec_model import SEED_BITS, PHASE_BITS, line_seeds, pair_phases

BOUND = Fraction(1, 2 ** 19)
BINS = (0, 1, 255, 510, 511)
DERAMP_LINES = (0, 1, 1000, 4095)
RERAMP_LINES = (0, 1, 255, 1023)

# (K0, K1, K2, T_START, DT) in register units
#   K0 2^-16 Hz/s, K1 2^-24 Hz/s/bin, K2 2^-32 Hz/s/bin^2, times 2^-28 s
CASES = {
    "rate 2500, dt 1/1700, t -1.5":  (round(2500 * 2**16),  round(0.30 * 2**24),  round(0.0005 * 2**32),
                                      round(-1.5 * 2**28),  round(2**28 / 1700)),
    "rate -4000, dt 1/1650, t -1.2": (round(-4000 * 2**16), round(-0.80 * 2**24), round(0.0020 * 2**32),
                                      round(-1.2 * 2**28),  round(2**28 / 1650)),
    "rate 6000, dt 1/1750, t -0.9":  (round(6000 * 2**16),  round(1.50 * 2**24),  round(-0.0030 * 2**32),
                                      round(-0.9 * 2**28),  round(2**28 / 1750)),
    "rate -1800, dt 1/1700, t -1.5": (round(-1800 * 2**16), round(0.05 * 2**24),  round(-0.0001 * 2**32),
                                      round(-1.5 * 2**28),  round(2**28 / 1700)),
    "rate 3300, dt -1/1700, t 1.5":  (round(3300 * 2**16),  round(-0.40 * 2**24), round(0.0008 * 2**32),
                                      round(1.5 * 2**28),   round(-2**28 / 1700)),
}


def exact_phase(k0, k1, k2, t0, d, n, b):
    rate = Fraction(k0, 2**16) + Fraction(k1 * b, 2**24) + Fraction(k2 * b * b, 2**32)
    t = Fraction(t0 + n * d, 2**28)
    phase = rate * t * t / 2
    return phase - math.floor(phase)


def phase_errors(k0, k1, k2, t0, d, lines, bits):
    wanted = set(lines)
    errors = []
    for n, (p0, d0, e) in enumerate(line_seeds(k0, k1, k2, t0, d, max(lines) + 1, bits)):
        if n not in wanted:
            continue
        phases = pair_phases(p0, d0, e, max(BINS) // 2 + 1)
        for b in BINS:
            model = Fraction(phases[b // 2][b % 2], 2**PHASE_BITS)
            error = model - exact_phase(k0, k1, k2, t0, d, n, b)
            error -= math.floor(error + Fraction(1, 2))
            errors.append((abs(error), n, b))
    return errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed-bits", type=int, default=SEED_BITS,
                        help="width of the seed recursions (60 in the block)")
    args = parser.parse_args()

    print(f"seed bits {args.seed_bits}, bound 2^-19 = {float(BOUND):.3e} cycle")
    print(f"{'case':32s} {'recursion':9s} {'worst cycle':>12s} {'log2':>7s} {'line':>5s} {'bin':>4s}")

    worst = Fraction(0)
    for name, (k0, k1, k2, t_start, dt) in CASES.items():
        t_out_start = t_start + 3 * dt // 2
        for recursion, t0, d, lines in (("deramp", t_start, dt, DERAMP_LINES),
                                        ("reramp", t_out_start, 4 * dt, RERAMP_LINES)):
            error, n, b = max(phase_errors(k0, k1, k2, t0, d, lines, args.seed_bits))
            worst = max(worst, error)
            log2 = f"{math.log2(error):7.2f}" if error else "-inf"
            print(f"{name:32s} {recursion:9s} {float(error):12.3e} {log2:>7s} {n:5d} {b:4d}")

    verdict = "PASS" if worst <= BOUND else "FAIL"
    print(f"worst error {float(worst):.3e} cycle ({float(worst / BOUND):.4f} of bound): {verdict}")
    return 0 if worst <= BOUND else 1


if __name__ == "__main__":
    sys.exit(main())
