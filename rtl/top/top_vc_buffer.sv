// Write side and frame bookkeeping of one VC buffer.
// Packet words from the partition pass through boundary registers into port A
// of the VC SRAM, and a packet becomes visible to the fetch side once its last
// word is written. Each complete packet then joins the open frame, which is
// closed into a small descriptor queue when the next packet would take it past
// 64 words, or when its header goes out. A flush empties the buffer and sets
// the restart flag, which gives the next frame priority and restart = 1.
module top_vc_buffer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // Partition
    input  logic [31:0] pkt_data,
    input  logic        pkt_sop,
    input  logic        pkt_eop,
    input  logic        pkt_valid,
    output logic        pkt_ready,
    input  logic        evt_packet,
    input  logic        evt_gap,
    output logic [4:0]  cfg_watermark,

    // Control
    input  logic        take,
    input  logic        flush,
    input  logic [4:0]  chan_watermark,
    input  logic [8:0]  vc_watermark,
    input  logic [15:0] frame_timeout,
    output logic        packet_event,
    output logic        gap_event,

    // SRAM port A
    output logic        sram_write,
    output logic [8:0]  sram_address,
    output logic [31:0] sram_data,

    // Fetch side
    output logic [9:0]  commit_pointer,
    input  logic [9:0]  fetch_pointer,

    // Frames
    input  logic        frame_take,
    output logic        frame_ready,
    output logic        restart,
    output logic        above_watermark,
    output logic [4:0]  head_packets,
    output logic [6:0]  head_words
);

    localparam int QUEUE_DEPTH = 8;
    localparam int COMMIT_STAGES = 4;

    logic            word_clk;
    logic            word_valid;
    logic [31:0]     word_data;
    logic            word_sop;
    logic            word_eop;

    logic [9:0]      write_pointer;
    logic [3:0]      packet_words;
    logic [3:0]      word_count;
    logic [9:0]      used;

    logic [COMMIT_STAGES-1:0]      commit_stage_valid;
    logic [COMMIT_STAGES-1:0][3:0] commit_stage_words;
    logic                          commit_valid;
    logic [3:0]                    commit_words;

    logic [4:0]      open_packets;
    logic [6:0]      open_words;
    logic            open_empty;
    logic            has_closed;
    logic            pop;
    logic            close_at_take;
    logic            too_long;
    logic            overflow;
    logic            fresh;
    logic            age_restart;

    logic [4:0]      closed_packets [QUEUE_DEPTH];
    logic [6:0]      closed_words [QUEUE_DEPTH];
    logic [2:0]      closed_write;
    logic [2:0]      closed_read;
    logic [3:0]      closed_count;

    logic            age_clk;
    logic            age_enable;
    logic [15:0]     age;
    logic            timed_out;

    // Boundary registers. They load only while the quadrant is unmasked, which
    // keeps a partition in asynchronous reset away from the flops behind them.
    pdc_clock_gate u_word_gate (
        .clk         (clk),
        .enable      (take & pkt_valid),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
        word_data <= pkt_data;
        word_sop <= pkt_sop;
        word_eop <= pkt_eop;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_valid <= 1'b0;
            packet_event <= 1'b0;
            gap_event <= 1'b0;
            cfg_watermark <= 5'd8;
        end else begin
            word_valid <= take & pkt_valid;
            packet_event <= take & evt_packet;
            gap_event <= take & evt_gap;
            cfg_watermark <= chan_watermark;
        end
    end

    // SRAM writes
    assign sram_write = word_valid;
    assign sram_address = write_pointer[8:0];
    assign sram_data = word_data;

    assign word_count = word_sop ? 4'd1 : packet_words + 4'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= '0;
            commit_pointer <= '0;
            packet_words <= '0;
        end else if (flush) begin
            write_pointer <= '0;
            commit_pointer <= '0;
            packet_words <= '0;
        end else if (word_valid) begin
            write_pointer <= write_pointer + 10'd1;
            packet_words <= word_eop ? 4'd0 : word_count;
            if (word_eop) begin
                commit_pointer <= write_pointer + 10'd1;
            end
        end
    end

    // Complete packets reach the frame bookkeeping four cycles after their
    // commit. A committed word leaves the prefetch FIFO 7 edges later at the
    // earliest, and a frame started any sooner would run dry and drop
    // link_valid inside the frame.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            commit_stage_valid <= '0;
        end else if (flush) begin
            commit_stage_valid <= '0;
        end else begin
            commit_stage_valid <= {commit_stage_valid[COMMIT_STAGES-2:0], word_valid & word_eop};
        end
    end

    always_ff @(posedge clk) begin
        commit_stage_words <= {commit_stage_words[COMMIT_STAGES-2:0], word_count};
    end

    assign commit_valid = commit_stage_valid[COMMIT_STAGES-1];
    assign commit_words = commit_stage_words[COMMIT_STAGES-1];

    // Back-pressure. Up to three words can still arrive after pkt_ready falls,
    // and the descriptor queue must keep room for one more closed frame.
    assign used = write_pointer - fetch_pointer + {9'd0, word_valid};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pkt_ready <= 1'b0;
            above_watermark <= 1'b0;
        end else begin
            pkt_ready <= (used <= 10'd504) & (closed_count <= 4'd5);
            above_watermark <= used >= {1'b0, vc_watermark};
        end
    end

    // Frame head, a closed frame first
    assign has_closed = closed_count != 4'd0;
    assign open_empty = open_packets == 5'd0;
    assign head_packets = has_closed ? closed_packets[closed_read] : open_packets;
    assign head_words = has_closed ? closed_words[closed_read] : open_words;
    assign frame_ready = has_closed | (~open_empty & (timed_out | restart));

    // Packet gathering into the open frame. The header going out arrives
    // late in the cycle and only selects between results prepared from the
    // registers.
    assign pop = frame_take & has_closed;
    assign close_at_take = frame_take & ~has_closed;
    assign too_long = commit_valid & ~open_empty & ({1'b0, open_words} + {4'd0, commit_words} > 8'd64);
    assign overflow = too_long & ~close_at_take;
    assign fresh = open_empty | too_long | close_at_take;
    assign age_restart = commit_valid & fresh;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            open_packets <= '0;
            open_words <= '0;
        end else if (flush) begin
            open_packets <= '0;
            open_words <= '0;
        end else if (commit_valid && fresh) begin
            open_packets <= 5'd1;
            open_words <= 7'd1 + {3'd0, commit_words};
        end else if (commit_valid) begin
            open_packets <= open_packets + 5'd1;
            open_words <= open_words + {3'd0, commit_words};
        end else if (close_at_take) begin
            open_packets <= '0;
            open_words <= '0;
        end
    end

    // Closed-frame descriptors. The slot at the write pointer is free and may
    // take the open frame even when the header took that frame instead.
    always_ff @(posedge clk) begin
        if (too_long) begin
            closed_packets[closed_write] <= open_packets;
            closed_words[closed_write] <= open_words;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            closed_write <= '0;
            closed_read <= '0;
            closed_count <= '0;
        end else if (flush) begin
            closed_write <= '0;
            closed_read <= '0;
            closed_count <= '0;
        end else begin
            closed_write <= closed_write + {2'd0, overflow};
            closed_read <= closed_read + {2'd0, pop};
            closed_count <= closed_count + {3'd0, overflow} - {3'd0, pop};
        end
    end

    // Frame timeout, counted from the open frame's first packet
    assign age_enable = flush | age_restart | (~open_empty & (age != 16'hFFFF));

    pdc_clock_gate u_age_gate (
        .clk         (clk),
        .enable      (age_enable),
        .test_enable (scan_en),
        .gated_clk   (age_clk)
    );

    always_ff @(posedge age_clk or negedge rst_n) begin
        if (!rst_n) begin
            age <= '0;
        end else if (flush || age_restart) begin
            age <= '0;
        end else begin
            age <= age + 16'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            timed_out <= 1'b0;
        end else if (flush || age_restart) begin
            timed_out <= 1'b0;
        end else begin
            timed_out <= age >= frame_timeout;
        end
    end

    // Restart flag
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            restart <= 1'b1;
        end else if (flush) begin
            restart <= 1'b1;
        end else if (frame_take) begin
            restart <= 1'b0;
        end
    end

endmodule
