// Quadrant partition: ADC capture, block rings, channel arbiter, coder lanes and packer
module pdc_quad #(
    parameter int CODER_LANES = pdc_pkg::CODER_LANES
) (
    input  logic        adc_clk,
    input  logic [13:0] adc_sample0,
    input  logic [13:0] adc_sample1,
    input  logic [2:0]  adc_channel,
    input  logic        adc_valid,
    input  logic        core_clk,
    input  logic        rst_n,
    output logic [31:0] pkt_data,
    output logic        pkt_sop,
    output logic        pkt_eop,
    output logic        pkt_valid,
    input  logic        pkt_ready,
    input  logic [4:0]  cfg_watermark,
    output logic        evt_packet,
    output logic        evt_gap,
    input  logic        scan_clk,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [3:0]  scan_in,
    output logic [3:0]  scan_out
);

    localparam int CHANNELS = pdc_pkg::CHANNELS;

    // Reset trees: arbiter, core pointer synchronizers, packer, then one per lane
    localparam int CORE_TREES = CODER_LANES + 3;
    localparam int ADC_TREES = 2;

    logic                         core_clk_int;
    logic                         adc_clk_int;
    logic [CORE_TREES-1:0]        core_rst_n;
    logic [ADC_TREES-1:0]         adc_rst_n;

    logic [CHANNELS-1:0][4:0]     write_gray_adc;
    logic [CHANNELS-1:0][4:0]     write_gray_core;
    logic [CHANNELS-1:0][4:0]     free_gray_core;
    logic [CHANNELS-1:0][4:0]     free_gray_adc;

    logic [1:0]                   ring_write;
    logic [8:0]                   write_address;
    logic [31:0]                  write_data;
    logic [1:0]                   ring_read;
    logic [1:0][8:0]              read_address;
    logic [1:0]                   ring_capture;
    logic [1:0][31:0]             read_data;

    logic [CODER_LANES-1:0]       blk_ready;
    logic [CODER_LANES-1:0]       blk_start;
    logic [2:0]                   blk_channel;
    logic [CODER_LANES-1:0]       word_valid;
    logic [CODER_LANES-1:0][31:0] word_data;
    logic                         assign_valid;
    logic [1:0]                   assign_lane;

    logic [CODER_LANES-1:0]       packet_valid;
    logic [CODER_LANES-1:0][31:0] packet_data;
    logic [CODER_LANES-1:0]       packet_last;
    logic [CODER_LANES-1:0]       packet_pop;

    // Scan chains are stitched after placement.
    logic [3:0]                   scan_unused;

    assign scan_unused = scan_in;
    assign scan_out = '0;

    // Clocks and resets
    quad_clock u_clock (
        .core_clk     (core_clk),
        .adc_clk      (adc_clk),
        .scan_clk     (scan_clk),
        .test_mode    (test_mode),
        .core_clk_int (core_clk_int),
        .adc_clk_int  (adc_clk_int)
    );

    quad_reset #(
        .CORE_TREES (CORE_TREES),
        .ADC_TREES  (ADC_TREES)
    ) u_reset (
        .core_clk   (core_clk_int),
        .adc_clk    (adc_clk_int),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .core_rst_n (core_rst_n),
        .adc_rst_n  (adc_rst_n)
    );

    // ADC domain
    quad_adc_capture u_capture (
        .clk          (adc_clk_int),
        .rst_n        (adc_rst_n[0]),
        .scan_en      (scan_en),
        .adc_sample0  (adc_sample0),
        .adc_sample1  (adc_sample1),
        .adc_channel  (adc_channel),
        .adc_valid    (adc_valid),
        .free_gray    (free_gray_adc),
        .write_gray   (write_gray_adc),
        .ring_write   (ring_write),
        .ring_address (write_address),
        .ring_data    (write_data)
    );

    // Rings and pointer crossings
    quad_ring u_rings (
        .adc_clk       (adc_clk_int),
        .core_clk      (core_clk_int),
        .scan_en       (scan_en),
        .ring_write    (ring_write),
        .write_address (write_address),
        .write_data    (write_data),
        .ring_read     (ring_read),
        .read_address  (read_address),
        .ring_capture  (ring_capture),
        .read_data     (read_data)
    );

    quad_pointer_sync u_pointers (
        .core_clk        (core_clk_int),
        .core_rst_n      (core_rst_n[1]),
        .adc_clk         (adc_clk_int),
        .adc_rst_n       (adc_rst_n[1]),
        .write_gray_adc  (write_gray_adc),
        .write_gray_core (write_gray_core),
        .free_gray_core  (free_gray_core),
        .free_gray_adc   (free_gray_adc)
    );

    // Core domain
    quad_channel_arbiter #(
        .LANES (CODER_LANES)
    ) u_arbiter (
        .clk           (core_clk_int),
        .rst_n         (core_rst_n[0]),
        .cfg_watermark (cfg_watermark),
        .write_gray    (write_gray_core),
        .free_gray     (free_gray_core),
        .ring_read     (ring_read),
        .ring_address  (read_address),
        .ring_capture  (ring_capture),
        .ring_data     (read_data),
        .blk_ready     (blk_ready),
        .blk_start     (blk_start),
        .blk_channel   (blk_channel),
        .word_valid    (word_valid),
        .word_data     (word_data),
        .assign_valid  (assign_valid),
        .assign_lane   (assign_lane)
    );

    for (genvar l = 0; l < CODER_LANES; l++) begin : g_lane
        quad_coder_lane u_lane (
            .clk          (core_clk_int),
            .rst_n        (core_rst_n[3 + l]),
            .scan_en      (scan_en),
            .blk_ready    (blk_ready[l]),
            .blk_start    (blk_start[l]),
            .blk_channel  (blk_channel),
            .word_valid   (word_valid[l]),
            .word_data    (word_data[l]),
            .packet_valid (packet_valid[l]),
            .packet_data  (packet_data[l]),
            .packet_last  (packet_last[l]),
            .packet_pop   (packet_pop[l])
        );
    end

    quad_packer #(
        .LANES (CODER_LANES)
    ) u_packer (
        .clk          (core_clk_int),
        .rst_n        (core_rst_n[2]),
        .scan_en      (scan_en),
        .assign_valid (assign_valid),
        .assign_lane  (assign_lane),
        .lane_valid   (packet_valid),
        .lane_data    (packet_data),
        .lane_last    (packet_last),
        .lane_pop     (packet_pop),
        .pkt_data     (pkt_data),
        .pkt_sop      (pkt_sop),
        .pkt_eop      (pkt_eop),
        .pkt_valid    (pkt_valid),
        .pkt_ready    (pkt_ready),
        .evt_packet   (evt_packet),
        .evt_gap      (evt_gap)
    );

endmodule
