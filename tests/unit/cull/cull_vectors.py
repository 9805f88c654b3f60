import argparse
import math
import random
import struct
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3]))

from model.cull import cull_meshlet  # noqa: E402

SIDE_WIDTH = 104
NAN = 0x7FC00000
NEGATIVE_NAN = 0xFFC00001
INFINITY = 0x7F800000
NEGATIVE_INFINITY = 0xFF800000


def word(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def value(word_bits):
    return struct.unpack("<f", struct.pack("<I", word_bits))[0]


# CONFIGURATIONS

def random_planes(generator):
    planes = []
    for _ in range(6):
        normal = [generator.gauss(0, 1) for _ in range(3)]
        length = math.sqrt(sum(n * n for n in normal)) or 1.0
        normal = [n / length for n in normal]
        planes.append([word(n) for n in normal] + [word(generator.uniform(10, 70))])
    return planes


def single_plane(generator, index):
    """Only plane index can cull: the others lie far outside every sphere."""
    planes = random_planes(generator)
    for p in range(6):
        if p != index:
            planes[p][3] = word(1.0e30)
    planes[index][3] = word(generator.uniform(-10, 30))
    return planes


def box_planes(generator):
    """Axis-aligned planes, so that a sphere can touch one exactly."""
    half = [generator.choice([8.0, 16.0, 20.0]) for _ in range(3)]
    planes = []
    for axis in range(3):
        for sign in (1.0, -1.0):
            coefficients = [0.0, 0.0, 0.0]
            coefficients[axis] = sign
            planes.append([word(c) for c in coefficients] + [word(half[axis])])
    return planes


def zero_planes():
    """Plane 0 gives a distance of +0 or -0 for a sphere at the origin, and the others never cull."""
    far = [0x00000000, 0x00000000, 0x00000000, word(1.0e30)]
    return [[0xBF800000, 0x80000000, 0x80000000, 0x80000000]] + [list(far) for _ in range(5)]


def make_configuration(generator, kind, frustum_enable, cone_enable, throughput):
    if kind == "zeros":
        return {"planes": zero_planes(), "camera": [0, 0, 0], "frustum": frustum_enable, "cone": cone_enable,
                "throughput": throughput, "kind": kind}
    if kind == "box":
        planes = box_planes(generator)
    elif kind.startswith("single"):
        planes = single_plane(generator, int(kind[-1]))
    else:
        planes = random_planes(generator)
    camera = [word(generator.uniform(-30, 30)) for _ in range(3)]
    if kind == "special":
        planes[generator.randrange(6)][generator.randrange(4)] = generator.choice([NAN, INFINITY, 0x00000001, 0x80000000])
        camera[generator.randrange(3)] = generator.choice([word(0.0), 0x80000000, 0x00400000])
    return {"planes": planes, "camera": camera, "frustum": frustum_enable, "cone": cone_enable,
            "throughput": throughput, "kind": kind}


# MESHLETS

def snorm(value_float):
    return max(-127, min(127, int(round(value_float * 127))))


ZERO_LIKE = [0x00000000, 0x80000000, 0x00000001, 0x80000001, 0x807FFFFF, 0x00800000, 0x80800000]


def zero_meshlet(generator):
    sphere = [generator.choice(ZERO_LIKE + [word(generator.uniform(-1, 1))]) for _ in range(3)]
    sphere.append(generator.choice(ZERO_LIKE + [word(1.0)]))
    cone = [generator.choice([0, 0, 1, 0x7F, 0x81, generator.randrange(256)]) for _ in range(3)]
    cone.append(generator.choice([1, 5, 127, 0, 0x80]))
    return sphere, cone, 0, generator.getrandbits(SIDE_WIDTH)


def random_meshlet(generator, configuration):
    if configuration["kind"] == "zeros":
        return zero_meshlet(generator)
    camera = [value(w) for w in configuration["camera"]]
    choice = generator.randrange(10)
    center = [generator.uniform(-45, 45) for _ in range(3)]
    radius = generator.choice([generator.uniform(0, 12), generator.uniform(0, 2), 0.0])
    sphere = [word(c) for c in center] + [word(radius)]

    if configuration["kind"] == "box" and choice < 4:
        planes = configuration["planes"]
        plane = generator.randrange(6)
        axis = plane // 2
        sign = 1.0 if plane % 2 == 0 else -1.0
        half = value(planes[plane][3])
        radius = generator.choice([0.0, 1.0, 2.5, 4.0])
        touching = -(half + radius) * sign
        sphere[axis] = word(touching)
        sphere[3] = word(radius)
        nudge = generator.choice([0, 0, 1, -1])
        sphere[axis] = (sphere[axis] + nudge) & 0xFFFFFFFF if sphere[axis] & 0x7FFFFFFF else sphere[axis]
        if radius == 0.0 and generator.randrange(2):
            sphere[3] = 0x80000000
    elif choice == 4:
        index = generator.randrange(4)
        sphere[index] = generator.choice([NAN, NEGATIVE_NAN, INFINITY, NEGATIVE_INFINITY, 0x00000001, 0x80000003, 0x7F7FFFFF, 0xFF7FFFFF])
    elif choice == 5:
        sphere[3] = generator.choice([0x00000001, 0x807FFFFF, 0x80000000, 0x00000000, INFINITY, NAN, 0xBF800000])

    view = [value(sphere[i]) - camera[i] if math.isfinite(value(sphere[i])) else 1.0 for i in range(3)]
    length = math.sqrt(sum(v * v for v in view)) or 1.0
    if generator.randrange(3):
        axis = [snorm(v / length + generator.gauss(0, 0.2)) for v in view]
    else:
        axis = [generator.randrange(-128, 128) for _ in range(3)]
    cutoff = generator.choice([generator.randrange(1, 128), generator.randrange(1, 40), 0, -generator.randrange(1, 129),
                               generator.randrange(-128, 128), 127])
    cone = [(a & 0xFF) for a in axis] + [cutoff & 0xFF]
    bypass = 1 if generator.randrange(20) == 0 else 0
    side = generator.getrandbits(SIDE_WIDTH)
    return sphere, cone, bypass, side


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--count", type=int, default=2400)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    generator = random.Random(arguments.seed)
    plan = [
        ("random", 1, 1), ("box", 1, 1), ("random", 1, 0), ("random", 0, 1), ("box", 0, 0),
        ("special", 1, 1), ("random", 1, 1), ("box", 1, 1), ("zeros", 1, 1), ("zeros", 1, 0), ("zeros", 0, 1),
    ] + [(f"single{p}", 1, 0) for p in range(6)]
    configurations = []
    for kind, frustum_enable, cone_enable in plan:
        configurations.append(make_configuration(generator, kind, frustum_enable, cone_enable, 0))
    configurations.append(make_configuration(generator, "random", 1, 1, 1))

    per_batch = arguments.count // (len(configurations) - 1)
    meshlets = []
    culled_count = 0
    for batch, configuration in enumerate(configurations):
        count = 200 if configuration["throughput"] else per_batch
        for _ in range(count):
            sphere, cone, bypass, side = random_meshlet(generator, configuration)
            if configuration["throughput"]:
                bypass = 0
            culled = 0 if bypass else int(cull_meshlet(sphere, cone, configuration["planes"], configuration["camera"],
                                                       configuration["frustum"], configuration["cone"]))
            culled_count += culled
            meshlets.append((batch, sphere, cone, bypass, side, culled))

    with open(arguments.output + ".config", "w") as output:
        for configuration in configurations:
            bits = 0
            for p, plane in enumerate(configuration["planes"]):
                for k, coefficient in enumerate(plane):
                    bits |= coefficient << (32 * (4 * p + k))
            for i, coordinate in enumerate(configuration["camera"]):
                bits |= coordinate << (768 + 32 * i)
            bits |= configuration["frustum"] << 864
            bits |= configuration["cone"] << 865
            bits |= configuration["throughput"] << 866
            output.write(f"{bits:0224x}\n")

    with open(arguments.output + ".meshlets", "w") as output:
        for batch, sphere, cone, bypass, side, culled in meshlets:
            bits = 0
            for i, coordinate in enumerate(sphere):
                bits |= coordinate << (32 * i)
            for i, byte in enumerate(cone):
                bits |= byte << (128 + 8 * i)
            bits |= side << 160
            bits |= culled << 264
            bits |= bypass << 265
            bits |= batch << 272
            output.write(f"{bits:072x}\n")
        output.write("f" * 72 + "\n")

    print(f"{len(meshlets)} meshlets in {len(configurations)} batches, {culled_count} culled, written to {arguments.output}.*")


if __name__ == "__main__":
    main()
