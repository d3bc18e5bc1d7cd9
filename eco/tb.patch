diff -ruN a/tb/pdc_model.sv b/tb/pdc_model.sv
--- a/tb/pdc_model.sv	2026-12-23 15:57:45.608697613 +0000
+++ b/tb/pdc_model.sv	2026-12-23 15:59:15.121926162 +0000
@@ -10,6 +10,21 @@
     localparam int FRAME_MAX      = 64;
     localparam int FRAME_PACKETS  = 31;
 
+    // Channel choice with ageing: every eighth reservation is forced. Between the ADC word that
+    // completes a block and that block's header, the partition lets at most this many headers of
+    // other channels out, where own counts the block's channel's headers in that span, the
+    // block's own included (interface specification, Channel choice).
+    localparam int AGE_ROUND       = 8;
+    localparam int AGE_IN_FLIGHT   = 21;
+
+    function automatic int age_bound(int own);
+        return (AGE_ROUND * AGE_ROUND - 1) * own + AGE_IN_FLIGHT;
+    endfunction
+
+    // The slow_channel_link run: longest time from the ADC word that completes a block of the
+    // slow channel to that block's header on the link (interface specification, Channel choice)
+    localparam int SLOW_CHANNEL_LINK_BOUND = 6000;
+
     // Prediction and mapping
     function automatic int map_residual(int predicted, int sample);
         int delta;
diff -ruN a/tb/pdc_tb.sv b/tb/pdc_tb.sv
--- a/tb/pdc_tb.sv	2026-12-23 15:57:45.608432251 +0000
+++ b/tb/pdc_tb.sv	2026-12-23 17:55:42.310348317 +0000
@@ -31,7 +31,7 @@
     localparam bit [11:0] REG_GAPS           = 12'h030;
     localparam bit [11:0] REG_FRAMES         = 12'h040;
     localparam bit [11:0] REG_CREDITS        = 12'h050;
-    localparam bit [31:0] ID_VALUE           = 32'h5044_4303;
+    localparam bit [31:0] ID_VALUE           = 32'h5044_4313;
 
     // ADC data and channel order
     localparam int ADC_IDLE   = 0;
@@ -315,6 +315,7 @@
     int adc_count [QUADS][CHANNELS];
     int adc_slow_channel [QUADS];
     int adc_slow_every [QUADS];
+    int adc_slow_second [QUADS];
     int adc_slow_turn [QUADS];
 
     realtime log_time [QUADS][$];
@@ -473,7 +474,7 @@
         end
         if (send) begin
             c = next_channel(q);
-            if (c == adc_slow_channel[q]) begin
+            if (c == adc_slow_channel[q] || c == adc_slow_second[q]) begin
                 send = adc_slow_turn[q] % adc_slow_every[q] == 0;
                 adc_slow_turn[q]++;
             end
@@ -697,6 +698,28 @@
                            q, c, block, held, t));
     endfunction
 
+    // Wait of the watched channel's blocks from the ADC word that completes a block to the block's
+    // header on the link, in exact epochs
+    int     link_wait_quad = -1;
+    int     link_wait_channel = -1;
+    realtime link_wait_from;
+    longint link_wait_longest;
+    longint link_wait_blocks;
+
+    function automatic void link_wait(int q, int e, int c, int position, int full);
+        int index;
+        longint cycles;
+        if (q != link_wait_quad || c != link_wait_channel || !ep_exact[q][e])
+            return;
+        index = position + 8 * full + 7;
+        if (index >= chan_log[q][c].size() || word_time(q, c, index) < link_wait_from)
+            return;
+        cycles = core_edge_at(packet_header_time) - core_edge_at(word_time(q, c, index));
+        link_wait_blocks++;
+        if (cycles > link_wait_longest)
+            link_wait_longest = cycles;
+    endfunction
+
     function automatic void receive_packet(int q, int e, word_queue_t packet, realtime t);
         int c;
         int number;
@@ -768,6 +791,7 @@
                            q, c, number, packet_text(packet), packet_text(expected)));
 
         ep_last_block[q][e][c] = full;
+        link_wait(q, e, c, position, full);
         rx_time[q][c].push_back(t);
         if (rx_time[q][c].size() > 64)
             void'(rx_time[q][c].pop_front());
@@ -849,6 +873,8 @@
     int          frame_epoch_now;
     int          presented_epoch;
     word_queue_t frame_words;
+    realtime     frame_times [$];
+    realtime     packet_header_time;
     bit          vc_frame_open [QUADS];
     bit          need_restart [QUADS];
     int          expected_sequence [QUADS];
@@ -984,6 +1010,38 @@
     longint   wait_longest [QUADS][CHANNELS];
     longint   wait_total [QUADS][CHANNELS];
     longint   wait_blocks [QUADS][CHANNELS];
+    longint   header_edges [QUADS][$];
+    int       header_channels [QUADS][$];
+    int       age_worst_others [QUADS];
+    int       age_worst_own [QUADS];
+    int       age_least_margin [QUADS];
+    longint   age_blocks [QUADS];
+
+    // Headers of other channels that left between the ADC word that completed a block and the
+    // block's own header, against the ageing bound
+    function automatic void age_check(int q, int c, int block, longint completed);
+        int own;
+        int others;
+        int bound;
+        own = 0;
+        others = 0;
+        for (int i = header_edges[q].size() - 1; i >= 0 && header_edges[q][i] > completed; i--) begin
+            if (header_channels[q][i] == c)
+                own++;
+            else
+                others++;
+        end
+        bound = age_bound(own);
+        age_blocks[q]++;
+        if (age_blocks[q] == 1 || bound - others < age_least_margin[q]) begin
+            age_least_margin[q] = bound - others;
+            age_worst_others[q] = others;
+            age_worst_own[q] = own;
+        end
+        if (others > bound)
+            fail($sformatf("partition %0d: block %0d of channel %0d waited behind %0d headers of other channels, more than the %0d that %0d of its own allow",
+                           q, block, c, others, bound, own));
+    endfunction
 
     // Wait of a block from the ADC word that completes it to its header on the packet port.
     // Only epochs that start at a known ADC edge place the header's block among the words.
@@ -1008,6 +1066,7 @@
         if (position < 0 || index >= chan_log[q][c].size())
             return;
         cycles = core_edge_at($realtime) - core_edge_at(word_time(q, c, index));
+        age_check(q, c, packet_block(header), core_edge_at(word_time(q, c, index)));
         wait_blocks[q][c]++;
         wait_total[q][c] += cycles;
         if (cycles > wait_longest[q][c])
@@ -1053,6 +1112,12 @@
                     fail($sformatf("partition %0d: evt_gap %b with block %0d of channel %0d after block %0d",
                                    q, part_gap[q], block, c, part_last_block[q][c]));
                 part_last_block[q][c] = block;
+                header_edges[q].push_back(core_edge_at($realtime));
+                header_channels[q].push_back(c);
+                if (header_edges[q].size() > 20000) begin
+                    void'(header_edges[q].pop_front());
+                    void'(header_channels[q].pop_front());
+                end
                 part_words_left[q] = packet_words(part_data[q]) - 1;
                 if (part_words_left[q] < 0) begin
                     fail($sformatf("partition %0d: malformed packet header %08h", q, part_data[q]));
@@ -1107,6 +1172,11 @@
             if (wait_blocks[slow_quad][slow_channel] == 0)
                 fail($sformatf("no block of quadrant %0d channel %0d reached the packet port", slow_quad, slow_channel));
         end
+        for (int q = 0; q < QUADS; q++)
+            if (age_blocks[q] > 0)
+                $display("MEASURE age_bound quad=%0d blocks=%0d least_margin=%0d others=%0d own=%0d bound=%0d",
+                         q, age_blocks[q], age_least_margin[q], age_worst_others[q], age_worst_own[q],
+                         age_bound(age_worst_own[q]));
 `else
         note("block waits not measured: the partition ports are read only with PDC_PARTITION_PORTS defined");
 `endif
@@ -1227,6 +1297,7 @@
             packet.delete();
             for (int w = 0; w < words; w++)
                 packet.push_back(frame_words[starts[i] + w]);
+            packet_header_time = frame_times[starts[i]];
             receive_packet(frame_vc_now, frame_epoch_now, packet, t);
         end
     endfunction
@@ -1243,6 +1314,8 @@
             frame_epoch_now = presented_epoch;
             frame_words.delete();
             frame_words.push_back(data);
+            frame_times.delete();
+            frame_times.push_back($realtime);
         end else begin
             if (!in_frame) begin
                 fail($sformatf("word %08h on VC%0d outside a frame", data, vc));
@@ -1251,6 +1324,7 @@
             if (vc != frame_vc_now)
                 fail($sformatf("word of VC%0d inside a frame of VC%0d", vc, frame_vc_now));
             frame_words.push_back(data);
+            frame_times.push_back($realtime);
         end
         if (sof && eof)
             fail("link_sof and link_eof on one word");
@@ -2569,12 +2643,15 @@
         // Every quadrant backlogged with packets of about 3 words, then released together. Each
         // VC's buffer stays full while its backlog lasts, so pkt_ready falls a fixed time after
         // each of its frames closes, which with packets this short is often while a lane waits
-        // on its last word.
+        // on its last word. Three rounds, so that every lane meets it whatever order the channel
+        // choice gives the blocks in.
         adc_all(ADC_SMOOTH, ORDER_RANDOM, 100);
-        credits_all(0);
-        wait_cycles(4000);
-        credits_all(4);
-        wait_cycles(3000);
+        repeat (3) begin
+            credits_all(0);
+            wait_cycles(4000);
+            credits_all(4);
+            wait_cycles(3000);
+        end
 
         // Step blocks under back-pressure. A lane then often waits on the packer with a zero run
         // in hand that it has to break up, and the run must come out the same however long it
@@ -2620,8 +2697,15 @@
     endtask
 
     // Design review T3: one channel fed at an eighth of the others' rate while the link is full
+    // +watermark=N sets CHAN_WATERMARK, and +slow_second=C slows channel C of quadrant 1 as well.
     task automatic test_slow_channel();
+        int watermark;
+        int second;
         reg_write(REG_FRAME_TIMEOUT, 128);
+        if ($value$plusargs("watermark=%d", watermark))
+            reg_write(REG_CHAN_WATERMARK, watermark);
+        if ($value$plusargs("slow_second=%d", second))
+            adc_slow_second[1] = second;
         adc_all(ADC_NOISE, ORDER_ROUND_ROBIN, 100);
         adc_slow_channel[1] = 5;
         adc_slow_every[1] = 8;
@@ -2631,6 +2715,37 @@
         report_waits(1, 5);
     endtask
 
+    // The slow channel end to end: every quadrant at the full ADC rate, one channel of quadrant 1
+    // at a 64th of it, the link always ready and credits always returned. A first phase with
+    // credits returned slowly fills the VC buffers, so that the partitions also see back-pressure
+    // in the middle of packets. Only blocks completed after it are measured.
+    task automatic test_slow_channel_link();
+        reg_write(REG_FRAME_TIMEOUT, 128);
+        link_normal();
+        credits_all(2);
+        credit_percent = 2;
+        adc_all(ADC_NOISE, ORDER_ROUND_ROBIN, 100);
+        adc_slow_channel[1] = 5;
+        adc_slow_every[1] = 64;
+        wait_cycles(8000);
+        credit_percent = 100;
+        credits_all(8);
+        link_wait_quad = 1;
+        link_wait_channel = 5;
+        link_wait_from = $realtime;
+        wait_cycles(60000);
+        drain(30000);
+        report_waits(1, 5);
+        $display("MEASURE slow_channel_link quad=1 channel=5 blocks=%0d longest=%0d bound=%0d",
+                 link_wait_blocks, link_wait_longest, SLOW_CHANNEL_LINK_BOUND);
+        $display("FIGURE slow_channel_link_wait_cycles %0d", link_wait_longest);
+        if (link_wait_blocks < 3)
+            fail($sformatf("only %0d blocks of quadrant 1 channel 5 reached the link", link_wait_blocks));
+        if (link_wait_longest > SLOW_CHANNEL_LINK_BOUND)
+            fail($sformatf("a block of quadrant 1 channel 5 reached the link %0d cycles after its last ADC word, more than %0d",
+                           link_wait_longest, SLOW_CHANNEL_LINK_BOUND));
+    endtask
+
     task automatic test_apb();
         bit [31:0] data;
         bit slverr;
@@ -2841,6 +2956,7 @@
             adc_next_channel[q] = 0;
             adc_fixed_channel[q] = 0;
             adc_slow_channel[q] = -1;
+            adc_slow_second[q] = -1;
             adc_slow_every[q] = 8;
             adc_slow_turn[q] = 0;
 `ifdef PDC_PARTITION_PORTS
@@ -2924,6 +3040,7 @@
             "apb":          test_apb();
             "six_words":    test_six_words();
             "slow_channel": test_slow_channel();
+            "slow_channel_link": test_slow_channel_link();
             default:        fail($sformatf("unknown test %s", test_name));
         endcase
 
