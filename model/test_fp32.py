# ---------------------------------------------------------------------------
# test_fp32.py : checks of fp32.py against exact rational arithmetic
# ---------------------------------------------------------------------------

import math
import random
from fractions import Fraction

import pytest

import fp32

# ---------------------------------------------------------------------------
# Rational reference
# ---------------------------------------------------------------------------


def rational(x):
    exponent = (x >> 23) & 0xFF
    if exponent == 0:
        return Fraction(0)
    value = Fraction((1 << 23) | (x & 0x7FFFFF)) * Fraction(2) ** (exponent - 150)
    return -value if x >> 31 else value


def binade(value):
    """Largest e with 2**e <= value, value > 0."""
    e = value.numerator.bit_length() - value.denominator.bit_length()
    if Fraction(2) ** e > value:
        e -= 1
    return e


def reference_round(value, zero_sign):
    """Round a nonzero rational by RNE to 24 bits, unbounded exponent, then flush or overflow."""
    if value == 0:
        return zero_sign << 31
    sign = 1 if value < 0 else 0
    magnitude = abs(value)
    e = binade(magnitude)
    scaled = magnitude / Fraction(2) ** (e - 23)
    whole = scaled.numerator // scaled.denominator
    rest = scaled - whole
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and whole % 2 == 1):
        whole += 1
    if whole == 1 << 24:
        whole >>= 1
        e += 1
    if e > 127:
        return (sign << 31) | 0x7F800000
    if e < -126:
        return sign << 31
    return (sign << 31) | ((e + 127) << 23) | (whole - (1 << 23))


def reference_fma(a, b, c):
    if fp32.is_nan(a) or fp32.is_nan(b) or fp32.is_nan(c):
        return fp32.CANONICAL_NAN
    sign_p = (a ^ b) >> 31
    inf_p = fp32.is_inf(a) or fp32.is_inf(b)
    if inf_p and (fp32.is_zero(a) or fp32.is_zero(b)):
        return fp32.CANONICAL_NAN
    if inf_p and fp32.is_inf(c) and (c >> 31) != sign_p:
        return fp32.CANONICAL_NAN
    if inf_p:
        return (sign_p << 31) | 0x7F800000
    if fp32.is_inf(c):
        return c & 0xFFFFFFFF
    product = rational(a) * rational(b)
    addend = rational(c)
    zero_sign = 0
    if product == 0 and addend == 0:
        zero_sign = sign_p & (c >> 31)
    return reference_round(product + addend, zero_sign)


def ulp_error(result, exact):
    magnitude = abs(exact)
    ulp = Fraction(2) ** (binade(magnitude) - 23)
    return abs(rational(result) - exact) / ulp


# ---------------------------------------------------------------------------
# Operand sets
# ---------------------------------------------------------------------------

EDGE_VALUES = [
    0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x00400000,
    0x00800000, 0x80800000, 0x00800001, 0x00FFFFFF, 0x01000000,
    0x3F800000, 0xBF800000, 0x3F800001, 0x3F7FFFFF, 0x40000000,
    0x3F000000, 0x4B800000, 0x33800000, 0x34000000, 0x7F7FFFFF,
    0xFF7FFFFF, 0x7F000000, 0x5F800000, 0x1F800000, 0x7F800000,
    0xFF800000, 0x7FC00000, 0xFFC00001, 0x7F800001, 0x3FFFFFFF,
]


def random_normal(rng, low=1, high=254):
    return (rng.randrange(2) << 31) | (rng.randrange(low, high + 1) << 23) | rng.randrange(1 << 23)


def random_operand(rng):
    kind = rng.randrange(10)
    if kind == 0:
        return rng.choice(EDGE_VALUES)
    if kind == 1:
        return random_normal(rng, 1, 20)
    if kind == 2:
        return random_normal(rng, 235, 254)
    if kind == 3:
        return rng.getrandbits(32)
    return random_normal(rng, 100, 154)


# ---------------------------------------------------------------------------
# fma, mul, add
# ---------------------------------------------------------------------------


def test_edge_grid():
    for a in EDGE_VALUES:
        for b in EDGE_VALUES:
            for c in EDGE_VALUES:
                assert fp32.fma(a, b, c) == reference_fma(a, b, c), (hex(a), hex(b), hex(c))


def test_random_fma():
    rng = random.Random(11)
    for _ in range(30000):
        a = random_operand(rng)
        b = random_operand(rng)
        c = random_operand(rng)
        assert fp32.fma(a, b, c) == reference_fma(a, b, c), (hex(a), hex(b), hex(c))


def test_cancellation():
    rng = random.Random(12)
    for _ in range(5000):
        a = random_normal(rng, 110, 144)
        b = random_normal(rng, 110, 144)
        product = fp32.mul(a, b)
        if not fp32.is_normal(product):
            continue
        c = fp32.neg(product) ^ rng.randrange(4)
        assert fp32.fma(a, b, c) == reference_fma(a, b, c)


def test_ties():
    # a * b lands exactly halfway between two FP32 values
    rng = random.Random(13)
    for _ in range(3000):
        mantissa = rng.randrange(1 << 22, 1 << 23) | 1
        a = (127 << 23) | (mantissa & 0x7FFFFF) | (rng.randrange(2) << 31)
        b = 0x3F800000 | (rng.randrange(2) << 31)
        c = (104 << 23) | (rng.randrange(2) << 31)
        for operand_c in (c, c ^ 0x80000000, fp32.mul(c, 0x3F000000)):
            assert fp32.fma(a, b, operand_c) == reference_fma(a, b, operand_c)


def test_underflow_boundary():
    rng = random.Random(14)
    for _ in range(5000):
        a = random_normal(rng, 50, 76)
        b = random_normal(rng, 50, 76)
        c = random_normal(rng, 1, 3) if rng.randrange(2) else 0
        assert fp32.fma(a, b, c) == reference_fma(a, b, c), (hex(a), hex(b), hex(c))


def test_rounding_up_to_min_normal():
    # just below 2**-126 before rounding: rounds up to the smallest normal
    a = 0x00FFFFFF
    b = 0x3F800000
    c = 0x80000000
    assert fp32.fma(a, b, c) == a
    below = Fraction(2) ** -126 * (1 - Fraction(1, 1 << 25))
    assert reference_round(below, 0) == 0x00800000
    assert reference_round(below * Fraction(1 - Fraction(1, 1 << 30)), 0) == 0
    assert fp32.fma(0x3F7FFFFF, 0x00800000, 0x80000000) == reference_fma(0x3F7FFFFF, 0x00800000, 0x80000000)


def test_overflow():
    assert fp32.fma(0x7F7FFFFF, 0x40000000, 0) == 0x7F800000
    assert fp32.fma(0x7F7FFFFF, 0x3F800000, 0x73000000) == 0x7F800000
    assert fp32.fma(0x7F7FFFFF, 0x3F800000, 0x72FFFFFF) == 0x7F7FFFFF
    assert fp32.fma(0x7F7FFFFF, 0xC0000000, 0) == 0xFF800000


def test_zero_signs():
    pz, nz, one, neg_one = 0x00000000, 0x80000000, 0x3F800000, 0xBF800000
    assert fp32.fma(pz, one, nz) == pz
    assert fp32.fma(nz, one, nz) == nz
    assert fp32.fma(nz, neg_one, nz) == pz
    assert fp32.fma(one, one, neg_one) == pz
    assert fp32.mul(nz, one) == nz
    assert fp32.mul(pz, one) == pz
    assert fp32.add(0x80000001, nz) == nz
    assert fp32.fma(0x1F800000, 0x1F800000, nz) == pz
    assert fp32.fma(0x9F800000, 0x1F800000, pz) == nz


def test_special_values():
    inf, ninf, nan = 0x7F800000, 0xFF800000, fp32.CANONICAL_NAN
    assert fp32.fma(inf, 0, 0) == nan
    assert fp32.fma(0x00000001, inf, 0) == nan
    assert fp32.fma(inf, 0x3F800000, ninf) == nan
    assert fp32.fma(inf, 0x3F800000, inf) == inf
    assert fp32.fma(0x3F800000, 0x3F800000, ninf) == ninf
    assert fp32.fma(0xFFC12345, 0x3F800000, 0) == nan
    assert fp32.neg(0x7FC00000) == 0xFFC00000


def test_mul_add_definitions():
    rng = random.Random(15)
    for _ in range(3000):
        a = random_operand(rng)
        b = random_operand(rng)
        assert fp32.mul(a, b) == reference_fma(a, b, 0x80000000)
        assert fp32.add(a, b) == reference_fma(a, 0x3F800000, b)


def test_float_conversion():
    assert fp32.to_bits(1.0) == 0x3F800000
    assert fp32.from_bits(0xC0400000) == -3.0


# ---------------------------------------------------------------------------
# Pivot unit
# ---------------------------------------------------------------------------


def exact_rsqrt(x):
    value = rational(x)
    bits = 160
    root = math.isqrt((value.denominator << (2 * bits)) // value.numerator)
    return Fraction(root, 1 << bits)


def test_rsqrt_error():
    rng = random.Random(21)
    operands = [random_normal(rng) & 0x7FFFFFFF for _ in range(4000)]
    operands += [(e << 23) | m for e in (1, 2, 126, 127, 253, 254) for m in (0, 1, 0x7FFFFF, 0x400000)]
    for x in operands:
        assert ulp_error(fp32.rsqrt(x), exact_rsqrt(x)) <= 2, hex(x)
    assert fp32.rsqrt(0x3F800000) == 0x3F800000
    assert fp32.rsqrt(0x40800000) == 0x3F000000


def test_rsqrt_special():
    assert fp32.rsqrt(0x00000000) == 0x7F800000
    assert fp32.rsqrt(0x80000000) == 0xFF800000
    assert fp32.rsqrt(0x00000010) == 0x7F800000
    assert fp32.rsqrt(0xBF800000) == fp32.CANONICAL_NAN
    assert fp32.rsqrt(0xFF800000) == fp32.CANONICAL_NAN
    assert fp32.rsqrt(0x7F800000) == 0
    assert fp32.rsqrt(0x7F800001) == fp32.CANONICAL_NAN


def test_div_error():
    rng = random.Random(22)
    for _ in range(4000):
        a = random_normal(rng, 30, 224)
        b = random_normal(rng, 97, 157)
        exact = rational(a) / rational(b)
        assert ulp_error(fp32.div(a, b), exact) <= 2, (hex(a), hex(b))
    for b in (0x3F800000, 0x3FFFFFFF, 0x3F800001, 0x00800000, 0x7E000000):
        for a in (0x3F800000, 0x3FFFFFFF, 0xBF7FFFFF):
            if b == 0x7E000000:
                a = fp32.neg(fp32.mul(a, 0x40A00000))
            exact = rational(a) / rational(b)
            assert ulp_error(fp32.div(a, b), exact) <= 2, (hex(a), hex(b))


def test_div_special():
    inf, nan = 0x7F800000, fp32.CANONICAL_NAN
    assert fp32.div(0, 0) == nan
    assert fp32.div(inf, 0xFF800000) == nan
    assert fp32.div(0x7FC00001, 0x3F800000) == nan
    assert fp32.div(0x3F800000, 0x80000000) == 0xFF800000
    assert fp32.div(0xBF800000, 0x00000001) == 0xFF800000
    assert fp32.div(0x80000000, 0x3F800000) == 0x80000000
    assert fp32.div(0x3F800000, 0xFF800000) == 0x80000000
    assert fp32.div(0xFF800000, 0x3F800000) == 0xFF800000


@pytest.mark.parametrize("operand", [0x3F800000, 0x40490FDB, 0x3E4CCCCD, 0x7F7FFFFF, 0x00800000])
def test_seeds_in_range(operand):
    seed = fp32.rsqrt_seed(operand)
    assert fp32.is_normal(seed)
    assert abs(rational(seed) - exact_rsqrt(operand)) / exact_rsqrt(operand) < Fraction(1, 256)
    seed = fp32.recip_seed(operand)
    assert fp32.is_normal(seed)
