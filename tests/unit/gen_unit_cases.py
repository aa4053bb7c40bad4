#!/usr/bin/env python3
# =============================================================================
# gen_unit_cases.py : unit test vectors for the top's arithmetic
# =============================================================================

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))
import minv_model as m  # noqa: E402


def hex_word(value, bits=128):
    return "%0*x" % (bits // 4, value & ((1 << bits) - 1))


def random_entry(rng, scale):
    if scale == 0:
        return rng.randint(-32768, 32767)
    return rng.randint(-(1 << scale), (1 << scale) - 1)


# -----------------------------------------------------------------------------
# Input side: packets, lambdas and the expected feed into tile 0
# -----------------------------------------------------------------------------

def input_tone(rng, kind):
    scale = rng.choice([0, 0, 15, 12, 8, 3, 1])
    entries = []
    for row in range(8):
        for col in range(row, 8):
            re = random_entry(rng, scale)
            im = random_entry(rng, scale)
            if row == col:
                if kind == "negative":
                    re = -abs(re) - 1
                elif kind != "zero":
                    re = abs(re)
            if kind == "zero":
                re = 0
                im = 0
            if kind == "extreme":
                re = rng.choice([-32768, 32767, -1, 0, 1])
                im = rng.choice([-32768, 32767, -1, 0, 1])
            entries.append((re, im))
    return entries


def input_lambdas(rng):
    style = rng.choice(["zero", "small", "large", "mixed"])
    lambdas = []
    for _ in range(8):
        if style == "zero":
            lam = 0
        elif style == "small":
            lam = (rng.randint(0, 8) << 16) | rng.randint(0, 0xFFFF)
        elif style == "large":
            lam = (rng.randint(16, 31) << 16) | rng.randint(0, 0xFFFF)
        else:
            lam = rng.randint(0, (1 << 21) - 1)
        lambdas.append(lam)
    return lambdas


def write_input(path, rng, tones):
    lines = []
    lambdas = input_lambdas(rng)
    for index in range(tones):
        if index % 25 == 0:
            lambdas = input_lambdas(rng)
        kind = rng.choice(["random"] * 6 + ["negative", "zero", "extreme"])
        entries = input_tone(rng, kind)
        exponent = rng.randint(0, 31)
        stored, tone_exponent = m.feeder(entries, exponent, lambdas)
        feed = m.launcher(stored, tone_exponent)
        for lam in lambdas:
            lines.append(hex_word(lam))
        lines.append(hex_word(exponent))
        for beat in m.pack_beats(entries):
            lines.append(hex_word(beat))
        for value in feed:
            lines.append(hex_word(value.pack(m.KIND_MATRIX)))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# -----------------------------------------------------------------------------
# Output side: chain results and the expected output beats
# -----------------------------------------------------------------------------

def random_value(rng, base, spread):
    if rng.random() < 0.08:
        return m.Value(clamp_flag=int(rng.random() < 0.05))
    re = rng.randint(-(1 << 30), (1 << 30))
    im = rng.randint(-(1 << 30), (1 << 30)) >> rng.randint(0, 30)
    if rng.random() < 0.2:
        im = 0
    if re == 0 and im == 0:
        re = 1
    exponent = base + rng.randint(-spread, spread)
    value = m.normalize(re, im, exponent - 30)
    value.clamp = int(rng.random() < 0.03)
    value.sat = int(rng.random() < 0.02)
    if value.e > m.EXP_MAX or value.e < m.EXP_MIN:
        return m.Value()
    return value


def write_output(path, rng, tones):
    lines = []
    for _ in range(tones):
        style = rng.choice(["normal"] * 5 + ["high", "low", "zero", "wide"])
        base = {"normal": rng.randint(-140, 100), "high": rng.randint(110, 160),
                "low": rng.randint(-300, -120), "zero": 0, "wide": 0}[style]
        spread = {"normal": 20, "high": 20, "low": 20, "zero": 0, "wide": 1500}[style]
        results = {}
        for row in range(8):
            for col in range(row, 8):
                if style == "zero":
                    value = m.Value()
                else:
                    value = random_value(rng, base, spread)
                if row == col:
                    value.im = 0
                    if value.re == 0:
                        value = m.Value(clamp_flag=value.clamp, sat_flag=value.sat)
                    else:
                        value = m.normalize(value.re, 0, value.e, value.clamp, value.sat)
                results[(row, col)] = value
        entries, tuser = m.collector(results)
        for row in range(8):
            for col in range(row, 8):
                lines.append(hex_word(results[(row, col)].pack(m.KIND_BACK)))
        for beat in m.pack_beats(entries):
            lines.append(hex_word(beat))
        lines.append(hex_word(tuser))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# -----------------------------------------------------------------------------
# Whole top: Gram packets in, inverse packets out
# -----------------------------------------------------------------------------

def gram_matrix(rng):
    size = rng.choice([3, 20, 120])
    b = [[complex(rng.randint(-size, size), rng.randint(-size, size)) for _ in range(8)] for _ in range(12)]
    full = [[sum(b[r][i].conjugate() * b[r][j] for r in range(12)) for j in range(8)] for i in range(8)]
    largest = max(max(abs(v.real), abs(v.imag)) for row in full for v in row)
    shift = 0
    while largest / (1 << shift) > 32767:
        shift += 1
    entries = []
    for row in range(8):
        for col in range(row, 8):
            value = full[row][col]
            entries.append((m.clamp16(m.round_shift(int(value.real), shift)), m.clamp16(m.round_shift(int(value.imag), shift))))
    return entries, min(shift + rng.randint(0, 8), 31)


def write_smoke(path, rng, tones):
    lines = []
    lambdas = [(rng.randint(0, 12) << 16) | rng.randint(0, 4000) for _ in range(8)]
    for _ in range(tones):
        entries, exponent = gram_matrix(rng)
        if rng.random() < 0.1:
            entries[0] = (-5, 0)
        out, tuser = m.invert(entries, exponent, lambdas)
        for lam in lambdas:
            lines.append(hex_word(lam))
        lines.append(hex_word(exponent))
        for beat in m.pack_beats(entries):
            lines.append(hex_word(beat))
        for beat in m.pack_beats(out):
            lines.append(hex_word(beat))
        lines.append(hex_word(tuser))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    out_dir = sys.argv[1]
    tones = int(sys.argv[2]) if len(sys.argv) > 2 else 200
    rng = random.Random(20260101)
    write_input(os.path.join(out_dir, "input_cases.hex"), rng, tones)
    write_output(os.path.join(out_dir, "output_cases.hex"), rng, tones)
    write_smoke(os.path.join(out_dir, "smoke_cases.hex"), rng, 120)


if __name__ == "__main__":
    main()
