import random
import sys
from fractions import Fraction

QUIET_NAN = 0x7FC00000
POSITIVE_INFINITY = 0x7F800000
SIGN_BIT = 0x80000000


# FIELDS

def _fields(word):
    sign = (word >> 31) & 1
    exponent = (word >> 23) & 0xFF
    fraction = word & 0x7FFFFF
    return sign, exponent, fraction


def _is_nan(word):
    _, exponent, fraction = _fields(word)
    return exponent == 0xFF and fraction != 0


def _is_infinity(word):
    _, exponent, fraction = _fields(word)
    return exponent == 0xFF and fraction == 0


def _is_zero(word):
    """True for zeros and for subnormals, which are flushed to zero."""
    return _fields(word)[1] == 0


def _significand(word):
    """Integer significand and the weight of its last bit, for a finite nonzero word."""
    _, exponent, fraction = _fields(word)
    return (1 << 23) | fraction, exponent - 150


def _pack_rounded(sign, magnitude, weight):
    """Round magnitude * 2^weight (magnitude > 0) to 24 bits and pack, with FTZ and overflow."""
    length = magnitude.bit_length()
    if length > 24:
        shift = length - 24
        quotient = magnitude >> shift
        remainder = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and (quotient & 1)):
            quotient += 1
        if quotient == 1 << 24:
            quotient >>= 1
            shift += 1
        weight += shift
    else:
        quotient = magnitude << (24 - length)
        weight -= 24 - length
    biased = weight + 23 + 127
    if biased >= 255:
        return (sign << 31) | POSITIVE_INFINITY
    if biased <= 0:
        return sign << 31
    return (sign << 31) | (biased << 23) | (quotient & 0x7FFFFF)


# FUSED MULTIPLY-ADD

def fma(a, b, c):
    """Return the FP32 word of round(a * b + c) for FP32 words a, b and c."""
    a &= 0xFFFFFFFF
    b &= 0xFFFFFFFF
    c &= 0xFFFFFFFF
    sign_a = a >> 31
    sign_b = b >> 31
    sign_c = c >> 31
    sign_product = sign_a ^ sign_b

    # special operands
    if _is_nan(a) or _is_nan(b) or _is_nan(c):
        return QUIET_NAN
    product_infinite = _is_infinity(a) or _is_infinity(b)
    product_zero = _is_zero(a) or _is_zero(b)
    if product_infinite and product_zero:
        return QUIET_NAN
    if product_infinite:
        if _is_infinity(c) and sign_c != sign_product:
            return QUIET_NAN
        return (sign_product << 31) | POSITIVE_INFINITY
    if _is_infinity(c):
        return c

    # zero operands
    addend_zero = _is_zero(c)
    if product_zero and addend_zero:
        return (sign_product & sign_c) << 31
    if product_zero:
        return c

    # exact sum
    significand_a, weight_a = _significand(a)
    significand_b, weight_b = _significand(b)
    product = significand_a * significand_b
    product_weight = weight_a + weight_b
    if addend_zero:
        return _pack_rounded(sign_product, product, product_weight)
    addend, addend_weight = _significand(c)
    weight = min(product_weight, addend_weight)
    total = (-1) ** sign_product * (product << (product_weight - weight))
    total += (-1) ** sign_c * (addend << (addend_weight - weight))
    if total == 0:
        return 0
    return _pack_rounded(1 if total < 0 else 0, abs(total), weight)


# SELF-CHECK

def _value(word):
    """Exact value of a finite word after DAZ, as a Fraction."""
    sign, exponent, fraction = _fields(word)
    if exponent == 0:
        return Fraction(0)
    magnitude = Fraction((1 << 23) | fraction) * Fraction(2) ** (exponent - 150)
    return -magnitude if sign else magnitude


def _reference(a, b, c):
    """Same function by Fraction arithmetic and a separate rounding step."""
    words = (a, b, c)
    if any(_is_nan(w) for w in words):
        return QUIET_NAN
    sign_product = (a ^ b) >> 31
    if _is_infinity(a) or _is_infinity(b):
        if _value(a) == 0 and not _is_infinity(a) or _value(b) == 0 and not _is_infinity(b):
            return QUIET_NAN
        if _is_infinity(c) and (c >> 31) != sign_product:
            return QUIET_NAN
        return (sign_product << 31) | POSITIVE_INFINITY
    if _is_infinity(c):
        return c
    exact = _value(a) * _value(b) + _value(c)
    if exact == 0:
        product_zero = _value(a) == 0 or _value(b) == 0
        if product_zero and _value(c) == 0:
            return (sign_product & (c >> 31)) << 31
        return 0
    sign = 1 if exact < 0 else 0
    magnitude = abs(exact)
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    while magnitude >= Fraction(2) ** (exponent + 1):
        exponent += 1
    while magnitude < Fraction(2) ** exponent:
        exponent -= 1
    scaled = magnitude / Fraction(2) ** (exponent - 23)
    rounded = round(scaled)
    if rounded == 1 << 24:
        rounded >>= 1
        exponent += 1
    biased = exponent + 127
    if biased >= 255:
        return (sign << 31) | POSITIVE_INFINITY
    if biased <= 0:
        return sign << 31
    return (sign << 31) | (biased << 23) | (rounded & 0x7FFFFF)


def _special_words():
    words = [0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x00400000, 0x00800000, 0x80800000,
             0x00800001, 0x3F800000, 0xBF800000, 0x3F800001, 0x3FFFFFFF, 0x7F7FFFFF, 0xFF7FFFFF,
             0x7F800000, 0xFF800000, 0x7FC00000, 0xFFC00000, 0x7F800001, 0x7FBFFFFF, 0x40000000,
             0x34000000, 0x33800000, 0x1F800000, 0x20000000, 0x5F800000, 0x60000000, 0x4B800000,
             0x3EFFFFFF, 0xC2FE0000, 0x42FE0000]
    return words


def _random_word(generator):
    choice = generator.randrange(6)
    if choice == 0:
        return generator.getrandbits(32)
    if choice == 1:
        exponent = generator.choice([0, 1, 2, 3, 125, 126, 127, 128, 252, 253, 254, 255])
        return (generator.getrandbits(1) << 31) | (exponent << 23) | generator.getrandbits(23)
    if choice == 2:
        return (generator.getrandbits(1) << 31) | (generator.randrange(100, 155) << 23) | generator.getrandbits(23)
    if choice == 3:
        fraction = generator.choice([0, 1, 0x7FFFFF, 0x400000, 0x7FFFFE, 0x000003])
        return (generator.getrandbits(1) << 31) | (generator.randrange(256) << 23) | fraction
    if choice == 4:
        return (generator.getrandbits(1) << 31) | (generator.randrange(40, 90) << 23) | generator.getrandbits(23)
    return (generator.getrandbits(1) << 31) | (generator.randrange(1, 255) << 23) | generator.getrandbits(23)


def _cancelling_addend(a, b, generator):
    """An addend close to -(a * b), so that the sum cancels."""
    product = fma(a, b, 0)
    if (product >> 23) & 0xFF in (0, 0xFF):
        return _random_word(generator)
    return (product ^ SIGN_BIT) ^ generator.choice([0, 1, 2, 3, 0x10, 0x400])


def self_check(count=100000, seed=1):
    generator = random.Random(seed)
    specials = _special_words()
    cases = [(a, b, c) for a in specials for b in specials[:12] for c in specials]
    for _ in range(count):
        a = _random_word(generator)
        b = _random_word(generator)
        if generator.randrange(4) == 0:
            c = _cancelling_addend(a, b, generator)
        else:
            c = _random_word(generator)
        cases.append((a, b, c))
    failures = 0
    for a, b, c in cases:
        got = fma(a, b, c)
        expected = _reference(a, b, c)
        if got != expected:
            failures += 1
            if failures <= 10:
                print(f"mismatch fma({a:08x}, {b:08x}, {c:08x}) = {got:08x}, expected {expected:08x}")
    print(f"{len(cases) - failures} passed, {failures} failed")
    return failures == 0


if __name__ == "__main__":
    sys.exit(0 if self_check() else 1)
