#!/usr/bin/env python3
"""Reference model self-test"""

import os
import random
import sys
import zlib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases
import psr_model as m

results = {"passed": 0, "failed": 0}


def check(name, got, expected):
    if got == expected:
        results["passed"] += 1
        print(f"pass  {name}")
    else:
        results["failed"] += 1
        print(f"FAIL  {name}: got {got!r}, expected {expected!r}")


def random_beats(rng):
    return [rng.getrandbits(96) for _ in range(m.BEATS)]


def whole_tile(beats, index):
    return [(value, index, b == m.BEATS - 1) for b, value in enumerate(beats)]


def test_crc(rng):
    check("crc check value", m.crc32_bitwise(b"123456789"), 0xCBF43926)
    beats = random_beats(rng)
    data = b"".join(value.to_bytes(12, "little") for value in beats)
    check("tile crc against zlib", m.tile_crc(beats), zlib.crc32(data))
    check("tile crc against bitwise crc", m.tile_crc(beats), m.crc32_bitwise(data))

    # Byte 0 of a tile is data[7:0] of beat 0
    single = [0x31] + [0] * 15
    expected = zlib.crc32(bytes([0x31]) + bytes(191))
    check("tile crc byte order", m.tile_crc(single), expected)


def test_palette():
    check("expand 5-bit 31", m.expand(0xFFFF), (255, 255, 255))
    check("expand 5-bit 1, 6-bit 1", m.expand((1 << 11) | (1 << 5) | 1), (8, 4, 8))
    check("expand 5-bit 16, 6-bit 32", m.expand((16 << 11) | (32 << 5) | 16), (132, 130, 132))
    check("quantize", m.quantize((255, 130, 7)), (31 << 11) | (32 << 5) | 0)
    colors = m.palette(0xFFFF, 0x0000)
    check("palette thirds of white and black", colors, [(255, 255, 255), (0, 0, 0), (170, 170, 170), (85, 85, 85)])
    colors = m.palette(1 << 11, 0)
    check("palette rounding up", colors[2][0], 5)
    check("palette rounding down", colors[3][0], 3)


def test_encoder():
    flat = [(200, 100, 50)] * 16
    code = m.encode_block(flat, 2)
    check("flat block endpoints equal", (code >> 48) & 0xFFFF, (code >> 32) & 0xFFFF)
    check("flat block indices zero", code & 0xFFFFFFFF, 0)

    pair = [(255, 255, 255) if n % 2 else (0, 0, 0) for n in range(16)]
    code = m.encode_block(pair, 1)
    decoded = m.decode_block(code)
    check("two-color block decodes exactly", decoded, pair)
    check("two-color block index pattern", code & 0xFFFFFFFF, 0x11111111)

    # Luma extremes beat the bounding box when the colors are far from its corners
    skew = [(255, 0, 0)] * 8 + [(0, 255, 0)] * 8
    box = m.encode_block(skew, 1, detail=True)
    luma = m.encode_block(skew, 2, detail=True)
    check("luma pair wins on a red and green block", luma[1], 1)
    check("luma pair has the lower error", luma[2] < box[2], True)

    # Ties go to the lowest index and the lowest candidate
    check("tie takes the lowest index", m.index_block([(128, 128, 128)], 0xFFFF, 0xFFFF)[0], [0])
    same = m.encode_block([(8, 8, 8)] * 15 + [(16, 16, 16)], 3, detail=True)
    check("equal errors take candidate 0", same[1], 0)

    # The luma extremes take the lowest pixel number on a tie
    pixels = [(10, 10, 10)] * 16
    pixels[3] = (40, 0, 40)
    pixels[9] = (0, 40, 0)
    check("brightest pixel lowest n", m.candidate_pairs(pixels, 2)[1][0], (40, 0, 40))

    inset = m.candidate_pairs([(0, 0, 0), (255, 100, 31)] + [(0, 0, 0)] * 14, 3)[2]
    check("inset box", inset, ((240, 94, 30), (15, 6, 1)))


def test_mapping():
    check("lane 0 tile 506 address", m.lane_location(506, 0)[2], 253)
    check("lane 0 tile 506 banks", (m.lane_location(506, 0)[1], m.lane_location(506, 1)[1]), (0, 1))
    check("lane tile 7 half 1 bank", m.lane_location(7, 1), (15, 3, 3))
    check("hash words of tiles 40, 49, 42", [m.hash_location(i)[0] for i in (40, 49, 42)], [10, 12, 10])
    check("hash tile 42 bank, address, slot", m.hash_location(42)[1:], (0, 5, 2))
    check("hash last word", m.hash_location(2024), (506, 0, 253, 0))
    check("lane of tile (ty + tx) mod 4", all(m.lane_of(i) == sum(m.tile_position(i)) % 4 for i in range(m.TILES)), True)


def test_scanout(rng):
    codes = {i: [rng.getrandbits(64) for _ in range(4)] for i in range(m.TILES)}
    line = m.scanout_line(0, lambda i: codes[i])
    check("line 0 length", len(line), m.LINE_BEATS)
    check("line 0 sol and sof", (line[0][1], line[0][2], line[1][1]), (True, True, False))
    line = m.scanout_line(13, lambda i: codes[i])
    check("line 13 no sof", (line[0][1], line[0][2]), (True, False))
    check("line 13 beat 3 is tile 46 block 3 row 1", line[3][0], m.decode_row(codes[46][3], 1))
    check("scanout source", m.scanout_source(13, 3), (46, 3, 1))

    beats = random_beats(rng)
    tile = m.beats_to_tile(beats)
    check("beats round trip", m.tile_to_beats(tile), beats)
    check("block 1 pixel 4 is row 1 column 4", m.block_pixels(tile, 1)[4], tile[1][4])


def test_core(rng):
    library = [random_beats(rng) for _ in range(4)]
    core = m.Core()

    # Forced first frame of one tile per stream, closed by the next frame's first tiles
    for k in range(4):
        check(f"no close before stream {k} ends", core.send(k, whole_tile(library[0], k)), [])
    closed = []
    for k in range(4):
        closed += core.send(k, whole_tile(library[0], k))
    check("frame closes on the fourth wrap", len(closed), 1)
    check("forced frame status", closed[0], m.Status(1, 0, 3, 0, 0, 4, 0))

    # Unchanged tiles, then one changed tile
    closed = []
    for k in range(4):
        closed += core.send(k, whole_tile(library[1] if k == 2 else library[0], k))
    check("unchanged frame", closed[0], m.Status(0, 0, 0, 0, 0, 0, 0))
    closed = []
    for k in range(4):
        closed += core.send(k, whole_tile(library[1] if k == 2 else library[0], k))
    check("one changed tile", closed[0], m.Status(0, 2, 2, 0, 0, 1, 0))

    # Malformed tiles count and leave the hash alone
    closed = core.send(1, whole_tile(library[2], 13))
    closed += core.send(1, whole_tile(library[2], 17)[:14] + [(0, 17, True)])
    for k in (0, 2, 3):
        closed += core.send(k, whole_tile(library[1] if k == 2 else library[0], k))
    closed += core.send(1, whole_tile(library[0], 1))
    check("malformed count", (closed[0].errors, closed[0].changed), (2, 0))
    check("malformed tile keeps its hash", core.store[17], None)

    # A reset forces the next frame
    core.reset(keep_open=True)
    closed = []
    for k in range(4):
        closed += core.send(k, whole_tile(library[3], 40 + k if k == 0 else k))
    for k in range(4):
        closed += core.send(k, whole_tile(library[3], k))
    check("first frame after reset is forced", (closed[0].forced, closed[0].changed), (1, 4))

    # Frame ends at the highest index without a following tile
    core = m.Core()
    closed = []
    for k in range(4):
        for index in range(k, m.TILES, 4):
            closed += core.send(k, whole_tile(library[index % 4], index))
    check("full frame closes on its own", (len(closed), closed[-1].changed), (1, 2025))
    check("frame count", core.frame_count, 1)

    # Errors saturate
    core = m.Core()
    closed = []
    for k in range(4):
        closed += core.send(k, whole_tile(library[0], k))
    for n in range(300):
        closed += core.send(0, [(0, 4, True)])
    for k in range(4):
        closed += core.send(k, whole_tile(library[0], k))
    check("errors saturate at 255", closed[0].errors, 255)


def test_trust(rng):
    library = [random_beats(rng) for _ in range(4)]
    core = m.Core()

    def frame(stream_one, short=()):
        closed = []
        for index in stream_one:
            beats = whole_tile(library[index % 3], index)
            if index in short:
                beats = beats[:3] + [(0, index, True)]
            closed += core.send(1, beats)
        for k in (0, 2, 3):
            closed += core.send(k, whole_tile(library[k % 3], k))
        for k in range(4):
            closed += core.send(k, whole_tile(library[0], m.HIGHEST[k]))
        return [(s.forced, s.changed) for s in closed]

    # Rewrite tiles 1 to 13 of stream 1, then repeat them unchanged
    check("forced frame after power-up", frame([1, 5, 9, 13]), [(1, 7)])
    check("trust marks after a frame in order", core.trusted, [0, 13, 2, 3])
    check("repeated frame is unchanged", frame([1, 5, 9, 13]), [(0, 0)])

    # After a reset, a frame of highest tiles raises no mark
    core.reset(keep_open=True)
    closed = []
    for k in range(4):
        closed += core.send(k, whole_tile(library[0], m.HIGHEST[k]))
    check("highest tiles after a reset", [(s.forced, s.changed) for s in closed], [(1, 4)])
    check("marks stay empty", core.trusted, [None] * 4)

    # Tiles above the mark are changed whatever their CRC
    check("same pictures above the mark are changed", frame([1, 5, 9, 13]), [(0, 7)])
    check("marks rise again in order", core.trusted, [0, 13, 2, 3])
    check("then they are unchanged", frame([1, 5, 9, 13]), [(0, 0)])

    # A malformed tile leaves the mark, even in a forced frame
    core.reset(keep_open=True)
    closed = frame([1, 5, 9, 13], short=(5,))
    check("forced frame with a short tile", (closed, core.trusted[1]), ([(1, 6)], 1))
    closed = frame([1, 5, 9, 13])
    check("the mark passes it once it is whole", (closed, core.trusted[1]), ([(0, 3)], 13))

    # Only rewritten tiles of an open frame lose their codes at a reset
    core.send(1, whole_tile(library[1], 1))
    core.send(1, whole_tile(library[3], 5))
    core.send(1, whole_tile(library[0], 9))
    core.reset()
    check("rewritten tile in flight is unknown", (core.shown[5], core.store[5]), (None, None))
    check("unchanged tile in flight keeps its codes", core.shown[9], tuple(library[0]))


def test_ring():
    ring = m.Ring()
    responses = [ring.cycle(packet) for packet in (0x0000, None, None, None)]
    check("read ID at c + 2", responses, [None, None, 0x5053, None])
    responses = [ring.cycle(packet) for packet in (0x8001, 0xFFFF, None, None, None)]
    check("write CTRL answers at c + 2 of the data packet", responses, [None, None, None, 0x0001, None])
    responses = [ring.cycle(packet) for packet in (0x8102, 0x0002, None, None, None)]
    check("bad command ignored, next packet is a command", responses, [None, None, None, 0x0004, None])
    responses = [ring.cycle(packet) for packet in (0x8000, 0x1234, 0x0003, None, None)]
    check("read-only register ignores a write", responses, [None, None, None, 0x5053, 0x0000])
    ring.update_copy(5, m.Status(1, 2, 3, 4, 5, 6, 7))
    check("status registers", [ring.read(a) for a in range(3, 8)], [5, 0x0302, 0x0504, 6, 0x8007])
    ring.reset()
    check("ring reset clears CTRL and the copies", (ring.read(1), ring.read(2), ring.read(6)), (0, 4, 0))


def test_credits():
    counts = m.credit_counts(1, 12, credits=[2], starts=[8])
    check("returned credit counts three cycles later", counts[4:6], [1, 2])
    check("line start counts from the cycle before its dsi_sol", counts[6:8], [2, 1])
    check("credit and line start in one cycle cancel", m.credit_counts(1, 12, credits=[2], starts=[6]), [1] * 12)
    check("count stops at 15", m.credit_counts(15, 6, credits=[0])[-1], 15)
    check("count stops at 0", m.credit_counts(0, 6, starts=[3])[-1], 0)

    pin, first = m.scanout_first_trace([3, 1, 1, 2, 2, 0, 0])
    check("spare_in[0] is the count below two one cycle later", pin, [False, False, True, True, False, False, True])
    check("scanout_first is the count below two two cycles later", first, [False, False, False, True, True, False, False])


def bank_run(rng, eco_a, counts):
    """One bank under random commits and scanout reads.

    A commit that has won never asks the same bank in the next cycle, and
    the lane issues at most one scanout read every other cycle. Returns the
    grants of every cycle and the longest wait of a commit and of a read.
    """
    arbiter = m.BankArbiter(eco_a)
    _, first = m.scanout_first_trace(counts)
    commit_since = read_since = None
    commit_won = read_won = False
    longest = [0, 0]
    grants = []
    for n in range(len(counts)):
        if commit_since is None and not commit_won and rng.random() < 0.15:
            commit_since = n
        if read_since is None and not read_won and rng.random() < 0.4:
            read_since = n
        commit_grant, read_grant = arbiter.cycle(commit_since is not None, read_since is not None, first[n])
        grants.append((commit_grant, read_grant))
        if commit_grant:
            longest[0] = max(longest[0], n - commit_since)
            commit_since = None
        if read_grant:
            longest[1] = max(longest[1], n - read_since)
            read_since = None
        commit_won = commit_grant
        read_won = read_grant
    return grants, longest


def test_arbiter(rng):
    arbiter = m.BankArbiter()
    check("base commit wins a meeting", arbiter.cycle(True, True), (True, False))
    check("base read follows alone", arbiter.cycle(False, True), (False, True))
    arbiter = m.BankArbiter()
    grants = [arbiter.cycle(True, True, scanout_first=True) for _ in range(3)]
    check("base read wins after two lost grants", grants, [(True, False), (True, False), (False, True)])

    arbiter = m.BankArbiter(eco_a=True)
    check("ECO a read wins below two credits", arbiter.cycle(True, True, scanout_first=True), (False, True))
    grants = [arbiter.cycle(True, True, scanout_first=False) for _ in range(3)]
    check("ECO a commit wins at two or more after any number of lost grants", grants, [(True, False)] * 3)

    # Random traffic
    cycles = 20000
    seed = rng.randrange(1 << 30)
    high = [rng.randrange(2, 16) for _ in range(cycles)]
    mixed = [rng.randrange(0, 4) for _ in range(cycles)]
    base, base_longest = bank_run(random.Random(seed), False, high)
    eco, _ = bank_run(random.Random(seed), True, high)
    check("ECO a at two or more grants as the base", eco == base, True)
    check("base commit never waits, read waits one cycle at most", base_longest, [0, 1])
    eco, eco_longest = bank_run(random.Random(seed), True, mixed)
    check("ECO a loser waits one cycle at most", eco_longest, [1, 1])
    check("ECO a differs from the base below two", eco != base, True)


def ring_trace(ring, packets, resets=(), core=None):
    """Responses of each cycle and the cycles in which the core takes a force request.

    core(n) gives (running, in_reset) of the core in cycle n, or
    (running, in_reset, edges, reset_edges) to stop clk or end the core
    reset within the cycle.
    """
    responses = []
    taken = []
    for n, packet in enumerate(packets):
        if core is not None:
            state = core(n)
            ring.core_running, ring.core_in_reset = state[:2]
            if len(state) > 2:
                ring.core_edges, ring.core_reset_edges = state[2:]
        ring.on_force = lambda n=n: taken.append(n)
        responses.append(ring.cycle(packet, in_reset=n in resets))
    return responses, taken


def test_force_ring():
    # Base revision ignores bit 15
    responses, _ = ring_trace(m.Ring(), [0x8001, 0x8001, None, None])
    check("base CTRL ignores force_changed", responses[3], 0x0001)

    # One request, last packet in cycle c
    c = 1
    packets = [0x8001, 0x8001] + [0x0001] * 6 + [None] * 4
    responses, taken = ring_trace(m.Ring(eco_b=True), packets)
    check("force_changed answers c + 2 to c + 5", responses[c + 2:c + 6], [0x8001, 0x8001, 0x8001, 0x0001])
    check("core takes the request in c + 2", taken, [c + 2])

    # Writing 0 leaves a waiting request
    packets = [0x8001, 0x8000, 0x8001, 0x0000, 0x0001, None, None]
    responses, taken = ring_trace(m.Ring(eco_b=True), packets, core=lambda n: (False, False))
    check("writing 0 keeps force_changed", responses[6], 0x8000)

    # Clock stopped until cycle 60
    packets = [0x8001, 0x8000] + [None] * 48 + [0x0001] + [None] * 7 + [0x0001] * 4 + [None] * 4
    responses, taken = ring_trace(m.Ring(eco_b=True), packets, core=lambda n: (n >= 60, False))
    check("request waits while clk is stopped", (responses[52], [t for t in taken if t < 60]), (0x8000, []))
    check("request taken when clk runs again", taken, [60])
    check("force_changed clears three cycles after the restart", responses[60:64], [0x8000, 0x8000, 0x8000, 0x0000])

    # Ring reset acting in each cycle of the handshake
    for k in range(1, 10):
        resets = set(range(c + k, c + k + 4))
        packets = [0x8001, 0x8000] + [None] * (k + 6) + [0x0001] + [None] * 12
        responses, taken = ring_trace(m.Ring(eco_b=True), packets, resets)
        answered = responses[c + 2] is not None
        check(f"ring reset at c + {k} keeps the request exactly when answered",
              (answered, taken), (k >= 3, [c + 2] if k >= 3 else []))
        check(f"ring reset at c + {k} clears force_changed", responses[k + 10], 0x0000)

    # Ring reset while clk is stopped drops the request
    packets = [0x8001, 0x8000] + [None] * 40
    _, taken = ring_trace(m.Ring(eco_b=True), packets, set(range(6, 10)), core=lambda n: (n >= 20, False))
    check("ring reset drops a request that waits for clk", taken, [])

    # Core reset in each cycle of the handshake
    for k in range(0, 8):
        packets = [0x8001, 0x8000] + [None] * 12 + [0x0001] + [None] * 4
        start = c + k
        responses, taken = ring_trace(m.Ring(eco_b=True), packets,
                                      core=lambda n: (True, start <= n < start + 2))
        check(f"core reset at c + {k} loses no request and adds none",
              (len(taken) >= 1, all(t <= start + 2 for t in taken)), (True, True))
        check(f"core reset at c + {k} clears force_changed", responses[16], 0x0000)

    # A write that finds the bit set joins the request, a later one waits for the handshake
    packets = [0x8001, 0x8000, 0x8001, 0x8000] + [None] * 12
    _, taken = ring_trace(m.Ring(eco_b=True), packets)
    check("write answered in c + 4 joins the request", taken, [c + 2])
    for answer in range(5, 10):
        packets = [0x8001, 0x8000] + [None] * (answer - 4) + [0x8001, 0x8000] + [None] * 12
        _, taken = ring_trace(m.Ring(eco_b=True), packets)
        check(f"write answered in c + {answer} is raised in c + {max(answer, 8)}",
              taken, [c + 2, c + max(answer, 8)])

    # Frame taken by a request
    check("first decision at edges 4, 5, 6", [m.request_forces(e) for e in (4, 5, 6)], [False, None, True])
    edges = [m.request_forces(last + m.DECISION_EDGES) for last in (2, 3, 4)]
    check("first tile ending at edges 2, 3, 4", edges, [False, None, True])
    frames = [m.reset_frames_forced(edge) for edge in range(-3, 40)]
    check("request raised up to 15 clk edges after rst_n rises joins the reset's frame", frames[:19], [1] * 19)
    check("request raised 16 clk edges after rst_n rises forces one or two frames", frames[19], None)
    check("request raised 17 or more clk edges after rst_n rises forces two frames", frames[20:], [2] * 23)


def cleared_from(responses, start):
    """First cycle from start whose CTRL answer shows force_changed clear."""
    for n in range(start, len(responses)):
        if responses[n] is not None and not responses[n] & 0x8000:
            return n
    return None


def test_force_corners(rng):
    library = [random_beats(rng) for _ in range(2)]

    def frame(core):
        closed = []
        for k in range(4):
            closed += core.send(k, whole_tile(library[k % 2], k))
        return closed

    # Core reset ending around the raise, rst_n rising just before the ring edge of cycle rise
    c = 10
    packets = [None] * (c - 1) + [0x8001, 0x8000] + [0x0001] * 12 + [None] * 4
    for rise in range(c - 1, c + 4):
        core = m.Core()
        closed = frame(core) + frame(core)
        ring = m.Ring(eco_b=True)
        ring.on_force = core.force_request
        responses = []
        for n, packet in enumerate(packets):
            ring.core_in_reset = rise - 3 <= n < rise
            if n == rise:
                ring.core_reset_edges = 2
                core.reset(keep_open=True)
            responses.append(ring.cycle(packet))

            # The first tile decision after the reset comes at the end of the rise's ring cycle
            if n == rise:
                closed += frame(core)
        for _ in range(3):
            closed += frame(core)
        raise_edge = ring.raised[0] - m.RING_EDGES * rise
        expected = m.reset_frames_forced(raise_edge)
        offset = f"c {'-' if rise < c else '+'} {abs(rise - c)}"
        check(f"rst_n rising at the edge of ring cycle {offset} forces {expected} frames",
              [status.forced for status in closed[1:]], [1, int(expected == 2), 0])
        cleared = cleared_from(responses, c + 2)
        check(f"rst_n rising at the edge of ring cycle {offset} clears force_changed in time",
              c + 5 <= cleared <= max(c + 5, rise + 3), True)

    # Clock stopped 13 edges after request A is raised, with the acknowledge high
    packets = [0x8001, 0x8000] + [0x0001] * 6 + [None] * 2 + [0x8001, 0x8000] + [0x0001] * 30 + [None] * 4
    restart = 30

    def clock(n):
        if n == 3:
            return True, False, 13, None
        return n < 3 or n >= restart, False

    core = m.Core()
    closed = frame(core) + frame(core)
    ring = m.Ring(eco_b=True)
    taken = []

    def take():
        taken.append(n)
        core.force_request()

    ring.on_force = take
    responses = []
    for n, packet in enumerate(packets):
        state = clock(n)
        ring.core_running, ring.core_in_reset = state[:2]
        if len(state) > 2:
            ring.core_edges, ring.core_reset_edges = state[2:]
        responses.append(ring.cycle(packet))
        if n == restart:
            closed += frame(core)
    for _ in range(3):
        closed += frame(core)
    check("clock stopped with the acknowledge high: A clears at c + 5", cleared_from(responses, 3), 6)
    check("clock stopped with the acknowledge high: B reads 1 while clk is stopped",
          [responses[n] for n in (13, 20, restart)], [0x8000] * 3)
    check("clock stopped with the acknowledge high: B is raised at the third ring edge after the restart",
          (taken, len(ring.raised)), ([3, restart + 3], 2))
    check("clock stopped with the acknowledge high: B clears within seven ring cycles of the restart",
          cleared_from(responses, restart) - restart <= 7, True)
    restart_edge = m.RING_EDGES * 3 + 13
    check("clock stopped with the acknowledge high: B misses the first frame after the restart",
          m.request_forces(m.FIRST_DECISION_AFTER_RESTART - (ring.raised[1] - restart_edge)), False)
    check("clock stopped with the acknowledge high: A forces the first frame and B the second",
          [status.forced for status in closed[2:]], [1, 1, 0])

    # Ring reset with clk stopped k edges after the raise
    for edges, expected in ((0, []), (1, [20]), (2, [20]), (3, [3])):
        packets = [0x8001, 0x8000] + [None] * 10 + [0x0001] + [None] * 20
        responses, taken = ring_trace(m.Ring(eco_b=True), packets, set(range(6, 10)),
                                      core=lambda n: (True, False, edges, None) if n == 3 else (n < 3 or n >= 20, False))
        check(f"clk stopped {edges} edges after the raise: the ring reset keeps the request once it is in the synchronizer",
              taken, expected)
        check(f"clk stopped {edges} edges after the raise: CTRL reads 0 after the ring reset", responses[14], 0x0000)

    # A rewrite after the ring reset joins the synchronized request while clk is stopped
    for write, expected, outcome in ((12, [20], "joins the kept request"), (24, [20, 27], "makes a second one")):
        packets = [0x8001, 0x8000] + [None] * (write - 2) + [0x8001, 0x8000] + [None] * 16
        _, taken = ring_trace(m.Ring(eco_b=True), packets, set(range(6, 10)),
                              core=lambda n: (True, False, 2, None) if n == 3 else (n < 3 or n >= 20, False))
        check(f"rewrite after the ring reset, last packet in cycle {write + 1}, {outcome}", taken, expected)


def test_force_frames(rng):
    library = [random_beats(rng) for _ in range(2)]
    partner = gen_cases.crc_partner(library[0], rng)

    def run(eco_b):
        core = m.Core()
        ring = m.Ring(eco_b=eco_b)
        ring.on_force = core.force_request

        def request():
            for packet in [0x8001, 0x8000] + [None] * 8:
                ring.cycle(packet)

        def frame(stale=None):
            closed = []
            for k in range(4):
                closed += core.send(k, whole_tile(stale if k == 2 and stale else library[k % 2], k))
            return closed

        # Frame 0 is forced by reset, frame 1 by a request before it, frame 2 by one during frame 1
        closed = frame()
        request()
        closed += frame()
        request()
        closed += frame()
        closed += frame()
        closed += frame()

        # A picture with the same CRC leaves old codes until a forced frame
        closed += frame(partner)
        stale = core.shown[2]
        request()
        closed += frame(partner)
        closed += frame(partner)
        closed += frame(partner)
        return [(s.forced, s.changed) for s in closed], stale, core.shown[2]

    statuses, stale, shown = run(True)
    check("ECO b forced frames", statuses, [(1, 4), (1, 4), (1, 4), (0, 0), (0, 0), (0, 0), (1, 4), (0, 0)])
    check("same CRC keeps the old codes", stale, tuple(library[0]))
    check("forced frame rewrites them", shown, tuple(partner))
    statuses, _, shown = run(False)
    check("base forces only after reset", statuses, [(1, 4)] + [(0, 0)] * 7)
    check("base keeps the old codes", shown, tuple(library[0]))


def main():
    rng = random.Random(7)
    test_crc(rng)
    test_palette()
    test_encoder()
    test_mapping()
    test_scanout(rng)
    test_core(rng)
    test_trust(rng)
    test_ring()
    test_credits()
    test_arbiter(rng)
    test_force_ring()
    test_force_frames(rng)
    test_force_corners(rng)
    print(f"{results['passed']} passed, {results['failed']} failed")
    return 1 if results["failed"] else 0


if __name__ == "__main__":
    sys.exit(main())
