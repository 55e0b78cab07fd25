import sys
from array import array
from dataclasses import dataclass, field
from operator import add, mul

MASK32 = 0xFFFFFFFF
PARTS = 4
BLOCK_STRIDE = 15
BLOCK_WORDS = 512
MAX_ROWS = 34
DROP_WORDS = 136
UNITY = 2048
FULL_CODE_GAIN = 2095104
RED = 0
BLACK = 1

CFG_OMEGA = 0x60
CFG_RSCALE = 0x61
CFG_THRESH = 0x62

RESET_SIZE = (3840, 2160)
RESET_OMEGA = 240
RESET_RSCALE = 128
RESET_THRESH = 4
RESET_SWEEP_LIMIT = 128
RESET_PASS_LIMIT = 4

HASH_A = 0x9E3779B1
HASH_B = 0x85EBCA77
HASH_C = 0xC2B2AE3D
HASH_D = 0x27D4EB2F
HASH_E = 0x165667B1
MIX_1 = 0x2C1B3C6D
MIX_2 = 0x297A2D39

PATTERNS = ("white", "grey", "hash", "blocks")


# GEOMETRY

class Geometry:
    def __init__(self, width, height):
        if not valid_size(width, height):
            raise ValueError(f"frame size {width}x{height} outside the specification")
        self.width = width
        self.height = height
        self.stripe_width = width // 4
        self.ncols = width // 256
        self.nrows = (height + 63) // 64
        self.last_lines = height - 64 * (self.nrows - 1)

    def lines(self, row):
        return self.last_lines if row == self.nrows - 1 else 64

    def subpixels(self, row):
        return 192 * self.lines(row)

    def is_red(self, part, row, col):
        return (row + col + part * self.ncols) % 2 == 0

    def blocks(self):
        return [(row, col) for row in range(self.nrows) for col in range(self.ncols)]

    def __repr__(self):
        return f"Geometry({self.width}, {self.height})"


def valid_size(width, height):
    return width % 256 == 0 and 256 <= width <= 3840 and 64 <= height <= 2176


def address(row, col):
    return row * BLOCK_STRIDE + col


# STIMULUS

def hash32(a, b, c, d, e):
    h = ((a * HASH_A) ^ (b * HASH_B) ^ (c * HASH_C) ^ (d * HASH_D) ^ (e * HASH_E)) & MASK32
    h ^= h >> 15
    h = (h * MIX_1) & MASK32
    h ^= h >> 12
    h = (h * MIX_2) & MASK32
    h ^= h >> 15
    return h


class HashLanes:
    # One 64-bit lane of a long integer per pixel, so that a whole line is hashed
    # with a few integer operations. A 32-bit lane times a 32-bit constant fits
    # its lane, and the bits that shifts move into a lane's upper half are masked.
    def __init__(self, count):
        if array("Q").itemsize != 8:
            raise RuntimeError("array type Q is not 64 bits on this platform")
        self.count = count
        ones = int.from_bytes((b"\x01" + b"\x00" * 7) * count, "little")
        self.ones = ones
        self.low32 = ones * MASK32
        self.low10 = ones * 1023
        self.columns = self.pack([(c * HASH_C) & MASK32 for c in range(count)])

    def pack(self, values):
        return int.from_bytes(array("Q", values).tobytes(), sys.byteorder)

    def unpack(self, value):
        return array("Q", value.to_bytes(8 * self.count, sys.byteorder)).tolist()

    def codes(self, seed, part, y, channel):
        base = ((seed * HASH_A) ^ (part * HASH_B) ^ (y * HASH_D) ^ (channel * HASH_E)) & MASK32
        low32 = self.low32
        h = self.columns ^ (base * self.ones)
        h ^= (h >> 15) & low32
        h = (h * MIX_1) & low32
        h ^= (h >> 12) & low32
        h = (h * MIX_2) & low32
        h ^= h >> 15
        return self.unpack(h & self.low10)


class Stimulus:
    # Lines are lists of codes per channel position e (0 blue, 1 green, 2 red),
    # the position of the subpixel within its pixel in the beat.
    def __init__(self, pattern, level=0, seed=0):
        if pattern not in PATTERNS:
            raise ValueError(f"unknown pattern {pattern!r}")
        if not 0 <= level <= 1023:
            raise ValueError(f"level {level} outside 0 to 1023")
        self.pattern = pattern
        self.level = level
        self.seed = seed & MASK32
        self.lanes = {}

    def key(self, part, y):
        if self.pattern in ("white", "grey"):
            return 0
        if self.pattern == "blocks":
            return y >> 6
        return None

    def line(self, part, y, width):
        if self.pattern == "white":
            codes = [1023] * width
            return (codes, codes, codes)
        if self.pattern == "grey":
            codes = [self.level] * width
            return (codes, codes, codes)
        if self.pattern == "blocks":
            return tuple(
                [value for block in range((width + 63) // 64)
                 for value in [hash32(self.seed, part, block, y >> 6, channel) & 1023] * 64][:width]
                for channel in range(3))
        lanes = self.lanes.get(width)
        if lanes is None:
            lanes = self.lanes[width] = HashLanes(width)
        return tuple(lanes.codes(self.seed, part, y, channel) for channel in range(3))


def channel_color(channel):
    return 2 - channel


# LOAD ESTIMATOR

class Tables:
    def __init__(self):
        self.reset()

    def reset(self):
        self.od_base = [[128 * seg for seg in range(8)] for _ in range(3)]
        self.od_slope = [[128] * 8 for _ in range(3)]
        self.sq_base = [[64 * seg * seg for seg in range(8)] for _ in range(3)]
        self.sq_slope = [[64 * (2 * seg + 1) for seg in range(8)] for _ in range(3)]

    def write(self, index, value):
        group, entry = divmod(index, 24)
        color, seg = divmod(entry, 8)
        table, width = ((self.od_base, 10), (self.od_slope, 8), (self.sq_base, 12), (self.sq_slope, 10))[group]
        table[color][seg] = value & ((1 << width) - 1)


def estimator(code, color, tables):
    seg = code >> 7
    fraction = code & 127
    x = min(1023, tables.od_base[color][seg] + ((tables.od_slope[color][seg] * fraction) >> 7))
    q = min(4095, tables.sq_base[color][seg] + ((tables.sq_slope[color][seg] * fraction) >> 7))
    return x, q


def estimator_luts(tables):
    # x in bits 31:0 and q above, so one sum gives both moments of a segment
    luts = []
    for channel in range(3):
        color = channel_color(channel)
        lut = []
        for code in range(1024):
            x, q = estimator(code, color, tables)
            lut.append(x | (q << 32))
        luts.append(lut)
    return luts


# BLOCK RECORDS

def pack_moments(s1, s2, gain):
    return (s1 & 0xFFFFFF) | ((s2 & 0x3FFFFFF) << 24) | ((gain & 0xFFF) << 50)


def unpack_moments(word):
    return word & 0xFFFFFF, (word >> 24) & 0x3FFFFFF, (word >> 50) & 0xFFF


def pack_apply(gain, west, east):
    return (gain & 0xFFF) | ((west & 0xFFF) << 12) | ((east & 0xFFF) << 24)


def unpack_apply(word):
    return word & 0xFFF, (word >> 12) & 0xFFF, (word >> 24) & 0xFFF


def read_word(sram, addr):
    word = sram[addr]
    if word is None:
        raise RuntimeError(f"block record {addr} read before it was written")
    return word


# MOMENT ACCUMULATOR

def segment_sums(codes, luts, ncols):
    # A segment is 32 beats, 64 pixels. A short line ends its last segment early,
    # and segments at or beyond ncols are dropped.
    pixels = len(codes[0])
    sums = []
    for col in range(min(ncols, (pixels + 63) // 64)):
        first = 64 * col
        total = 0
        for channel in range(3):
            total += sum(map(luts[channel].__getitem__, codes[channel][first:first + 64]))
        sums.append((total & MASK32, total >> 32))
    return sums


def clear_records(sram, geometry):
    # The frame command writes zero sums to every record of the frame's size,
    # so a block that no beat of the frame reaches holds 0.
    for row, col in geometry.blocks():
        sram[address(row, col)] = pack_moments(0, 0, UNITY)


def accumulate_line(sram, geometry, y, sums):
    if y >= geometry.height:
        return
    row = y >> 6
    for col, (s1, s2) in enumerate(sums):
        addr = address(row, col)
        old_s1, old_s2, gain = unpack_moments(read_word(sram, addr))
        sram[addr] = pack_moments(old_s1 + s1, old_s2 + s2, gain)


def accumulate_frame(srams, geometry, stimulus, tables):
    luts = estimator_luts(tables)
    for part in range(PARTS):
        clear_records(srams[part], geometry)
        cache = {}
        for y in range(geometry.height):
            key = stimulus.key(part, y)
            sums = cache.get(key) if key is not None else None
            if sums is None:
                sums = segment_sums(stimulus.line(part, y, geometry.stripe_width), luts, geometry.ncols)
                if key is not None:
                    cache[key] = sums
            accumulate_line(srams[part], geometry, y, sums)


# GAIN UPDATER

class Ghosts:
    # Edge registers of each partition. west[p][row] holds the value of the west
    # neighbour's column ncols - 1, and east[p][row] that of its east neighbour's column 0.
    def __init__(self):
        self.west = [[0] * MAX_ROWS for _ in range(PARTS)]
        self.east = [[0] * MAX_ROWS for _ in range(PARTS)]

    def send(self, part, row, col, ncols, value):
        if col == 0 and part > 0:
            self.east[part - 1][row] = value
        if col == ncols - 1 and part < PARTS - 1:
            self.west[part + 1][row] = value


def block_current(s1, s2, gain, drop, n, rscale):
    q2 = (gain * gain) >> 11
    t2 = (q2 * s2) >> 11
    gd = (gain * drop) >> 11
    t1 = (gd * s1) >> 13
    dd = (drop * drop) >> 12
    t0 = (n * dd) >> 8
    current = min(max(t2 + t0 - t1, 0), (1 << 28) - 1)
    return min(65535, (current * rscale) >> 28)


def block_gain(s1, drop, n):
    if s1 == 0:
        return UNITY
    num = min(2048 * s1 + 32 * n * drop, FULL_CODE_GAIN * n)
    return min(4095, num // s1)


def current_walk(srams, drops, ghosts, geometry, rscale):
    currents = []
    for part in range(PARTS):
        grid = []
        for row in range(geometry.nrows):
            n = geometry.subpixels(row)
            line = []
            for col in range(geometry.ncols):
                s1, s2, gain = unpack_moments(read_word(srams[part], address(row, col)))
                drop = drops[part][row][col]
                line.append(block_current(s1, s2, gain, drop, n, rscale))
                ghosts.send(part, row, col, geometry.ncols, drop)
            grid.append(line)
        currents.append(grid)
    return currents


def gain_walk(srams, drops, ghosts, geometry, last):
    for part in range(PARTS):
        for row in range(geometry.nrows):
            n = geometry.subpixels(row)
            for col in range(geometry.ncols):
                addr = address(row, col)
                s1, s2, _ = unpack_moments(read_word(srams[part], addr))
                gain = block_gain(s1, drops[part][row][col], n)
                srams[part][addr] = pack_moments(s1, s2, gain)
                if last:
                    ghosts.send(part, row, col, geometry.ncols, gain)


def apply_walk(srams, ghosts, geometry):
    last_col = geometry.ncols - 1
    for part in range(PARTS):
        west_open = part != 0
        east_open = part != PARTS - 1
        for row in range(geometry.nrows):
            for col in range(geometry.ncols):
                addr = address(row, col)
                gain = unpack_moments(read_word(srams[part], addr))[2]
                west = 0
                east = 0
                if col == 0:
                    west = ghosts.west[part][row] & 0xFFF if west_open else gain
                if col == last_col:
                    east = ghosts.east[part][row] & 0xFFF if east_open else gain
                srams[part][addr] = pack_apply(gain, west, east)


# RELAXATION SOLVER

def half_sweep(drops, currents, ghosts, geometry, color, omega):
    ncols = geometry.ncols
    nrows = geometry.nrows
    largest = []
    for part in range(PARTS):
        grid = drops[part]
        west = ghosts.west[part]
        east = ghosts.east[part]
        west_open = part != 0
        east_open = part != PARTS - 1
        change = 0
        for row in range(nrows):
            line = grid[row]
            above = grid[row - 1] if row > 0 else None
            below = grid[row + 1] if row < nrows - 1 else None
            currents_row = currents[part][row]
            for col in range((color + row + part * ncols) & 1, ncols, 2):
                old = line[col]
                north = above[col] if above else 0
                south = below[col] if below else 0
                if col > 0:
                    w = line[col - 1]
                else:
                    w = west[row] if west_open else old
                if col < ncols - 1:
                    e = line[col + 1]
                else:
                    e = east[row] if east_open else old
                avg = (north + south + w + e + currents_row[col]) >> 2
                new = old + (((avg - old) * omega) >> 7)
                if new < 0:
                    new = 0
                elif new > 65535:
                    new = 65535
                line[col] = new
                if abs(new - old) > change:
                    change = abs(new - old)
        largest.append(change)

    # edge exchange behind the barrier
    for part in range(PARTS):
        for row in range(nrows):
            for col in {0, ncols - 1}:
                if (color + row + col + part * ncols) & 1 == 0:
                    ghosts.send(part, row, col, ncols, drops[part][row][col])
    return largest


@dataclass
class SolveResult:
    sweeps: list = field(default_factory=list)
    converged: list = field(default_factory=list)

    @property
    def total_sweeps(self):
        return sum(self.sweeps)


def solve(srams, drops, geometry, omega, rscale, thresh, sweep_limit, pass_limit):
    ghosts = Ghosts()
    result = SolveResult()
    for index in range(pass_limit):
        currents = current_walk(srams, drops, ghosts, geometry, rscale)
        count = 0
        converged = False
        while count < sweep_limit and not converged:
            red = half_sweep(drops, currents, ghosts, geometry, RED, omega)
            black = half_sweep(drops, currents, ghosts, geometry, BLACK, omega)
            count += 1
            converged = all(max(r, b) <= thresh for r, b in zip(red, black))
        result.sweeps.append(count)
        result.converged.append(converged)
        gain_walk(srams, drops, ghosts, geometry, index == pass_limit - 1)
    apply_walk(srams, ghosts, geometry)
    return result


# DROP MEMORIES

class DropMemory:
    # Drop words 0 to 135 of u_red and u_black, two 16-bit nodes a word. The
    # current words are written and read within one pass and are not kept.
    def __init__(self):
        self.words = [[None] * (2 * DROP_WORDS), [None] * (2 * DROP_WORDS)]

    @staticmethod
    def location(geometry, part, row, col):
        color = RED if geometry.is_red(part, row, col) else BLACK
        k = col >> 1
        return color, 2 * (4 * row + (k >> 1)) + (k & 1)

    def clear(self):
        self.words = [[0] * (2 * DROP_WORDS), [0] * (2 * DROP_WORDS)]

    def destroy(self):
        self.words = [[None] * (2 * DROP_WORDS), [None] * (2 * DROP_WORDS)]

    def load(self, geometry, part):
        grid = []
        for row in range(geometry.nrows):
            line = []
            for col in range(geometry.ncols):
                color, index = self.location(geometry, part, row, col)
                value = self.words[color][index]
                if value is None:
                    raise RuntimeError("drop word read before it was cleared or written")
                line.append(value)
            grid.append(line)
        return grid

    def store(self, geometry, part, grid):
        for row in range(geometry.nrows):
            for col in range(geometry.ncols):
                color, index = self.location(geometry, part, row, col)
                self.words[color][index] = grid[row][col]


# GAIN APPLIER

def gain_nodes(sram, geometry):
    # G(-1), G(0) to G(ncols - 1) and G(ncols) of each record row
    nodes = []
    for row in range(geometry.nrows):
        gains = [unpack_apply(read_word(sram, address(row, col)))[0] for col in range(geometry.ncols)]
        west = unpack_apply(read_word(sram, address(row, 0)))[1]
        east = unpack_apply(read_word(sram, address(row, geometry.ncols - 1)))[2]
        nodes.append([west] + gains + [east])
    return nodes


def interpolation_pair(position, count):
    block = position >> 6
    offset = position & 63
    if offset < 32:
        first, second, t = block - 1, block, offset + 32
    else:
        first, second, t = block, block + 1, offset - 32
    return min(max(first, 0), count - 1), min(max(second, 0), count - 1), t


_ramps = {}


def ramp(difference):
    values = _ramps.get(difference)
    if values is None:
        values = _ramps[difference] = [(difference * t) >> 6 for t in range(64)]
    return values


def line_gains(nodes, geometry, y):
    first, second, t = interpolation_pair(y, geometry.nrows)
    columns = [a + (((b - a) * t) >> 6) for a, b in zip(nodes[first], nodes[second])]
    ncols = geometry.ncols
    gains = []
    for k in range(ncols + 1):
        a = columns[k]
        segment = list(map(a.__add__, ramp(columns[k + 1] - a)))
        if k == 0:
            gains += segment[32:]
        elif k == ncols:
            gains += segment[:32]
        else:
            gains += segment
    return gains


def pixel_gain(nodes, geometry, x, y):
    first, second, t = interpolation_pair(y, geometry.nrows)
    columns = [a + (((b - a) * t) >> 6) for a, b in zip(nodes[first], nodes[second])]
    block = x >> 6
    offset = x & 63
    if offset < 32:
        a, b, t = block - 1, block, offset + 32
    else:
        a, b, t = block, block + 1, offset - 32
    a = min(max(a, -1), geometry.ncols)
    b = min(max(b, -1), geometry.ncols)
    ga = columns[a + 1]
    gb = columns[b + 1]
    return ga + (((gb - ga) * t) >> 6)


def output_subpixel(code, gain):
    return min(1023, (code * gain + 1024) >> 11)


def output_line(codes, gains):
    return tuple(
        [value if (value := (c * g + 1024) >> 11) < 1024 else 1023 for c, g in zip(channel, gains)]
        for channel in codes)


_powers = {}


def signature_powers(width):
    powers = _powers.get(width)
    if powers is None:
        count = 3 * width
        flat = [0] * count
        value = 1
        for k in range(count - 1, -1, -1):
            flat[k] = value
            value = (value * 31) & MASK32
        powers = _powers[width] = tuple(flat[channel::3] for channel in range(3))
    return powers


def line_signature(values):
    powers = signature_powers(len(values[0]))
    return sum(sum(map(mul, values[channel], powers[channel])) for channel in range(3)) & MASK32


def sequential_signature(values):
    sig = 0
    for x in range(len(values[0])):
        for channel in range(3):
            sig = (sig * 31 + values[channel][x]) & MASK32
    return sig


class Applier:
    # Output signatures of one stripe. With gains, an output table indexed by
    # (gain - low) * 1024 + code replaces the per-subpixel product, which is the
    # slow part of the model. A gain range too wide for a table uses output_line.
    TABLE_GAINS = 512

    def __init__(self, sram, valid, geometry, stimulus, part):
        self.geometry = geometry
        self.stimulus = stimulus
        self.part = part
        self.nodes = gain_nodes(sram, geometry) if valid else None
        self.cache = {}
        self.table = None
        if self.nodes is not None:
            self.low = min(min(row) for row in self.nodes)
            high = max(max(row) for row in self.nodes)
            if high - self.low < self.TABLE_GAINS:
                self.table = [value if (value := (c * g + 1024) >> 11) < 1024 else 1023
                              for g in range(self.low, high + 1) for c in range(1024)]

    def signature(self, y, codes=None):
        if self.nodes is None:
            key = self.stimulus.key(self.part, y)
            if key is not None and key in self.cache:
                return self.cache[key]
        if codes is None:
            codes = self.stimulus.line(self.part, y, self.geometry.stripe_width)
        if self.nodes is None:
            sig = line_signature(codes)
            if key is not None:
                self.cache[key] = sig
            return sig
        gains = line_gains(self.nodes, self.geometry, y)
        if self.table is None:
            return line_signature(output_line(codes, gains))
        low = self.low
        base = [(g - low) << 10 for g in gains]
        lookup = self.table.__getitem__
        powers = signature_powers(len(gains))
        return sum(sum(map(mul, map(lookup, map(add, base, codes[channel])), powers[channel]))
                   for channel in range(3)) & MASK32


def apply_frame(srams, valid, geometry, stimulus):
    signatures = []
    for part in range(PARTS):
        applier = Applier(srams[part], valid, geometry, stimulus, part)
        signatures.append([applier.signature(y) for y in range(geometry.height)])
    return signatures


# ENGINE

@dataclass
class SolveRecord:
    sram: int
    geometry: Geometry
    omega: int
    rscale: int
    thresh: int
    sweep_limit: int
    pass_limit: int
    result: SolveResult = None
    drops: list = None
    gains: list = None


class Engine:
    def __init__(self):
        self.blocks = [[[None] * BLOCK_WORDS for _ in range(3)] for _ in range(PARTS)]
        self.drop_memories = [DropMemory() for _ in range(PARTS)]
        self.solves = []
        self.reset()

    # RESET AND MEMORY TEST

    def reset(self):
        self.tables = Tables()
        self.omega = RESET_OMEGA
        self.rscale = RESET_RSCALE
        self.thresh = RESET_THRESH
        self.sweep_limit = RESET_SWEEP_LIMIT
        self.pass_limit = RESET_PASS_LIMIT
        self.solve_enable = 1
        self.pending_size = RESET_SIZE
        self.geometry = Geometry(*RESET_SIZE)
        self.acc, self.slv, self.app = 0, 1, 2
        self.valid = [False] * 3
        self.accumulated = [False] * 3
        self.drops_dirty = True
        self.running = None
        self.overrun = False
        self.last_sweeps = 0
        self.bist_done = False
        self.frame_started = False

    def memory_test(self):
        self.running = None
        self.valid = [False] * 3
        self.accumulated = [False] * 3
        self.drops_dirty = True
        for part in range(PARTS):
            for k in range(3):
                self.blocks[part][k] = [None] * BLOCK_WORDS
            self.drop_memories[part].destroy()
        self.bist_done = True

    # REGISTERS

    def write(self, name, value, index=None):
        # Returns False for a write that the interface answers with ERROR.
        if name == "CTRL":
            self.solve_enable = value & 1
        elif name == "FRAME_SIZE":
            width = value & 0xFFF
            height = (value >> 16) & 0xFFF
            if not valid_size(width, height):
                return False
            self.pending_size = (width, height)
        elif name == "LIMITS":
            sweeps = value & 0xFF
            passes = (value >> 8) & 7
            if not (1 <= sweeps <= 128 and 1 <= passes <= 4):
                return False
            self.sweep_limit = sweeps
            self.pass_limit = passes
        elif name == "FLAGS":
            if value & 1:
                self.overrun = False
        elif name == "CFG":
            if index is None or not 0 <= index <= CFG_THRESH:
                return False
            if index < CFG_OMEGA:
                self.tables.write(index, value)
            elif index == CFG_OMEGA:
                self.omega = value & 0xFF
            elif index == CFG_RSCALE:
                self.rscale = value & 0xFFFF
            else:
                self.thresh = value & 0xFFFF
        else:
            return False
        return True

    def status(self):
        word = 0
        for k in range(3):
            word |= int(self.valid[k]) << k
            word |= int(self.accumulated[k]) << (3 + k)
        word |= int(self.running is not None) << 6
        word |= int(self.overrun) << 7
        word |= self.acc << 8 | self.slv << 10 | self.app << 12
        word |= int(self.bist_done) << 15
        return word

    def active_size(self):
        return self.geometry.width | (self.geometry.height << 16)

    # FRAME SYNC AND SOLVE

    def frame_sync(self):
        swap = self.running is not None
        if swap:
            self.running = None
            self.overrun = True
            self.drops_dirty = True

        if self.pending_size != (self.geometry.width, self.geometry.height):
            self.geometry = Geometry(*self.pending_size)
            self.valid = [False] * 3
            self.accumulated = [False] * 3
            self.drops_dirty = True

        if swap:
            self.acc, self.slv = self.slv, self.acc
        else:
            self.acc, self.slv, self.app = self.app, self.acc, self.slv
        self.valid[self.acc] = False
        self.accumulated[self.acc] = False
        self.frame_started = True
        for part in range(PARTS):
            clear_records(self.blocks[part][self.acc], self.geometry)

        if self.accumulated[self.slv] and self.solve_enable:
            if self.drops_dirty:
                for memory in self.drop_memories:
                    memory.clear()
                self.drops_dirty = False
            self.running = SolveRecord(self.slv, self.geometry, self.omega, self.rscale, self.thresh,
                                       self.sweep_limit, self.pass_limit)
        return self.running

    def finish_solve(self):
        record = self.running
        if record is None:
            return None
        geometry = record.geometry
        srams = [self.blocks[part][record.sram] for part in range(PARTS)]
        drops = [self.drop_memories[part].load(geometry, part) for part in range(PARTS)]
        record.result = solve(srams, drops, geometry, record.omega, record.rscale, record.thresh,
                              record.sweep_limit, record.pass_limit)
        for part in range(PARTS):
            self.drop_memories[part].store(geometry, part, drops[part])
        record.drops = drops
        record.gains = [[[unpack_apply(srams[part][address(row, col)])[0] for col in range(geometry.ncols)]
                         for row in range(geometry.nrows)] for part in range(PARTS)]
        self.valid[record.sram] = True
        self.last_sweeps = record.result.total_sweeps
        self.solves.append(record)
        self.running = None
        return record

    # FRAME

    def run_frame(self, stimulus, check=False):
        geometry = self.geometry
        luts = estimator_luts(self.tables)
        valid = self.valid[self.app]
        signatures = []
        for part in range(PARTS):
            acc_sram = self.blocks[part][self.acc]
            applier = Applier(self.blocks[part][self.app], valid, geometry, stimulus, part) if check else None
            sums_cache = {}
            lines = []
            for y in range(geometry.height):
                key = stimulus.key(part, y)
                codes = None
                sums = sums_cache.get(key) if key is not None else None
                if sums is None:
                    codes = stimulus.line(part, y, geometry.stripe_width)
                    sums = segment_sums(codes, luts, geometry.ncols)
                    if key is not None:
                        sums_cache[key] = sums
                if self.frame_started:
                    accumulate_line(acc_sram, geometry, y, sums)
                if check:
                    lines.append(applier.signature(y, codes))
            signatures.append(lines)
        if self.frame_started:
            self.accumulated[self.acc] = True
        return signatures if check else None

    def apply_gains(self):
        # per stripe, the gains that the applier uses for the present frame
        geometry = self.geometry
        valid = self.valid[self.app]
        result = []
        for part in range(PARTS):
            sram = self.blocks[part][self.app]
            result.append([unpack_apply(read_word(sram, address(row, col)))[0] if valid else UNITY
                           for row, col in geometry.blocks()])
        return valid, result

    # SCENARIO STEPS

    def step_frame(self, stimulus, check=False):
        self.frame_sync()
        gains = self.apply_gains()
        signatures = self.run_frame(stimulus, check)
        self.finish_solve()
        return gains, signatures

    def step_start(self, stimulus, check, line, beat):
        # The memory test starts in this frame, so the beat taken on C1 + 4, beat
        # `beat` of line `line` on every stripe, and every later beat leave at unity gain.
        self.frame_sync()
        geometry = self.geometry
        if not 0 <= line < geometry.height or not 0 <= beat < geometry.stripe_width // 2:
            raise ValueError(f"line {line} beat {beat} outside the {geometry.width}x{geometry.height} frame")
        gains = self.apply_gains()
        signatures = self.split_frame(stimulus, line, beat) if check else None
        self.memory_test()
        return gains, signatures

    def split_frame(self, stimulus, line, beat):
        geometry = self.geometry
        valid = self.valid[self.app]
        signatures = []
        for part in range(PARTS):
            sram = self.blocks[part][self.app]
            applier = Applier(sram, valid, geometry, stimulus, part)
            unity = Applier(sram, False, geometry, stimulus, part)
            lines = [applier.signature(y) for y in range(line)]
            codes = stimulus.line(part, line, geometry.stripe_width)
            if valid:
                applied = output_line(codes, line_gains(applier.nodes, geometry, line))
                codes = tuple(gained[:2 * beat] + plain[2 * beat:] for gained, plain in zip(applied, codes))
            lines.append(line_signature(codes))
            lines += [unity.signature(y) for y in range(line + 1, geometry.height)]
            signatures.append(lines)
        return signatures

    def step_overrun(self, stimulus, check=False):
        if self.frame_sync() is None:
            raise RuntimeError("overrun step starts no solve, so the next frame_sync cannot abort one")
        gains = self.apply_gains()
        signatures = self.run_frame(stimulus, check)
        return gains, signatures

    def step_sync(self):
        self.frame_sync()
        self.finish_solve()
