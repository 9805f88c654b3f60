import struct

from model.cull import cull_meshlet

ADDRESS_MASK = (1 << 40) - 1
LINE_BYTES = 64
WINDOW_LINES = 1 << 14

OKAY = 0
SLVERR = 2
DECERR = 3

CTRL_ENABLE = 1
CTRL_FRUSTUM = 2
CTRL_CONE = 4

STATUS_DESC_ERROR = 1 << 0
STATUS_COUNT_ERROR = 1 << 1
STATUS_INDEX_ERROR = 1 << 2
STATUS_VERTEX_ERROR = 1 << 3
STATUS_RANGE_ERROR = 1 << 4
STATUS_BITS = 0x3F

TAG_SECOND = 1 << 31
TAG_LAST = 1 << 32
TAG_ERROR = 1 << 33
TAG_ERROR_MESHLET = 1 << 34

MAX_VERTICES = 64
MAX_TRIANGLES = 124

# read kinds, one for each use of the read IDs
READ_DESCRIPTOR = 0
READ_TRIANGLES = 1
READ_INDICES = 2
READ_RECORDS = 3


# MEMORY

class Memory:
    """Lines by line number (byte address bits [39:6]); lines outside the window tag return DECERR."""

    def __init__(self, window_tag=None):
        self.lines = {}
        self.slave_errors = set()
        self.window_tag = window_tag
        self.read_lines = set()

    def write(self, address, data):
        for offset, value in enumerate(data):
            byte_address = (address + offset) & ADDRESS_MASK
            line = byte_address >> 6
            if line not in self.lines:
                self.lines[line] = bytearray(LINE_BYTES)
            self.lines[line][byte_address & (LINE_BYTES - 1)] = value

    def read(self, line):
        self.read_lines.add(line)
        data = bytes(self.lines.get(line, bytes(LINE_BYTES)))
        if self.window_tag is not None and line // WINDOW_LINES != self.window_tag:
            return bytes(LINE_BYTES), DECERR
        if line in self.slave_errors:
            return data, SLVERR
        return data, OKAY


def is_error(response):
    return response in (SLVERR, DECERR)


# DESCRIPTORS

def descriptor_bytes(vertex_offset, triangle_offset, vertex_count, triangle_count, cone, sphere, reserved=0):
    """32 bytes of a descriptor; sphere is four FP32 words, cone the 32-bit axis and cutoff word."""
    word2 = (vertex_count & 0xFF) | (triangle_count & 0xFF) << 8 | (reserved & 0xFFFF) << 16
    words = [vertex_offset & 0xFFFFFFFF, triangle_offset & 0xFFFFFFFF, word2, cone & 0xFFFFFFFF] + list(sphere)
    return struct.pack("<8I", *words)


class Descriptor:
    def __init__(self, data):
        words = struct.unpack("<8I", data)
        self.vertex_offset = words[0]
        self.triangle_offset = words[1]
        self.vertex_count = words[2] & 0xFF
        self.triangle_count = (words[2] >> 8) & 0xFF
        self.cone = words[3]
        self.sphere = list(words[4:8])

    def count_error(self):
        return not (1 <= self.vertex_count <= MAX_VERTICES and 1 <= self.triangle_count <= MAX_TRIANGLES)


# STATE REGISTERS

class State:
    def __init__(self, vi_base=0, tri_base=0, vb_base=0, camera=(0, 0, 0), planes=None):
        self.vi_base = vi_base & ADDRESS_MASK
        self.tri_base = tri_base & ADDRESS_MASK
        self.vb_base = vb_base & ADDRESS_MASK
        self.camera = list(camera)
        self.planes = [list(p) for p in planes] if planes else [[0, 0, 0, 0] for _ in range(6)]

    def apb_writes(self):
        """(offset, data) of every state register write."""
        writes = []
        for offset, base in ((0x020, self.vi_base), (0x028, self.tri_base), (0x030, self.vb_base)):
            writes.append((offset, base & 0xFFFFFFFF))
            writes.append((offset + 4, base >> 32))
        for k, word in enumerate(self.camera):
            writes.append((0x040 + 4 * k, word))
        for p, plane in enumerate(self.planes):
            for k, word in enumerate(plane):
                writes.append((0x080 + 16 * p + 4 * k, word))
        return writes


# OUTPUT

class Pair:
    """A tri_tag and tri_data; data_defined is False where the interface leaves tri_data unspecified."""

    def __init__(self, tag, data, data_defined):
        self.tag = tag
        self.data = data
        self.data_defined = data_defined

    def triangles(self):
        if self.tag & TAG_ERROR_MESHLET:
            return 0
        return 2 if self.tag & TAG_SECOND else 1


class Result:
    def __init__(self):
        self.pairs = []
        self.meshlets = 0
        self.culled = 0
        self.errors = 0
        self.status = 0
        self.status_unknown = 0
        self.reads = []
        self.free_record_reads = 0

    def expect_read(self, kind, address, fewest=1, most=1):
        self.reads.append((kind, address, fewest, most))

    def valid_triangles(self):
        return sum(p.triangles() for p in self.pairs)


# MODEL

class Model:
    def __init__(self, memory, state, ctrl):
        self.memory = memory
        self.state = state
        self.ctrl = ctrl

    def read_span(self, start, length, kind, result):
        """Bytes at start to start + length - 1 (modulo 2^40), one read a line, and whether any read failed."""
        data = bytearray()
        failed = False
        line = None
        content = None
        for offset in range(length):
            address = (start + offset) & ADDRESS_MASK
            if address >> 6 != line:
                line = address >> 6
                content, response = self.memory.read(line)
                result.expect_read(kind, line << 6)
                failed |= is_error(response)
            data.append(content[address & (LINE_BYTES - 1)])
        return bytes(data), failed

    def read_records(self, vertex_indices, result):
        """Record of each local index, and the reads of each record line."""
        base = self.state.vb_base & ~(LINE_BYTES - 1)
        lines = {}
        locals_of_line = {}
        failed = False
        records = []
        for local, vertex in enumerate(vertex_indices):
            address = (base + 8 * vertex) & ADDRESS_MASK
            line = address >> 6
            if line not in lines:
                lines[line] = self.memory.read(line)
                locals_of_line[line] = []
                failed |= is_error(lines[line][1])
            locals_of_line[line].append(local)
            content = lines[line][0]
            offset = address & (LINE_BYTES - 1)
            records.append(int.from_bytes(content[offset:offset + 8], "little"))

        # A local index joins an open group of its line unless the group has its lane or its bank. An
        # unbroken run of local indices with distinct records therefore fills one group, which nothing
        # closes early, and takes exactly one read. Any other line takes one read at least and one for
        # each local index at most.
        for line, local_indices in locals_of_line.items():
            run = local_indices[-1] - local_indices[0] + 1 == len(local_indices)
            distinct = len({vertex_indices[j] for j in local_indices}) == len(local_indices)
            most = 1 if run and distinct else len(local_indices)
            result.expect_read(READ_RECORDS, line << 6, 1, most)
        return records, failed

    def meshlet(self, work_item, result):
        meshlet_id = (work_item >> 40) & 0xFFFFFF
        address = work_item & ADDRESS_MASK & ~31
        content, response = self.memory.read(address >> 6)
        result.expect_read(READ_DESCRIPTOR, address)
        half = 32 * ((address >> 5) & 1)
        descriptor = Descriptor(content[half:half + 32])

        # error meshlets
        if is_error(response) or descriptor.count_error():
            result.status |= STATUS_DESC_ERROR if is_error(response) else STATUS_COUNT_ERROR
            result.errors += 1
            tag = meshlet_id | TAG_LAST | TAG_ERROR | TAG_ERROR_MESHLET
            result.pairs.append(Pair(tag, 0, True))
            return

        # culling
        if cull_meshlet(descriptor.sphere, descriptor.cone, self.state.planes, self.state.camera,
                        self.ctrl & CTRL_FRUSTUM, self.ctrl & CTRL_CONE):
            result.culled += 1
            return

        # triangle list
        vertex_count = descriptor.vertex_count
        triangle_count = descriptor.triangle_count
        list_start = (self.state.tri_base + descriptor.triangle_offset) & ADDRESS_MASK
        corners, list_failed = self.read_span(list_start, 3 * triangle_count, READ_TRIANGLES, result)
        if list_failed:
            result.status |= STATUS_INDEX_ERROR
            result.status_unknown |= STATUS_RANGE_ERROR

        # vertex-index list and records
        index_start = (self.state.vi_base & ~3) + 4 * descriptor.vertex_offset
        entries, index_failed = self.read_span(index_start, 4 * vertex_count, READ_INDICES, result)
        vertex_failed = index_failed
        records = [0] * vertex_count

        # After a failed vertex-index read the entries are unknown, so each local index may make one
        # record read at any address.
        if index_failed:
            result.free_record_reads += vertex_count
        else:
            vertex_indices = struct.unpack(f"<{vertex_count}I", entries)
            records, record_failed = self.read_records(vertex_indices, result)
            vertex_failed |= record_failed
        if vertex_failed:
            result.status |= STATUS_VERTEX_ERROR
        meshlet_failed = list_failed or vertex_failed

        # pairs
        pair_count = (triangle_count + 1) // 2
        for k in range(pair_count):
            second = 2 * k + 1 < triangle_count
            valid_corners = corners[6 * k:6 * k + (6 if second else 3)]
            out_of_range = any(local >= vertex_count for local in valid_corners)
            if out_of_range and not list_failed:
                result.status |= STATUS_RANGE_ERROR
            tag = meshlet_id | (2 * k) << 24
            if second:
                tag |= TAG_SECOND
            if k == pair_count - 1:
                tag |= TAG_LAST
            if meshlet_failed or out_of_range:
                result.pairs.append(Pair(tag | TAG_ERROR, 0, False))
                continue
            data = 0
            for place, local in enumerate(valid_corners):
                data |= records[local] << (64 * place)
            result.pairs.append(Pair(tag, data, True))

    def run(self, work_items):
        result = Result()
        if not self.ctrl & CTRL_ENABLE:
            return result
        for work_item in work_items:
            result.meshlets += 1
            self.meshlet(work_item, result)
        return result


def run(memory, state, ctrl, work_items):
    return Model(memory, state, ctrl).run(work_items)
