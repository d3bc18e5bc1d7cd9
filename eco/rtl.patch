diff -ruN a/rtl/quad/quad_channel_arbiter.sv b/rtl/quad/quad_channel_arbiter.sv
--- a/rtl/quad/quad_channel_arbiter.sv	2026-12-23 15:10:37.526262492 +0000
+++ b/rtl/quad/quad_channel_arbiter.sv	2026-12-23 15:10:37.530368370 +0000
@@ -4,7 +4,10 @@
 // round-robin, and we prefer the ring that holds the overall choice. A ready
 // lane reserves that channel unless both other lanes have reads outstanding on
 // its ring, in which case it takes the other ring's choice, so that each ring
-// port keeps feeding at most two lanes. A block is bound to its ring slot only when its
+// port keeps feeding at most two lanes. Every eighth reservation is forced:
+// round-robin over all channels with a block, from the last forced channel,
+// without the watermark and without the ring exception, which bounds the wait
+// of every channel. A block is bound to its ring slot only when its
 // first read issues, so a channel's blocks start, finish and free their slots
 // in ring order.
 module quad_channel_arbiter import pdc_pkg::*; #(
@@ -57,6 +60,12 @@
     logic                     divert;
     logic [2:0]               reserve_pick;
 
+    logic [2:0]               age_count;
+    logic [2:0]               age_channel;
+    logic                     age_full;
+    logic [4:0]               watermark_used;
+    logic [2:0]               rotate_from;
+
     logic [LANES-1:0]         open_lane;
     logic                     reserve;
     logic [LANE_BITS-1:0]     reserve_lane;
@@ -144,6 +153,27 @@
         end
     end
 
+    // Ageing
+    // The count wraps, so its eighth reservation is the forced one. A forced round
+    // raises the watermark past any waiting count, which makes every channel with a
+    // block a candidate, and rotates from the last forced channel. The two cycles
+    // between reservations let both stages see the count that the reservation sees.
+    assign age_full = age_count == 3'd7;
+    assign watermark_used = age_full ? (watermark | 5'b10001) : watermark;
+    assign rotate_from = age_full ? age_channel : last_channel;
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            age_count <= '0;
+            age_channel <= '0;
+        end else if (reserve) begin
+            age_count <= age_count + 3'd1;
+            if (age_full) begin
+                age_channel <= choice_channel;
+            end
+        end
+    end
+
     // Choice, first stage
     // Each ring keeps its own candidates: its fullest channels when one of them
     // is at or above the watermark, else every channel with a block. The rings
@@ -151,7 +181,7 @@
     always_comb begin
         for (int c = 0; c < CHANNELS; c++) begin
             filled[c] = waiting[c] != 5'd0;
-            urgent[c] = filled[c] && (waiting[c] >= watermark);
+            urgent[c] = filled[c] && (waiting[c] >= watermark_used);
             fullest[c] = filled[c];
             topmost[c] = filled[c];
             for (int j = 0; j < CHANNELS; j++) begin
@@ -186,12 +216,13 @@
     end
 
     // Choice, second stage
-    // Round-robin from the last channel taken, within each ring. The leading
+    // Round-robin from the last channel taken, or in a forced round from the
+    // last forced channel, within each ring. The leading
     // ring with a candidate above the last channel is preferred, so the choice
     // is the one a round-robin over both rings would make.
     always_comb begin
         for (int c = 0; c < CHANNELS; c++) begin
-            upper[c] = candidates[c] && (3'(c) > last_channel);
+            upper[c] = candidates[c] && (3'(c) > rotate_from);
         end
         for (int r = 0; r < 2; r++) begin
             ring_filled[r] = |candidates[4 * r +: 4];
@@ -219,7 +250,7 @@
         end else begin
             choice_valid <= |leading;
             choice_channel <= {prefer, ring_pick[prefer]};
-            other_valid <= ring_filled[!prefer];
+            other_valid <= ring_filled[!prefer] && !age_full;
             other_channel <= {!prefer, ring_pick[!prefer]};
         end
     end
diff -ruN a/rtl/top/top_apb_regs.sv b/rtl/top/top_apb_regs.sv
--- a/rtl/top/top_apb_regs.sv	2026-12-23 15:10:37.545072388 +0000
+++ b/rtl/top/top_apb_regs.sv	2026-12-23 15:10:37.549077824 +0000
@@ -36,7 +36,8 @@
     input  logic [3:0][7:0] credit_count
 );
 
-    localparam logic [31:0] ID_VALUE = {28'h5044_430, 4'(CODER_LANES)};
+    localparam logic [3:0]  REVISION = 4'd1;
+    localparam logic [31:0] ID_VALUE = {24'h5044_43, REVISION, 4'(CODER_LANES)};
 
     logic               access;
     logic               access_write;
