import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3]))

from model.fma import fma  # noqa: E402

SIGN_BIT = 0x80000000
END_MARKER = "f" * 32


# WORDS

def make_word(sign, exponent, fraction):
    return (sign << 31) | ((exponent & 0xFF) << 23) | (fraction & 0x7FFFFF)


def integer_word(value, weight):
    """FP32 word of value * 2^weight, or None when it is not a normal FP32 number."""
    if value == 0:
        return 0
    sign = 1 if value < 0 else 0
    magnitude = abs(value)
    while magnitude & 1 == 0:
        magnitude >>= 1
        weight += 1
    length = magnitude.bit_length()
    if length > 24:
        return None
    biased = weight + length - 1 + 127
    if biased < 1 or biased > 254:
        return None
    significand = magnitude << (24 - length)
    return make_word(sign, biased, significand)


def random_normal(generator, low=1, high=254):
    return make_word(generator.getrandbits(1), generator.randint(low, high), generator.getrandbits(23))


SPECIAL_WORDS = [
    0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x00400000, 0x00800000, 0x80800000,
    0x00800001, 0x3F800000, 0xBF800000, 0x3F800001, 0x3FFFFFFF, 0x7F7FFFFF, 0xFF7FFFFF,
    0x7F800000, 0xFF800000, 0x7FC00000, 0xFFC00000, 0x7F800001, 0xFFBFFFFF, 0x40000000,
    0x34000000, 0x33800000, 0x1F800000, 0x20000000, 0x5F800000, 0x60000000, 0x4B800000,
    0x3EFFFFFF, 0xC2FE0000, 0x42FE0000,
]


# CASE GENERATORS

def case_random(generator):
    return generator.getrandbits(32), generator.getrandbits(32), generator.getrandbits(32)


def case_close_exponents(generator):
    a = random_normal(generator, 100, 154)
    b = random_normal(generator, 100, 154)
    exponent = ((a >> 23) & 0xFF) + ((b >> 23) & 0xFF) - 127 + generator.randint(-30, 30)
    c = random_normal(generator, max(1, min(254, exponent)), max(1, min(254, exponent)))
    return a, b, c


def case_cancellation(generator):
    a = random_normal(generator, 80, 174)
    b = random_normal(generator, 80, 174)
    product = fma(a, b, 0)
    if (product >> 23) & 0xFF in (0, 0xFF):
        return case_random(generator)
    c = (product ^ SIGN_BIT) + generator.choice([0, 0, 1, -1, 2, -3, 0x40, -0x1000, 0x20000])
    return a, b, c & 0xFFFFFFFF


def case_halfway(generator):
    """Addend chosen so that the exact sum lies on or next to a rounding tie."""
    exponent_a = generator.randint(90, 160)
    exponent_b = generator.randint(90, 160)
    a = make_word(generator.getrandbits(1), exponent_a, generator.getrandbits(23))
    b = make_word(generator.getrandbits(1), exponent_b, generator.getrandbits(23) & generator.choice([0x7FFFFF, 0x7F0000, 0x1, 0x0]))
    significand_a = (1 << 23) | (a & 0x7FFFFF)
    significand_b = (1 << 23) | (b & 0x7FFFFF)
    product = significand_a * significand_b
    round_position = product.bit_length() - 25
    low = product & ((1 << (round_position + 1)) - 1)
    difference = (1 << round_position) - low + generator.choice([0, 0, 0, 1, -1]) + generator.choice([0, 1 << (round_position + 1)])
    if (a ^ b) >> 31:
        difference = -difference
    weight = exponent_a + exponent_b - 300
    c = integer_word(difference, weight)
    if c is None:
        return case_random(generator)
    return a, b, c


def case_tie_with_tail(generator):
    """Product a few units from a tie, and an addend that moves it onto the tie with a tail far below the product."""
    significand_b = generator.getrandbits(23) | (1 << 23) | 1
    round_position = generator.choice([22, 23])
    modulus = 1 << (round_position + 1)
    offset = generator.randint(-200, 200)
    significand_a = (((1 << round_position) + offset) * pow(significand_b, -1, modulus)) % modulus
    if round_position == 22:
        significand_a |= 1 << 23
    product = significand_a * significand_b
    if significand_a < 1 << 23 or product.bit_length() - 25 != round_position:
        return case_random(generator)
    difference = (1 << round_position) - (product % modulus)
    tail_bits = generator.randint(1, 24 - max(1, abs(difference).bit_length()) - 1)
    tail = generator.choice([0, 1, -1, generator.randint(-(1 << tail_bits) + 1, (1 << tail_bits) - 1)])
    exponent_a = generator.randint(100, 150)
    exponent_b = generator.randint(100, 150)
    sign_a = generator.getrandbits(1)
    sign_b = generator.getrandbits(1)
    value = (difference << tail_bits) + tail
    if sign_a ^ sign_b:
        value = -value
    c = integer_word(value, exponent_a + exponent_b - 300 - tail_bits)
    if c is None:
        return case_random(generator)
    a = make_word(sign_a, exponent_a, significand_a)
    b = make_word(sign_b, exponent_b, significand_b)
    return a, b, c


def case_near_overflow(generator):
    exponent_a = generator.randint(127, 254)
    exponent_b = min(254, max(1, 381 - exponent_a + generator.randint(-2, 1)))
    a = make_word(generator.getrandbits(1), exponent_a, generator.getrandbits(23) | generator.choice([0, 0x7FFF00]))
    b = make_word(generator.getrandbits(1), exponent_b, generator.getrandbits(23) | generator.choice([0, 0x7FFF00]))
    c = generator.choice([0, random_normal(generator, 250, 254), random_normal(generator, 1, 254), 0x7F7FFFFF, 0xFF7FFFFF])
    return a, b, c


def case_tiny(generator):
    exponent_a = generator.randint(1, 127)
    exponent_b = min(254, max(1, 128 - exponent_a + generator.randint(-2, 2)))
    a = make_word(generator.getrandbits(1), exponent_a, generator.getrandbits(23) | generator.choice([0, 0x7FFFF0]))
    b = make_word(generator.getrandbits(1), exponent_b, generator.getrandbits(23) | generator.choice([0, 0x7FFFF0]))
    c = generator.choice([0, 0x80000000, random_normal(generator, 1, 3), 0x00800000, 0x80800000, generator.getrandbits(23)])
    return a, b, c


def case_far_exponents(generator):
    a = random_normal(generator, 60, 190)
    b = random_normal(generator, 60, 190)
    exponent = ((a >> 23) & 0xFF) + ((b >> 23) & 0xFF) - 127 + generator.choice([-60, -52, -50, -49, -48, -26, -25, -24, 23, 24, 25, 26, 27, 28, 50])
    c = random_normal(generator, max(1, min(254, exponent)), max(1, min(254, exponent)))
    return a, b, c


def case_cull_like(generator):
    a = random_normal(generator, 110, 140)
    b = generator.choice([0xBF800000, 0xC2FE0000, random_normal(generator, 110, 140)])
    c = generator.choice([0, random_normal(generator, 110, 140)])
    return a, b, c


GENERATORS = [case_random, case_close_exponents, case_cancellation, case_halfway, case_tie_with_tail,
              case_near_overflow, case_tiny, case_far_exponents, case_cull_like]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--count", type=int, default=240000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    generator = random.Random(arguments.seed)
    cases = [(a, b, c) for a in SPECIAL_WORDS for b in SPECIAL_WORDS for c in SPECIAL_WORDS[::3]]
    for index in range(arguments.count):
        cases.append(GENERATORS[index % len(GENERATORS)](generator))

    with open(arguments.output, "w") as output:
        for a, b, c in cases:
            output.write(f"{a:08x}{b:08x}{c:08x}{fma(a, b, c):08x}\n")
        output.write(END_MARKER + "\n")
    print(f"{len(cases)} vectors written to {arguments.output}")


if __name__ == "__main__":
    main()
