// Channel choice, lane assignment and ring port B reads.
// We count the complete blocks waiting per channel and choose two stages ahead
// of use, in each ring, the fullest channel at or above the watermark, else
// round-robin, and we prefer the ring that holds the overall choice. A ready
// lane reserves that channel unless both other lanes have reads outstanding on
// its ring, in which case it takes the other ring's choice, so that each ring
// port keeps feeding at most two lanes. A block is bound to its ring slot only when its
// first read issues, so a channel's blocks start, finish and free their slots
// in ring order.
module quad_channel_arbiter import pdc_pkg::*; #(
    parameter int LANES = CODER_LANES
) (
    input  logic                     clk,
    input  logic                     rst_n,
    input  logic [4:0]               cfg_watermark,
    input  logic [CHANNELS-1:0][4:0] write_gray,
    output logic [CHANNELS-1:0][4:0] free_gray,
    output logic [1:0]               ring_read,
    output logic [1:0][8:0]          ring_address,
    output logic [1:0]               ring_capture,
    input  logic [1:0][31:0]         ring_data,
    input  logic [LANES-1:0]         blk_ready,
    output logic [LANES-1:0]         blk_start,
    output logic [2:0]               blk_channel,
    output logic [LANES-1:0]         word_valid,
    output logic [LANES-1:0][31:0]   word_data,
    output logic                     assign_valid,
    output logic [1:0]               assign_lane
);

    localparam int LANE_BITS = (LANES > 2) ? 2 : 1;

    logic [4:0]               watermark;

    logic [CHANNELS-1:0][4:0] write_seen;
    logic [CHANNELS-1:0][4:0] waiting;
    logic [CHANNELS-1:0]      arrived;
    logic [CHANNELS-1:0]      taken;
    logic [CHANNELS-1:0]      filled;
    logic [CHANNELS-1:0]      urgent;
    logic [CHANNELS-1:0]      fullest;
    logic [CHANNELS-1:0]      topmost;
    logic [1:0]               ring_urgent;
    logic [1:0]               lead_next;
    logic [CHANNELS-1:0]      candidates;
    logic [1:0]               leading;
    logic [CHANNELS-1:0]      upper;
    logic [1:0][1:0]          ring_pick;
    logic [1:0]               ring_filled;
    logic                     prefer;
    logic                     choice_valid;
    logic [2:0]               choice_channel;
    logic                     other_valid;
    logic [2:0]               other_channel;
    logic [2:0]               last_channel;
    logic [LANES-1:0][1:0]    crowded;
    logic                     divert;
    logic [2:0]               reserve_pick;

    logic [LANES-1:0]         open_lane;
    logic                     reserve;
    logic [LANE_BITS-1:0]     reserve_lane;
    logic [1:0]               reserve_recent;
    logic [LANES-1:0]         reserved;
    logic [2:0]               reserve_channel [LANES];

    logic [CHANNELS-1:0][3:0] start_slot;
    logic [LANES-1:0]         active;
    logic [LANES-1:0]         served;
    logic [2:0]               read_channel [LANES];
    logic [3:0]               read_slot [LANES];
    logic [2:0]               read_word [LANES];
    logic [3:0]               lane_slot [LANES];
    logic [1:0]               room;
    logic [LANES-1:0]         start_want;
    logic [LANES-1:0]         start_pick;
    logic [1:0][LANES-1:0]    request;
    logic [1:0][LANES-1:0]    after_served;
    logic [1:0]               grant;
    logic [1:0][LANE_BITS-1:0] grant_lane;
    logic [LANES-1:0]         lane_grant;
    logic                     start_go;
    logic [2:0]               start_channel;
    logic [1:0][8:0]          next_address;
    logic [1:0]               next_start;
    logic [1:0]               next_last;

    logic [1:0][LANE_BITS-1:0] read_lane;
    logic [1:0]               read_start;
    logic [1:0]               read_last;
    logic [1:0][LANE_BITS-1:0] last_lane;
    logic [1:0][LANE_BITS-1:0] capture_lane;
    logic [LANES-1:0]         start_issued;
    logic [LANES-1:0][1:0]    word_ring;
    logic [LANE_BITS-1:0]     start_lane;

    function automatic logic [1:0] lowest_channel(input logic [3:0] set);
        lowest_channel = 2'd0;
        for (int c = 3; c >= 0; c--) begin
            if (set[c]) begin
                lowest_channel = 2'(c);
            end
        end
    endfunction

    function automatic logic [4:0] gray_increment(input logic [4:0] gray);
        logic [4:0] binary;
        binary[4] = gray[4];
        for (int b = 3; b >= 0; b--) begin
            binary[b] = binary[b + 1] ^ gray[b];
        end
        binary = binary + 5'd1;
        gray_increment = binary ^ (binary >> 1);
    endfunction

    // Boundary register
    always_ff @(posedge clk) begin
        watermark <= cfg_watermark;
    end

    // Blocks waiting per channel
    // A synchronized Gray pointer moves by at most one step per core cycle, because
    // a channel's blocks are eight ADC words apart, so any change is one arrival.
    always_comb begin
        for (int c = 0; c < CHANNELS; c++) begin
            arrived[c] = write_gray[c] != write_seen[c];
            taken[c] = reserve && (reserve_pick == 3'(c));
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_seen <= '0;
            waiting <= '0;
        end else begin
            write_seen <= write_gray;
            for (int c = 0; c < CHANNELS; c++) begin
                if (arrived[c] && !taken[c]) begin
                    waiting[c] <= waiting[c] + 5'd1;
                end else if (taken[c] && !arrived[c]) begin
                    waiting[c] <= waiting[c] - 5'd1;
                end
            end
        end
    end

    // Choice, first stage
    // Each ring keeps its own candidates: its fullest channels when one of them
    // is at or above the watermark, else every channel with a block. The rings
    // that hold the partition's choice lead.
    always_comb begin
        for (int c = 0; c < CHANNELS; c++) begin
            filled[c] = waiting[c] != 5'd0;
            urgent[c] = filled[c] && (waiting[c] >= watermark);
            fullest[c] = filled[c];
            topmost[c] = filled[c];
            for (int j = 0; j < CHANNELS; j++) begin
                if ((j / 4 == c / 4) && (j != c) && (waiting[j] > waiting[c])) begin
                    fullest[c] = 1'b0;
                end
                if ((j / 4 != c / 4) && (waiting[j] > waiting[c])) begin
                    topmost[c] = 1'b0;
                end
            end
        end
        for (int r = 0; r < 2; r++) begin
            ring_urgent[r] = |urgent[4 * r +: 4];
            if (|urgent) begin
                lead_next[r] = |(fullest[4 * r +: 4] & topmost[4 * r +: 4]);
            end else begin
                lead_next[r] = |filled[4 * r +: 4];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            candidates <= '0;
            leading <= '0;
        end else begin
            for (int r = 0; r < 2; r++) begin
                candidates[4 * r +: 4] <= ring_urgent[r] ? fullest[4 * r +: 4] : filled[4 * r +: 4];
            end
            leading <= lead_next;
        end
    end

    // Choice, second stage
    // Round-robin from the last channel taken, within each ring. The leading
    // ring with a candidate above the last channel is preferred, so the choice
    // is the one a round-robin over both rings would make.
    always_comb begin
        for (int c = 0; c < CHANNELS; c++) begin
            upper[c] = candidates[c] && (3'(c) > last_channel);
        end
        for (int r = 0; r < 2; r++) begin
            ring_filled[r] = |candidates[4 * r +: 4];
            if (|upper[4 * r +: 4]) begin
                ring_pick[r] = lowest_channel(upper[4 * r +: 4]);
            end else begin
                ring_pick[r] = lowest_channel(candidates[4 * r +: 4]);
            end
        end
        if (leading[0] && |upper[3:0]) begin
            prefer = 1'b0;
        end else if (leading[1] && |upper[7:4]) begin
            prefer = 1'b1;
        end else begin
            prefer = !leading[0];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            choice_valid <= 1'b0;
            choice_channel <= '0;
            other_valid <= 1'b0;
            other_channel <= '0;
        end else begin
            choice_valid <= |leading;
            choice_channel <= {prefer, ring_pick[prefer]};
            other_valid <= ring_filled[!prefer];
            other_channel <= {!prefer, ring_pick[!prefer]};
        end
    end

    // Reservation
    // A reservation waits two cycles after the previous one, until the choice has
    // seen the lower waiting count. A lane's blk_ready is not trusted for the two
    // cycles in which its last blk_start is still on its way.
    always_comb begin
        for (int l = 0; l < LANES; l++) begin
            open_lane[l] = blk_ready[l] && !reserved[l] && !start_issued[l] && !blk_start[l];
        end
        reserve_lane = '0;
        for (int l = LANES - 1; l >= 0; l--) begin
            if (open_lane[l]) begin
                reserve_lane = LANE_BITS'(l);
            end
        end
    end

    assign reserve = choice_valid && (reserve_recent == 2'b00) && (|open_lane);

    // Ring load
    // A lane has reads outstanding on the ring of its reserved block and on the
    // ring it still reads from, which can be both at a block change. When both
    // other lanes have reads outstanding on the ring of the choice, a new block
    // there would wait for the port, so the lane takes the other ring's choice.
    if (LANES > 2) begin : g_crowded
        always_comb begin
            for (int l = 0; l < LANES; l++) begin
                for (int r = 0; r < 2; r++) begin
                    int bound;
                    bound = 0;
                    for (int k = 0; k < LANES; k++) begin
                        if ((k != l) && ((reserved[k] && (reserve_channel[k][2] == 1'(r))) || (active[k] && (read_channel[k][2] == 1'(r))))) begin
                            bound = bound + 1;
                        end
                    end
                    crowded[l][r] = bound >= 2;
                end
            end
        end
    end else begin : g_no_crowded
        assign crowded = '0;
    end

    assign divert = other_valid && crowded[reserve_lane][choice_channel[2]];
    assign reserve_pick = divert ? other_channel : choice_channel;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reserve_recent <= '0;
            last_channel <= '0;
        end else begin
            reserve_recent <= {reserve_recent[0], reserve};
            if (reserve) begin
                last_channel <= reserve_pick;
            end
        end
    end

    // Ring capacity
    // With three lanes a ring port feeds at most two of them.
    if (LANES > 2) begin : g_room
        always_comb begin
            for (int r = 0; r < 2; r++) begin
                int sharing;
                sharing = 0;
                for (int l = 0; l < LANES; l++) begin
                    if (active[l] && (read_channel[l][2] == 1'(r))) begin
                        sharing = sharing + 1;
                    end
                end
                room[r] = sharing < 2;
            end
        end
    end else begin : g_no_room
        assign room = 2'b11;
    end

    // Port requests
    // A lane starts its reserved block only if it had no read in the previous
    // cycle, which leaves a cycle for blk_start between its last word and the
    // next block's first.
    always_comb begin
        for (int l = 0; l < LANES; l++) begin
            lane_slot[l] = start_slot[reserve_channel[l]];
            start_want[l] = reserved[l] && !active[l] && !served[l] && blk_ready[l] && room[reserve_channel[l][2]];
        end
        start_pick = '0;
        for (int l = LANES - 1; l >= 0; l--) begin
            if (start_want[l]) begin
                start_pick = '0;
                start_pick[l] = 1'b1;
            end
        end
        for (int r = 0; r < 2; r++) begin
            for (int l = 0; l < LANES; l++) begin
                if (active[l]) begin
                    request[r][l] = read_channel[l][2] == 1'(r);
                end else begin
                    request[r][l] = start_pick[l] && (reserve_channel[l][2] == 1'(r));
                end
            end
        end
    end

    // Port grants, round-robin from the lane served last
    always_comb begin
        for (int r = 0; r < 2; r++) begin
            for (int l = 0; l < LANES; l++) begin
                after_served[r][l] = request[r][l] && (LANE_BITS'(l) > last_lane[r]);
            end
            grant[r] = |request[r];
            grant_lane[r] = last_lane[r];
            for (int l = LANES - 1; l >= 0; l--) begin
                if (request[r][l]) begin
                    grant_lane[r] = LANE_BITS'(l);
                end
            end
            for (int l = LANES - 1; l >= 0; l--) begin
                if (after_served[r][l]) begin
                    grant_lane[r] = LANE_BITS'(l);
                end
            end
        end
        lane_grant = '0;
        for (int r = 0; r < 2; r++) begin
            if (grant[r]) begin
                lane_grant[grant_lane[r]] = 1'b1;
            end
        end
        start_go = |(lane_grant & ~active);
        start_channel = '0;
        for (int l = 0; l < LANES; l++) begin
            if (start_pick[l]) begin
                start_channel = reserve_channel[l];
            end
        end
    end

    // Read addresses
    always_comb begin
        for (int r = 0; r < 2; r++) begin
            if (active[grant_lane[r]]) begin
                next_address[r] = {read_channel[grant_lane[r]][1:0], read_slot[grant_lane[r]], read_word[grant_lane[r]]};
                next_start[r] = 1'b0;
                next_last[r] = read_word[grant_lane[r]] == 3'(BLOCK_WORDS - 1);
            end else begin
                next_address[r] = {reserve_channel[grant_lane[r]][1:0], lane_slot[grant_lane[r]], 3'd0};
                next_start[r] = 1'b1;
                next_last[r] = 1'b0;
            end
        end
    end

    // Lane read state
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reserved <= '0;
            active <= '0;
            served <= '0;
            for (int l = 0; l < LANES; l++) begin
                reserve_channel[l] <= '0;
                read_channel[l] <= '0;
                read_slot[l] <= '0;
                read_word[l] <= '0;
            end
        end else begin
            served <= lane_grant;
            for (int l = 0; l < LANES; l++) begin
                if (reserve && (reserve_lane == LANE_BITS'(l))) begin
                    reserved[l] <= 1'b1;
                    reserve_channel[l] <= reserve_pick;
                end
                if (lane_grant[l] && active[l]) begin
                    read_word[l] <= read_word[l] + 3'd1;
                    if (read_word[l] == 3'(BLOCK_WORDS - 1)) begin
                        active[l] <= 1'b0;
                    end
                end
                if (lane_grant[l] && !active[l]) begin
                    reserved[l] <= 1'b0;
                    active[l] <= 1'b1;
                    read_channel[l] <= reserve_channel[l];
                    read_slot[l] <= lane_slot[l];
                    read_word[l] <= 3'd1;
                end
            end
        end
    end

    // Next slot to start per channel
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_slot <= '0;
        end else if (start_go) begin
            start_slot[start_channel] <= start_slot[start_channel] + 4'd1;
        end
    end

    // Read issue
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ring_read <= '0;
            last_lane <= '0;
        end else begin
            ring_read <= grant;
            for (int r = 0; r < 2; r++) begin
                if (grant[r]) begin
                    last_lane[r] <= grant_lane[r];
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        ring_address <= next_address;
        read_lane <= grant_lane;
        read_start <= next_start;
        read_last <= next_last;
    end

    // Block start, one cycle after the first read
    always_comb begin
        for (int l = 0; l < LANES; l++) begin
            start_issued[l] = 1'b0;
            for (int r = 0; r < 2; r++) begin
                if (ring_read[r] && read_start[r] && (read_lane[r] == LANE_BITS'(l))) begin
                    start_issued[l] = 1'b1;
                end
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            blk_start <= '0;
            assign_valid <= 1'b0;
        end else begin
            blk_start <= start_issued;
            assign_valid <= |start_issued;
        end
    end

    always_ff @(posedge clk) begin
        if (ring_read[1] && read_start[1]) begin
            blk_channel <= {1'b1, ring_address[1][8:7]};
            start_lane <= read_lane[1];
        end else if (ring_read[0] && read_start[0]) begin
            blk_channel <= {1'b0, ring_address[0][8:7]};
            start_lane <= read_lane[0];
        end
    end

    assign assign_lane = 2'(start_lane);

    // Slot release, at the edge at which the ring takes the last word's address
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            free_gray <= '0;
        end else begin
            for (int c = 0; c < CHANNELS; c++) begin
                if (ring_read[c / 4] && read_last[c / 4] && (ring_address[c / 4][8:7] == 2'(c % 4))) begin
                    free_gray[c] <= gray_increment(free_gray[c]);
                end
            end
        end
    end

    // Word delivery
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ring_capture <= '0;
            word_valid <= '0;
            word_ring <= '0;
        end else begin
            ring_capture <= ring_read;
            for (int l = 0; l < LANES; l++) begin
                word_valid[l] <= (ring_capture[0] && (capture_lane[0] == LANE_BITS'(l))) || (ring_capture[1] && (capture_lane[1] == LANE_BITS'(l)));
                word_ring[l] <= {2{ring_capture[1] && (capture_lane[1] == LANE_BITS'(l))}};
            end
        end
    end

    always_ff @(posedge clk) begin
        capture_lane <= read_lane;
    end

    // Each lane's ring select is held in two flops, one for each half of the
    // word. The lane's residual mapping follows this multiplexer on the
    // partition's longest path, and a single select flop needs a buffer tree.
    always_comb begin
        for (int l = 0; l < LANES; l++) begin
            for (int h = 0; h < 2; h++) begin
                word_data[l][16 * h +: 16] = word_ring[l][h] ? ring_data[1][16 * h +: 16] : ring_data[0][16 * h +: 16];
            end
        end
    end

endmodule
