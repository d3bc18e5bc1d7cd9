// Packet merge from the coder lanes onto the partition's pkt_ port
module quad_packer #(
    parameter int LANES = pdc_pkg::CODER_LANES
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   scan_en,

    input  logic                   assign_valid,
    input  logic [1:0]             assign_lane,

    input  logic [LANES-1:0]       lane_valid,
    input  logic [LANES-1:0][31:0] lane_data,
    input  logic [LANES-1:0]       lane_last,
    output logic [LANES-1:0]       lane_pop,

    output logic [31:0]            pkt_data,
    output logic                   pkt_sop,
    output logic                   pkt_eop,
    output logic                   pkt_valid,
    input  logic                   pkt_ready,
    output logic                   evt_packet,
    output logic                   evt_gap
);

    // Order FIFO size, four blocks per lane until their headers leave
    localparam int LANE_BITS = (LANES > 2) ? 2 : 1;
    localparam int ORDER_BITS = (LANES > 2) ? 4 : 3;
    localparam int ORDER_DEPTH = 1 << ORDER_BITS;

    // Lane order, as the arbiter assigned the blocks
    logic [LANE_BITS-1:0]  order_lane [ORDER_DEPTH];
    logic [ORDER_BITS-1:0] order_write;
    logic [ORDER_BITS-1:0] order_read;
    logic [ORDER_BITS:0]   order_count;
    logic [LANE_BITS-1:0]  packet_lane;
    logic [LANE_BITS-1:0]  head_lane;
    logic                  head_valid;
    logic                  head_last;
    logic [31:0]           head_data;
    logic                  ready_seen;
    logic                  in_packet;
    logic                  send;
    logic                  header_send;

    always_ff @(posedge clk) begin
        for (int e = 0; e < ORDER_DEPTH; e++) begin
            if (assign_valid && (order_write == ORDER_BITS'(e))) begin
                order_lane[e] <= assign_lane[LANE_BITS-1:0];
            end
        end
    end

    // Head lane, held inside a packet
    // A word goes out only if pkt_ready was 1 at the edge before.
    always_comb begin
        head_lane = in_packet ? packet_lane : order_lane[order_read];
        head_valid = 1'b0;
        head_last = 1'b0;
        head_data = lane_data[0];
        for (int l = 0; l < LANES; l++) begin
            if (head_lane == LANE_BITS'(l)) begin
                head_valid = lane_valid[l];
                head_last = lane_last[l];
                head_data = lane_data[l];
            end
        end
        send = ready_seen && (in_packet || (order_count != '0)) && head_valid;
        header_send = send && !in_packet;
        for (int l = 0; l < LANES; l++) begin
            lane_pop[l] = send && (head_lane == LANE_BITS'(l));
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            order_write <= '0;
            order_read <= '0;
            order_count <= '0;
            packet_lane <= '0;
            ready_seen <= 1'b0;
            in_packet <= 1'b0;
        end else begin
            ready_seen <= pkt_ready;
            if (assign_valid) begin
                order_write <= order_write + 1'b1;
            end
            if (header_send) begin
                order_read <= order_read + 1'b1;
                packet_lane <= head_lane;
            end
            order_count <= order_count + {{ORDER_BITS{1'b0}}, assign_valid} - {{ORDER_BITS{1'b0}}, header_send};
            if (send) begin
                in_packet <= !head_last;
            end
        end
    end

    // Block number continuity per channel
    logic [2:0]  head_channel;
    logic [11:0] head_block;
    logic [11:0] expected [8];
    logic [7:0]  expected_clock;

    assign head_channel = head_data[31:29];
    assign head_block = head_data[28:17];

    for (genvar c = 0; c < 8; c++) begin : g_expected
        logic        expected_enable;
        logic [11:0] next_block;

        assign expected_enable = header_send && (head_channel == 3'(c));

        pdc_clock_gate u_gate (
            .clk         (clk),
            .enable      (expected_enable),
            .test_enable (scan_en),
            .gated_clk   (expected_clock[c])
        );

        always_ff @(posedge expected_clock[c] or negedge rst_n) begin
            if (!rst_n) begin
                next_block <= '0;
            end else begin
                next_block <= head_block + 12'd1;
            end
        end

        assign expected[c] = next_block;
    end

    // Output registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pkt_valid <= 1'b0;
            pkt_sop <= 1'b0;
            pkt_eop <= 1'b0;
            evt_packet <= 1'b0;
            evt_gap <= 1'b0;
        end else begin
            pkt_valid <= send;
            pkt_sop <= header_send;
            pkt_eop <= send && head_last;
            evt_packet <= header_send;
            evt_gap <= header_send && (head_block != expected[head_channel]);
        end
    end

    always_ff @(posedge clk) begin
        pkt_data <= head_data;
    end

endmodule
