--- a/design.json
+++ b/design.json
@@ -77,7 +77,10 @@
       "+test=resets +seed=1",
       "+test=ring",
       "+test=malformed",
-      "+test=credits"
+      "+test=credits",
+      "+test=eco_force",
+      "+test=eco_force_resets",
+      "+test=eco_force_rise"
     ]
   },
   "spec": "doc/specification.rst",
--- a/designs/psr_hash.json
+++ b/designs/psr_hash.json
@@ -65,7 +65,10 @@
       "+test=resets +seed=1",
       "+test=ring",
       "+test=malformed",
-      "+test=credits"
+      "+test=credits",
+      "+test=eco_force",
+      "+test=eco_force_resets",
+      "+test=eco_force_rise"
     ],
     "instance": "dut.u_hash"
   },
--- a/designs/psr_lane.json
+++ b/designs/psr_lane.json
@@ -65,7 +65,10 @@
       "+test=resets +seed=1",
       "+test=ring",
       "+test=malformed",
-      "+test=credits"
+      "+test=credits",
+      "+test=eco_force",
+      "+test=eco_force_resets",
+      "+test=eco_force_rise"
     ],
     "instance": "dut.u_lane0"
   },
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -214,7 +214,7 @@
         self.name = name
         self.pictures = pictures
         self.core = m.Core(candidates)
-        self.ring = m.Ring()
+        self.ring = m.Ring(eco_b=True)
         self.streams = [[] for _ in range(m.LANES)]
         self.pending = [[] for _ in range(m.LANES)]
         self.control = []
@@ -348,6 +348,11 @@
         self.ring.write(address, value)
         self.emit(RING_WRITE, address, (value, 8), (self.ring.read(address), 24))
 
+        # Let the core take a force request before the next access, as it does with clk running
+        if address == 0x01 and value & 0x8000:
+            self.ring.force_writes = [False, False]
+            self.core.force_request()
+
     def read(self, address, mode=READ_EXACT):
         """Read a register. Reads that wait for a copy expect the core's current status."""
         if mode == READ_EXACT:
@@ -469,6 +474,7 @@
 
 def status_word(status, frames):
     word = status.forced
+    word |= int(getattr(status, "either", False)) << 1
     word |= status.x_min << 8
     word |= status.x_max << 16
     word |= status.y_min << 24
@@ -1120,6 +1126,519 @@
     return chosen, differ
 
 
+# ECO b: forced refresh from CTRL.force_changed
+
+FORCE_SCRIPT = 0x30
+
+# Expected answer in a script cycle
+NO_ANSWER = 0
+ANSWER = 1
+ANSWER_FORCE_FREE = 2
+
+# Core-side events, placed at the clk edges that follow a later ring_clk edge
+EVENT_STOP_CLK = 1
+EVENT_RUN_CLK = 2
+EVENT_CORE_RESET = 3
+EVENT_RELEASE = 4
+EVENT_RELEASE_BEFORE_CLOSE = 5
+
+CTRL_READ = 0x0001
+FORCE_WRITE = (0x8001, 0x8000)
+RING_RESET_CYCLES = 4
+
+# The model holds a ring reset one cycle longer than the pin is low, because
+# the first packet after it is the one sampled at the third ring_clk edge
+RING_RESET_TAIL = 1
+
+SMALL_TILES = 2
+
+
+class ForceScript:
+    """Ring cycles of a force trial, with the core-side events placed by the bench.
+
+    Each cycle holds an optional packet, whether ring_rst_n is low at its
+    ring_clk edge, how its answer is checked and one event. An event acts
+    at clk edge `edge` of the ring_clk edge `anchor` cycles after its own,
+    where edge 1 is the first rising clk edge after that ring edge and
+    edge 0 the last one before it.
+    """
+
+    def __init__(self, run):
+        self.run = run
+        self.cycles = []
+        self.free = set()
+        self.bits = {}
+
+        # Start idle, because the bench places an event from the cycle before it
+        self.add()
+
+    def add(self, packet=None, count=1):
+        first = len(self.cycles)
+        for _ in range(count):
+            self.cycles.append(dict(packet=packet, low=False, event=0, anchor=0, edge=0, length=0, phase=0))
+        return first
+
+    def write_force(self, display=False):
+        self.add(FORCE_WRITE[0])
+        return self.add(FORCE_WRITE[1] | int(display))
+
+    def reads(self, count):
+        return self.add(CTRL_READ, count)
+
+    def ring_reset(self, first, length=RING_RESET_CYCLES):
+        while len(self.cycles) < first + length + 8:
+            self.reads(1)
+        for n in range(first, first + length):
+            self.cycles[n]["low"] = True
+
+    def rewrite(self, cycle):
+        """Write force_changed again, with the data packet in the given cycle."""
+        while len(self.cycles) <= cycle:
+            self.reads(1)
+        self.cycles[cycle - 1]["packet"] = FORCE_WRITE[0]
+        self.cycles[cycle]["packet"] = FORCE_WRITE[1]
+
+    def event(self, cycle, kind, anchor=0, edge=0, length=0, phase=0):
+        while len(self.cycles) <= cycle + anchor:
+            self.add()
+        self.cycles[cycle].update(event=kind, anchor=anchor, edge=edge, length=length, phase=phase)
+
+    def free_force(self, first, last):
+        """Answers from cycle first to last may show force_changed either way."""
+        self.free.update(range(first, last + 1))
+
+    def force_bit(self, first, last, value):
+        """Answers from cycle first to last show force_changed as value, whatever the model's core does."""
+        for n in range(first, last + 1):
+            self.bits[n] = value
+
+    def emit(self, core=None):
+        """Play the cycles against the model and emit the script. Returns the cycles in which the core takes a request."""
+        ring = self.run.ring
+        taken = []
+        held = set()
+        self.add(count=3)
+        for n, cycle in enumerate(self.cycles):
+            if cycle["low"]:
+                held.update(range(n, n + 1 + RING_RESET_TAIL))
+        start = len(self.run.script)
+        for n, cycle in enumerate(self.cycles):
+            if core is not None:
+                state = core(n)
+                ring.core_running, ring.core_in_reset = state[:2]
+                if len(state) > 2:
+                    ring.core_edges, ring.core_reset_edges = state[2:]
+            ring.on_force = lambda n=n: taken.append(n)
+            response = ring.cycle(cycle["packet"], in_reset=n in held)
+            if response is not None and n in self.bits:
+                response = (response & 0x7FFF) | (self.bits[n] << 15)
+            if response is None:
+                mode = NO_ANSWER
+            elif n in self.free:
+                mode = ANSWER_FORCE_FREE
+            else:
+                mode = ANSWER
+            entry = 0
+            if cycle["packet"] is not None:
+                entry |= cycle["packet"] | (1 << 16)
+            entry |= int(cycle["low"]) << 17
+            entry |= mode << 18
+            entry |= (response or 0) << 20
+            entry |= cycle["event"] << 36
+            entry |= cycle["anchor"] << 40
+            entry |= (cycle["edge"] & 0xFFF) << 44
+            entry |= cycle["length"] << 56
+            entry |= cycle["phase"] << 64
+            self.run.script.append(entry)
+        self.run.emit(FORCE_SCRIPT, start, (len(self.cycles), 16))
+        return taken
+
+
+def staged_phase(run):
+    """Release the pending operations as a phase that a script event starts."""
+    run.phase()
+    word = run.control.pop()
+    assert word >> 56 == PHASE
+    return run.phase_number
+
+
+def small_frame(run, pictures, tiles=SMALL_TILES, delay=0):
+    """Tiles k, k + 4, ... of every stream, each stream ended by its highest tile."""
+    for k in range(m.LANES):
+        run.tiles(k, [k + 4 * n for n in range(tiles)], pictures, delay=delay)
+        run.op(k, m.HIGHEST[k], 0)
+
+
+def unchanged_frames(run, pictures, count, gap=150):
+    """Frames of the same pictures, each started gap cycles after the previous one closed."""
+    for _ in range(count):
+        run.wait_streams()
+        run.wait_done()
+        run.idle(gap)
+        small_frame(run, pictures)
+        run.phase()
+    run.wait_streams()
+    run.wait_done()
+
+
+def mark_either(run, back):
+    """The frame closed that many frames ago may also close unforced with no changed tile."""
+    run.records[-back][0].either = True
+
+
+def force_setup(run, rng, limit=m.TILES):
+    pictures = random_pictures(rng, limit)
+    for k in range(m.LANES):
+        run.tiles(k, indices_of(k, k, limit), pictures)
+        if limit < m.TILES:
+            run.op(k, m.HIGHEST[k], 0)
+    run.phase()
+    run.settle()
+    return pictures
+
+
+def idle_force(run, pictures):
+    """A request written while clk is stopped and the display is idle."""
+    run.emit(CLK_STOP)
+    run.core.force_request()
+    for k in range(m.LANES):
+        run.tiles(k, indices_of(k, k, m.TILES), pictures)
+    first = staged_phase(run)
+
+    # Read the bit for 100 ring cycles with clk stopped, then restart clk with the renderers
+    script = ForceScript(run)
+    c = script.write_force()
+    script.reads(100)
+    restart = script.reads(1)
+    script.event(restart, EVENT_RUN_CLK, length=5, phase=first)
+    script.reads(12)
+    script.free_force(restart + 3, restart + 3)
+
+    def core(n):
+        if n < restart:
+            return False, False
+        if n == restart:
+            return True, False, 10, None
+        return True, False
+
+    taken = script.emit(core)
+    assert taken == [restart], taken
+    run.wait_streams()
+    run.wait_done(timeout=12000)
+    for k in range(m.LANES):
+        run.tiles(k, indices_of(k, k, m.TILES), pictures)
+    run.phase()
+    run.settle()
+    run.read_status()
+
+
+def stopped_with_acknowledge(run, pictures):
+    """clk stops ten cycles after the core acknowledges request A, and B is written before it runs again."""
+    run.core.force_request()
+    small_frame(run, pictures)
+    first = staged_phase(run)
+
+    script = ForceScript(run)
+    c = script.write_force()
+    script.reads(8)
+    script.event(c + 1, EVENT_STOP_CLK, anchor=1, edge=14)
+    b = script.write_force()
+    script.reads(30)
+    restart = script.reads(1)
+    script.event(restart, EVENT_RUN_CLK, length=5, phase=first)
+    script.reads(12)
+    script.free_force(restart + 6, restart + 6)
+
+    def core(n):
+        if n == c + 2:
+            return True, False, 14, None
+        return n < c + 2 or n >= restart, False
+
+    taken = script.emit(core)
+    assert taken == [c + 2, restart + 3], taken
+
+    # The second frame starts after B has been taken
+    run.core.force_request()
+    unchanged_frames(run, pictures, 2)
+
+
+def frame_edge_trial(run, pictures, edge, before_close=False, frames=2):
+    """A request raised so that the frame's first tile ends its last beat at the given clk edge after the raise.
+
+    With before_close the edge is that of the frame's status_done instead.
+    The frame then has six tiles on each stream, and the bench takes the
+    close's delay from the previous frame of that size.
+    """
+    # At the fifth edge either frame may take the request, and a simulation without delays gives it to this one
+    forced_now = not before_close and m.request_forces(edge + m.DECISION_EDGES) is not False
+    tiles = 6 if before_close or edge < -16 else SMALL_TILES
+    if forced_now:
+        run.core.force_request()
+    small_frame(run, pictures, tiles=tiles)
+    phase = staged_phase(run)
+    if not forced_now:
+        run.core.force_request()
+    script = ForceScript(run)
+    anchor = 7 if before_close else 3 if edge < -2 else 1
+    script.add(count=anchor)
+    c = script.write_force()
+    script.reads(8)
+    kind = EVENT_RELEASE_BEFORE_CLOSE if before_close else EVENT_RELEASE
+    script.event(c + 2 - anchor, kind, anchor=anchor, edge=edge, length=tiles, phase=phase)
+    taken = script.emit()
+    assert taken == [c + 2], taken
+    if frames:
+        unchanged_frames(run, pictures, frames)
+
+
+def between_frames(run, pictures, writes=1, spacing=0, frames=1):
+    """Requests written while no frame runs, which force the next frame once."""
+    script = ForceScript(run)
+    for _ in range(writes):
+        script.write_force()
+        script.reads(spacing)
+    script.reads(8)
+    assert script.emit()
+    run.core.force_request()
+    if frames:
+        unchanged_frames(run, pictures, frames)
+
+
+def refresh_trial(run, rng):
+    """Pictures with an equal CRC leave old codes in the banks until a forced frame rewrites them."""
+    old = {index: rng.randrange(PARTNERS) for index in range(m.COLUMNS)}
+    new = {index: partner_of(picture) for index, picture in old.items()}
+
+    def band(pictures):
+        for k in range(m.LANES):
+            run.tiles(k, indices_of(k, k, m.COLUMNS), pictures)
+            run.op(k, m.HIGHEST[k], 0)
+        run.phase()
+        run.settle()
+        run.read_status()
+
+    band(old)
+    band(new)
+    run.scan(0, 7)
+    between_frames(run, new, frames=0)
+    band(new)
+    run.scan(0, 7)
+    band(new)
+
+
+def status_sequence(run, pictures):
+    """Six frames whose forced status follows requests between, during and before frames."""
+    def frame(forced=False):
+        if forced:
+            run.core.force_request()
+        small_frame(run, pictures)
+        run.phase()
+        run.settle()
+        run.read_status()
+
+    frame()
+    between_frames(run, pictures, frames=0)
+    frame(forced=True)
+    frame_edge_trial(run, pictures, -40, frames=0)
+    run.settle()
+    run.read_status()
+    frame(forced=True)
+    between_frames(run, pictures, writes=2, frames=0)
+    frame(forced=True)
+    frame()
+
+
+def two_requests(run, pictures):
+    """Request A forces the frame that starts after it, and B, raised in c + 8, the frame after that."""
+    run.core.force_request()
+    small_frame(run, pictures)
+    phase = staged_phase(run)
+    script = ForceScript(run)
+    c = script.write_force()
+    script.reads(2)
+    script.write_force()
+    script.reads(8)
+    script.event(c + 1, EVENT_RELEASE, anchor=1, edge=10, length=SMALL_TILES, phase=phase)
+    taken = script.emit()
+    assert taken == [c + 2, c + 8], taken
+    run.core.force_request()
+    unchanged_frames(run, pictures, 2)
+
+
+def run_eco_force(run, rng):
+    pictures = force_setup(run, rng)
+    idle_force(run, pictures)
+    stopped_with_acknowledge(run, pictures)
+    for edge in range(8, -2, -1):
+        frame_edge_trial(run, pictures, edge)
+    frame_edge_trial(run, pictures, -40)
+    frame_edge_trial(run, pictures, 1, before_close=True)
+    between_frames(run, pictures, writes=2, spacing=3)
+    status_sequence(run, pictures)
+    two_requests(run, pictures)
+    refresh_trial(run, rng)
+    run.end()
+
+
+def ring_reset_trial(run, pictures, first, stop=None, rewrite=None):
+    """A ring reset of four cycles from cycle c + first after a write of force_changed.
+
+    With stop, clk stops that many edges after the raise and runs again,
+    with the first frame, after the reset. With rewrite, force_changed is
+    written again with its data packet in cycle c + rewrite.
+    """
+    script = ForceScript(run)
+    c = script.write_force()
+    script.reads(30)
+    restart = c + 16
+    if stop is not None:
+        script.event(c + 1, EVENT_STOP_CLK, anchor=1, edge=stop)
+        script.event(restart, EVENT_RUN_CLK, length=5, phase=run.phase_number + 1)
+    script.ring_reset(c + first)
+    if rewrite is not None:
+        script.rewrite(c + rewrite)
+
+    def core(n):
+        if stop is None:
+            return True, False
+        if n == c + 2:
+            return True, False, stop, None
+        if n == restart:
+            return True, False, 15, None
+        return n < c + 2 or n > restart, False
+
+    taken = script.emit(core)
+
+    # A request taken by the restart goes to the frame that starts with clk, a later one to the next
+    first_frame = [n for n in taken if stop is not None and n <= restart]
+    if first_frame or (stop is None and taken):
+        run.core.force_request()
+    small_frame(run, pictures)
+    if stop is None:
+        run.phase()
+    else:
+        assert staged_phase(run) == run.phase_number
+    if stop is not None and len(taken) > len(first_frame):
+        run.core.force_request()
+    unchanged_frames(run, pictures, 1 if rewrite is None else 2)
+    return taken
+
+
+def stopped_before_write(run, pictures):
+    """A request waiting for a stopped clk is dropped by a ring reset."""
+    run.emit(CLK_STOP)
+    script = ForceScript(run)
+    c = script.write_force()
+    script.reads(20)
+    script.ring_reset(c + 4)
+    restart = c + 16
+    script.event(restart, EVENT_RUN_CLK, length=5, phase=run.phase_number + 1)
+
+    def core(n):
+        if n == restart:
+            return True, False, 15, None
+        return n > restart, False
+
+    assert script.emit(core) == []
+    small_frame(run, pictures)
+    assert staged_phase(run) == run.phase_number
+    unchanged_frames(run, pictures, 1)
+
+
+def rise_window(c, rise):
+    """First and last ring cycle that can hold the rise of rst_n after clk edge rise of the raise in cycle c + 2."""
+    earliest = c + 2 + (2 * rise - 1) * 943 // 40000
+    latest = c + 2 + (2 * rise + 1) * 943 // 40000
+    return earliest, latest
+
+
+def core_reset_trial(run, pictures, fall, length=16, ahead=1):
+    """A core reset from clk edge fall after the raise, followed by frames from the first cycle that they can send.
+
+    force_changed reads 0 from ring cycle c + 5, or from the third or fourth
+    ring cycle after rst_n rises when that is later. While the reset holds
+    the core from before its acknowledge, the bit reads 1 until then.
+    """
+    rise = fall + length
+    script = ForceScript(run)
+    script.add(count=ahead)
+    c = script.write_force()
+    script.event(c + 2 - ahead, EVENT_CORE_RESET, anchor=ahead, edge=rise, length=length, phase=run.phase_number + 1)
+    earliest, latest = rise_window(c, rise)
+    ones = max(c + 4, earliest + 2) if fall < 3 else c + 4
+    zeros = max(c + 5, latest + 4)
+    script.reads(zeros + 3 - c)
+    script.force_bit(c + 2, ones, 1)
+    script.free_force(ones + 1, zeros - 1)
+    script.force_bit(zeros, len(script.cycles) - 1, 0)
+    script.emit()
+
+    # The reset forces the first frame, and a request raised 17 or more edges after the rise the second
+    raised = max(0, -rise)
+    frames = m.reset_frames_forced(raised)
+    run.after_core_reset()
+    small_frame(run, pictures)
+    assert staged_phase(run) == run.phase_number
+    if frames != 1:
+        run.core.force_request()
+    unchanged_frames(run, pictures, 2, gap=60)
+    if frames is None:
+        mark_either(run, 2)
+    return frames
+
+
+def both_resets(run, pictures):
+    """A ring and a core reset together while a request is on its way."""
+    script = ForceScript(run)
+    c = script.write_force()
+    script.reads(12)
+    script.event(c + 2, EVENT_CORE_RESET, anchor=1, edge=8, length=16, phase=run.phase_number + 1)
+    script.ring_reset(c + 3)
+    script.emit()
+    run.after_core_reset()
+    small_frame(run, pictures)
+    assert staged_phase(run) == run.phase_number
+    unchanged_frames(run, pictures, 1)
+
+
+def run_eco_force_resets(run, rng):
+    pictures = force_setup(run, rng, limit=8)
+
+    # Ring reset in each cycle of the handshake, clk running
+    for first in range(1, 10):
+        ring_reset_trial(run, pictures, first)
+
+    # Ring reset with clk stopped before the write, and zero to three edges after the raise
+    stopped_before_write(run, pictures)
+    for stop in range(4):
+        ring_reset_trial(run, pictures, 4, stop=stop)
+    ring_reset_trial(run, pictures, 4, stop=2, rewrite=10)
+    ring_reset_trial(run, pictures, 4, stop=2, rewrite=24)
+
+    # Core reset from each cycle around the answer, then every tenth cycle to c + 8
+    for fall in list(range(-2, 13)) + list(range(22, 123, 10)):
+        core_reset_trial(run, pictures, fall)
+    core_reset_trial(run, pictures, 0, length=200)
+    both_resets(run, pictures)
+    run.end()
+
+
+def run_eco_force_rise(run, rng):
+    pictures = force_setup(run, rng, limit=8)
+
+    # Core reset ending in each clk cycle from ring cycle c to c + 2, and every third in c - 1
+    for rise in list(range(-63, -42, 3)) + list(range(-42, 22)):
+        core_reset_trial(run, pictures, rise - 16, ahead=4)
+    run.end()
+
+
+RUNS += (
+    ("eco_force", lambda run, rng: run_eco_force(run, random.Random(f"{SEED} eco_force"))),
+    ("eco_force_resets", lambda run, rng: run_eco_force_resets(run, random.Random(f"{SEED} eco_force_resets"))),
+    ("eco_force_rise", lambda run, rng: run_eco_force_rise(run, random.Random(f"{SEED} eco_force_rise"))),
+)
+
+
 def main():
     parser = argparse.ArgumentParser(description=__doc__)
     parser.add_argument("--candidates", type=int, default=1, choices=(1, 2, 3))
--- a/tb/psr_top_tb.sv
+++ b/tb/psr_top_tb.sv
@@ -180,7 +180,7 @@
     logic [63:0] control [0:4095];
     logic [79:0] records [0:1023];
     logic [11:0] maps [0:16*MAP_SPAN-1];
-    logic [39:0] ring_script [0:1023];
+    logic [79:0] ring_script [0:4095];
 
     string test;
 
@@ -393,7 +393,12 @@
 
     always @(posedge clk) begin
         if (rst_n && status_done) begin
-            if (status_forced !== expected_status[0]
+            // A record may allow the frame to close unforced with no changed tile instead
+            if (expected_status[1] && status_forced === 1'b0 && status_changed === '0
+                    && {status_x_min, status_x_max, status_y_min, status_y_max} === '0
+                    && status_errors === expected_status[63:56]) begin
+                $display("[%0d] frame %0d closed unforced, which its record allows", cycle, done_count + 1);
+            end else if (status_forced !== expected_status[0]
                     || status_x_min !== expected_status[13:8]
                     || status_x_max !== expected_status[21:16]
                     || status_y_min !== expected_status[29:24]
@@ -940,6 +945,172 @@
             values[0], values[POLL_CYCLES - 2]);
     endtask
 
+    // ECO b: force scripts
+    localparam logic [7:0] OP_FORCE_SCRIPT = 8'h30;
+
+    // Answer check and core-side event of a script cycle
+    localparam int NO_ANSWER         = 0;
+    localparam int ANSWER            = 1;
+    localparam int ANSWER_FORCE_FREE = 2;
+
+    localparam int EVENT_STOP_CLK             = 1;
+    localparam int EVENT_RUN_CLK              = 2;
+    localparam int EVENT_CORE_RESET           = 3;
+    localparam int EVENT_RELEASE              = 4;
+    localparam int EVENT_RELEASE_BEFORE_CLOSE = 5;
+
+    localparam realtime RING_PERIOD = 20ns;
+
+    realtime     clk_edge_time = 0;
+    int unsigned close_delay [256];
+
+    // Keep the time of the last rising clk edge
+    always @(posedge clk) begin
+        clk_edge_time = $realtime;
+    end
+
+    // Count the rising clk edges from now to edge target_edge of a ring_clk edge still to come
+    // Edge 1 is the first rising edge after that ring edge, edge 0 the last one
+    // before it. Both clocks are ideal, so the count is exact while clk runs.
+    function automatic int edges_to(input realtime anchor, input int target_edge);
+        realtime period;
+        realtime next;
+        int first;
+        period = clk_high + clk_low;
+        next = clk_edge_time + period;
+        first = int'($floor((anchor - next) / period)) + 2;
+        return first + target_edge - 1;
+    endfunction
+
+    // Act on one script event from the ring_clk edge of its cycle
+    // An event counts its clk edges from the ring_clk edge anchor_cycles
+    // later, so that it can act before that edge as well as after it.
+    task automatic force_event(input logic [79:0] entry);
+        int kind;
+        int anchor_cycles;
+        int target_edge;
+        int length;
+        logic [7:0] phase;
+        realtime anchor;
+        int count;
+        int prior;
+        int planned;
+        int unsigned accepted;
+        kind = int'(entry[39:36]);
+        anchor_cycles = int'(entry[43:40]);
+        target_edge = int'($signed(entry[55:44]));
+        planned = target_edge;
+        length = int'(entry[63:56]);
+        phase = entry[71:64];
+        @(posedge ring_clk);
+        anchor = $realtime + anchor_cycles * RING_PERIOD;
+        case (kind)
+            EVENT_STOP_CLK: begin
+                count = edges_to(anchor, target_edge);
+                repeat (count) @(posedge clk);
+                clk_enable = 1'b0;
+                $display("[%0d] clk stopped %0d edges after a ring_clk edge", cycle, target_edge);
+            end
+            EVENT_RUN_CLK: begin
+                #(length * 1ns);
+                clk_enable = 1'b1;
+                phase_now = phase;
+                $display("[%0d] clk running, phase %0d", cycle, phase);
+            end
+            EVENT_CORE_RESET: begin
+                count = edges_to(anchor, target_edge - length);
+                repeat (count) @(posedge clk);
+                @(negedge clk);
+                rst_n = 1'b0;
+                $display("[%0d] core reset for %0d cycles, ending after edge %0d of the ring_clk edge", cycle, length, target_edge);
+                repeat (length) @(negedge clk);
+                rst_n = 1'b1;
+                if (phase != 0) begin
+                    phase_now = phase;
+                end
+            end
+            EVENT_RELEASE, EVENT_RELEASE_BEFORE_CLOSE: begin
+                // Release the frame so that its first tile's last beat, or its close, lands on the edge
+                if (kind == EVENT_RELEASE_BEFORE_CLOSE) begin
+                    target_edge -= int'(close_delay[length]);
+                end
+                prior = edges_to(anchor, 0);
+                count = prior + target_edge - 17;
+                if (count < 0) begin
+                    fail($sformatf("release %0d clk edges too late for edge %0d", -count, target_edge));
+                end
+                repeat (count) @(posedge clk);
+                @(negedge clk);
+                phase_now = phase;
+                do begin
+                    @(posedge clk);
+                    count++;
+                end while (!(stream_accepts & {render_last[3], render_last[2], render_last[1], render_last[0]}));
+                accepted = cycle;
+                if (count - prior != target_edge) begin
+                    fail($sformatf("first tile's last beat taken at edge %0d after the raise, planned %0d", count - prior, target_edge));
+                end
+                while (!status_done) begin
+                    @(posedge clk);
+                    count++;
+                end
+                close_delay[length] = cycle - accepted;
+                if (kind == EVENT_RELEASE_BEFORE_CLOSE && count - prior != planned) begin
+                    fail($sformatf("status_done at edge %0d after the raise, planned %0d", count - prior, planned));
+                end
+                $display("[%0d] frame released for its first tile to end at edge %0d after the raise, closed %0d cycles later",
+                    cycle, target_edge, close_delay[length]);
+            end
+            default: begin
+                fail($sformatf("unknown script event %0d", kind));
+            end
+        endcase
+    endtask
+
+    // Play a force script, one ring cycle an entry
+    task automatic force_play(input int unsigned start, input int unsigned count);
+        logic [79:0] entry;
+        logic [79:0] following;
+        logic        expect_valid;
+        $display("[%0d] force script of %0d ring cycles", cycle, count);
+        ring_active = 1'b1;
+        for (int unsigned n = start; n < start + count; n++) begin
+            entry = ring_script[n];
+            following = n + 1 < start + count ? ring_script[n + 1] : '0;
+            @(negedge ring_clk);
+
+            // Check this cycle's answer
+            expect_valid = entry[19:18] != NO_ANSWER;
+            if (ring_tx_valid !== expect_valid) begin
+                fail($sformatf("script cycle %0d: ring_tx_valid %0d, expected %0d", n - start, ring_tx_valid, expect_valid));
+            end else if (entry[19:18] == ANSWER && ring_tx_data !== entry[35:20]) begin
+                fail($sformatf("script cycle %0d: answer %h, expected %h", n - start, ring_tx_data, entry[35:20]));
+            end else if (entry[19:18] == ANSWER_FORCE_FREE && ring_tx_data[14:0] !== entry[34:20]) begin
+                fail($sformatf("script cycle %0d: answer %h, expected %h with bit 15 free", n - start, ring_tx_data, entry[35:20]));
+            end
+            ring_rx_valid = entry[16];
+            ring_rx_data = entry[15:0];
+
+            // Hold ring_rst_n low over the next ring_clk edge when the next entry asks
+            if (following[17] && ring_rst_n) begin
+                ring_rst_n = 1'b0;
+                display_off();
+                depth_register = 4;
+                $display("[%0d] ring reset from script cycle %0d", cycle, n + 1 - start);
+            end else if (!following[17]) begin
+                ring_rst_n = 1'b1;
+            end
+            if (following[39:36] != 0) begin
+                fork
+                    force_event(following);
+                join_none
+            end
+        end
+        @(negedge ring_clk);
+        ring_rx_valid = 1'b0;
+        ring_active = 1'b0;
+    endtask
+
     // Control sequence
     initial begin
         logic [63:0] word;
@@ -1090,6 +1261,9 @@
                 OP_WAIT_LINES: begin
                     wait_lines(word[15:0], word[47:16]);
                 end
+                OP_FORCE_SCRIPT: begin
+                    force_play(word[15:0], word[31:16]);
+                end
                 default: begin
                     fail($sformatf("unknown control word %h", word));
                 end
