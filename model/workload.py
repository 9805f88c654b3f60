import math
import struct
from fractions import Fraction

from model.cull import cone_culls, cull_meshlet, plane_culls

GRID_QUADS = 48
GRID_VERTICES = GRID_QUADS + 1
MAX_VERTICES = 64
MAX_TRIANGLES = 124
POSITION_STEP = 256
HEIGHT = 14.0
CULL_TARGET = (0.38, 0.42)


# FP32 WORDS

def float_word(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def word_float(word):
    return struct.unpack("<f", struct.pack("<I", word))[0]


def snorm8(value):
    """meshoptimizer's meshopt_quantizeSnorm(value, 8)."""
    return int(value * 127 + (0.5 if value >= 0 else -0.5))


# SURFACE

def surface_height(x, z):
    half = GRID_QUADS / 2
    return HEIGHT * math.cos(math.pi * x / (2 * half)) * math.cos(math.pi * z / (2 * half))


def surface_normal(x, z):
    half = GRID_QUADS / 2
    scale = math.pi / (2 * half)
    slope_x = -HEIGHT * scale * math.sin(scale * x) * math.cos(scale * z)
    slope_z = -HEIGHT * scale * math.cos(scale * x) * math.sin(scale * z)
    length = math.sqrt(slope_x * slope_x + 1.0 + slope_z * slope_z)
    return (-slope_x / length, 1.0 / length, -slope_z / length)


def quantise(value):
    return round(value * POSITION_STEP)


def octahedral(normal):
    """Two snorm8 bytes of the octahedral encoding of a unit normal."""
    x, y, z = normal
    total = abs(x) + abs(y) + abs(z)
    u = x / total
    v = z / total
    if y < 0:
        u, v = (1 - abs(v)) * math.copysign(1, u), (1 - abs(u)) * math.copysign(1, v)
    return snorm8(u) & 0xFF, snorm8(v) & 0xFF


def build_surface():
    """Quantised positions (in steps of 1/256) and 64-bit records of the 49 x 49 vertices, row order."""
    half = GRID_QUADS // 2
    positions = []
    records = []
    for row in range(GRID_VERTICES):
        for column in range(GRID_VERTICES):
            x = column - half
            z = row - half
            point = (quantise(x), quantise(surface_height(x, z)), quantise(z))
            normal_u, normal_v = octahedral(surface_normal(x, z))
            record = point[0] & 0xFFFF
            record |= (point[1] & 0xFFFF) << 16
            record |= (point[2] & 0xFFFF) << 32
            record |= normal_u << 48
            record |= normal_v << 56
            positions.append(point)
            records.append(record)
    return positions, records


def grid_triangles(quads_across, quads_down, vertices_across):
    """Two triangles a quad, quads in row order, both wound so that their normals point up."""
    triangles = []
    for row in range(quads_down):
        for column in range(quads_across):
            top_left = row * vertices_across + column
            top_right = top_left + 1
            bottom_left = top_left + vertices_across
            bottom_right = bottom_left + 1
            triangles.append((top_left, bottom_left, top_right))
            triangles.append((top_right, bottom_left, bottom_right))
    return triangles


# MESHLET BUILDER

class Meshlet:
    def __init__(self, triangles):
        self.triangles = triangles
        self.vertices = []
        local = {}
        self.local_triangles = []
        for triangle in triangles:
            corners = []
            for vertex in triangle:
                if vertex not in local:
                    local[vertex] = len(self.vertices)
                    self.vertices.append(vertex)
                corners.append(local[vertex])
            self.local_triangles.append(tuple(corners))
        self.sphere = None
        self.cone = None


def build_meshlets(triangles, vertex_count):
    """Greedy builder: grow from the first unused triangle by the adjacent one that adds fewest vertices."""
    by_vertex = [[] for _ in range(vertex_count)]
    for index, triangle in enumerate(triangles):
        for vertex in triangle:
            by_vertex[vertex].append(index)
    used = [False] * len(triangles)
    meshlets = []
    first_unused = 0

    while first_unused < len(triangles):
        chosen = [first_unused]
        used[first_unused] = True
        vertices = set(triangles[first_unused])
        candidates = set()
        for vertex in vertices:
            candidates.update(t for t in by_vertex[vertex] if not used[t])

        while len(chosen) < MAX_TRIANGLES:
            best = None
            for candidate in candidates:
                added = sum(1 for vertex in triangles[candidate] if vertex not in vertices)
                if len(vertices) + added > MAX_VERTICES:
                    continue
                key = (added, candidate)
                if best is None or key < best:
                    best = key
            if best is None:
                break
            candidate = best[1]
            chosen.append(candidate)
            used[candidate] = True
            candidates.discard(candidate)
            for vertex in triangles[candidate]:
                if vertex not in vertices:
                    vertices.add(vertex)
                    candidates.update(t for t in by_vertex[vertex] if not used[t])

        meshlets.append(Meshlet([triangles[t] for t in chosen]))
        while first_unused < len(triangles) and used[first_unused]:
            first_unused += 1
    return meshlets


# BOUNDS

def bounding_sphere(points):
    """FP32 words of center (midpoint of the box) and radius (rounded up), points in steps of 1/256."""
    center = []
    for axis in range(3):
        low = min(p[axis] for p in points)
        high = max(p[axis] for p in points)
        center.append(Fraction(low + high, 2 * POSITION_STEP))
    center_words = [float_word(float(c)) for c in center]
    center = [Fraction(word_float(w)) for w in center_words]
    square = max(sum((Fraction(p[axis], POSITION_STEP) - center[axis]) ** 2 for axis in range(3))
                 for p in points)
    radius_word = float_word(math.sqrt(float(square)))
    while Fraction(word_float(radius_word)) ** 2 < square:
        radius_word += 1
    return center_words + [radius_word]


def normal_cone(points, triangles):
    """Cone word (axis x, y, z, cutoff as snorm8 bytes), computed as meshoptimizer does for a cluster."""
    normals = []
    for triangle in triangles:
        p0, p1, p2 = [points[v] for v in triangle]
        edge1 = [p1[i] - p0[i] for i in range(3)]
        edge2 = [p2[i] - p0[i] for i in range(3)]
        normal = (edge1[1] * edge2[2] - edge1[2] * edge2[1],
                  edge1[2] * edge2[0] - edge1[0] * edge2[2],
                  edge1[0] * edge2[1] - edge1[1] * edge2[0])
        length = math.sqrt(sum(n * n for n in normal))
        normals.append([n / length for n in normal] if length > 0 else [0.0, 0.0, 0.0])

    axis = [sum(n[i] for n in normals) for i in range(3)]
    length = math.sqrt(sum(a * a for a in axis))
    axis = [a / length for a in axis] if length > 0 else [0.0, 0.0, 0.0]
    lowest_dot = min(sum(n[i] * axis[i] for i in range(3)) for n in normals)

    # meshoptimizer gives up on cones wider than about 168 degrees and stores cutoff 1, which never culls
    if lowest_dot <= 0.1:
        return 127 << 24

    cutoff = math.sqrt(1 - lowest_dot * lowest_dot)
    axis_bytes = [snorm8(a) for a in axis]
    error = sum(abs(axis_bytes[i] / 127.0 - axis[i]) for i in range(3))
    cutoff_byte = min(127, int(127 * (cutoff + error) + 1))
    word = 0
    for i, value in enumerate(axis_bytes + [cutoff_byte]):
        word |= (value & 0xFF) << (8 * i)
    return word


# CAMERA

def normalised(vector):
    length = math.sqrt(sum(v * v for v in vector))
    return [v / length for v in vector]


def cross(a, b):
    return [a[1] * b[2] - a[2] * b[1], a[2] * b[0] - a[0] * b[2], a[0] * b[1] - a[1] * b[0]]


def dot(a, b):
    return sum(x * y for x, y in zip(a, b))


def frustum_planes(eye, target, horizontal_fov, vertical_fov, near, far):
    """Six inward planes (a, b, c, d) with unit normals: near, far, left, right, bottom, top."""
    forward = normalised([t - e for t, e in zip(target, eye)])
    right = normalised(cross(forward, [0.0, 1.0, 0.0]))
    up = cross(right, forward)
    half_width = math.radians(horizontal_fov) / 2
    half_height = math.radians(vertical_fov) / 2
    normals = [
        forward,
        [-f for f in forward],
        normalised([math.cos(half_width) * r + math.sin(half_width) * f for r, f in zip(right, forward)]),
        normalised([-math.cos(half_width) * r + math.sin(half_width) * f for r, f in zip(right, forward)]),
        normalised([math.cos(half_height) * u + math.sin(half_height) * f for u, f in zip(up, forward)]),
        normalised([-math.cos(half_height) * u + math.sin(half_height) * f for u, f in zip(up, forward)]),
    ]
    offsets = [-(dot(forward, eye) + near), dot(forward, eye) + far] + [-dot(n, eye) for n in normals[2:]]
    return [[float_word(v) for v in normal + [offset]] for normal, offset in zip(normals, offsets)]


# WORKLOAD

# The camera sits below the rim and looks up at the underside, so that the cone test has back faces to cull.
EYE = (-20.0, -20.0, -10.0)
TARGET = (10.0, -12.0, 20.0)
VERTICAL_FOV = 70.0
NEAR = 0.5
FAR = 200.0


class Workload:
    def __init__(self):
        self.positions, self.records = build_surface()
        triangles = grid_triangles(GRID_QUADS, GRID_QUADS, GRID_VERTICES)
        self.triangle_count = len(triangles)
        self.meshlets = build_meshlets(triangles, len(self.positions))
        for meshlet in self.meshlets:
            points = [self.positions[v] for v in meshlet.vertices]
            meshlet.sphere = bounding_sphere(points)
            meshlet.cone = normal_cone(self.positions, meshlet.triangles)
        self.camera = [float_word(v) for v in EYE]
        self.horizontal_fov = self.choose_field_of_view()
        self.planes = frustum_planes(EYE, TARGET, self.horizontal_fov, VERTICAL_FOV, NEAR, FAR)
        for meshlet in self.meshlets:
            meshlet.culled = cull_meshlet(meshlet.sphere, meshlet.cone, self.planes, self.camera, 1, 1)

    def culled_fraction(self, planes, frustum_enable=1, cone_enable=1):
        culled = sum(1 for m in self.meshlets
                     if cull_meshlet(m.sphere, m.cone, planes, self.camera, frustum_enable, cone_enable))
        return culled / len(self.meshlets)

    def choose_field_of_view(self):
        """Widest horizontal field of view, in whole degrees, whose culled fraction lies in the target band."""
        for degrees in range(120, 20, -1):
            planes = frustum_planes(EYE, TARGET, float(degrees), VERTICAL_FOV, NEAR, FAR)
            fraction = self.culled_fraction(planes)
            if CULL_TARGET[0] <= fraction <= CULL_TARGET[1]:
                return float(degrees)
        raise ValueError("no field of view gives the target culled fraction")

    def check(self):
        """Every triangle in exactly one meshlet, the limits kept, and every vertex inside its sphere."""
        placed = sorted(t for m in self.meshlets for t in m.triangles)
        if placed != sorted(grid_triangles(GRID_QUADS, GRID_QUADS, GRID_VERTICES)):
            raise ValueError("meshlets do not hold every triangle exactly once")
        for m in self.meshlets:
            if len(m.vertices) > MAX_VERTICES or len(m.triangles) > MAX_TRIANGLES:
                raise ValueError("meshlet over the limits")
            center = [Fraction(word_float(w)) for w in m.sphere[:3]]
            radius = Fraction(word_float(m.sphere[3]))
            for v in m.vertices:
                point = [Fraction(c, POSITION_STEP) for c in self.positions[v]]
                if sum((point[i] - center[i]) ** 2 for i in range(3)) > radius ** 2:
                    raise ValueError("vertex outside its bounding sphere")

    def survivors(self):
        return [m for m in self.meshlets if not m.culled]

    def report(self):
        count = len(self.meshlets)
        by_frustum = sum(1 for m in self.meshlets
                         if any(plane_culls(p, m.sphere) for p in self.planes))
        by_cone = sum(1 for m in self.meshlets if cone_culls(m.sphere, m.cone, self.camera))
        culled = sum(1 for m in self.meshlets if m.culled)
        cones = sum(1 for m in self.meshlets if (m.cone >> 24) != 127)
        survivors = self.survivors()
        sizes = sorted(len(m.triangles) for m in self.meshlets)
        lines = [
            f"surface             {GRID_QUADS} x {GRID_QUADS} quads, {len(self.positions)} vertices, "
            f"{self.triangle_count} triangles",
            f"meshlets            {count}",
            f"vertices/meshlet    {sum(len(m.vertices) for m in self.meshlets) / count:.2f}",
            f"triangles/meshlet   {sum(len(m.triangles) for m in self.meshlets) / count:.2f} "
            f"(from {sizes[0]} to {sizes[-1]})",
            f"useful cones        {cones}",
            f"camera              eye {EYE}, target {TARGET}, fov {self.horizontal_fov:.0f} x {VERTICAL_FOV:.0f}",
            f"culled by frustum   {by_frustum}",
            f"culled by cone      {by_cone}",
            f"culled              {culled} of {count} ({100.0 * culled / count:.1f}%)",
            f"surviving           {len(survivors)} meshlets, "
            f"{sum(len(m.triangles) for m in survivors)} triangles",
        ]
        return "\n".join(lines)


if __name__ == "__main__":
    workload = Workload()
    workload.check()
    print(workload.report())
