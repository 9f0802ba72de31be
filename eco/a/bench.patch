--- a/design.json
+++ b/design.json
@@ -71,6 +71,8 @@
     "seconds": 2,
     "timescale": "1ns/1ps",
     "plusargs": [
+      "+test=eco_arbiter",
+      "+test=eco_scanout",
       "+test=workload",
       "+test=frames",
       "+test=collisions",
--- a/designs/psr_hash.json
+++ b/designs/psr_hash.json
@@ -59,6 +59,8 @@
     "seconds": 2,
     "timescale": "1ns/1ps",
     "plusargs": [
+      "+test=eco_arbiter",
+      "+test=eco_scanout",
       "+test=workload",
       "+test=frames",
       "+test=collisions",
--- a/designs/psr_lane.json
+++ b/designs/psr_lane.json
@@ -59,6 +59,8 @@
     "seconds": 2,
     "timescale": "1ns/1ps",
     "plusargs": [
+      "+test=eco_arbiter",
+      "+test=eco_scanout",
       "+test=workload",
       "+test=frames",
       "+test=collisions",
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -1203,6 +1203,147 @@
 )
 
 
+# ECO a: scanout reads below two credits
+
+CADENCE = 0x23
+
+# Further trial series checks
+NEAR_MEETING = 1
+COUNT_RISE = 2
+COLUMN_REFERENCE = 3
+COLUMN_SHIFT = 4
+COUNT_DROP = 5
+
+# Trial offsets relative to a column's reference sweep
+FROM_REFERENCE = 2
+
+# Lines 0 to 2 spend the three credits, so line 3 waits
+WAITING_ROW = 3
+
+# Offsets around the meeting and gaps of the second credit
+NEAR_OFFSETS = range(-2, 3)
+RISE_GAPS = range(1, 9)
+
+# The walk reads tile column k about k cycles after column 0 up to column 14.
+# From column 15 on it waits for the first answers to drain and reads a
+# column every other cycle.
+DROP_COLUMNS = range(4, 12)
+DROP_WINDOW = range(-3, 4)
+
+
+def read_delay(column):
+    return column if column < 15 else 2 * column - 14
+
+
+def count_advance():
+    """Cycles from a returned credit to the count, plus cycles from the count's drop to dsi_sol."""
+    rise = m.credit_counts(0, 16, credits=[4])
+    drop = m.credit_counts(1, 16, starts=[8])
+    return rise.index(1) - 4 + 8 - drop.index(0)
+
+
+class Band:
+    """Pictures of tile band 0, and the second picture that each tile alternates with."""
+
+    def __init__(self, run, rng):
+        self.run = run
+        self.current = random_pictures(rng, m.COLUMNS)
+        self.other = {}
+        for index in range(m.COLUMNS):
+            choice = rng.randrange(PICTURES)
+            while partner_of(choice) is not None or not self.apart(self.current[index], choice):
+                choice = rng.randrange(PICTURES)
+            self.other[index] = choice
+
+    def apart(self, first, second):
+        """Whether two pictures differ in every beat of the waiting line."""
+        return apart(self.run, first, second, WAITING_ROW)
+
+    def swap(self, index):
+        old = self.current[index]
+        self.current[index], self.other[index] = self.other[index], old
+        return old, self.current[index]
+
+
+def band_trial(run, band, column, offset, credits=1, gaps=(1, 1), relative=ABSOLUTE):
+    """One commit of tile column of band 0 against its read in waiting line 3."""
+    old, new = band.swap(column)
+    jump = band.current[column - m.LANES] if column >= m.LANES else 0
+    arbiter_trial(run, WAITING_ROW, column, old, new, offset, credits, gaps, relative, jump)
+
+
+def run_eco_arbiter(run, rng):
+    band = Band(run, rng)
+    for k in range(m.LANES):
+        run.tiles(k, indices_of(k, k, m.COLUMNS), band.current)
+    close_streams(run)
+    run.phase()
+    run.settle()
+    run.write(0x02, ARBITER_DEPTH)
+    run.dsi(1)
+
+    # Find the meeting with two credits, where the commit wins in both revisions
+    for offset in FIND_OFFSETS:
+        band_trial(run, band, 0, offset, credits=2)
+    run.emit(ARBITER_CHECK, FIND_MEETING)
+
+    # One credit and three credits around the meeting, in turn
+    for offset in NEAR_OFFSETS:
+        band_trial(run, band, 0, offset, credits=1, relative=FROM_MEETING)
+        band_trial(run, band, 0, offset, credits=3, relative=FROM_MEETING)
+    run.emit(ARBITER_CHECK, NEAR_MEETING)
+
+    # Move the second credit of a pair across the meeting
+    for gap in RISE_GAPS:
+        band_trial(run, band, 0, 0, credits=2, gaps=(gap, 1), relative=FROM_MEETING)
+    run.emit(ARBITER_CHECK, COUNT_RISE)
+
+    # Meetings on later reads of the line, first with the count kept at two
+    # or more, then with the line's first beat taking it from two to one
+    for column in DROP_COLUMNS:
+        for offset in DROP_WINDOW:
+            band_trial(run, band, column, offset - read_delay(column), credits=3, relative=FROM_MEETING)
+        run.emit(ARBITER_CHECK, COLUMN_REFERENCE, (column, 8))
+        for offset in (-1, 0, 1):
+            band_trial(run, band, column, offset, credits=2, relative=FROM_REFERENCE)
+        run.emit(ARBITER_CHECK, COLUMN_SHIFT, (column, 8), (count_advance(), 16))
+    run.emit(ARBITER_CHECK, COUNT_DROP)
+
+    # Check the band's scanout once more
+    run.write(0x02, 4)
+    run.dsi(90)
+    run.scan(0, 7)
+    run.end()
+
+
+def run_eco_scanout(run, rng):
+    pictures = random_pictures(rng)
+    run.write(0x02, 2)
+    run.emit(CADENCE, m.LINE_BEATS)
+    run.display(True)
+    run.idle(300)
+    run.measure(1)
+    whole(run, m.TILES, pictures)
+    run.phase()
+    run.wait_done(1, timeout=12000)
+    run.idle(64)
+    run.scan(0, m.LINES - 1, toggle=False)
+    run.emit(CADENCE, 0)
+    run.display(False)
+    run.scan_idle(200)
+    run.ring_idle(24)
+    run.copy_status()
+    run.read_status()
+    run.end()
+
+
+# Seed ECO runs by name, so that neither ECO's vectors depend on the other's runs
+RUNS += (
+    ("eco_arbiter", lambda run, rng: run_eco_arbiter(run, random.Random(f"{SEED} eco_arbiter"))),
+    ("eco_scanout", lambda run, rng: run_eco_scanout(run, random.Random(f"{SEED} eco_scanout"))),
+)
+
+
 def write_library(folder, pictures, candidates, options):
     header = HEADER.format(options=options)
     with open(os.path.join(folder, "pictures.hex"), "w") as out:
--- a/tb/psr_top_tb.sv
+++ b/tb/psr_top_tb.sv
@@ -492,8 +492,14 @@
     localparam logic [7:0] OP_ARBITER_HOLD  = 8'h20;
     localparam logic [7:0] OP_ARBITER_TRIAL = 8'h21;
     localparam logic [7:0] OP_ARBITER_CHECK = 8'h22;
+    localparam logic [7:0] OP_CADENCE       = 8'h23;
 
-    localparam int FIND_MEETING = 0;
+    localparam int FIND_MEETING     = 0;
+    localparam int NEAR_MEETING     = 1;
+    localparam int COUNT_RISE       = 2;
+    localparam int COLUMN_REFERENCE = 3;
+    localparam int COLUMN_SHIFT     = 4;
+    localparam int COUNT_DROP       = 5;
 
     localparam int TRIALS = 64;
 
@@ -527,12 +533,29 @@
     // Results of the series in progress
     int unsigned trials = 0;
     int          result_offset [TRIALS];
+    int unsigned result_gap [TRIALS];
+    int unsigned result_credits [TRIALS];
     int unsigned result_latency [TRIALS];
     logic        result_new [TRIALS];
 
     // Findings that later series build on
     int          meeting = 0;
+    int unsigned base_latency = 0;
     logic        meeting_found = 1'b0;
+    int          rise_gap = 0;
+    int          switch_reference [64];
+    int unsigned drop_columns = 0;
+    int unsigned drop_column [64];
+    int          drop_shift [64];
+
+    // Transmitter of fixed cadence
+    int unsigned cadence_period = 0;
+    logic        cadence_started = 1'b0;
+    int unsigned cadence_next = 0;
+    logic        cadence_waiting = 1'b0;
+    int unsigned cadence_credit = 0;
+    int unsigned cadence_latency = 0;
+    int unsigned cadence_lines = 0;
 
     // Arm a trial from its control word
     task automatic arbiter_arm(input logic [63:0] word);
@@ -550,6 +573,8 @@
         end
         if (word[17:16] == 2'd1) begin
             trial_offset += meeting;
+        end else if (word[17:16] == 2'd2) begin
+            trial_offset += switch_reference[trial_column];
         end
         trial_armed = 1'b1;
     endtask
@@ -633,6 +658,8 @@
                 end
                 if (trials < TRIALS) begin
                     result_offset[trials] = trial_offset;
+                    result_gap[trials] = trial_gaps[0];
+                    result_credits[trials] = trial_credits;
                     result_latency[trials] = trial_sol - plan[0];
                     result_new[trials] = trial_new_beats == 2;
                     $display("[%0d] trial %0d: line %0d column %0d, %0d credits, offset %0d, gap %0d: dsi_sol %0d cycles after the credit, %s picture",
@@ -643,19 +670,72 @@
             end
             trial_beat++;
         end
+
+        // Drain at a fixed cadence once the buffer is full of complete lines
+        if (cadence_period != 0) begin
+            if (!cadence_started && complete == tx_depth) begin
+                cadence_started = 1'b1;
+                cadence_next = cycle + 1;
+            end
+            if (cadence_started && cycle + 1 == cadence_next) begin
+                if (complete == 0) begin
+                    fail("transmitter underflow: no complete line when one is due");
+                end else begin
+                    cadence_waiting = occupancy == tx_depth;
+                    cadence_credit = cycle + 1;
+                    complete--;
+                    occupancy--;
+                    credit <= 1'b1;
+                end
+                cadence_next += cadence_period;
+            end
+
+            // Every line that waited for its credit starts with the same latency
+            if (cadence_waiting && dsi_valid && dsi_sol && cycle > cadence_credit) begin
+                cadence_waiting = 1'b0;
+                cadence_lines++;
+                if (cadence_latency == 0) begin
+                    cadence_latency = cycle - cadence_credit;
+                end else if (cycle - cadence_credit != cadence_latency) begin
+                    fail($sformatf("line %0d started %0d cycles after its credit, others %0d", line,
+                        cycle - cadence_credit, cadence_latency));
+                end
+            end
+        end
+    endtask
+
+    // Start or stop the fixed cadence
+    task automatic cadence(input int unsigned period);
+        if (period == 0) begin
+            $display("[%0d] transmitter cadence off, %0d lines waited for their credit, each %0d cycles",
+                cycle, cadence_lines, cadence_latency);
+            if (cadence_lines == 0) begin
+                fail("no line waited for its credit");
+            end
+        end else begin
+            $display("[%0d] transmitter drains one line every %0d cycles once its buffer is full", cycle, period);
+        end
+        cadence_period = period;
+        cadence_started = 1'b0;
+        cadence_waiting = 1'b0;
+        credit_hold = period != 0;
     endtask
 
     // Check a series of trials
-    task automatic arbiter_check(input int kind);
+    task automatic arbiter_check(input int kind, input int column, input int advance);
         int unsigned lowest;
         int          late;
+        int          switch_offset;
+        int          flip;
+        int          delay;
+        logic        commit_won;
         lowest = 32'hFFFF_FFFF;
         for (int n = 0; n < int'(trials); n++) begin
             if (result_latency[n] < lowest) begin
                 lowest = result_latency[n];
             end
         end
-        if (trials == 0) begin
+        if (trials == 0 && kind != COUNT_DROP) begin
             fail("no trial recorded");
         end
 
@@ -674,6 +754,7 @@
                 if (late != 1) begin
                     fail($sformatf("%0d trials with a late first read, expected exactly one", late));
                 end
+                base_latency = lowest;
                 meeting_found = late == 1;
                 if (meeting_found && (meeting == result_offset[0] || meeting == result_offset[trials - 1])) begin
                     fail("the meeting lies at the end of the sweep");
@@ -686,6 +767,103 @@
                 end
                 $display("meeting at credit offset %0d, dsi_sol %0d cycles after an undisturbed credit", meeting, lowest);
             end
+            NEAR_MEETING: begin
+                // Below two credits the read wins the meeting, at two or more the commit
+                for (int n = 0; n < int'(trials); n++) begin
+                    commit_won = result_offset[n] == meeting && result_credits[n] >= 2;
+                    if (result_latency[n] != base_latency + int'(commit_won)) begin
+                        fail($sformatf("trial %0d with %0d credits at offset %0d: dsi_sol %0d cycles after the credit, expected %0d",
+                            n, result_credits[n], result_offset[n], result_latency[n], base_latency + int'(commit_won)));
+                    end
+                    if (result_new[n] != (result_offset[n] > meeting || commit_won)) begin
+                        fail($sformatf("trial %0d with %0d credits at offset %0d shows the %s picture", n,
+                            result_credits[n], result_offset[n], result_new[n] ? "new" : "old"));
+                    end
+                end
+            end
+            COUNT_RISE: begin
+                // The commit wins while the second credit comes early enough, then the read
+                flip = 0;
+                for (int n = 0; n < int'(trials); n++) begin
+                    commit_won = result_latency[n] == base_latency + 1;
+                    if (!commit_won && result_latency[n] != base_latency) begin
+                        fail($sformatf("trial %0d: dsi_sol %0d cycles after the credit", n, result_latency[n]));
+                    end
+                    if (result_new[n] != commit_won) begin
+                        fail($sformatf("trial %0d: the %s picture with dsi_sol %0d cycles after the credit", n,
+                            result_new[n] ? "new" : "old", result_latency[n]));
+                    end
+                    if (n > 0 && commit_won && result_latency[n - 1] == base_latency) begin
+                        fail($sformatf("the commit wins again with the second credit %0d cycles after the first", result_gap[n]));
+                    end
+                    if (n > 0 && !commit_won && result_latency[n - 1] == base_latency + 1) begin
+                        flip = n;
+                    end
+                end
+                if (flip == 0) begin
+                    fail("the second credit never moved the meeting from the commit to the read");
+                end else begin
+                    rise_gap = result_gap[flip - 1];
+                    $display("the commit wins with the second credit up to %0d cycles after the first, the read from %0d on",
+                        result_gap[flip - 1], result_gap[flip]);
+                end
+            end
+            COLUMN_REFERENCE, COLUMN_SHIFT: begin
+                // The new picture shows from one offset on, one trial later when the read wins
+                switch_offset = 0;
+                for (int n = 0; n < int'(trials); n++) begin
+                    if (result_latency[n] != base_latency) begin
+                        fail($sformatf("trial %0d: the line's first read was disturbed", n));
+                    end
+                    if (n > 0 && result_new[n - 1] && !result_new[n]) begin
+                        fail($sformatf("column %0d shows the old picture after the new one", column));
+                    end
+                    if (result_new[n] && (n == 0 || !result_new[n - 1])) begin
+                        switch_offset = result_offset[n];
+                    end
+                end
+                if (result_new[0] || !result_new[trials - 1]) begin
+                    fail($sformatf("the sweep of column %0d misses its meeting", column));
+                end
+                if (kind == COLUMN_REFERENCE) begin
+                    switch_reference[column] = switch_offset;
+                end else begin
+                    // Predict the winner from the count rules at the ports
+                    // The rise series places column 0's meeting against the
+                    // returned credits. With advance the credit's delay to the
+                    // count plus the cycles by which the count's drop comes
+                    // before dsi_sol, the read of a column that comes delay
+                    // cycles after column 0's must win exactly when
+                    // delay >= latency - rise_gap - advance.
+                    delay = meeting - switch_reference[column];
+                    drop_column[drop_columns] = column;
+                    drop_shift[drop_columns] = switch_offset - switch_reference[column];
+                    $display("column %0d, read %0d cycles after column 0: the new picture from offset %0d with the count kept up, %0d with the drop to one",
+                        column, delay, switch_reference[column], switch_offset);
+                    if (drop_shift[drop_columns] != int'(delay >= int'(base_latency) - rise_gap - advance)) begin
+                        fail($sformatf("column %0d: the %s wins the meeting after the drop to one", column,
+                            drop_shift[drop_columns] == 1 ? "read" : "commit"));
+                    end
+                    drop_columns++;
+                end
+            end
+            COUNT_DROP: begin
+                // The drop to one gives the read the bank from one column on
+                flip = 0;
+                for (int n = 0; n < int'(drop_columns); n++) begin
+                    if (n > 0 && drop_shift[n] < drop_shift[n - 1]) begin
+                        fail($sformatf("the commit wins again at column %0d", drop_column[n]));
+                    end
+                    if (drop_shift[n] == 1 && (n == 0 || drop_shift[n - 1] == 0)) begin
+                        flip = n;
+                    end
+                end
+                if (drop_columns == 0 || drop_shift[0] != 0 || drop_shift[drop_columns - 1] != 1) begin
+                    fail("the line's first beat never moved a meeting from the commit to the read");
+                end else begin
+                    $display("the read wins from column %0d on", drop_column[flip]);
+                end
+            end
             default: begin
                 fail($sformatf("unknown trial check %0d", kind));
             end
@@ -1220,7 +1398,10 @@
                     arbiter_arm(word);
                 end
                 OP_ARBITER_CHECK: begin
-                    arbiter_check(int'(word[7:0]));
+                    arbiter_check(int'(word[7:0]), int'(word[15:8]), int'(word[23:16]));
+                end
+                OP_CADENCE: begin
+                    cadence(int'(word[15:0]));
                 end
                 OP_CORE_RESET: begin
                     delay = word[31:16] + (word[47:32] != 0 ? $urandom_range(word[47:32]) : 0);
