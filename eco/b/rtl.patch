diff --git a/rtl/psr_hash.sv b/rtl/psr_hash.sv
index 5771c1e..14c12dc 100644
--- a/rtl/psr_hash.sv
+++ b/rtl/psr_hash.sv
@@ -58,6 +58,7 @@ module psr_hash (
 );
 
     logic             reset;
+    logic             refresh;
     logic             test_unused;
     logic [3:0]       in_valid;
     logic [3:0]       in_ready;
@@ -87,9 +88,18 @@ module psr_hash (
         reset <= ~rst_n;
     end
 
+    // Register the forced refresh pulse at its pin
+    always_ff @(posedge clk) begin
+        if (reset) begin
+            refresh <= 1'b0;
+        end else begin
+            refresh <= spare_in[0];
+        end
+    end
+
     // Tie off scan until the chains are stitched after placement
     assign scan_out = 4'd0;
-    assign test_unused = scan_en ^ (^scan_in) ^ (^spare_in);
+    assign test_unused = scan_en ^ (^scan_in) ^ (^spare_in[3:1]);
 
     // Stream ports
     assign in_valid = {s3_valid, s2_valid, s1_valid, s0_valid};
@@ -148,6 +158,7 @@ module psr_hash (
     psr_hash_frame u_frame (
         .clk            (clk),
         .reset          (reset),
+        .refresh        (refresh),
         .decision_valid (decision_valid),
         .frame_ended    (frame_ended),
         .dec_valid      (dec_valid),
diff --git a/rtl/psr_hash_frame.sv b/rtl/psr_hash_frame.sv
index b82f32b..ec794c9 100644
--- a/rtl/psr_hash_frame.sv
+++ b/rtl/psr_hash_frame.sv
@@ -3,6 +3,7 @@
 module psr_hash_frame (
     input  logic            clk,
     input  logic            reset,
+    input  logic            refresh,
     input  logic [3:0]      decision_valid,
     input  logic [3:0]      frame_ended,
     input  logic [3:0]      dec_valid,
@@ -53,6 +54,8 @@ module psr_hash_frame (
     assign frame_close = (&frame_ended) & ~(|decision_valid) & ~(|dec_valid) & ~(|pair_valid) & ~quad_valid;
 
     // Take the force request at the frame's first decision
+    // A refresh sets the request after the take, so a refresh in the cycle of
+    // a first decision goes to the next frame.
     assign frame_forced = started ? taken_forced : force_request;
 
     always_ff @(posedge clk) begin
@@ -68,6 +71,9 @@ module psr_hash_frame (
             taken_forced <= force_request;
             force_request <= 1'b0;
         end
+        if (refresh) begin
+            force_request <= 1'b1;
+        end
     end
 
     // Count changed and malformed tiles
diff --git a/rtl/psr_top.sv b/rtl/psr_top.sv
index a8aba6e..904687c 100644
--- a/rtl/psr_top.sv
+++ b/rtl/psr_top.sv
@@ -113,6 +113,10 @@ module psr_top (
     logic [11:0]       hold_changed;
     logic [7:0]        hold_errors;
 
+    logic              refresh_request;
+    logic              refresh_acknowledge;
+    logic              refresh_pulse;
+
     // Synchronize both resets
     psr_reset_sync u_core_reset (
         .clk         (clk),
@@ -270,7 +274,7 @@ module psr_top (
         .scan_en     (scan_en),
         .scan_in     (scan_in[11:8]),
         .scan_out    (scan_out[11:8]),
-        .spare_in    (4'b0000),
+        .spare_in    ({3'b000, refresh_pulse}),
         .s0_valid    (hash_valid[0]),
         .s0_ready    (hash_ready[0]),
         .s0_data     (hash_data[0]),
@@ -348,6 +352,27 @@ module psr_top (
 
     assign display_enable = display_on && ring_ready;
 
+    // Answer forced refresh requests from the ring
+    // Requests are taken only once the ring domain has left reset, because
+    // refresh_request holds its power-up state until a ring_clk edge.
+    logic        refresh_request_seen;
+
+    psr_sync u_refresh_request_sync (
+        .clk (clk),
+        .d   (refresh_request),
+        .q   (refresh_request_seen)
+    );
+
+    always_ff @(posedge clk) begin
+        if (!core_rst_n) begin
+            refresh_acknowledge <= 1'b0;
+            refresh_pulse <= 1'b0;
+        end else begin
+            refresh_acknowledge <= refresh_request_seen && ring_ready;
+            refresh_pulse <= refresh_request_seen && ring_ready && !refresh_acknowledge;
+        end
+    end
+
     // Register the core reset again for the composer
     // The composer fills the south channel far from the reset synchronizer,
     // so its reset gets a register of its own near its loads.
@@ -445,6 +470,8 @@ module psr_top (
         .ring_tx_data     (ring_tx_data),
         .display_on       (ring_display_on),
         .depth            (ring_depth),
+        .refresh_request     (refresh_request),
+        .refresh_acknowledge (refresh_acknowledge),
         .copy_request     (copy_request),
         .copy_acknowledge (copy_acknowledge),
         .hold_frames      (hold_frames),
diff --git a/rtl/psr_top_ring_node.sv b/rtl/psr_top_ring_node.sv
index cf6ef2f..0d55f9f 100644
--- a/rtl/psr_top_ring_node.sv
+++ b/rtl/psr_top_ring_node.sv
@@ -12,6 +12,9 @@ module psr_top_ring_node (
     output logic        display_on,
     output logic [3:0]  depth,
 
+    output logic        refresh_request,
+    input  logic        refresh_acknowledge,
+
     output logic        copy_request,
     input  logic        copy_acknowledge,
     input  logic [15:0] hold_frames,
@@ -38,6 +41,12 @@ module psr_top_ring_node (
     logic [3:0]  depth_next;
     logic [15:0] access_value;
 
+    logic        refresh_acknowledge_seen;
+    logic        refresh_taken;
+    logic        force_write;
+    logic        force_changed;
+    logic        force_changed_next;
+
     logic        acknowledge_seen;
     logic        copy;
     logic [15:0] frames;
@@ -95,6 +104,35 @@ module psr_top_ring_node (
         end
     end
 
+    // Request a forced refresh from the core
+    // The request is a level of a four-phase handshake that rests low on both
+    // sides, so a reset of either side never makes a new request.
+    psr_sync #(
+        .WIDTH (1)
+    ) u_refresh_acknowledge_sync (
+        .clk (ring_clk),
+        .d   (refresh_acknowledge),
+        .q   (refresh_acknowledge_seen)
+    );
+
+    assign force_write = write_now && write_mapped && (write_index == 3'd1) && packet[15];
+    assign refresh_taken = refresh_request && refresh_acknowledge_seen;
+    assign force_changed_next = force_write || (force_changed && !refresh_taken);
+
+    always_ff @(posedge ring_clk) begin
+        if (!ring_rst_n) begin
+            force_changed <= 1'b0;
+            refresh_request <= 1'b0;
+        end else begin
+            force_changed <= force_changed_next;
+            if (refresh_acknowledge_seen) begin
+                refresh_request <= 1'b0;
+            end else if (force_changed_next) begin
+                refresh_request <= 1'b1;
+            end
+        end
+    end
+
     // Select the answer, after the write for a data packet
     assign access_index = expect_data ? write_index : packet[2:0];
     assign access_mapped = expect_data ? write_mapped : (packet[7:3] == 5'd0);
@@ -104,7 +142,7 @@ module psr_top_ring_node (
         if (access_mapped) begin
             case (access_index)
                 3'd0: access_value = 16'h5053;
-                3'd1: access_value = {15'd0, display_on_next};
+                3'd1: access_value = {force_changed_next, 14'd0, display_on_next};
                 3'd2: access_value = {12'd0, depth_next};
                 3'd3: access_value = frames;
                 3'd4: access_value = {2'd0, x_max, 2'd0, x_min};
