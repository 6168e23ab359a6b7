import numpy as np

WindowSize = 128
EdgeBeats = 2048
DistBeats = 4096
Engines = 4
DistanceMax = 1023
BoundaryMin = -1
BoundaryMax = 128

# window budget in cycles
LoadCycles = EdgeBeats
Turnaround = 16
ColumnCycles = 32 * (WindowSize + Turnaround) + WindowSize
DrainCycles = DistBeats
SwitchCycles = 100

EdgeFlag = 0x80
OrientMask = 0x3F


def pack_edges(pixels):
    pixels = np.asarray(pixels, dtype=np.uint64).reshape(EdgeBeats, 8)
    beats = np.zeros(EdgeBeats, dtype=np.uint64)
    for byte in range(8):
        beats |= pixels[:, byte] << np.uint64(8 * byte)
    return [int(beat) for beat in beats]


def unpack_edges(beats):
    beats = np.asarray([int(beat) for beat in beats], dtype=np.uint64)
    pixels = np.zeros((EdgeBeats, 8), dtype=np.uint8)
    for byte in range(8):
        pixels[:, byte] = (beats >> np.uint64(8 * byte)) & np.uint64(0xFF)
    return pixels.reshape(WindowSize, WindowSize)


def pack_words(words):
    words = np.asarray(words, dtype=np.uint64).reshape(DistBeats, 4)
    beats = np.zeros(DistBeats, dtype=np.uint64)
    for lane in range(4):
        beats |= words[:, lane] << np.uint64(16 * lane)
    return [int(beat) for beat in beats]


def unpack_words(beats):
    beats = np.asarray([int(beat) for beat in beats], dtype=np.uint64)
    words = np.zeros((DistBeats, 4), dtype=np.uint16)
    for lane in range(4):
        words[:, lane] = (beats >> np.uint64(16 * lane)) & np.uint64(0xFFFF)
    return words.reshape(WindowSize, WindowSize)


def edge_flags(pixels):
    return (np.asarray(pixels) & EdgeFlag) != 0


def load_pass(pixels):
    # the orientation bits are copied whatever the flag says, bit 6 is dropped
    pixels = np.asarray(pixels, dtype=np.uint16)
    return (((pixels >> 7) & 1) << 15) | (pixels & OrientMask)


class Entry:
    __slots__ = ("vertex", "dy", "orient", "f_value", "boundary")

    def __init__(self, vertex, dy, orient, f_value, boundary):
        self.vertex = vertex
        self.dy = dy
        self.orient = orient
        self.f_value = f_value
        self.boundary = boundary


def build(vertices):
    stack = []
    pops = 0
    for q, dy, orient in vertices:
        f_value = q * q + dy * dy

        # pop test against the two top entries
        while len(stack) >= 2:
            top = stack[-1]
            below = stack[-2]
            left = (f_value - top.f_value) * (top.vertex - below.vertex)
            right = (top.f_value - below.f_value) * (q - top.vertex)
            if left <= right:
                stack.pop()
                pops += 1
            else:
                break

        # boundary with the new top
        if stack:
            top = stack[-1]
            boundary = (f_value - top.f_value) // (2 * (q - top.vertex))
            boundary = min(max(boundary, BoundaryMin), BoundaryMax)
        else:
            boundary = BoundaryMin
        stack.append(Entry(q, dy, orient, f_value, boundary))
    return stack, pops


def fill(stack):
    owners = []
    extra = 0
    k = 0
    for q in range(WindowSize):
        advances = 0
        while k + 1 < len(stack) and stack[k + 1].boundary < q:
            k += 1
            advances += 1
        extra += max(0, advances - 1)
        owners.append(stack[k])
    return owners, extra


def column_pass(load_words):
    load_words = np.asarray(load_words, dtype=np.uint16)
    column_words = np.zeros((WindowSize, WindowSize), dtype=np.uint16)
    pops = np.zeros(WindowSize, dtype=np.int64)
    extra = np.zeros(WindowSize, dtype=np.int64)
    for x in range(WindowSize):
        column = load_words[:, x]
        vertices = [(y, 0, int(column[y]) & OrientMask)
                    for y in range(WindowSize) if column[y] >> 15]
        if not vertices:
            continue
        stack, pops[x] = build(vertices)
        owners, extra[x] = fill(stack)
        for q, owner in enumerate(owners):
            dy = abs(q - owner.vertex)
            column_words[q, x] = (1 << 15) | (dy << 8) | owner.orient
    return column_words, pops, extra


def row_pass(column_words):
    column_words = np.asarray(column_words, dtype=np.uint16)
    row_words = np.full((WindowSize, WindowSize), DistanceMax << 6, dtype=np.uint16)
    pops = np.zeros(WindowSize, dtype=np.int64)
    extra = np.zeros(WindowSize, dtype=np.int64)
    for y in range(WindowSize):
        row = column_words[y]
        vertices = [(x, (int(row[x]) >> 8) & 0x7F, int(row[x]) & OrientMask)
                    for x in range(WindowSize) if row[x] >> 15]
        if not vertices:
            continue
        stack, pops[y] = build(vertices)
        owners, extra[y] = fill(stack)
        for q, owner in enumerate(owners):
            distance = (q - owner.vertex) ** 2 + owner.dy ** 2
            row_words[y, q] = (min(distance, DistanceMax) << 6) | owner.orient
    return row_words, pops, extra


def row_engine_cycles(row_pops, row_extra):
    # A fill that outlasts the next build holds the build after it, because
    # that build needs the stack macro the fill is still reading.
    cycles = []
    for engine in range(Engines):
        rows = range(engine, WindowSize, Engines)
        build_end = []
        fill_cycles = []
        start = 0
        for j, y in enumerate(rows):
            if j >= 2:
                start = max(start, build_end[j - 2] + fill_cycles[j - 2])
            build_end.append(start + WindowSize + int(row_pops[y]) + Turnaround)
            fill_cycles.append(WindowSize + int(row_extra[y]))
            start = build_end[-1]
        cycles.append(build_end[-1] + fill_cycles[-1])
    return cycles


def window_cycles(row_pops, row_extra):
    return (LoadCycles + ColumnCycles + max(row_engine_cycles(row_pops, row_extra))
            + DrainCycles + SwitchCycles)


class Window:
    def __init__(self, pixels):
        self.pixels = np.asarray(pixels, dtype=np.uint8).reshape(WindowSize, WindowSize)
        self.load_words = load_pass(self.pixels)
        self.column_words, self.column_pops, self.column_extra = column_pass(
            self.load_words)
        self.row_words, self.row_pops, self.row_extra = row_pass(
            self.column_words)
        self.edges = int(edge_flags(self.pixels).sum())
        self.pops = int(self.row_pops.sum() + self.column_pops.sum())
        self.engine_pops = [int(self.row_pops[engine::Engines].sum())
                            for engine in range(Engines)]
        self.engine_cycles = row_engine_cycles(self.row_pops, self.row_extra)
        self.cycles = window_cycles(self.row_pops, self.row_extra)

    def edge_beats(self):
        return pack_edges(self.pixels)

    def column_beats(self):
        return pack_words(self.column_words)

    def dist_beats(self):
        return pack_words(self.row_words)


def brute_force(pixels, tie_order="column"):
    # every edge against every pixel, least squared distance first, then the
    # tie rule as an edge rank (column then row, or swapped for the self-test)
    pixels = np.asarray(pixels).reshape(WindowSize, WindowSize)
    flags = edge_flags(pixels)
    if not flags.any():
        return np.full((WindowSize, WindowSize), DistanceMax << 6, dtype=np.uint16)
    edge_y, edge_x = np.nonzero(flags)
    if tie_order == "column":
        rank = edge_x * WindowSize + edge_y
    elif tie_order == "row":
        rank = edge_y * WindowSize + edge_x
    else:
        raise ValueError(tie_order)
    order = np.argsort(rank, kind="stable")
    edge_x = edge_x[order].astype(np.int32)
    edge_y = edge_y[order].astype(np.int32)
    edge_orient = (pixels[edge_y, edge_x] & OrientMask).astype(np.uint16)
    edge_rank = np.arange(edge_x.size, dtype=np.int32)

    result = np.zeros((WindowSize, WindowSize), dtype=np.uint16)
    columns = np.arange(WindowSize, dtype=np.int32)[:, None]
    for y in range(WindowSize):
        distance = (columns - edge_x[None, :]) ** 2 + (y - edge_y[None, :]) ** 2
        key = distance * (1 << 14) + edge_rank[None, :]
        nearest = np.argmin(key, axis=1)
        least = np.minimum(distance[columns[:, 0], nearest], DistanceMax)
        result[y] = (least.astype(np.uint16) << 6) | edge_orient[nearest]
    return result


def mismatches(pixels, tie_order="column"):
    window = Window(pixels)
    reference = brute_force(pixels, tie_order)
    return int((window.row_words != reference).sum())
