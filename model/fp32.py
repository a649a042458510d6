from fractions import Fraction

QUIET_NAN = 0x7FC00000
POSITIVE_INFINITY = 0x7F800000
NEGATIVE_INFINITY = 0xFF800000

ZERO = 0
FINITE = 1
INFINITE = 2
NAN = 3


def decode(word):
    word &= 0xFFFFFFFF
    sign = word >> 31
    exponent = (word >> 23) & 0xFF
    fraction = word & 0x7FFFFF
    if exponent == 0xFF:
        if fraction:
            return NAN, sign, 0, 0
        return INFINITE, sign, 0, 0

    # subnormal inputs read as zero of the same sign
    if exponent == 0:
        return ZERO, sign, 0, 0

    return FINITE, sign, fraction | 0x800000, exponent - 150


def zero(sign):
    return sign << 31


def infinity(sign):
    return NEGATIVE_INFINITY if sign else POSITIVE_INFINITY


def round_exact(sign, mantissa, exponent):
    """Round sign * mantissa * 2**exponent to FP32, nearest even, tiny results flushed."""
    if mantissa == 0:
        return zero(sign)

    shift = mantissa.bit_length() - 24
    if shift > 0:
        kept = mantissa >> shift
        rest = mantissa & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
        if kept == 1 << 24:
            kept >>= 1
            shift += 1
    else:
        kept = mantissa << -shift

    # the exponent range is checked after rounding, so a value that rounds up to 2^-126 stays normal
    unbiased = exponent + shift + 23
    if unbiased > 127:
        return infinity(sign)
    if unbiased < -126:
        return zero(sign)
    return (sign << 31) | ((unbiased + 127) << 23) | (kept - (1 << 23))


def from_fraction(value):
    value = Fraction(value)
    sign = 1 if value < 0 else 0
    value = abs(value)
    numerator = value.numerator
    denominator = value.denominator

    # scale so that the quotient carries at least 26 bits, then fold the remainder into a sticky bit
    extra = max(0, denominator.bit_length() - numerator.bit_length() + 26)
    quotient, remainder = divmod(numerator << extra, denominator)
    mantissa = (quotient << 1) | (1 if remainder else 0)
    return round_exact(sign, mantissa, -extra - 1)


def from_fixed(value, fraction_bits):
    """FP32 of the two's complement integer value scaled by 2**-fraction_bits."""
    sign = 1 if value < 0 else 0
    return round_exact(sign, abs(value), -fraction_bits)


def to_fraction(word):
    kind, sign, mantissa, exponent = decode(word)
    if kind == ZERO:
        return Fraction(0)
    if kind != FINITE:
        raise ValueError("not a finite value: %08X" % word)
    magnitude = Fraction(mantissa) * Fraction(2) ** exponent
    return -magnitude if sign else magnitude


def fma(a, b, c):
    """a * b + c with one rounding."""
    kind_a, sign_a, mantissa_a, exponent_a = decode(a)
    kind_b, sign_b, mantissa_b, exponent_b = decode(b)
    kind_c, sign_c, mantissa_c, exponent_c = decode(c)
    product_sign = sign_a ^ sign_b

    # special operands
    if NAN in (kind_a, kind_b, kind_c):
        return QUIET_NAN
    if (kind_a == INFINITE and kind_b == ZERO) or (kind_a == ZERO and kind_b == INFINITE):
        return QUIET_NAN
    if kind_a == INFINITE or kind_b == INFINITE:
        if kind_c == INFINITE and sign_c != product_sign:
            return QUIET_NAN
        return infinity(product_sign)
    if kind_c == INFINITE:
        return infinity(sign_c)

    # zero terms
    if kind_a == ZERO or kind_b == ZERO:
        if kind_c == ZERO:
            return zero(product_sign & sign_c)
        return c & 0xFFFFFFFF
    product_mantissa = mantissa_a * mantissa_b
    product_exponent = exponent_a + exponent_b
    if kind_c == ZERO:
        return round_exact(product_sign, product_mantissa, product_exponent)

    # exact sum on a common exponent
    low = min(product_exponent, exponent_c)
    product_value = product_mantissa << (product_exponent - low)
    addend_value = mantissa_c << (exponent_c - low)
    total = (-product_value if product_sign else product_value) + (-addend_value if sign_c else addend_value)
    if total == 0:
        return zero(0)
    return round_exact(1 if total < 0 else 0, abs(total), low)


def negate(word):
    return (word ^ 0x80000000) & 0xFFFFFFFF
