import random
import struct
import sys

from model.fma import fma

MINUS_ONE = 0xBF800000
MINUS_127 = 0xC2FE0000
ZERO = 0x00000000
SIGN_BIT = 0x80000000


# CONVERSIONS

def snorm8_to_word(value):
    """FP32 word of a signed 8-bit integer (given as -128..127 or as a byte 0..255), exactly."""
    value &= 0xFF
    if value >= 128:
        value -= 256
    if value == 0:
        return ZERO
    sign = 1 if value < 0 else 0
    magnitude = abs(value)
    exponent = magnitude.bit_length() - 1
    fraction = (magnitude << (23 - exponent)) & 0x7FFFFF
    return (sign << 31) | ((exponent + 127) << 23) | fraction


def cone_bytes(cone):
    """Signed axis x, y, z and cutoff from a 32-bit cone word or a list of four bytes."""
    if isinstance(cone, int):
        cone = [(cone >> (8 * i)) & 0xFF for i in range(4)]
    return [b - 256 if (b & 0xFF) >= 128 else b & 0xFF for b in cone]


def word_value(word):
    """Python float of an FP32 word, with a subnormal flushed to a zero of its sign."""
    word &= 0xFFFFFFFF
    if (word >> 23) & 0xFF == 0:
        word &= SIGN_BIT
    return struct.unpack("<f", struct.pack("<I", word))[0]


# OPERATIONS

def plane_distance(plane, sphere):
    """Signed distance s2 of the sphere center from one plane (a, b, c, d)."""
    a, b, c, d = plane
    center_x, center_y, center_z, _ = sphere
    s0 = fma(c, center_z, d)
    s1 = fma(b, center_y, s0)
    return fma(a, center_x, s1)


def plane_culls(plane, sphere):
    radius = sphere[3]
    return word_value(plane_distance(plane, sphere)) < word_value(radius ^ SIGN_BIT)


def cone_terms(sphere, cone, camera):
    """Named results of the 13 cone operations, as FP32 words."""
    center_x, center_y, center_z, radius = sphere
    axis_x, axis_y, axis_z, cutoff = [snorm8_to_word(v) for v in cone_bytes(cone)]
    camera_x, camera_y, camera_z = camera
    terms = {}
    terms["vx"] = fma(camera_x, MINUS_ONE, center_x)
    terms["vy"] = fma(camera_y, MINUS_ONE, center_y)
    terms["vz"] = fma(camera_z, MINUS_ONE, center_z)
    terms["nr"] = fma(radius, MINUS_127, ZERO)
    terms["t0"] = fma(terms["vx"], axis_x, terms["nr"])
    terms["t1"] = fma(terms["vy"], axis_y, terms["t0"])
    terms["t"] = fma(terms["vz"], axis_z, terms["t1"])
    terms["l0"] = fma(terms["vx"], terms["vx"], ZERO)
    terms["l1"] = fma(terms["vy"], terms["vy"], terms["l0"])
    terms["l"] = fma(terms["vz"], terms["vz"], terms["l1"])
    terms["k"] = fma(cutoff, cutoff, ZERO)
    terms["q"] = fma(terms["k"], terms["l"], ZERO)
    terms["p"] = fma(terms["t"], terms["t"], terms["q"] ^ SIGN_BIT)
    return terms


def cone_culls(sphere, cone, camera):
    cutoff = cone_bytes(cone)[3]
    terms = cone_terms(sphere, cone, camera)
    return cutoff > 0 and word_value(terms["t"]) > 0.0 and word_value(terms["p"]) >= 0.0


def cull_meshlet(sphere, cone, planes, camera, frustum_enable, cone_enable):
    """True when the meshlet is culled by an enabled frustum plane or by its enabled cone."""
    frustum = bool(frustum_enable) and any(plane_culls(plane, sphere) for plane in planes)
    backface = bool(cone_enable) and cone_culls(sphere, cone, camera)
    return frustum or backface


# SELF-CHECK

def _float_word(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def self_check(count=2000, seed=1):
    """Compare against double-precision arithmetic on inputs far from every decision boundary."""
    generator = random.Random(seed)
    checked = 0
    failures = 0
    for _ in range(count):
        center = [generator.uniform(-100, 100) for _ in range(3)]
        radius = generator.uniform(0, 20)
        camera = [generator.uniform(-100, 100) for _ in range(3)]
        cone = [generator.randrange(-127, 128) for _ in range(4)]
        planes = []
        for _ in range(6):
            normal = [generator.uniform(-1, 1) for _ in range(3)]
            planes.append(normal + [generator.uniform(-50, 50)])
        sphere_words = [_float_word(v) for v in center + [radius]]
        plane_words = [[_float_word(v) for v in plane] for plane in planes]
        camera_words = [_float_word(v) for v in camera]
        center = [word_value(w) for w in sphere_words[:3]]
        radius = word_value(sphere_words[3])
        planes = [[word_value(w) for w in plane] for plane in plane_words]
        camera = [word_value(w) for w in camera_words]

        distances = [p[0] * center[0] + p[1] * center[1] + p[2] * center[2] + p[3] for p in planes]
        view = [center[i] - camera[i] for i in range(3)]
        dot = sum(view[i] * cone[i] for i in range(3)) - 127 * radius
        length = sum(v * v for v in view)
        square = dot * dot - cone[3] * cone[3] * length
        margins = [abs(d + radius) for d in distances] + [abs(dot), abs(square) / max(1.0, dot * dot)]
        if min(margins) < 1e-3:
            continue
        expected_frustum = any(d < -radius for d in distances)
        expected_cone = cone[3] > 0 and dot > 0 and square >= 0
        for frustum_enable in (0, 1):
            for cone_enable in (0, 1):
                expected = (frustum_enable and expected_frustum) or (cone_enable and expected_cone)
                got = cull_meshlet(sphere_words, [v & 0xFF for v in cone], plane_words, camera_words,
                                   frustum_enable, cone_enable)
                checked += 1
                if got != bool(expected):
                    failures += 1
    print(f"{checked - failures} passed, {failures} failed")
    return failures == 0 and checked > 0


if __name__ == "__main__":
    sys.exit(0 if self_check() else 1)
