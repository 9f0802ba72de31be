diff --git a/rtl/psr_lane.sv b/rtl/psr_lane.sv
index 39f0fd3..4ae56ce 100644
--- a/rtl/psr_lane.sv
+++ b/rtl/psr_lane.sv
@@ -42,10 +42,10 @@ module psr_lane #(
     // Tie off scan outputs, the chains are stitched after placement
     assign scan_out = 4'b0000;
 
-    // Leave spare inputs unread in this revision
+    // Leave the other spare inputs unread
     logic unused_inputs;
 
-    assign unused_inputs = ^{scan_en, scan_in, spare_in};
+    assign unused_inputs = ^{scan_en, scan_in, spare_in[3:1]};
 
     // Buffer render beats at the pins
     logic        beat_valid;
@@ -316,6 +316,19 @@ module psr_lane #(
         .read_word   (commit_word)
     );
 
+    // Register the low-credit flag from the top
+    // spare_in[0] carries the top's credits_low, so scanout reads take the
+    // banks while the transmitter has fewer than two free lines.
+    logic credits_low;
+
+    always_ff @(posedge clk) begin
+        if (reset) begin
+            credits_low <= 1'b0;
+        end else begin
+            credits_low <= spare_in[0];
+        end
+    end
+
     // Arbitrate and access the banks
     logic [3:0]           read_request;
     logic [7:0]           read_address;
@@ -323,7 +336,7 @@ module psr_lane #(
 
     psr_lane_banks u_banks (
         .clk            (clk),
-        .reset          (reset),
+        .scanout_first  (credits_low),
         .commit_request (commit_request),
         .commit_address (commit_address),
         .commit_word    (commit_word),
diff --git a/rtl/psr_lane_arbiter.sv b/rtl/psr_lane_arbiter.sv
index bd2655a..339a386 100644
--- a/rtl/psr_lane_arbiter.sv
+++ b/rtl/psr_lane_arbiter.sv
@@ -1,30 +1,14 @@
 // Lane bank arbiter
 
 module psr_lane_arbiter (
-    input  logic clk,
-    input  logic reset,
     input  logic commit_request,
     input  logic read_request,
+    input  logic scanout_first,
     output logic commit_grant,
     output logic read_grant
 );
 
-    logic [1:0] lost;
-    logic       scanout_first;
-
-    // Keep the read priority in one net so that it can be widened late
-    assign scanout_first = lost == 2'd2;
-
     assign read_grant = read_request && (!commit_request || scanout_first);
     assign commit_grant = commit_request && !read_grant;
 
-    // Count reads lost in a row
-    always_ff @(posedge clk) begin
-        if (reset || read_grant) begin
-            lost <= 2'd0;
-        end else if (read_request && !scanout_first) begin
-            lost <= lost + 2'd1;
-        end
-    end
-
 endmodule
diff --git a/rtl/psr_lane_banks.sv b/rtl/psr_lane_banks.sv
index f39d643..4010a70 100644
--- a/rtl/psr_lane_banks.sv
+++ b/rtl/psr_lane_banks.sv
@@ -2,7 +2,7 @@
 
 module psr_lane_banks (
     input  logic                 clk,
-    input  logic                 reset,
+    input  logic                 scanout_first,
 
     input  logic [3:0]           commit_request,
     input  logic [7:0]           commit_address,
@@ -21,10 +21,9 @@ module psr_lane_banks (
         logic [7:0] address;
 
         psr_lane_arbiter u_arbiter (
-            .clk            (clk),
-            .reset          (reset),
             .commit_request (commit_request[b]),
             .read_request   (read_request[b]),
+            .scanout_first  (scanout_first),
             .commit_grant   (commit_grant[b]),
             .read_grant     (read_grant[b])
         );
diff --git a/rtl/psr_top.sv b/rtl/psr_top.sv
index a8aba6e..9b97f6d 100644
--- a/rtl/psr_top.sv
+++ b/rtl/psr_top.sv
@@ -87,6 +87,7 @@ module psr_top (
     logic [3:0][1:0]   rd_row;
     logic [3:0]        rd_data_valid;
     logic [3:0][95:0]  rd_data;
+    logic              credits_low;
 
     logic              st_done;
     logic              st_forced;
@@ -169,7 +170,7 @@ module psr_top (
         .scan_en       (scan_en),
         .scan_in       (scan_in[3:0]),
         .scan_out      (scan_out[3:0]),
-        .spare_in      (4'b0000),
+        .spare_in      ({3'b000, credits_low}),
         .in_valid      (lane_valid[0]),
         .in_ready      (lane_ready[0]),
         .in_data       (lane_data[0]),
@@ -194,7 +195,7 @@ module psr_top (
         .scan_en       (scan_en),
         .scan_in       (scan_in[7:4]),
         .scan_out      (scan_out[7:4]),
-        .spare_in      (4'b0000),
+        .spare_in      ({3'b000, credits_low}),
         .in_valid      (lane_valid[1]),
         .in_ready      (lane_ready[1]),
         .in_data       (lane_data[1]),
@@ -219,7 +220,7 @@ module psr_top (
         .scan_en       (scan_en),
         .scan_in       (scan_in[15:12]),
         .scan_out      (scan_out[15:12]),
-        .spare_in      (4'b0000),
+        .spare_in      ({3'b000, credits_low}),
         .in_valid      (lane_valid[2]),
         .in_ready      (lane_ready[2]),
         .in_data       (lane_data[2]),
@@ -244,7 +245,7 @@ module psr_top (
         .scan_en       (scan_en),
         .scan_in       (scan_in[19:16]),
         .scan_out      (scan_out[19:16]),
-        .spare_in      (4'b0000),
+        .spare_in      ({3'b000, credits_low}),
         .in_valid      (lane_valid[3]),
         .in_ready      (lane_ready[3]),
         .in_data       (lane_data[3]),
@@ -396,6 +397,7 @@ module psr_top (
         .dsi_sol       (composer_sol),
         .dsi_sof       (composer_sof),
         .dsi_credit    (credit_pin),
+        .credits_low   (credits_low),
         .rd_valid      (rd_valid),
         .rd_ready      (rd_ready),
         .rd_tile       (rd_tile),
diff --git a/rtl/psr_top_composer.sv b/rtl/psr_top_composer.sv
index df45ad1..ea7b3de 100644
--- a/rtl/psr_top_composer.sv
+++ b/rtl/psr_top_composer.sv
@@ -15,6 +15,7 @@ module psr_top_composer #(
     output logic             dsi_sol,
     output logic             dsi_sof,
     input  logic             dsi_credit,
+    output logic             credits_low,
 
     output logic [3:0]       rd_valid,
     input  logic [3:0]       rd_ready,
@@ -86,6 +87,15 @@ module psr_top_composer #(
         end
     end
 
+    // Flag fewer than two credits to the lane arbiters
+    always_ff @(posedge clk) begin
+        if (!rst_n) begin
+            credits_low <= 1'b0;
+        end else begin
+            credits_low <= credits < 4'd2;
+        end
+    end
+
     // Walk lines and tile columns
     assign line_zero = (band_base == 11'd0) && (band_line == 3'd0);
     assign last_column = column == 6'd44;
