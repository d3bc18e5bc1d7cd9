diff -ruN a/rtl/quad/pdc_quad.sv b/rtl/quad/pdc_quad.sv
--- a/rtl/quad/pdc_quad.sv
+++ b/rtl/quad/pdc_quad.sv
@@ -136,6 +136,7 @@
     ) u_arbiter (
         .clk           (core_clk_int),
         .rst_n         (core_rst_n[0]),
+        .scan_en       (scan_en),
         .cfg_watermark (cfg_watermark),
         .write_gray    (write_gray_core),
         .free_gray     (free_gray_core),
diff -ruN a/rtl/quad/quad_channel_arbiter.sv b/rtl/quad/quad_channel_arbiter.sv
--- a/rtl/quad/quad_channel_arbiter.sv
+++ b/rtl/quad/quad_channel_arbiter.sv
@@ -15,6 +15,7 @@
 ) (
     input  logic                     clk,
     input  logic                     rst_n,
+    input  logic                     scan_en,
     input  logic [4:0]               cfg_watermark,
     input  logic [CHANNELS-1:0][4:0] write_gray,
     output logic [CHANNELS-1:0][4:0] free_gray,
@@ -33,6 +34,16 @@
 
     localparam int LANE_BITS = (LANES > 2) ? 2 : 1;
 
+    // Clock gates of the registers that hold in most cycles. Each opens on
+    // the OR of its registers' exact enables: in every state and for every
+    // input, a register's next value equals its value while its gate is
+    // closed. The gates stand at the end of the module.
+    logic                     arrival_clock;
+    logic                     reserve_clock;
+    logic                     lane_clock;
+    logic                     issue_clock;
+    logic                     delivery_clock;
+
     logic [4:0]               watermark;
 
     logic [CHANNELS-1:0][4:0] write_seen;
@@ -123,7 +134,7 @@
     endfunction
 
     // Boundary register
-    always_ff @(posedge clk) begin
+    always_ff @(posedge reserve_clock) begin
         watermark <= cfg_watermark;
     end
 
@@ -137,7 +148,7 @@
         end
     end
 
-    always_ff @(posedge clk or negedge rst_n) begin
+    always_ff @(posedge arrival_clock or negedge rst_n) begin
         if (!rst_n) begin
             write_seen <= '0;
             waiting <= '0;
@@ -162,7 +173,7 @@
     assign watermark_used = age_full ? (watermark | 5'b10001) : watermark;
     assign rotate_from = age_full ? age_channel : last_channel;
 
-    always_ff @(posedge clk or negedge rst_n) begin
+    always_ff @(posedge reserve_clock or negedge rst_n) begin
         if (!rst_n) begin
             age_count <= '0;
             age_channel <= '0;
@@ -300,7 +311,7 @@
     assign divert = other_valid && crowded[reserve_lane][choice_channel[2]];
     assign reserve_pick = divert ? other_channel : choice_channel;
 
-    always_ff @(posedge clk or negedge rst_n) begin
+    always_ff @(posedge reserve_clock or negedge rst_n) begin
         if (!rst_n) begin
             reserve_recent <= '0;
             last_channel <= '0;
@@ -408,7 +419,7 @@
     end
 
     // Lane read state
-    always_ff @(posedge clk or negedge rst_n) begin
+    always_ff @(posedge lane_clock or negedge rst_n) begin
         if (!rst_n) begin
             reserved <= '0;
             active <= '0;
@@ -444,7 +455,7 @@
     end
 
     // Next slot to start per channel
-    always_ff @(posedge clk or negedge rst_n) begin
+    always_ff @(posedge lane_clock or negedge rst_n) begin
         if (!rst_n) begin
             start_slot <= '0;
         end else if (start_go) begin
@@ -453,7 +464,7 @@
     end
 
     // Read issue
-    always_ff @(posedge clk or negedge rst_n) begin
+    always_ff @(posedge issue_clock or negedge rst_n) begin
         if (!rst_n) begin
             ring_read <= '0;
             last_lane <= '0;
@@ -486,7 +497,7 @@
         end
     end
 
-    always_ff @(posedge clk or negedge rst_n) begin
+    always_ff @(posedge delivery_clock or negedge rst_n) begin
         if (!rst_n) begin
             blk_start <= '0;
             assign_valid <= 1'b0;
@@ -496,7 +507,7 @@
         end
     end
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge delivery_clock) begin
         if (ring_read[1] && read_start[1]) begin
             blk_channel <= {1'b1, ring_address[1][8:7]};
             start_lane <= read_lane[1];
@@ -509,7 +520,7 @@
     assign assign_lane = 2'(start_lane);
 
     // Slot release, at the edge at which the ring takes the last word's address
-    always_ff @(posedge clk or negedge rst_n) begin
+    always_ff @(posedge delivery_clock or negedge rst_n) begin
         if (!rst_n) begin
             free_gray <= '0;
         end else begin
@@ -522,7 +533,7 @@
     end
 
     // Word delivery
-    always_ff @(posedge clk or negedge rst_n) begin
+    always_ff @(posedge delivery_clock or negedge rst_n) begin
         if (!rst_n) begin
             ring_capture <= '0;
             word_valid <= '0;
@@ -536,7 +547,7 @@
         end
     end
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge delivery_clock) begin
         capture_lane <= read_lane;
     end
 
@@ -551,4 +562,64 @@
         end
     end
 
+    // Clock gates
+    logic arrival_enable;
+    logic reserve_enable;
+    logic lane_enable;
+    logic issue_enable;
+    logic delivery_enable;
+
+    // Blocks waiting: an arrival (a write pointer that moved) or a reservation
+    assign arrival_enable = (|arrived) || reserve;
+    // Ageing, reservation spacing, last channel and the boundary register
+    assign reserve_enable = reserve || (|reserve_recent) || (watermark != cfg_watermark);
+    // Lane read state and the next slot per channel: a reservation, a grant,
+    // and one edge after a grant to clear the served flags
+    assign lane_enable = reserve || (|lane_grant) || (|served);
+    // Read issue: a grant and one edge after it. The address, lane, start
+    // and last registers keep their clock: they load every cycle (ring 0's
+    // address has no reset and follows the choice while no read is issued),
+    // and their next values index the three lanes with two bits, so that
+    // the RTL leaves them open for lane 3, which no reset state reaches.
+    assign issue_enable = (|grant) || (|ring_read);
+    // Word delivery, block start and slot release: a read issued and the
+    // edges that follow it, and the lane select whenever it differs
+    assign delivery_enable = (|ring_read) || (|ring_capture) || (|word_valid) || (|word_ring)
+        || (|blk_start) || assign_valid || (capture_lane != read_lane);
+
+    pdc_clock_gate u_arrival_gate (
+        .clk         (clk),
+        .enable      (arrival_enable),
+        .test_enable (scan_en),
+        .gated_clk   (arrival_clock)
+    );
+
+    pdc_clock_gate u_reserve_gate (
+        .clk         (clk),
+        .enable      (reserve_enable),
+        .test_enable (scan_en),
+        .gated_clk   (reserve_clock)
+    );
+
+    pdc_clock_gate u_lane_gate (
+        .clk         (clk),
+        .enable      (lane_enable),
+        .test_enable (scan_en),
+        .gated_clk   (lane_clock)
+    );
+
+    pdc_clock_gate u_issue_gate (
+        .clk         (clk),
+        .enable      (issue_enable),
+        .test_enable (scan_en),
+        .gated_clk   (issue_clock)
+    );
+
+    pdc_clock_gate u_delivery_gate (
+        .clk         (clk),
+        .enable      (delivery_enable),
+        .test_enable (scan_en),
+        .gated_clk   (delivery_clock)
+    );
+
 endmodule
diff -ruN a/rtl/quad/quad_coder_lane.sv b/rtl/quad/quad_coder_lane.sv
--- a/rtl/quad/quad_coder_lane.sv
+++ b/rtl/quad/quad_coder_lane.sv
@@ -26,6 +26,18 @@
     localparam int HEADERS = 4;
     localparam int PAYLOAD_WORDS = 8;
 
+    // Clock gates of the registers that hold in most cycles. Each opens on
+    // the OR of its registers' exact enables: in every state and for every
+    // input, a register's next value equals its value while its gate is
+    // closed. The gates stand at the end of the module.
+    logic        intake_clock;
+    logic        count_clock;
+    logic        select_clock;
+    logic        cost_clock;
+    logic        fetch_clock;
+    logic        pack_clock;
+    logic        output_clock;
+
     // CCSDS 121 mapping
     // The residual is within theta when the sample is at most 2p below
     // midscale, or above 2p - 16384 from midscale up, so one comparison with
@@ -77,7 +89,7 @@
         end
     end
 
-    always_ff @(posedge clk or negedge rst_n) begin
+    always_ff @(posedge intake_clock or negedge rst_n) begin
         if (!rst_n) begin
             word_count <= '0;
             intake_channel <= '0;
@@ -111,7 +123,7 @@
         end
     end
 
-    always_ff @(posedge clk or negedge rst_n) begin
+    always_ff @(posedge count_clock or negedge rst_n) begin
         if (!rst_n) begin
             bit_count <= '0;
         end else if (map_valid) begin
@@ -157,7 +169,7 @@
         assign bank_head[b] = rows[7];
     end
 
-    always_ff @(posedge clk or negedge rst_n) begin
+    always_ff @(posedge select_clock or negedge rst_n) begin
         if (!rst_n) begin
             write_bank <= '0;
         end else if (block_filled) begin
@@ -187,7 +199,7 @@
         sum_low = (|full_low[10:8]) ? 8'hff : full_low[7:0];
     end
 
-    always_ff @(posedge clk or negedge rst_n) begin
+    always_ff @(posedge select_clock or negedge rst_n) begin
         if (!rst_n) begin
             select_busy <= 1'b0;
             select_step <= '0;
@@ -200,7 +212,7 @@
         end
     end
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge select_clock) begin
         if (block_filled) begin
             select_sum <= {4'd0, bit_total[13]};
         end else if (select_busy) begin
@@ -226,7 +238,7 @@
     logic        low_wins;
     logic        high_wins;
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge cost_clock) begin
         sum_step <= select_step;
         sum_reg_high <= sum_high;
         sum_reg_low <= sum_low;
@@ -242,7 +254,7 @@
         high_wins = cost_high <= current_cost;
     end
 
-    always_ff @(posedge clk or negedge rst_n) begin
+    always_ff @(posedge cost_clock or negedge rst_n) begin
         if (!rst_n) begin
             sum_valid <= 1'b0;
             choice_done <= 1'b0;
@@ -407,7 +419,7 @@
     assign advanced_run = item_run - 5'd16;
     assign advanced_span = item_span - 6'd16;
 
-    always_ff @(posedge clk or negedge rst_n) begin
+    always_ff @(posedge fetch_clock or negedge rst_n) begin
         if (!rst_n) begin
             fetch_row <= '0;
             fetch_half <= 1'b0;
@@ -560,7 +572,7 @@
         end
     end
 
-    always_ff @(posedge clk or negedge rst_n) begin
+    always_ff @(posedge pack_clock or negedge rst_n) begin
         if (!rst_n) begin
             fill <= '0;
             open <= 1'b0;
@@ -580,7 +592,7 @@
         end
     end
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge pack_clock) begin
         place_reference_high <= base_high;
         place_position <= position;
         place_tail <= item_tail;
@@ -603,7 +615,7 @@
         end
     end
 
-    always_ff @(posedge clk or negedge rst_n) begin
+    always_ff @(posedge pack_clock or negedge rst_n) begin
         if (!rst_n) begin
             accumulator <= '0;
         end else begin
@@ -658,7 +670,7 @@
         end
     end
 
-    always_ff @(posedge clk or negedge rst_n) begin
+    always_ff @(posedge output_clock or negedge rst_n) begin
         if (!rst_n) begin
             payload_write <= '0;
             payload_read <= '0;
@@ -697,11 +709,19 @@
     logic [2:0] blocks_held;
     logic [1:0] banks_next;
     logic [2:0] blocks_next;
+    logic       ready_next;
+    logic       intake_enable;
+    logic       count_enable;
+    logic       select_enable;
+    logic       cost_enable;
+    logic       fetch_enable;
+    logic       pack_enable;
+    logic       output_enable;
 
     assign banks_next = banks_busy + {1'b0, blk_start} - {1'b0, fetched_late};
     assign blocks_next = blocks_held + {2'd0, blk_start} - {2'd0, header_popped};
 
-    always_ff @(posedge clk or negedge rst_n) begin
+    always_ff @(posedge intake_clock or negedge rst_n) begin
         if (!rst_n) begin
             fetched_late <= 1'b0;
             header_popped <= 1'b0;
@@ -719,8 +739,85 @@
             if (choice_done) begin
                 header_write <= header_write + 2'd1;
             end
-            blk_ready <= (banks_next < 2'(BANKS)) && (blocks_next < 3'(HEADERS));
+            blk_ready <= ready_next;
         end
     end
 
+    assign ready_next = (banks_next < 2'(BANKS)) && (blocks_next < 3'(HEADERS));
+
+    // Clock gates
+    // Intake, block accounting and ready flag: the word count, channel and
+    // map flag move with a word or a block start; the release counts with a
+    // fetched block, a popped header or a choice; the ready flag whenever its
+    // next value differs, as at the first edge after reset.
+    assign intake_enable = word_valid || map_valid || blk_start || block_fetched || fetched_late
+        || header_pop || header_popped || choice_done || (ready_next != blk_ready);
+    // Bit counters: only with a mapped pair
+    assign count_enable = map_valid;
+    // Split sums and write bank: from a filled block to the last split
+    assign select_enable = block_filled || select_busy;
+    // Option choice: the sums' registers whenever their inputs differ, the
+    // choice while the sums are valid and one edge after
+    assign cost_enable = select_busy || sum_valid || choice_done || (sum_step != select_step)
+        || (sum_reg_high != sum_high) || (sum_reg_low != sum_low);
+    // Item fetch: with a load, or an item going to the packer
+    assign fetch_enable = fetch_load || go;
+    // Bit packer: with an item going in or a word leaving, one edge after
+    // each placement flag, and the placement registers whenever their inputs
+    // differ
+    assign pack_enable = go || emit || place_emit || place_last || place_insert || place_reference
+        || (place_reference_high != base_high) || (place_position != position) || (place_tail != item_tail);
+    // Payload FIFO pointers and packet output: a word in, a packet complete,
+    // a pop
+    assign output_enable = place_emit || place_last || packet_pop;
+
+    pdc_clock_gate u_intake_gate (
+        .clk         (clk),
+        .enable      (intake_enable),
+        .test_enable (scan_en),
+        .gated_clk   (intake_clock)
+    );
+
+    pdc_clock_gate u_count_gate (
+        .clk         (clk),
+        .enable      (count_enable),
+        .test_enable (scan_en),
+        .gated_clk   (count_clock)
+    );
+
+    pdc_clock_gate u_select_gate (
+        .clk         (clk),
+        .enable      (select_enable),
+        .test_enable (scan_en),
+        .gated_clk   (select_clock)
+    );
+
+    pdc_clock_gate u_cost_gate (
+        .clk         (clk),
+        .enable      (cost_enable),
+        .test_enable (scan_en),
+        .gated_clk   (cost_clock)
+    );
+
+    pdc_clock_gate u_fetch_gate (
+        .clk         (clk),
+        .enable      (fetch_enable),
+        .test_enable (scan_en),
+        .gated_clk   (fetch_clock)
+    );
+
+    pdc_clock_gate u_pack_gate (
+        .clk         (clk),
+        .enable      (pack_enable),
+        .test_enable (scan_en),
+        .gated_clk   (pack_clock)
+    );
+
+    pdc_clock_gate u_output_gate (
+        .clk         (clk),
+        .enable      (output_enable),
+        .test_enable (scan_en),
+        .gated_clk   (output_clock)
+    );
+
 endmodule
diff -ruN a/rtl/quad/quad_packer.sv b/rtl/quad/quad_packer.sv
--- a/rtl/quad/quad_packer.sv
+++ b/rtl/quad/quad_packer.sv
@@ -28,6 +28,13 @@
     localparam int ORDER_BITS = (LANES > 2) ? 4 : 3;
     localparam int ORDER_DEPTH = 1 << ORDER_BITS;
 
+    // Clock gates of the registers that hold in most cycles. Each opens on
+    // the OR of its registers' exact enables: in every state and for every
+    // input, a register's next value equals its value while its gate is
+    // closed. The gates stand at the end of the module.
+    logic                  order_clock;
+    logic                  port_clock;
+
     // Lane order, as the arbiter assigned the blocks
     logic [LANE_BITS-1:0]  order_lane [ORDER_DEPTH];
     logic [ORDER_BITS-1:0] order_write;
@@ -43,7 +50,7 @@
     logic                  send;
     logic                  header_send;
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge order_clock) begin
         for (int e = 0; e < ORDER_DEPTH; e++) begin
             if (assign_valid && (order_write == ORDER_BITS'(e))) begin
                 order_lane[e] <= assign_lane[LANE_BITS-1:0];
@@ -72,7 +79,7 @@
         end
     end
 
-    always_ff @(posedge clk or negedge rst_n) begin
+    always_ff @(posedge order_clock or negedge rst_n) begin
         if (!rst_n) begin
             order_write <= '0;
             order_read <= '0;
@@ -130,7 +137,7 @@
     end
 
     // Output registers
-    always_ff @(posedge clk or negedge rst_n) begin
+    always_ff @(posedge port_clock or negedge rst_n) begin
         if (!rst_n) begin
             pkt_valid <= 1'b0;
             pkt_sop <= 1'b0;
@@ -146,8 +153,35 @@
         end
     end
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge port_clock) begin
         pkt_data <= head_data;
     end
 
+    // Clock gates
+    logic order_enable;
+    logic port_enable;
+
+    // Lane order and packet state: an assignment, a word sent, and the ready
+    // flag whenever it differs from pkt_ready
+    assign order_enable = assign_valid || send || (ready_seen != pkt_ready);
+    // Output registers: a word sent and the edge after it, and the data
+    // register whenever its next value differs (it shows the next header
+    // while pkt_valid is low)
+    assign port_enable = send || pkt_valid || pkt_sop || pkt_eop || evt_packet || evt_gap
+        || (pkt_data != head_data);
+
+    pdc_clock_gate u_order_gate (
+        .clk         (clk),
+        .enable      (order_enable),
+        .test_enable (scan_en),
+        .gated_clk   (order_clock)
+    );
+
+    pdc_clock_gate u_port_gate (
+        .clk         (clk),
+        .enable      (port_enable),
+        .test_enable (scan_en),
+        .gated_clk   (port_clock)
+    );
+
 endmodule
diff -ruN a/rtl/top/pdc_top.sv b/rtl/top/pdc_top.sv
--- a/rtl/top/pdc_top.sv
+++ b/rtl/top/pdc_top.sv
@@ -498,6 +498,7 @@
     top_vc_arbiter u_vc_arbiter (
         .clk             (core_clk_int),
         .rst_n           (core_rst_n[TREE_FRAME]),
+        .scan_en         (scan_en),
         .credit_strobe   (credit_strobe),
         .lanes           (lanes),
         .stall_seen      (stall_seen),
diff -ruN a/rtl/top/top_vc_arbiter.sv b/rtl/top/top_vc_arbiter.sv
--- a/rtl/top/top_vc_arbiter.sv
+++ b/rtl/top/top_vc_arbiter.sv
@@ -8,6 +8,7 @@
 module top_vc_arbiter (
     input  logic            clk,
     input  logic            rst_n,
+    input  logic            scan_en,
 
     // Link port
     input  logic [3:0]      credit_strobe,
@@ -39,6 +40,22 @@
     logic [1:0] grant_index;
     logic [3:0] grant_now;
 
+    // Clock gate of the grant and credit registers. It opens on the OR of
+    // their exact enables (an eligible VC, a header issued, a credit strobe):
+    // in every state and for every input, a register's next value equals its
+    // value while the gate is closed.
+    logic       grant_clk;
+    logic       grant_enable;
+
+    assign grant_enable = (eligible != 4'd0) || header_issue || (credit_strobe != 4'd0);
+
+    pdc_clock_gate u_grant_gate (
+        .clk         (clk),
+        .enable      (grant_enable),
+        .test_enable (scan_en),
+        .gated_clk   (grant_clk)
+    );
+
     // First set bit of the mask after the last VC granted, wrapping around
     function automatic logic [1:0] round_robin(input logic [3:0] mask, input logic [1:0] last);
         logic [1:0] pick;
@@ -80,7 +97,7 @@
     end
 
     // Grant register
-    always_ff @(posedge clk or negedge rst_n) begin
+    always_ff @(posedge grant_clk or negedge rst_n) begin
         if (!rst_n) begin
             grant_valid <= 1'b0;
             grant_vc <= 2'd3;
@@ -95,7 +112,7 @@
     // Credit counters, on the chip reset only. A strobe and a grant of one VC
     // in the same cycle leave the count unchanged.
     for (genvar v = 0; v < 4; v++) begin : g_credit
-        always_ff @(posedge clk or negedge rst_n) begin
+        always_ff @(posedge grant_clk or negedge rst_n) begin
             if (!rst_n) begin
                 credit_count[v] <= '0;
                 credit_nonzero[v] <= 1'b0;
diff -ruN a/rtl/top/top_vc_buffer.sv b/rtl/top/top_vc_buffer.sv
--- a/rtl/top/top_vc_buffer.sv
+++ b/rtl/top/top_vc_buffer.sv
@@ -50,6 +50,13 @@
     localparam int QUEUE_DEPTH = 8;
     localparam int COMMIT_STAGES = 4;
 
+    // Clock gates of the registers that hold in most cycles. Each opens on
+    // the OR of its registers' exact enables: in every state and for every
+    // input, a register's next value equals its value while its gate is
+    // closed. The gates stand at the end of the module.
+    logic            frame_clk;
+    logic            closed_clk;
+
     logic            word_clk;
     logic            word_valid;
     logic [31:0]     word_data;
@@ -88,6 +95,12 @@
     logic [15:0]     age;
     logic            timed_out;
 
+    logic            ready_next;
+    logic            above_next;
+    logic            timed_out_next;
+    logic            frame_enable;
+    logic            closed_enable;
+
     // Boundary registers. They load only while the quadrant is unmasked, which
     // keeps a partition in asynchronous reset away from the flops behind them.
     pdc_clock_gate u_word_gate (
@@ -103,7 +116,7 @@
         word_eop <= pkt_eop;
     end
 
-    always_ff @(posedge clk or negedge rst_n) begin
+    always_ff @(posedge frame_clk or negedge rst_n) begin
         if (!rst_n) begin
             word_valid <= 1'b0;
             packet_event <= 1'b0;
@@ -124,7 +137,7 @@
 
     assign word_count = word_sop ? 4'd1 : packet_words + 4'd1;
 
-    always_ff @(posedge clk or negedge rst_n) begin
+    always_ff @(posedge frame_clk or negedge rst_n) begin
         if (!rst_n) begin
             write_pointer <= '0;
             commit_pointer <= '0;
@@ -146,7 +159,7 @@
     // commit. A committed word leaves the prefetch FIFO 7 edges later at the
     // earliest, and a frame started any sooner would run dry and drop
     // link_valid inside the frame.
-    always_ff @(posedge clk or negedge rst_n) begin
+    always_ff @(posedge frame_clk or negedge rst_n) begin
         if (!rst_n) begin
             commit_stage_valid <= '0;
         end else if (flush) begin
@@ -156,7 +169,7 @@
         end
     end
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge frame_clk) begin
         commit_stage_words <= {commit_stage_words[COMMIT_STAGES-2:0], word_count};
     end
 
@@ -167,16 +180,19 @@
     // and the descriptor queue must keep room for one more closed frame.
     assign used = write_pointer - fetch_pointer + {9'd0, word_valid};
 
-    always_ff @(posedge clk or negedge rst_n) begin
+    always_ff @(posedge frame_clk or negedge rst_n) begin
         if (!rst_n) begin
             pkt_ready <= 1'b0;
             above_watermark <= 1'b0;
         end else begin
-            pkt_ready <= (used <= 10'd504) & (closed_count <= 4'd5);
-            above_watermark <= used >= {1'b0, vc_watermark};
+            pkt_ready <= ready_next;
+            above_watermark <= above_next;
         end
     end
 
+    assign ready_next = (used <= 10'd504) & (closed_count <= 4'd5);
+    assign above_next = used >= {1'b0, vc_watermark};
+
     // Frame head, a closed frame first
     assign has_closed = closed_count != 4'd0;
     assign open_empty = open_packets == 5'd0;
@@ -194,7 +210,7 @@
     assign fresh = open_empty | too_long | close_at_take;
     assign age_restart = commit_valid & fresh;
 
-    always_ff @(posedge clk or negedge rst_n) begin
+    always_ff @(posedge frame_clk or negedge rst_n) begin
         if (!rst_n) begin
             open_packets <= '0;
             open_words <= '0;
@@ -215,14 +231,14 @@
 
     // Closed-frame descriptors. The slot at the write pointer is free and may
     // take the open frame even when the header took that frame instead.
-    always_ff @(posedge clk) begin
+    always_ff @(posedge closed_clk) begin
         if (too_long) begin
             closed_packets[closed_write] <= open_packets;
             closed_words[closed_write] <= open_words;
         end
     end
 
-    always_ff @(posedge clk or negedge rst_n) begin
+    always_ff @(posedge frame_clk or negedge rst_n) begin
         if (!rst_n) begin
             closed_write <= '0;
             closed_read <= '0;
@@ -258,18 +274,18 @@
         end
     end
 
-    always_ff @(posedge clk or negedge rst_n) begin
+    always_ff @(posedge frame_clk or negedge rst_n) begin
         if (!rst_n) begin
             timed_out <= 1'b0;
-        end else if (flush || age_restart) begin
-            timed_out <= 1'b0;
         end else begin
-            timed_out <= age >= frame_timeout;
+            timed_out <= timed_out_next;
         end
     end
 
+    assign timed_out_next = !(flush || age_restart) && (age >= frame_timeout);
+
     // Restart flag
-    always_ff @(posedge clk or negedge rst_n) begin
+    always_ff @(posedge frame_clk or negedge rst_n) begin
         if (!rst_n) begin
             restart <= 1'b1;
         end else if (flush) begin
@@ -279,4 +295,31 @@
         end
     end
 
+    // Clock gates
+    // Boundary, pointers, commit stages, open frame, descriptor pointers,
+    // restart flag: a word, an event or a flush, a commit on its way, a
+    // frame taken; the watermark copy, commit word counts, back-pressure
+    // flags and timeout flag whenever their next value differs.
+    assign frame_enable = flush || (take && (pkt_valid || evt_packet || evt_gap)) || word_valid
+        || packet_event || gap_event || (|commit_stage_valid) || frame_take
+        || (cfg_watermark != chan_watermark)
+        || (commit_stage_words != {commit_stage_words[COMMIT_STAGES-2:0], word_count})
+        || (pkt_ready != ready_next) || (above_watermark != above_next) || (timed_out != timed_out_next);
+    // Closed-frame descriptors: a frame closed by a packet that would not fit
+    assign closed_enable = too_long;
+
+    pdc_clock_gate u_frame_gate (
+        .clk         (clk),
+        .enable      (frame_enable),
+        .test_enable (scan_en),
+        .gated_clk   (frame_clk)
+    );
+
+    pdc_clock_gate u_closed_gate (
+        .clk         (clk),
+        .enable      (closed_enable),
+        .test_enable (scan_en),
+        .gated_clk   (closed_clk)
+    );
+
 endmodule
diff -ruN a/rtl/top/top_vc_fetch.sv b/rtl/top/top_vc_fetch.sv
--- a/rtl/top/top_vc_fetch.sv
+++ b/rtl/top/top_vc_fetch.sv
@@ -29,6 +29,13 @@
     localparam int FIFO_DEPTH = 8;
     localparam int TRANSPORT_STAGES = 2;
 
+    // Clock gate of the pointers, counters and flags, which hold in most
+    // cycles. It opens on the OR of their exact enables: in every state and
+    // for every input, a register's next value equals its value while the
+    // gate is closed. The gate stands at the end of the module.
+    logic            control_clk;
+    logic            control_enable;
+
     logic [3:0]      credits;
     logic            credit_return;
     logic            issue;
@@ -52,7 +59,7 @@
     // Read issue, at the SRAM
     assign issue = (fetch_pointer != commit_pointer) & ((credits != 4'd0) | credit_return);
 
-    always_ff @(posedge clk or negedge rst_n) begin
+    always_ff @(posedge control_clk or negedge rst_n) begin
         if (!rst_n) begin
             fetch_pointer <= '0;
             credits <= 4'(FIFO_DEPTH);
@@ -71,7 +78,7 @@
         end
     end
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge control_clk) begin
         sram_address <= fetch_pointer[8:0];
     end
 
@@ -117,7 +124,7 @@
         assign stage_data[s] = data;
     end
 
-    always_ff @(posedge clk or negedge rst_n) begin
+    always_ff @(posedge control_clk or negedge rst_n) begin
         if (!rst_n) begin
             capture_valid <= 1'b0;
             stage_valid <= '0;
@@ -150,7 +157,7 @@
         assign entry[i] = data;
     end
 
-    always_ff @(posedge clk or negedge rst_n) begin
+    always_ff @(posedge control_clk or negedge rst_n) begin
         if (!rst_n) begin
             fifo_write_pointer <= '0;
             fifo_read_pointer <= '0;
@@ -174,4 +181,18 @@
 
     assign head = entry[fifo_read_pointer];
 
+    // Clock gate: a flush, a read issued and the stages it passes, a credit,
+    // a pop; the SRAM address copy and the head flag whenever their next
+    // value differs.
+    assign control_enable = flush || issue || credit_return || sram_read || read_valid || capture_valid
+        || (|stage_valid) || pop || (sram_address != fetch_pointer[8:0])
+        || (head_valid != (fifo_count != 4'd0));
+
+    pdc_clock_gate u_control_gate (
+        .clk         (clk),
+        .enable      (control_enable),
+        .test_enable (scan_en),
+        .gated_clk   (control_clk)
+    );
+
 endmodule
