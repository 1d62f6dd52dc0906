#!/usr/bin/env python3
"""Write tb_arith_vectors.hex, the directed arithmetic quads of the top-level testbench.

Run from the project's root: python3 tests/cases/tb_arith_gen.py
"""

import random
import struct
import sys
from fractions import Fraction
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
from pis_model import evaluate

QUIET_NAN = 0x7FC00000
MAX_FINITE = 0x7F7FFFFF

# sample positions (sx, sy) of the arithmetic configuration, samples 0..7
POSITIONS = ((-8, 1), (0, 3), (5, 0), (0, 0), (7, -8), (-1, -1), (3, 7), (-5, 2))


def position_words():
    words = [0, 0]
    for sample, (sx, sy) in enumerate(POSITIONS):
        byte = (sx & 0xF) | (sy & 0xF) << 4
        words[sample // 4] |= byte << (8 * (sample % 4))
    return words


def bits_of(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def power(exponent, sign=0):
    """FP32 bits of +-2^exponent for a normal exponent."""
    return sign << 31 | (exponent + 127) << 23


def decode(bits):
    sign = bits >> 31 & 1
    exponent = bits >> 23 & 0xFF
    fraction = bits & 0x7FFFFF
    if exponent == 0xFF:
        return ("nan" if fraction else "inf"), sign, None
    if exponent == 0:
        return "zero", sign, Fraction(0)
    magnitude = Fraction((1 << 23) | fraction) * Fraction(2) ** (exponent - 150)
    return "num", sign, -magnitude if sign else magnitude


def round_fp32(value):
    """Round a nonzero exact value once, nearest even, then flush or overflow."""
    sign = 1 if value < 0 else 0
    magnitude = -value if sign else value
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if Fraction(2) ** exponent > magnitude:
        exponent -= 1
    if Fraction(2) ** (exponent + 1) <= magnitude:
        exponent += 1
    scaled = magnitude / Fraction(2) ** (exponent - 23)
    whole = scaled.numerator // scaled.denominator
    rest = scaled - whole
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and whole & 1):
        whole += 1
    if whole == 1 << 24:
        whole >>= 1
        exponent += 1
    if exponent < -126:
        return sign << 31
    if exponent > 127:
        return sign << 31 | 0x7F800000
    return sign << 31 | (exponent + 127) << 23 | (whole & 0x7FFFFF)


def fused(x, a, sx, b, sy):
    """X + a*sx/16 + b*sy/16 under the interface's rules."""
    terms = [decode(x), decode(a), decode(b)]
    if any(kind == "nan" for kind, _, _ in terms):
        return QUIET_NAN
    offsets = [None, sx, sy]
    signs = []
    infinite = []
    values = []
    for (kind, sign, value), offset in zip(terms, offsets):
        if offset is not None:
            sign ^= 1 if offset < 0 else 0
        if kind == "inf":
            if offset == 0:
                return QUIET_NAN
            infinite.append(sign)
            continue
        signs.append(sign if (kind == "zero" or offset == 0) else None)
        values.append(value if offset is None else value * offset / 16)
    if infinite:
        if 0 in infinite and 1 in infinite:
            return QUIET_NAN
        return infinite[0] << 31 | 0x7F800000
    total = sum(values)
    if total == 0:
        every_negative_zero = all(value == 0 for value in values) and all(s == 1 for s in signs)
        return 0x80000000 if every_negative_zero else 0
    return round_fp32(total)


def center(bits):
    kind, sign, _ = decode(bits)
    if kind == "nan":
        return QUIET_NAN
    if kind == "zero":
        return sign << 31
    return bits


def random_normal(rng, low, high, sign=None):
    exponent = rng.randint(low, high)
    fraction = rng.getrandbits(23)
    if sign is None:
        sign = rng.getrandbits(1)
    return sign << 31 | (exponent + 127) << 23 | fraction


def sample_with(sx=None, sy=None, nonzero_x=False, nonzero_y=False):
    for sample, (px, py) in enumerate(POSITIONS):
        if sx is not None and px != sx:
            continue
        if sy is not None and py != sy:
            continue
        if nonzero_x and px == 0:
            continue
        if nonzero_y and py == 0:
            continue
        return sample
    raise ValueError("no such sample")


def directed(rng):
    """(a, b, xs, samples, label) tuples; samples are per pixel."""
    cases = []
    s_m8 = sample_with(sx=-8, sy=1)
    s_x0 = sample_with(sx=0, nonzero_y=True)
    s_y0 = sample_with(sy=0, nonzero_x=True)
    s_00 = sample_with(sx=0, sy=0)
    s_neg = sample_with(sx=-1, sy=-1)
    s_big = sample_with(sx=7, sy=-8)
    one = bits_of(1.0)
    half = bits_of(0.5)
    two = bits_of(2.0)
    inf = 0x7F800000
    ninf = 0xFF800000

    # cancellation cases of the design review, and their negatives
    cases.append((two, power(-100), [one, one | 1 << 31, one, one], [s_m8, s_m8, s_m8, s_m8], "cancellation 2^-104"))
    cases.append((one, power(-90), [half, half, half | 1 << 31, half], [s_m8] * 4, "cancellation 2^-94"))
    cases.append((two | 1 << 31, power(-100, 1), [one | 1 << 31, one, one | 1 << 31, one], [s_m8] * 4, "negated cancellation"))

    # nan inputs
    cases.append((one, one, [0x7FA00000, 0xFFC00001, 0x7F800001, 0x7FFFFFFF], [s_neg] * 4, "nan centers"))
    cases.append((0x7FC00000, one, [one, half, 0, 0x80000000], [s_neg, s_x0, s_y0, s_00], "nan dx"))
    cases.append((one, 0xFFA00001, [one, half, 0, 0x80000000], [s_neg, s_x0, s_y0, s_00], "nan dy"))

    # infinities
    cases.append((one, one, [inf, ninf, inf, ninf], [s_neg, s_neg, s_00, s_big], "infinite centers"))
    cases.append((inf, one, [one, one, one, one], [s_neg, s_big, s_x0, s_y0], "infinite dx"))
    cases.append((one, ninf, [one, one, one, one], [s_neg, s_big, s_y0, s_x0], "infinite dy"))
    cases.append((inf, inf, [one, inf, ninf, inf], [s_neg, s_neg, s_neg, s_big], "opposite infinities"))
    cases.append((ninf, inf, [inf, ninf, one, 0], [s_big, s_big, s_big, s_00], "infinity and zero offsets"))

    # denormal inputs
    cases.append((0x00000001, 0x807FFFFF, [0x00000003, 0x80400000, one, power(-126)], [s_neg, s_big, s_m8, s_neg], "denormal inputs"))
    cases.append((power(-126), power(-126), [0x00000010, 0x80000010, 0, 0x80000000], [s_neg, s_big, s_m8, s_00], "denormal centers, tiny terms"))

    # results that flush or only just stay normal
    cases.append((power(-116), power(-126, 1), [power(-120), power(-120) | 1, power(-119), power(-121)], [s_neg] * 4, "flush to signed zero"))
    cases.append((power(-116), power(-126), [power(-120), power(-120, 1), power(-120) | 1, power(-118)], [s_neg] * 4, "flush to negative zero"))
    edge = power(-126) | 1 << 19
    cases.append((0, power(-126) | 1 << 2, [edge, edge + 1, edge - 1, edge + 2], [s_neg] * 4, "rounding across 2^-126"))

    # overflow and the largest finite value
    cases.append((MAX_FINITE, MAX_FINITE, [MAX_FINITE, MAX_FINITE | 1 << 31, power(127), power(127, 1)], [s_big, s_big, s_neg, s_m8], "overflow"))
    cases.append((power(104), power(103), [MAX_FINITE, MAX_FINITE, MAX_FINITE | 1 << 31, MAX_FINITE], [s_neg, s_big, s_big, s_00], "rounding at the largest value"))

    # signs of zero
    cases.append((0x80000000, 0, [0x80000000, 0x80000000, 0, 0x80000000], [s_neg, s_big, s_neg, s_00], "signed zero terms"))
    cases.append((0x80000000, 0x80000000, [0x80000000, 0, 0x80000001, 0x80000000], [s_x0, s_y0, s_00, s_m8], "negative zeros and zero offsets"))
    cases.append((one | 1 << 31, power(-1), [power(-1), half, power(-3), 0x80000000], [s_00, s_neg, s_m8, s_neg], "zero offsets keep the derivative's sign"))

    # ties, including smaller terms that cancel each other's sticky bits
    cases.append((power(-20, 1), 0, [one, one | 1, one | 2, one | 3], [s_neg] * 4, "ties at 1.0"))
    cases.append((power(-20, 1) | 1, power(-43), [one, one | 1, one | 1 << 31, (one | 1) | 1 << 31], [s_neg] * 4, "tie with cancelling small terms"))
    return cases


def lost_pair_bits():
    """Ties on a large centre, decided by the lowest bit of the pair of smaller terms alone.

    dX/dx * -8 / 16 is 1 - 2^-24 and dX/dy / 16 is 2^-24 + 2^(-24-k), so the pair sums to
    1 + 2^(-24-k). Against a centre of 2^24 (or -(2^24 + 4)) the 1 is exactly half a unit in
    the last place, and the single bit 2^(-24-k) lies far below the result, so only that bit
    turns the tie into a round up (or, subtracted, a round down). The result differs from the
    tie's round to even. Every pixel and both coordinates of a quad carry the same vector, so
    its eight evaluations reach every lane.
    """
    s_m8 = sample_with(sx=-8, sy=1)
    a = 0xBFFFFFFF
    cases = []
    for k in (21, 15, 14, 13, 12):
        b = 107 << 23 | 1 << (23 - k)
        for centre in (power(24), power(24, 1) | 2):
            cases.append((a, b, [centre] * 4, [s_m8] * 4, "tie decided by a lost pair bit"))
    return cases


def lost_third_term_bits():
    """Ties above a partly cancelled pair, decided by the lowest bit of a third term far below it.

    With sample (-8, 1), X = 2^e (1 + 2^(-12-p)) and dX/dx = 2^(e+1) leave the pair 2^(e-12-p), and
    dX/dy / 16 = 2^(e-36-p) (1 + 2^(p-23)) lies 36 + p binades under the centre. Its leading bit is
    exactly half a unit in the last place of the result, and its lowest bit, bit p of its
    significand, is the only other bit of the sum. That bit lands on the last place of the adder's
    window, so only the count of the third term's trailing zeros keeps it as the sticky bit that
    turns the tie into a round up. p runs over 0 to 11, each also with every sign negated.
    """
    s_m8 = sample_with(sx=-8, sy=1)
    cases = []
    for p in range(12):
        for sign in (0, 1):
            x = power(0, sign) | 1 << (11 - p)
            a = power(1, sign)
            b = power(-32 - p, sign) | 1 << p
            cases.append((a, b, [x] * 4, [s_m8] * 4, "tie decided by a lost third-term bit"))
    return cases


def lost_pair_under_third():
    """A tie of the largest term alone, decided by a pair that cancels far below it.

    With sample (7, -8), dX/dx * 7 / 16 has a 26-bit significand that is itself a tie, and X and
    dX/dy * -8 / 16 cancel to the single bit 2^(e+k-23), 60 binades under the top term. Bit k of
    the two significands is where they differ, and for every k that bit falls on the last place
    of the adder's window, so only the count of the pair sum's trailing zeros keeps it as the
    sticky bit. An even tie with a pair of the same sign then rounds up instead of down, and an
    odd tie with a pair of the other sign rounds down instead of up. k runs over 0 to 22.
    """
    s_big = sample_with(sx=7, sy=-8)
    cases = []
    for k in range(23):
        exponent = -67
        a_even = power(exponent + 38 + k) | 6
        a_odd = power(exponent + 38 + k) | 2
        b = power(exponent + 1)
        cases.append((a_even, b, [power(exponent) | 1 << k] * 4, [s_big] * 4, "even tie decided by a lost pair"))
        cases.append((a_odd, b | 1 << k, [power(exponent)] * 4, [s_big] * 4, "odd tie decided by a lost pair"))
    return cases


def cancellation(rng, sample):
    sx, sy = POSITIONS[sample]
    a_exponent = rng.randint(-60, 60)
    a = random_normal(rng, a_exponent, a_exponent)
    product = decode(a)[2] * sx / 16
    x = bits_of(float(-product))
    b_exponent = max(a_exponent - rng.randint(1, 160), -126)
    b = random_normal(rng, b_exponent, b_exponent)
    xs = [x, x, x, x]
    xs[rng.randrange(4)] = random_normal(rng, a_exponent - 5, a_exponent - 4)
    return a, b, xs


def cancellations(rng, count):
    """Pairs of channels in which one term cancels the centre exactly and the third is left."""
    # an offset of -1 or -8 keeps the product, and so the cancelling centre, exact
    samples = [s for s, (sx, _) in enumerate(POSITIONS) if sx in (-8, -1)]
    pairs = []
    for _ in range(count):
        sample = rng.choice(samples)
        first = cancellation(rng, sample) + ([sample] * 4, "exact cancellation")
        second = cancellation(rng, sample) + ([sample] * 4, "exact cancellation")
        pairs.append((first, second))
    return pairs


def filler(rng, label):
    return (random_normal(rng, -2, 2), random_normal(rng, -4, 0), [random_normal(rng, -3, 1) for _ in range(4)], label)


def random_cases(rng, count):
    cases = []
    for _ in range(count):
        base = rng.randint(-130, 125)
        spread = rng.choice([0, 1, 3, 24, 60])
        a = random_normal(rng, max(-126, min(127, base + rng.randint(-spread, spread))), max(-126, min(127, base + spread)))
        b = random_normal(rng, max(-126, min(127, base + rng.randint(-spread, spread))), max(-126, min(127, base + spread)))
        xs = [random_normal(rng, max(-126, min(127, base - 1)), max(-126, min(127, base + 2))) for _ in range(4)]
        samples = [rng.randrange(8) for _ in range(4)]
        cases.append((a, b, xs, samples, "random"))
    return cases


def mask_for(rng, sample):
    higher = rng.getrandbits(8) & ~((2 << sample) - 1) & 0xFF
    mask = 1 << sample | higher
    if mask == 0xFF:
        mask = 1 << sample
    return mask


def main():
    rng = random.Random(20261222)
    quads = []
    for a, b, xs, samples, label in directed(rng):
        quads.append((samples, (a, b, xs, label), filler(rng, "filler")))
    for first, second in cancellations(rng, 24):
        quads.append((first[3], first[:3] + (first[4],), second[:3] + (second[4],)))
    for first, second in zip(*[iter(random_cases(rng, 160))] * 2):
        quads.append((first[3], first[:3] + (first[4],), second[:3] + (second[4],)))
    for case in lost_pair_bits() + lost_third_term_bits() + lost_pair_under_third():
        quads.append((case[3], case[:3] + (case[4],), case[:3] + (case[4],)))

    positions = position_words()
    lines = [
        "// written by tests/cases/tb_arith_gen.py",
        "// header: SAMPLE_POS0, SAMPLE_POS1, quad count",
        "%08x" % positions[0],
        "%08x" % positions[1],
        "%08x" % len(quads),
        "// each quad: four masks, then for I and for J: d/dx, d/dy, four centers, four results",
    ]
    for number, (samples, first, second) in enumerate(quads):
        lines.append("// quad %d: %s / %s" % (number, first[3], second[3]))
        lines.extend("%08x" % mask_for(rng, s) for s in samples)
        for a, b, xs, _ in (first, second):
            lines.append("%08x" % a)
            lines.append("%08x" % b)
            lines.extend("%08x" % x for x in xs)
            for x, s in zip(xs, samples):
                sx, sy = POSITIONS[s]
                result = fused(x, a, sx, b, sy)
                if result != evaluate(x, a, b, sx, sy):
                    sys.exit("quad %d: the reference model gives %08x, this file's model %08x"
                             % (number, evaluate(x, a, b, sx, sy), result))
                lines.append("%08x" % result)
    out = Path(__file__).with_name("tb_arith_vectors.hex")
    out.write_text("\n".join(lines) + "\n")
    print("%s: %d quads" % (out, len(quads)), file=sys.stderr)


if __name__ == "__main__":
    main()
