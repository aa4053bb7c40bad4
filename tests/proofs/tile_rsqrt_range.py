#!/usr/bin/env python3
# =============================================================================
# tile_rsqrt_range.py : refined root range over every normalized pivot
# =============================================================================

"""Runs the reference model's reciprocal square root on every normalized
pivot mantissa (2^22 of them) at both parities of q, and on the clamped
pivot, and recovers the refined root Y1 before normalization from each
result. Passes when every Y1 is at least 2^21, the bound that the tile's
bench check holds the RTL to. --seed-entry INDEX=VALUE changes one entry of
the model's seed table first, for the bad input."""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import minv_model as model  # noqa: E402

BOUND = 1 << 21


def refined_root(mant, exponent):
    """Y1 of the model's rsqrt, from its normalized result."""
    result = model.rsqrt(model.Value(mant, 0, exponent))
    if mant <= 0:
        exponent = model.EXP_MIN
    q = exponent + 22
    q_even = q - (q & 1)
    shift = (-23 - q_even // 2) - result.e
    if shift < 0 or result.im != 0 or (result.re >> shift) << shift != result.re:
        raise ValueError("unexpected result %r for mantissa %06x" % (result, mant))
    return result.re >> shift


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed-entry", help="INDEX=VALUE, one seed entry changed")
    args = parser.parse_args()

    if args.seed_entry:
        index, value = (int(x, 0) for x in args.seed_entry.split("="))
        print("seed entry %d changed from %d to %d" % (index, model.RSQRT_SEED[index], value))
        model.RSQRT_SEED[index] = value

    # Exponent 0 gives an even q (22), exponent 1 an odd one
    failures = 0
    overall = None
    for parity, exponent in (("even", 0), ("odd", 1)):
        low = None
        high = None
        for mant in range(1 << 22, 1 << 23):
            y1 = refined_root(mant, exponent)
            if low is None or y1 < low[0]:
                low = (y1, mant)
            if high is None or y1 > high[0]:
                high = (y1, mant)
            if y1 < BOUND:
                failures += 1
                if failures <= 5:
                    print("below 2^21: q %s, mantissa %06x, refined root %06x" % (parity, mant, y1))
        print("q %-4s  4194304 mantissas  refined root %06x (mantissa %06x) to %06x (mantissa %06x)"
              % (parity, low[0], low[1], high[0], high[1]))
        overall = low[0] if overall is None else min(overall, low[0])

    clamped = refined_root(0, 0)
    print("clamped pivot  refined root %06x" % clamped)
    if clamped < BOUND:
        failures += 1

    print("FIGURE rsqrt_refined_root_min %06x" % min(overall, clamped))
    if failures:
        print("PROOF FAIL: %d inputs give a refined root below 2^21" % failures)
        return 1
    print("PROOF PASS: every normalized or clamped pivot gives a refined root of at least 2^21")
    return 0


if __name__ == "__main__":
    sys.exit(main())
