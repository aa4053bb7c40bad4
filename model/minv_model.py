# =============================================================================
# minv_model.py : bit-exact reference model of Lethem-MINV
# =============================================================================

import math

# -----------------------------------------------------------------------------
# Formats
# -----------------------------------------------------------------------------

MANT_BITS = 24
EXP_MIN = -2048
EXP_MAX = 2047
MANT_MAX = (1 << (MANT_BITS - 1)) - 1
MANT_MIN = -(1 << (MANT_BITS - 1))

KIND_MATRIX = 0
KIND_FORWARD = 1
KIND_BACK = 2

TONES_PER_RING = 56
ENTRIES = 36


def width(x):
    """Smallest two's-complement width that holds x."""
    if x >= 0:
        return x.bit_length() + 1
    return (-x - 1).bit_length() + 1


def round_shift(x, shift):
    """Shift right by shift bits, round to nearest, ties away from zero."""
    if shift <= 0:
        return x << -shift
    half = 1 << (shift - 1)
    if x >= 0:
        return (x + half) >> shift
    return -((-x + half) >> shift)


def clamp(x, low, high):
    return max(low, min(high, x))


def entry_index(row, col):
    """Position of upper-triangle entry (row, col) in row order."""
    return row * 8 - row * (row - 1) // 2 + (col - row)


class Value:
    """Complex value (re + j im) * 2^e with clamp and saturation flags."""

    __slots__ = ("re", "im", "e", "clamp", "sat")

    def __init__(self, re=0, im=0, e=EXP_MIN, clamp_flag=0, sat_flag=0):
        self.re = re
        self.im = im
        self.e = e
        self.clamp = clamp_flag
        self.sat = sat_flag

    def is_zero(self):
        return self.re == 0 and self.im == 0

    def flags(self):
        return (self.clamp, self.sat)

    def pack(self, kind):
        word = self.re & 0xFFFFFF
        word |= (self.im & 0xFFFFFF) << 24
        word |= (self.e & 0xFFF) << 48
        word |= self.clamp << 60
        word |= self.sat << 61
        word |= kind << 62
        return word

    def __eq__(self, other):
        return (self.re, self.im, self.e, self.clamp, self.sat) == (
            other.re, other.im, other.e, other.clamp, other.sat)

    def __repr__(self):
        return "Value(%d, %d, e=%d, c=%d, s=%d)" % (
            self.re, self.im, self.e, self.clamp, self.sat)


def unpack(word):
    def signed(x, bits):
        return x - (1 << bits) if x >> (bits - 1) else x
    value = Value(signed(word & 0xFFFFFF, 24),
                  signed((word >> 24) & 0xFFFFFF, 24),
                  signed((word >> 48) & 0xFFF, 12),
                  (word >> 60) & 1, (word >> 61) & 1)
    return value, (word >> 62) & 3


def normalize(re, im, e, clamp_flag=0, sat_flag=0):
    """Round wide parts to a normalized 24-bit value."""
    if re == 0 and im == 0:
        return Value(0, 0, EXP_MIN, clamp_flag, sat_flag)
    shift = max(width(re), width(im)) - MANT_BITS
    if shift > 0:
        re = clamp(round_shift(re, shift), MANT_MIN, MANT_MAX)
        im = clamp(round_shift(im, shift), MANT_MIN, MANT_MAX)
    else:
        re <<= -shift
        im <<= -shift
    e += shift
    if e > EXP_MAX:
        return Value(re, im, EXP_MAX, clamp_flag, 1)
    if e < EXP_MIN:
        return Value(0, 0, EXP_MIN, clamp_flag, sat_flag)
    return Value(re, im, e, clamp_flag, sat_flag)


# -----------------------------------------------------------------------------
# Lane operation: z = c + sign * a * b', b' = conj(b) when conj is set
# -----------------------------------------------------------------------------

SHIFT_CAP = 63


def lane_op(c, sign, a, b, conj):
    b_im = -b.im if conj else b.im
    prod_re = a.re * b.re - a.im * b_im
    prod_im = a.re * b_im + a.im * b.re
    if sign < 0:
        prod_re = -prod_re
        prod_im = -prod_im
    prod_e = a.e + b.e

    addend_re = c.re << 24
    addend_im = c.im << 24
    addend_e = c.e - 24

    grid = max(prod_e, addend_e)
    prod_shift = min(grid - prod_e, SHIFT_CAP)
    addend_shift = min(grid - addend_e, SHIFT_CAP)

    sum_re = (addend_re >> addend_shift) + (prod_re >> prod_shift)
    sum_im = (addend_im >> addend_shift) + (prod_im >> prod_shift)

    clamp_flag = a.clamp | b.clamp | c.clamp
    sat_flag = a.sat | b.sat | c.sat
    return normalize(sum_re, sum_im, grid, clamp_flag, sat_flag)


ZERO = Value()


def scale(a, r):
    return lane_op(ZERO, +1, a, r, False)


# -----------------------------------------------------------------------------
# Reciprocal square root
# -----------------------------------------------------------------------------

def _seed_table():
    table = []
    for index in range(256):
        odd = index >> 7
        fraction = index & 0x7F
        if odd:
            low = 2.0 + 2.0 * fraction / 128.0
            step = 2.0 / 128.0
        else:
            low = 1.0 + fraction / 128.0
            step = 1.0 / 128.0
        mid = low + step / 2.0
        table.append(int(math.floor(2048.0 / math.sqrt(mid) + 0.5)))
    return table


RSQRT_SEED = _seed_table()


def rsqrt(d):
    clamp_flag = d.clamp
    mant = d.re
    exponent = d.e
    if mant <= 0:
        mant = 1 << 22
        exponent = EXP_MIN
        clamp_flag = 1
    assert (1 << 22) <= mant < (1 << 23), "diagonal not normalized: %r" % d

    q = exponent + 22
    odd = q & 1
    if odd:
        big = mant << 1
        q_even = q - 1
    else:
        big = mant
        q_even = q

    index = (odd << 7) | ((mant >> 15) & 0x7F)
    seed = RSQRT_SEED[index]
    seed_sq = seed * seed
    t = round_shift(big * seed_sq, 20)
    w = 3 * (1 << 24) - t
    y1 = min(round_shift(seed * w, 13), MANT_MAX)
    return normalize(y1, 0, -23 - q_even // 2, clamp_flag, d.sat)


# -----------------------------------------------------------------------------
# Tile chain
# -----------------------------------------------------------------------------

def tile(k, matrix, forward):
    """One tile's work.

    matrix: dict (i, j) -> Value for k <= i <= j <= 7 (trailing matrix).
    forward: dict (j, i) -> Value for j < k, i = k..7.
    Returns (east_matrix, east_forward, store) where store holds the column
    (u), r and y for the back substitution.
    """
    r = rsqrt(matrix[(k, k)])

    u = {}
    for i in range(k + 1, 8):
        u[i] = scale(matrix[(k, i)], r)

    east_matrix = {}
    for i in range(k + 1, 8):
        for j in range(i, 8):
            east_matrix[(i, j)] = lane_op(matrix[(i, j)], -1, u[j], u[i], True)

    y = {}
    for j in range(k):
        y[j] = scale(forward[(j, k)], r)
    y[k] = r

    east_forward = {}
    for i in range(k + 1, 8):
        for j in range(k + 1):
            if j < k:
                east_forward[(j, i)] = lane_op(forward[(j, i)], -1, y[j], u[i], True)
            else:
                east_forward[(j, i)] = lane_op(ZERO, -1, r, u[i], True)

    return east_matrix, east_forward, {"r": r, "u": u, "y": y}


def back(k, store, x_east):
    """Back substitution at tile k.

    x_east: dict (m, j) -> Value for m = k+1..7, j = 0..7.
    Returns dict j -> x_kj.
    """
    x = {}
    for j in range(8):
        acc = store["y"].get(j, ZERO)
        for m in range(7, k, -1):
            acc = lane_op(acc, -1, x_east[(m, j)], store["u"][m], False)
        x[j] = scale(acc, store["r"])
    return x


def chain(feed):
    """Run the tile chain on one tone.

    feed: list of 36 Values in row order of the upper triangle.
    Returns (results, trace): results dict (k, j) -> x_kj for j >= k, trace
    holds every tile's streams for unit tests.
    """
    matrix = {}
    for i in range(8):
        for j in range(i, 8):
            matrix[(i, j)] = feed[entry_index(i, j)]
    forward = {}
    stores = []
    trace = {"east_in": [], "west_in": [], "results": []}
    for k in range(8):
        trace["east_in"].append((dict(matrix), dict(forward)))
        matrix, forward, store = tile(k, matrix, forward)
        stores.append(store)

    x_all = {}
    results = {}
    for k in range(7, -1, -1):
        x_east = {key: value for key, value in x_all.items() if key[0] > k}
        trace["west_in"].append((k, x_east))
        x = back(k, stores[k], x_east)
        for j in range(8):
            x_all[(k, j)] = x[j]
        for j in range(k, 8):
            results[(k, j)] = x[j]
    trace["stores"] = stores
    trace["x"] = x_all
    return results, trace


def east_stream(k, matrix, forward):
    """East stream out of tile k as a list of (kind, Value)."""
    stream = []
    for i in range(k + 1, 8):
        for j in range(i, 8):
            stream.append((KIND_MATRIX, matrix[(i, j)]))
    for i in range(k + 1, 8):
        for j in range(k + 1):
            stream.append((KIND_FORWARD, forward[(j, i)]))
    return stream


def west_stream(k, x_all):
    """West stream out of tile k as a list of (kind, Value)."""
    stream = []
    for m in range(7, k - 1, -1):
        for j in range(8):
            stream.append((KIND_BACK, x_all[(m, j)]))
    return stream


# -----------------------------------------------------------------------------
# Top: feeder, launcher, collector
# -----------------------------------------------------------------------------

def signed16(x):
    x &= 0xFFFF
    return x - 0x10000 if x & 0x8000 else x


def clamp16(x):
    return clamp(x, -32768, 32767)


def feeder(entries, exponent, lambdas):
    """Regularize and normalize one tone.

    entries: 36 (re, im) pairs of signed 16-bit integers, row order.
    exponent: gram_tuser[4:0] of the first beat.
    lambdas: eight LAMBDA register values (bits 20:0 used).
    Returns (stored, tone_exponent): stored is a list of 36 (re, im).
    """
    diagonal = []
    for k in range(8):
        mant = lambdas[k] & 0xFFFF
        lam_exp = (lambdas[k] >> 16) & 0x1F
        shift = lam_exp - exponent
        if shift >= 0:
            term = mant << shift
        else:
            term = round_shift(mant, -shift)
        diagonal.append(entries[entry_index(k, k)][0] + term)

    common = max(0, max(width(d) for d in diagonal) - 16)

    stored = []
    for row in range(8):
        for col in range(row, 8):
            re, im = entries[entry_index(row, col)]
            if row == col:
                stored.append((clamp16(round_shift(diagonal[row], common)), 0))
            else:
                stored.append((round_shift(re, common), round_shift(im, common)))
    return stored, exponent + common


def launcher(stored, tone_exponent):
    return [normalize(re, im, tone_exponent) for re, im in stored]


def collector(results):
    """Round the 36 results to 16 bits at a common exponent.

    Returns (entries, tuser): entries is a list of 36 (re, im), row order.
    """
    tops = [v.e + 8 for v in results.values() if not v.is_zero()]
    top = max(tops) if tops else -128
    out_exp = clamp(top, -128, 127)
    pivot = 0
    sat = 1 if top > 127 else 0
    for value in results.values():
        pivot |= value.clamp
        sat |= value.sat

    def part(mant, e):
        shift = out_exp - e
        if mant == 0:
            return 0
        if shift < 0:
            return 32767 if mant > 0 else -32768
        return clamp16(round_shift(mant, min(shift, SHIFT_CAP)))

    entries = []
    for row in range(8):
        for col in range(row, 8):
            value = results[(row, col)]
            re = part(value.re, value.e)
            im = 0 if row == col else part(value.im, value.e)
            entries.append((re, im))
    tuser = (out_exp & 0xFF) | (pivot << 8) | (sat << 9)
    return entries, tuser


def invert(entries, exponent, lambdas):
    """Whole engine for one tone: Gram entries in, inverse entries out."""
    stored, tone_exponent = feeder(entries, exponent, lambdas)
    feed = launcher(stored, tone_exponent)
    results, _ = chain(feed)
    return collector(results)


# -----------------------------------------------------------------------------
# Beat packing (128-bit data, four 32-bit fields)
# -----------------------------------------------------------------------------

def pack_beats(entries):
    beats = []
    for beat in range(9):
        word = 0
        for field in range(4):
            re, im = entries[4 * beat + field]
            word |= ((re & 0xFFFF) | ((im & 0xFFFF) << 16)) << (32 * field)
        beats.append(word)
    return beats


def unpack_beats(beats):
    entries = []
    for word in beats:
        for field in range(4):
            chunk = (word >> (32 * field)) & 0xFFFFFFFF
            entries.append((signed16(chunk), signed16(chunk >> 16)))
    return entries


def to_complex_matrix(entries, exponent):
    """Full Hermitian matrix as Python complex numbers (for accuracy checks)."""
    full = [[0j] * 8 for _ in range(8)]
    for row in range(8):
        for col in range(row, 8):
            re, im = entries[entry_index(row, col)]
            if row == col:
                im = 0
            value = complex(re, im) * (2.0 ** exponent)
            full[row][col] = value
            full[col][row] = value.conjugate()
    return full
