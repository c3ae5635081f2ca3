# ---------------------------------------------------------------------------
# fp32.py : bit-exact FP32 arithmetic of the lanes and pivot unit
# ---------------------------------------------------------------------------

import struct

# ---------------------------------------------------------------------------
# Constants
# ---------------------------------------------------------------------------

MASK32       = 0xFFFFFFFF
SIGN         = 0x80000000
CANONICAL_NAN = 0x7FC00000
POS_INF      = 0x7F800000
NEG_ZERO     = 0x80000000
ONE          = 0x3F800000
HALF         = 0x3F000000
THREE_EIGHTHS = 0x3EC00000

SEED_BITS    = 10

# ---------------------------------------------------------------------------
# Conversions
# ---------------------------------------------------------------------------


def to_bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def from_bits(bits):
    return struct.unpack("<f", struct.pack("<I", bits & MASK32))[0]


def neg(x):
    return (x ^ SIGN) & MASK32


def is_nan(x):
    return (x & 0x7F800000) == 0x7F800000 and (x & 0x007FFFFF) != 0


def is_inf(x):
    return (x & 0x7FFFFFFF) == POS_INF


def is_zero(x):
    return (x & 0x7F800000) == 0


def is_normal(x):
    exponent = (x >> 23) & 0xFF
    return 0 < exponent < 255


def exact_value(x):
    """Return (sign, integer, power) with |x| = integer * 2**power, subnormals as zero."""
    sign = x >> 31
    exponent = (x >> 23) & 0xFF
    if exponent == 0:
        return sign, 0, 0
    return sign, (1 << 23) | (x & 0x7FFFFF), exponent - 150


# ---------------------------------------------------------------------------
# Rounding of an exact value
# ---------------------------------------------------------------------------


def round_exact(sign, integer, power):
    """Round sign * integer * 2**power (integer > 0) to FP32 by the lane rules."""
    width = integer.bit_length()
    if width > 24:
        drop = width - 24
        kept = integer >> drop
        rest = integer - (kept << drop)
        half = 1 << (drop - 1)
        if rest > half or (rest == half and (kept & 1)):
            kept += 1
        power += drop
        if kept == 1 << 24:
            kept >>= 1
            power += 1
    else:
        kept = integer << (24 - width)
        power -= 24 - width

    # kept in [2**23, 2**24), value = kept * 2**power
    biased = power + 23 + 127
    if biased >= 255:
        return (sign << 31) | POS_INF
    if biased <= 0:
        return sign << 31
    return (sign << 31) | (biased << 23) | (kept & 0x7FFFFF)


# ---------------------------------------------------------------------------
# Fused multiply-add
# ---------------------------------------------------------------------------


def fma(a, b, c):
    """round(a * b + c), one rounding, RNE, subnormal inputs as zero, flush after rounding."""
    a &= MASK32
    b &= MASK32
    c &= MASK32
    if is_nan(a) or is_nan(b) or is_nan(c):
        return CANONICAL_NAN

    sign_a, int_a, pow_a = exact_value(a)
    sign_b, int_b, pow_b = exact_value(b)
    sign_c, int_c, pow_c = exact_value(c)
    sign_p = sign_a ^ sign_b

    # infinities
    inf_a = is_inf(a)
    inf_b = is_inf(b)
    inf_c = is_inf(c)
    if (inf_a and is_zero(b)) or (inf_b and is_zero(a)):
        return CANONICAL_NAN
    if inf_a or inf_b:
        if inf_c and sign_c != sign_p:
            return CANONICAL_NAN
        return (sign_p << 31) | POS_INF
    if inf_c:
        return (sign_c << 31) | POS_INF

    # exact sum
    int_p = int_a * int_b
    pow_p = pow_a + pow_b
    if int_p == 0 and int_c == 0:
        return (sign_p & sign_c) << 31
    if int_p == 0:
        total, power = (-int_c if sign_c else int_c), pow_c
    elif int_c == 0:
        total, power = (-int_p if sign_p else int_p), pow_p
    else:
        power = min(pow_p, pow_c)
        signed_p = int_p << (pow_p - power)
        signed_c = int_c << (pow_c - power)
        total = (-signed_p if sign_p else signed_p) + (-signed_c if sign_c else signed_c)
    if total == 0:
        return 0
    if total < 0:
        return round_exact(1, -total, power)
    return round_exact(0, total, power)


def mul(a, b):
    return fma(a, b, NEG_ZERO)


def add(a, c):
    return fma(a, ONE, c)


def sub(a, c):
    return fma(a, ONE, neg(c))


# ---------------------------------------------------------------------------
# Seed tables
# ---------------------------------------------------------------------------


def _seed_entry(low, high, function):
    """Ten fraction bits of 2c, c = relative minimax constant of function on [low, high]."""
    from fractions import Fraction
    f_low = function(low)
    f_high = function(high)
    constant = 2 * f_low * f_high / (f_low + f_high)
    scaled = (2 * constant - 1) * (1 << SEED_BITS)
    entry = int(scaled + Fraction(1, 2))
    return min(entry, (1 << SEED_BITS) - 1)


def _build_tables():
    from fractions import Fraction
    import math

    def rsqrt_exact(value):
        # rational approximation good to far below the table resolution
        return Fraction(1) / Fraction(math.sqrt(Fraction(value)))

    def reciprocal(value):
        return Fraction(1) / value

    rsqrt_table = []
    for odd in range(2):
        for index in range(128):
            low = Fraction(128 + index, 128) * (2 if odd else 1)
            high = Fraction(129 + index, 128) * (2 if odd else 1)
            rsqrt_table.append(_seed_entry(low, high, rsqrt_exact))

    recip_table = []
    for index in range(256):
        low = Fraction(256 + index, 256)
        high = Fraction(257 + index, 256)
        recip_table.append(_seed_entry(low, high, reciprocal))
    return rsqrt_table, recip_table


RSQRT_TABLE, RECIP_TABLE = _build_tables()


def rsqrt_seed(x):
    """Seed for 1/sqrt(x), x positive normal."""
    exponent = (x >> 23) & 0xFF
    odd = 1 - (exponent & 1)
    index = (odd << 7) | ((x >> 16) & 0x7F)
    seed_exponent = (380 - exponent) >> 1
    return (seed_exponent << 23) | (RSQRT_TABLE[index] << (23 - SEED_BITS))


def recip_seed(b):
    """Seed for 1/b with the sign of b; exponent field held at 1 or above."""
    exponent = (b >> 23) & 0xFF
    index = (b >> 15) & 0xFF
    seed_exponent = max(253 - exponent, 1)
    return (b & SIGN) | (seed_exponent << 23) | (RECIP_TABLE[index] << (23 - SEED_BITS))


# ---------------------------------------------------------------------------
# Reciprocal square root
# ---------------------------------------------------------------------------


def rsqrt_special(x):
    """Result for an operand that is not positive normal, else None."""
    x &= MASK32
    if is_nan(x):
        return CANONICAL_NAN
    if is_zero(x):
        return (x & SIGN) | POS_INF
    if x & SIGN:
        return CANONICAL_NAN
    if is_inf(x):
        return 0
    return None


def rsqrt_steps(x):
    """Newton-Raphson sequence of the pivot unit; returns every intermediate value."""
    y0 = rsqrt_seed(x)
    xy = mul(x, y0)
    error = fma(neg(xy), y0, ONE)
    poly = fma(error, THREE_EIGHTHS, HALF)
    scaled = mul(y0, error)
    y1 = fma(scaled, poly, y0)
    return {"y0": y0, "xy": xy, "e": error, "p": poly, "ye": scaled, "y1": y1}


def rsqrt(x):
    special = rsqrt_special(x)
    if special is not None:
        return special
    return rsqrt_steps(x)["y1"]


# ---------------------------------------------------------------------------
# Division
# ---------------------------------------------------------------------------


def div_special(a, b):
    """Result for operands outside the Newton-Raphson path, else None."""
    a &= MASK32
    b &= MASK32
    sign = (a ^ b) & SIGN
    if is_nan(a) or is_nan(b):
        return CANONICAL_NAN
    if is_inf(a) and is_inf(b):
        return CANONICAL_NAN
    if is_zero(a) and is_zero(b):
        return CANONICAL_NAN
    if is_inf(a) or is_zero(b):
        return sign | POS_INF
    if is_zero(a) or is_inf(b):
        return sign
    return None


def div_steps(a, b):
    y0 = recip_seed(b)
    error = fma(neg(b), y0, ONE)
    q0 = mul(a, y0)
    y1 = fma(y0, error, y0)
    r0 = fma(neg(b), q0, a)
    q1 = fma(r0, y1, q0)
    return {"y0": y0, "e": error, "q0": q0, "y1": y1, "r0": r0, "q1": q1}


def div(a, b):
    special = div_special(a, b)
    if special is not None:
        return special
    return div_steps(a, b)["q1"]
