"""Caruaru-PSR reference model"""

import zlib

TILES = 2025
COLUMNS = 45
LANES = 4
BEATS = 16
LINES = 360
LINE_BEATS = 90
HIGHEST = (2024, 2021, 2022, 2023)
ERRORS_MAX = 255

RING_ID = 0x5053
DEPTH_RESET = 4
CREDITS_MAX = 15
CREDITS_LOW = 2

# Force request timing in clk edges (ECO b)
FORCE_EDGES = (5, 6)
DECISION_EDGES = 2
RING_EDGES = 21
FIRST_DECISION_AFTER_RESET = 21
FIRST_DECISION_AFTER_RESTART = 18


# Geometry

def tile_position(index):
    return index % COLUMNS, index // COLUMNS


def lane_of(index):
    return index % LANES


def lane_tile(index):
    return index // LANES


def hash_location(index):
    """Hash word, bank, address and slot of a tile."""
    word = index // 4
    return word, word % 2, word // 2, index % 4


def lane_location(tile, half):
    """Lane word, bank and address of half h of lane tile t."""
    return 2 * tile + half, 2 * (tile & 1) + half, tile // 2


# Pixels and beats

def pack_pixel(rgb):
    red, green, blue = rgb
    return (red << 16) | (green << 8) | blue


def unpack_pixel(value):
    return (value >> 16) & 0xFF, (value >> 8) & 0xFF, value & 0xFF


def pack_beat(pixels):
    value = 0
    for p, rgb in enumerate(pixels):
        value |= pack_pixel(rgb) << (24 * p)
    return value


def unpack_beat(value):
    return [unpack_pixel((value >> (24 * p)) & 0xFFFFFF) for p in range(4)]


def tile_to_beats(picture):
    """Split an 8x8 picture (rows of RGB tuples) into 16 beats."""
    beats = []
    for b in range(BEATS):
        row = b // 2
        column = 4 * (b % 2)
        beats.append(pack_beat(picture[row][column:column + 4]))
    return beats


def beats_to_tile(beats):
    picture = [[None] * 8 for _ in range(8)]
    for b, value in enumerate(beats):
        row = b // 2
        column = 4 * (b % 2)
        for p, rgb in enumerate(unpack_beat(value)):
            picture[row][column + p] = rgb
    return picture


def block_pixels(picture, block):
    """Pixels of block 0 to 3 in raster order n = 4 row + column."""
    top = 4 * (block // 2)
    left = 4 * (block % 2)
    return [picture[top + n // 4][left + n % 4] for n in range(16)]


# CRC

def tile_crc(beats):
    data = bytearray()
    for value in beats:
        data += value.to_bytes(12, "little")
    return zlib.crc32(bytes(data)) & 0xFFFFFFFF


def crc32_bitwise(data):
    """Reflected CRC-32 written out bit by bit, to cross-check zlib."""
    crc = 0xFFFFFFFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            if crc & 1:
                crc = (crc >> 1) ^ 0xEDB88320
            else:
                crc >>= 1
    return crc ^ 0xFFFFFFFF


# Encoder

def quantize(rgb):
    red, green, blue = rgb
    return ((red // 8) << 11) | ((green // 4) << 5) | (blue // 8)


def expand(code):
    red = (code >> 11) & 0x1F
    green = (code >> 5) & 0x3F
    blue = code & 0x1F
    return 8 * red + red // 4, 4 * green + green // 16, 8 * blue + blue // 4


def palette(e0, e1):
    a = expand(e0)
    b = expand(e1)
    third = tuple((2 * a[c] + b[c] + 1) // 3 for c in range(3))
    two_thirds = tuple((a[c] + 2 * b[c] + 1) // 3 for c in range(3))
    return [a, b, third, two_thirds]


def distance(pixel, color):
    return sum(abs(pixel[c] - color[c]) for c in range(3))


def luma(rgb):
    return rgb[0] + 2 * rgb[1] + rgb[2]


def candidate_pairs(pixels, candidates):
    """Endpoint pairs (hi, lo) of candidates 0 to candidates - 1."""
    high = tuple(max(p[c] for p in pixels) for c in range(3))
    low = tuple(min(p[c] for p in pixels) for c in range(3))
    pairs = [(high, low)]
    if candidates >= 2:
        lumas = [luma(p) for p in pixels]
        brightest = lumas.index(max(lumas))
        darkest = lumas.index(min(lumas))
        pairs.append((pixels[brightest], pixels[darkest]))
    if candidates >= 3:
        inset = [(high[c] - low[c]) // 16 for c in range(3)]
        pairs.append((tuple(high[c] - inset[c] for c in range(3)),
                      tuple(low[c] + inset[c] for c in range(3))))
    return pairs


def index_block(pixels, e0, e1):
    """Indices and total error of one endpoint pair."""
    colors = palette(e0, e1)
    indices = []
    error = 0
    for pixel in pixels:
        distances = [distance(pixel, color) for color in colors]
        best = distances.index(min(distances))
        indices.append(best)
        error += distances[best]
    return indices, error


def encode_block(pixels, candidates, detail=False):
    if not 1 <= candidates <= 3:
        raise ValueError("candidates must be 1 to 3")
    best = None
    for number, (high, low) in enumerate(candidate_pairs(pixels, candidates)):
        e0 = quantize(high)
        e1 = quantize(low)
        indices, error = index_block(pixels, e0, e1)
        if best is None or error < best[0]:
            best = (error, number, e0, e1, indices)
    error, number, e0, e1, indices = best
    code = (e0 << 48) | (e1 << 32)
    for n, index in enumerate(indices):
        code |= index << (2 * n)
    if detail:
        return code, number, error
    return code


def decode_block(code):
    colors = palette((code >> 48) & 0xFFFF, (code >> 32) & 0xFFFF)
    return [colors[(code >> (2 * n)) & 3] for n in range(16)]


def decode_row(code, row):
    """Scanout beat of one block row."""
    pixels = decode_block(code)
    return pack_beat(pixels[4 * row:4 * row + 4])


def encode_tile(beats, candidates):
    picture = beats_to_tile(beats)
    return [encode_block(block_pixels(picture, block), candidates) for block in range(4)]


def lane_words(codes):
    """The two 128-bit lane words of a tile, half 0 then half 1."""
    return [codes[2 * h] | (codes[2 * h + 1] << 64) for h in range(2)]


# Scanout

def scanout_line(line, codes_of_tile):
    """The 90 beats of one line, each (data, sol, sof).

    codes_of_tile(i) gives the four block codes shown for tile i.
    """
    ty = line // 8
    half = (line % 8) // 4
    row = line % 4
    beats = []
    for tx in range(COLUMNS):
        codes = codes_of_tile(COLUMNS * ty + tx)
        for part in range(2):
            first = tx == 0 and part == 0
            beats.append((decode_row(codes[2 * half + part], row), first, first and line == 0))
    return beats


def scanout_source(line, beat):
    """Tile, block and block row of one scanout beat."""
    ty = line // 8
    half = (line % 8) // 4
    return COLUMNS * ty + beat // 2, 2 * half + beat % 2, line % 4


# Core

class Tile:
    """One tile as the hash partition sees it: beats of (data, index)."""

    def __init__(self, stream, beats):
        self.stream = stream
        self.beats = beats
        self.index = beats[0][1]

    def well_formed(self, previous, first):
        k = self.stream
        if len(self.beats) != BEATS:
            return False
        if any(index != self.index for _, index in self.beats):
            return False
        if self.index % LANES != k or self.index >= TILES:
            return False
        return first or self.index == k or self.index == previous + 4

    def data(self):
        return [data for data, _ in self.beats]


class Status:
    FIELDS = ("forced", "x_min", "x_max", "y_min", "y_max", "changed", "errors")

    def __init__(self, forced=0, x_min=0, x_max=0, y_min=0, y_max=0, changed=0, errors=0):
        self.forced = forced
        self.x_min = x_min
        self.x_max = x_max
        self.y_min = y_min
        self.y_max = y_max
        self.changed = changed
        self.errors = errors

    def as_tuple(self):
        return tuple(getattr(self, name) for name in self.FIELDS)

    def __eq__(self, other):
        return self.as_tuple() == other.as_tuple()

    def __repr__(self):
        return "Status(" + ", ".join(f"{n}={v}" for n, v in zip(self.FIELDS, self.as_tuple())) + ")"


class Frame:
    def __init__(self):
        self.forced = None
        self.changed = 0
        self.errors = 0
        self.columns = []
        self.rows = []
        self.rewritten = []
        self.waiting = []

    def status(self):
        if self.changed:
            return Status(int(self.forced), min(self.columns), max(self.columns),
                          min(self.rows), max(self.rows), self.changed, self.errors)
        return Status(int(self.forced), 0, 0, 0, 0, 0, self.errors)


class Unpredictable(Exception):
    pass


class Core:
    """Tile-level model of the core: checks, barrier, hash store, decisions and banks.

    The hash store and the banks hold None where their content is not known,
    as at power-up and for tiles that a reset may have caught in flight.
    Each stream keeps a trust mark, the highest index up to which its tiles,
    in order from tile k, have been rewritten since the core reset. A tile
    above the mark is changed whatever its CRC, so no decision reads a hash
    from before the reset.
    """

    def __init__(self, candidates=2):
        self.candidates = candidates
        self.store = [None] * TILES
        self.shown = [None] * TILES
        self.closed = []
        self.counts = []
        self.frames = {}
        self.last_frame = None
        self.reset()

    def reset(self, keep_open=False, keep_last=True):
        """Core reset.

        A rewritten tile whose commit the reset may cut keeps neither a
        known hash nor known codes. These are the rewritten tiles of frames
        still open, unless keep_open says that they were committed long
        before the reset, and those of the last closed frame unless
        keep_last says the same.
        """
        uncertain = []
        if not keep_open:
            uncertain += [index for frame in self.frames.values() for index in frame.rewritten]
        if not keep_last and self.last_frame is not None:
            uncertain += self.last_frame.rewritten
        for index in uncertain:
            if 0 <= index < TILES:
                self.store[index] = None
                self.shown[index] = None
        self.force = True
        self.trusted = [None] * LANES
        self.partial = [[] for _ in range(LANES)]
        self.previous = [None] * LANES
        self.first = [True] * LANES
        self.in_frame = [False] * LANES
        self.stream_frame = [0] * LANES
        self.frames = {}
        self.next_close = 0
        self.frame_count = 0
        self.last_frame = None
        self.status = Status()

    def untrusted(self, index):
        mark = self.trusted[lane_of(index)]
        return mark is None or index > mark

    def force_request(self):
        self.force = True

    def beat(self, stream, data, index, last, picture=None):
        """One accepted render beat. Returns the status of frames it closed."""
        self.partial[stream].append((data, index))
        if not last:
            return []
        tile = Tile(stream, self.partial[stream])
        self.partial[stream] = []
        return self.tile(tile, picture)

    def send(self, stream, beats, picture=None):
        """A run of (data, index, last) beats. Returns the status of frames it closed."""
        closed = []
        for data, index, last in beats:
            closed += self.beat(stream, data, index, last, picture)
        return closed

    def tile(self, tile, picture=None):
        k = tile.stream
        ok = tile.well_formed(self.previous[k], self.first[k])
        index = tile.index

        # Place the tile in its stream frame
        if self.in_frame[k] and index == k:
            self.stream_frame[k] += 1
            self.in_frame[k] = False
        number = self.stream_frame[k]
        self.in_frame[k] = True
        self.first[k] = False
        self.previous[k] = index
        if index == HIGHEST[k]:
            self.stream_frame[k] += 1
            self.in_frame[k] = False

        # Decide now, or hold at the barrier until the frame starts
        frame = self.frames.setdefault(number, Frame())
        if number == self.next_close:
            self._start(frame)
            self._decide(frame, tile, ok, picture)
        else:
            frame.waiting.append((tile, ok, picture))
        return self._close()

    def _start(self, frame):
        if frame.forced is None:
            frame.forced = self.force
            self.force = False

    def _decide(self, frame, tile, ok, picture):
        index = tile.index
        if not ok:
            frame.errors = min(frame.errors + 1, ERRORS_MAX)
            return
        crc = tile_crc(tile.data())
        if frame.forced or self.untrusted(index):
            changed = True
        elif self.store[index] is None:
            raise Unpredictable(f"tile {index} decided against an unknown hash")
        else:
            changed = self.store[index] != crc
        if changed:
            mark = self.trusted[tile.stream]
            if index == (tile.stream if mark is None else mark + 4):
                self.trusted[tile.stream] = index
            self.store[index] = crc
            frame.rewritten.append(index)
            self.shown[index] = picture if picture is not None else tuple(tile.data())
            tx, ty = tile_position(index)
            frame.changed += 1
            frame.columns.append(tx)
            frame.rows.append(ty)
        elif self.shown[index] is None:
            raise Unpredictable(f"tile {index} unchanged with unknown codes")

    def _close(self):
        closed = []
        while all(self.stream_frame[k] > self.next_close for k in range(LANES)):
            frame = self.frames.pop(self.next_close)
            self.next_close += 1
            self.frame_count = (self.frame_count + 1) & 0xFFFF
            self.status = frame.status()
            self.last_frame = frame
            self.closed.append(self.status)
            self.counts.append(self.frame_count)
            closed.append(self.status)

            # Release the tiles held at the barrier
            following = self.frames.get(self.next_close)
            if following is not None:
                self._start(following)
                for tile, ok, picture in following.waiting:
                    self._decide(following, tile, ok, picture)
                following.waiting = []
        return closed


# Lane bank arbitration

class BankArbiter:
    """One lane bank's choice between a commit and a scanout read, cycle by cycle.

    In the base revision a read wins once it has lost two grants in a row.
    With eco_a it wins whenever scanout_first (the lane's registered
    spare_in[0]) is set, and the lost-grant count is gone.
    """

    def __init__(self, eco_a=False):
        self.eco_a = eco_a
        self.lost = 0

    def cycle(self, commit, read, scanout_first=False):
        """Grants (commit, read) of one cycle."""
        if not self.eco_a:
            scanout_first = self.lost == 2
        read_grant = read and (not commit or scanout_first)
        commit_grant = commit and not read_grant
        if not self.eco_a:
            if read_grant:
                self.lost = 0
            elif read:
                self.lost += 1
        return commit_grant, read_grant


def credit_step(count, credit_return, spend):
    """The composer's credit count in the next cycle. Both events in one cycle cancel."""
    if credit_return and not spend:
        return min(count + 1, CREDITS_MAX)
    if spend and not credit_return:
        return max(count - 1, 0)
    return count


def credit_counts(depth, cycles, credits=(), starts=()):
    """The credit count in each cycle from the ports, loaded from depth in cycle 0.

    credits holds the cycles in which dsi_credit is high and starts those
    in which dsi_sol is high. A returned credit counts from three cycles
    later, and a line start from the cycle before its dsi_sol.
    """
    returned = {q + 2 for q in credits}
    spent = {s - 2 for s in starts}
    counts = [depth]
    for n in range(cycles - 1):
        counts.append(credit_step(counts[-1], n in returned, n in spent))
    return counts


def scanout_first_trace(counts):
    """spare_in[0] at the lanes' pins and scanout_first at their arbiters, per cycle (ECO a).

    The top's register and the lane's pin register both start cleared.
    """
    low = [count < CREDITS_LOW for count in counts]
    pin = [False] + low[:-1]
    first = [False] + pin[:-1]
    return pin, first


def request_forces(decision_edge):
    """Whether a frame takes a force request raised before its first tile decision (ECO b).

    decision_edge counts the rising clk edges from the ring_clk edge that
    raises the request to the edge that starts the cycle of the frame's
    first tile decision. None means that either this frame or the next one
    takes the request.
    """
    if decision_edge >= FORCE_EDGES[1]:
        return True
    if decision_edge < FORCE_EDGES[0]:
        return False
    return None


def reset_frames_forced(raise_edge):
    """Frames forced by a core reset and one force request, 1, 2 or None for either (ECO b).

    raise_edge counts the rising clk edges from the rise of rst_n to the
    ring_clk edge that raises the request, 0 for a request raised before
    the rise. The renderers send from the first cycle that they can.
    """
    joins = request_forces(FIRST_DECISION_AFTER_RESET - max(raise_edge, 0))
    if joins is None:
        return None
    return 1 if joins else 2


# Register ring

class Ring:
    """Ring node at ring-cycle level.

    Call cycle() once per ring cycle with the packet of that cycle. It
    returns the response seen in the same cycle (None or the 16-bit value).
    in_reset marks a cycle that the ring reset holds from its rising edge.

    With eco_b the node holds CTRL.force_changed and runs the force
    request's handshake with the core side, whose synchronizer and
    acknowledge run clk edge by clk edge. core_running and core_in_reset
    give the core's state for the cycles that follow, and on_force is called
    when the core sends its pulse. A running clk gives RING_EDGES edges in
    every ring cycle. core_edges, when set, stops clk after that many edges
    of the cycle, and core_reset_edges holds the core side in reset for the
    first edges of the cycle only, as when rst_n rises just before its ring
    edge. Both apply to one cycle and are cleared after it. raised keeps the
    clk edge count at every raise of the request.
    """

    def __init__(self, eco_b=False):
        self.eco_b = eco_b
        self.core_status = (0, Status())
        self.core_running = True
        self.core_in_reset = False
        self.core_edges = None
        self.core_reset_edges = None
        self.on_force = None
        self.acknowledge = False
        self.acknowledge_seen = [False, False]
        self.request_stages = [False, False]
        self.ready_stages = [True, True]
        self.clk_edge = 0
        self.raised = []
        self.reset()

    def reset(self):
        self.ctrl = 0
        self.depth = DEPTH_RESET
        self.copy = (0, Status())
        self.pending_write = None
        self.pipeline = [None, None]
        self.force_changed = False
        self.refresh_request = False
        self.force_writes = [False, False]

    def update_copy(self, frames=None, status=None):
        """Take the core's current status into the copy registers."""
        if frames is not None:
            self.core_status = (frames, status)
        self.copy = self.core_status

    def read(self, address):
        frames, status = self.copy
        if address == 0x00:
            return RING_ID
        if address == 0x01:
            if self.eco_b:
                return self.ctrl | (int(self.force_changed or any(self.force_writes)) << 15)
            return self.ctrl
        if address == 0x02:
            return self.depth
        if address == 0x03:
            return frames & 0xFFFF
        if address == 0x04:
            return (status.x_max << 8) | status.x_min
        if address == 0x05:
            return (status.y_max << 8) | status.y_min
        if address == 0x06:
            return status.changed
        if address == 0x07:
            return (status.forced << 15) | status.errors
        return 0

    def write(self, address, value):
        if address == 0x01:
            self.ctrl = value & 0x0001
            if self.eco_b and value & 0x8000:
                self.force_writes[-1] = True
        elif address == 0x02:
            self.depth = value & 0x000F

    def cycle(self, packet=None, in_reset=False):
        if self.eco_b:
            self._handshake(in_reset)
            self.force_writes.append(False)
        if in_reset:
            self.reset()
            return None

        # An answer shows force_changed as it stands in the answer's cycle
        response = self.pipeline.pop(0)
        if isinstance(response, tuple):
            response = response[1] | (int(self.force_changed) << 15)

        address = None
        if packet is not None:
            if self.pending_write is not None:
                address = self.pending_write
                self.pending_write = None
                self.write(address, packet)
            elif packet & 0x7F00:
                pass
            elif packet & 0x8000:
                self.pending_write = packet & 0xFF
            else:
                address = packet & 0xFF
        result = None
        if address is not None:
            result = self.read(address)
            if self.eco_b and address == 0x01:
                result = ("ctrl", result & 0x7FFF)
        self.pipeline.append(result)
        return response

    def _handshake(self, in_reset):
        """Force request registers at this cycle's rising edge, then the core side's clk edges."""
        written = self.force_writes.pop(0)
        seen = self.acknowledge_seen[1]
        self.acknowledge_seen = [self.acknowledge, self.acknowledge_seen[0]]
        if in_reset:
            self.force_changed = False
            self.refresh_request = False
        else:
            taken = self.refresh_request and seen
            rising = not self.refresh_request
            self.force_changed = written or (self.force_changed and not taken)
            self.refresh_request = not seen and (self.refresh_request or self.force_changed)
            if rising and self.refresh_request:
                self.raised.append(self.clk_edge)

        # Run the clk edges of this ring cycle
        edges = self.core_edges
        if edges is None:
            edges = RING_EDGES if self.core_running else 0
        held = self.core_reset_edges
        if held is None:
            held = edges if self.core_in_reset else 0
        self.core_edges = None
        self.core_reset_edges = None
        for edge in range(edges):
            if edge < held:
                self.acknowledge = False
            else:
                take = self.request_stages[1] and self.ready_stages[1]
                if take and not self.acknowledge and self.on_force is not None:
                    self.on_force()
                self.acknowledge = take
            self.request_stages = [self.refresh_request, self.request_stages[0]]
            self.ready_stages = [not in_reset, self.ready_stages[0]]
            self.clk_edge += 1
