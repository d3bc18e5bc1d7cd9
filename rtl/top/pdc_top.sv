// Rosebud-PDC top: four quadrant partitions, their VC buffers and the link.
// Each partition codes its quadrant into packets that its VC buffer gathers
// into frames in an SRAM. A fetch pipeline per VC keeps a prefetch FIFO beside
// the link port full, and the arbiter and frame builder send one frame at a
// time on the link as credits allow. Control and counters are reached over APB.
module pdc_top import pdc_pkg::*; (
    input  logic        core_clk,
    input  logic        rst_n,

    // Link
    output logic [31:0] link_data,
    output logic [1:0]  link_vc,
    output logic        link_sof,
    output logic        link_eof,
    output logic        link_valid,
    input  logic        link_ready,
    input  logic [3:0]  link_credit,
    input  logic [1:0]  link_lanes,

    // ADC 0
    input  logic        adc_clk0,
    input  logic [13:0] adc0_sample0,
    input  logic [13:0] adc0_sample1,
    input  logic [2:0]  adc0_channel,
    input  logic        adc0_valid,

    // ADC 1
    input  logic        adc_clk1,
    input  logic [13:0] adc1_sample0,
    input  logic [13:0] adc1_sample1,
    input  logic [2:0]  adc1_channel,
    input  logic        adc1_valid,

    // ADC 2
    input  logic        adc_clk2,
    input  logic [13:0] adc2_sample0,
    input  logic [13:0] adc2_sample1,
    input  logic [2:0]  adc2_channel,
    input  logic        adc2_valid,

    // ADC 3
    input  logic        adc_clk3,
    input  logic [13:0] adc3_sample0,
    input  logic [13:0] adc3_sample1,
    input  logic [2:0]  adc3_channel,
    input  logic        adc3_valid,

    // APB
    input  logic        pclk,
    input  logic        presetn,
    input  logic [11:0] apb_paddr,
    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [31:0] apb_pwdata,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,

    // Test
    input  logic        scan_clk,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [19:0] scan_in,
    output logic [19:0] scan_out
);

    // Core reset trees
    localparam int CORE_TREES = 11;
    localparam int TREE_BUFFER = 0;
    localparam int TREE_FETCH = 4;
    localparam int TREE_FRAME = 8;
    localparam int TREE_LINK = 9;
    localparam int TREE_CONTROL = 10;

    logic                    core_clk_int;
    logic                    pclk_int;
    logic [CORE_TREES-1:0]   core_rst_n;
    logic                    pclk_rst_n;
    logic [QUADS-1:0]        quad_rst_n_reg;
    logic [QUADS-1:0]        quad_rst_n;
    logic [3:0]              scan_in_unused;

    // Partition boundary
    logic [QUADS-1:0][31:0]  pkt_data;
    logic [QUADS-1:0]        pkt_sop;
    logic [QUADS-1:0]        pkt_eop;
    logic [QUADS-1:0]        pkt_valid;
    logic [QUADS-1:0]        pkt_ready;
    logic [QUADS-1:0]        evt_packet;
    logic [QUADS-1:0]        evt_gap;
    logic [QUADS-1:0][4:0]   cfg_watermark;

    // VC SRAMs
    logic [QUADS-1:0]        sram_write;
    logic [QUADS-1:0][8:0]   sram_write_address;
    logic [QUADS-1:0][31:0]  sram_write_data;
    logic [QUADS-1:0]        sram_read;
    logic [QUADS-1:0][8:0]   sram_read_address;
    logic [QUADS-1:0][31:0]  sram_read_data;

    // VC buffers and fetch
    logic [QUADS-1:0][9:0]   commit_pointer;
    logic [QUADS-1:0][9:0]   fetch_pointer;
    logic [QUADS-1:0]        frame_take;
    logic [QUADS-1:0]        frame_ready;
    logic [QUADS-1:0]        restart;
    logic [QUADS-1:0]        above_watermark;
    logic [QUADS-1:0][4:0]   head_packets;
    logic [QUADS-1:0][6:0]   head_words;
    logic [QUADS-1:0]        pop;
    logic [QUADS-1:0][31:0]  fifo_head;
    logic [QUADS-1:0]        fifo_valid;

    // Control
    logic [QUADS-1:0]        quad_enable;
    logic [QUADS-1:0]        quad_enable_next;
    logic [4:0]              chan_watermark;
    logic [8:0]              vc_watermark;
    logic [15:0]             frame_timeout;
    logic [QUADS-1:0]        take;
    logic [QUADS-1:0]        flush;
    logic [QUADS-1:0]        flush_pending;
    logic [QUADS-1:0]        vc_busy;
    logic [QUADS-1:0]        packet_event;
    logic [QUADS-1:0]        gap_event;

    // Frames and link
    logic                    grant_valid;
    logic [1:0]              grant_vc;
    logic                    header_issue;
    logic                    frame_ending;
    logic                    egress_write;
    logic [35:0]             egress_word;
    logic                    egress_room;
    logic [QUADS-1:0]        credit_strobe;
    logic [1:0]              lanes;
    logic                    stall_seen;
    logic [QUADS-1:0][7:0]   credit_count;

    // The top's own chains are stitched after placement.
    assign scan_out[19:16] = '0;
    assign scan_in_unused = scan_in[19:16];

    // Clocks and resets
    top_clock u_clock (
        .core_clk     (core_clk),
        .pclk         (pclk),
        .scan_clk     (scan_clk),
        .test_mode    (test_mode),
        .core_clk_int (core_clk_int),
        .pclk_int     (pclk_int)
    );

    top_reset #(
        .CORE_TREES (CORE_TREES)
    ) u_reset (
        .core_clk       (core_clk_int),
        .pclk           (pclk_int),
        .rst_n          (rst_n),
        .presetn        (presetn),
        .test_mode      (test_mode),
        .quad_rst_n_reg (quad_rst_n_reg),
        .core_rst_n     (core_rst_n),
        .pclk_rst_n     (pclk_rst_n),
        .quad_rst_n     (quad_rst_n)
    );

    // Quadrant 0
    pdc_quad u_quad0 (
        .adc_clk       (adc_clk0),
        .adc_sample0   (adc0_sample0),
        .adc_sample1   (adc0_sample1),
        .adc_channel   (adc0_channel),
        .adc_valid     (adc0_valid),
        .core_clk      (core_clk),
        .rst_n         (quad_rst_n[0]),
        .pkt_data      (pkt_data[0]),
        .pkt_sop       (pkt_sop[0]),
        .pkt_eop       (pkt_eop[0]),
        .pkt_valid     (pkt_valid[0]),
        .pkt_ready     (pkt_ready[0]),
        .cfg_watermark (cfg_watermark[0]),
        .evt_packet    (evt_packet[0]),
        .evt_gap       (evt_gap[0]),
        .scan_clk      (scan_clk),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in[3:0]),
        .scan_out      (scan_out[3:0])
    );

    top_vc_buffer u_vc_buffer0 (
        .clk             (core_clk_int),
        .rst_n           (core_rst_n[TREE_BUFFER + 0]),
        .scan_en         (scan_en),
        .pkt_data        (pkt_data[0]),
        .pkt_sop         (pkt_sop[0]),
        .pkt_eop         (pkt_eop[0]),
        .pkt_valid       (pkt_valid[0]),
        .pkt_ready       (pkt_ready[0]),
        .evt_packet      (evt_packet[0]),
        .evt_gap         (evt_gap[0]),
        .cfg_watermark   (cfg_watermark[0]),
        .take            (take[0]),
        .flush           (flush[0]),
        .chan_watermark  (chan_watermark),
        .vc_watermark    (vc_watermark),
        .frame_timeout   (frame_timeout),
        .packet_event    (packet_event[0]),
        .gap_event       (gap_event[0]),
        .sram_write      (sram_write[0]),
        .sram_address    (sram_write_address[0]),
        .sram_data       (sram_write_data[0]),
        .commit_pointer  (commit_pointer[0]),
        .fetch_pointer   (fetch_pointer[0]),
        .frame_take      (frame_take[0]),
        .frame_ready     (frame_ready[0]),
        .restart         (restart[0]),
        .above_watermark (above_watermark[0]),
        .head_packets    (head_packets[0]),
        .head_words      (head_words[0])
    );

    pdc_sram_2p u_vcbuf0 (
        .a_clk   (core_clk_int),
        .a_write (sram_write[0]),
        .a_addr  (sram_write_address[0]),
        .a_data  (sram_write_data[0]),
        .b_clk   (core_clk_int),
        .b_read  (sram_read[0]),
        .b_addr  (sram_read_address[0]),
        .b_data  (sram_read_data[0])
    );

    top_vc_fetch u_vc_fetch0 (
        .clk            (core_clk_int),
        .rst_n          (core_rst_n[TREE_FETCH + 0]),
        .scan_en        (scan_en),
        .flush          (flush[0]),
        .commit_pointer (commit_pointer[0]),
        .fetch_pointer  (fetch_pointer[0]),
        .sram_read      (sram_read[0]),
        .sram_address   (sram_read_address[0]),
        .sram_data      (sram_read_data[0]),
        .pop            (pop[0]),
        .head           (fifo_head[0]),
        .head_valid     (fifo_valid[0])
    );

    // Quadrant 1
    pdc_quad u_quad1 (
        .adc_clk       (adc_clk1),
        .adc_sample0   (adc1_sample0),
        .adc_sample1   (adc1_sample1),
        .adc_channel   (adc1_channel),
        .adc_valid     (adc1_valid),
        .core_clk      (core_clk),
        .rst_n         (quad_rst_n[1]),
        .pkt_data      (pkt_data[1]),
        .pkt_sop       (pkt_sop[1]),
        .pkt_eop       (pkt_eop[1]),
        .pkt_valid     (pkt_valid[1]),
        .pkt_ready     (pkt_ready[1]),
        .cfg_watermark (cfg_watermark[1]),
        .evt_packet    (evt_packet[1]),
        .evt_gap       (evt_gap[1]),
        .scan_clk      (scan_clk),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in[7:4]),
        .scan_out      (scan_out[7:4])
    );

    top_vc_buffer u_vc_buffer1 (
        .clk             (core_clk_int),
        .rst_n           (core_rst_n[TREE_BUFFER + 1]),
        .scan_en         (scan_en),
        .pkt_data        (pkt_data[1]),
        .pkt_sop         (pkt_sop[1]),
        .pkt_eop         (pkt_eop[1]),
        .pkt_valid       (pkt_valid[1]),
        .pkt_ready       (pkt_ready[1]),
        .evt_packet      (evt_packet[1]),
        .evt_gap         (evt_gap[1]),
        .cfg_watermark   (cfg_watermark[1]),
        .take            (take[1]),
        .flush           (flush[1]),
        .chan_watermark  (chan_watermark),
        .vc_watermark    (vc_watermark),
        .frame_timeout   (frame_timeout),
        .packet_event    (packet_event[1]),
        .gap_event       (gap_event[1]),
        .sram_write      (sram_write[1]),
        .sram_address    (sram_write_address[1]),
        .sram_data       (sram_write_data[1]),
        .commit_pointer  (commit_pointer[1]),
        .fetch_pointer   (fetch_pointer[1]),
        .frame_take      (frame_take[1]),
        .frame_ready     (frame_ready[1]),
        .restart         (restart[1]),
        .above_watermark (above_watermark[1]),
        .head_packets    (head_packets[1]),
        .head_words      (head_words[1])
    );

    pdc_sram_2p u_vcbuf1 (
        .a_clk   (core_clk_int),
        .a_write (sram_write[1]),
        .a_addr  (sram_write_address[1]),
        .a_data  (sram_write_data[1]),
        .b_clk   (core_clk_int),
        .b_read  (sram_read[1]),
        .b_addr  (sram_read_address[1]),
        .b_data  (sram_read_data[1])
    );

    top_vc_fetch u_vc_fetch1 (
        .clk            (core_clk_int),
        .rst_n          (core_rst_n[TREE_FETCH + 1]),
        .scan_en        (scan_en),
        .flush          (flush[1]),
        .commit_pointer (commit_pointer[1]),
        .fetch_pointer  (fetch_pointer[1]),
        .sram_read      (sram_read[1]),
        .sram_address   (sram_read_address[1]),
        .sram_data      (sram_read_data[1]),
        .pop            (pop[1]),
        .head           (fifo_head[1]),
        .head_valid     (fifo_valid[1])
    );

    // Quadrant 2
    pdc_quad u_quad2 (
        .adc_clk       (adc_clk2),
        .adc_sample0   (adc2_sample0),
        .adc_sample1   (adc2_sample1),
        .adc_channel   (adc2_channel),
        .adc_valid     (adc2_valid),
        .core_clk      (core_clk),
        .rst_n         (quad_rst_n[2]),
        .pkt_data      (pkt_data[2]),
        .pkt_sop       (pkt_sop[2]),
        .pkt_eop       (pkt_eop[2]),
        .pkt_valid     (pkt_valid[2]),
        .pkt_ready     (pkt_ready[2]),
        .cfg_watermark (cfg_watermark[2]),
        .evt_packet    (evt_packet[2]),
        .evt_gap       (evt_gap[2]),
        .scan_clk      (scan_clk),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in[11:8]),
        .scan_out      (scan_out[11:8])
    );

    top_vc_buffer u_vc_buffer2 (
        .clk             (core_clk_int),
        .rst_n           (core_rst_n[TREE_BUFFER + 2]),
        .scan_en         (scan_en),
        .pkt_data        (pkt_data[2]),
        .pkt_sop         (pkt_sop[2]),
        .pkt_eop         (pkt_eop[2]),
        .pkt_valid       (pkt_valid[2]),
        .pkt_ready       (pkt_ready[2]),
        .evt_packet      (evt_packet[2]),
        .evt_gap         (evt_gap[2]),
        .cfg_watermark   (cfg_watermark[2]),
        .take            (take[2]),
        .flush           (flush[2]),
        .chan_watermark  (chan_watermark),
        .vc_watermark    (vc_watermark),
        .frame_timeout   (frame_timeout),
        .packet_event    (packet_event[2]),
        .gap_event       (gap_event[2]),
        .sram_write      (sram_write[2]),
        .sram_address    (sram_write_address[2]),
        .sram_data       (sram_write_data[2]),
        .commit_pointer  (commit_pointer[2]),
        .fetch_pointer   (fetch_pointer[2]),
        .frame_take      (frame_take[2]),
        .frame_ready     (frame_ready[2]),
        .restart         (restart[2]),
        .above_watermark (above_watermark[2]),
        .head_packets    (head_packets[2]),
        .head_words      (head_words[2])
    );

    pdc_sram_2p u_vcbuf2 (
        .a_clk   (core_clk_int),
        .a_write (sram_write[2]),
        .a_addr  (sram_write_address[2]),
        .a_data  (sram_write_data[2]),
        .b_clk   (core_clk_int),
        .b_read  (sram_read[2]),
        .b_addr  (sram_read_address[2]),
        .b_data  (sram_read_data[2])
    );

    top_vc_fetch u_vc_fetch2 (
        .clk            (core_clk_int),
        .rst_n          (core_rst_n[TREE_FETCH + 2]),
        .scan_en        (scan_en),
        .flush          (flush[2]),
        .commit_pointer (commit_pointer[2]),
        .fetch_pointer  (fetch_pointer[2]),
        .sram_read      (sram_read[2]),
        .sram_address   (sram_read_address[2]),
        .sram_data      (sram_read_data[2]),
        .pop            (pop[2]),
        .head           (fifo_head[2]),
        .head_valid     (fifo_valid[2])
    );

    // Quadrant 3
    pdc_quad u_quad3 (
        .adc_clk       (adc_clk3),
        .adc_sample0   (adc3_sample0),
        .adc_sample1   (adc3_sample1),
        .adc_channel   (adc3_channel),
        .adc_valid     (adc3_valid),
        .core_clk      (core_clk),
        .rst_n         (quad_rst_n[3]),
        .pkt_data      (pkt_data[3]),
        .pkt_sop       (pkt_sop[3]),
        .pkt_eop       (pkt_eop[3]),
        .pkt_valid     (pkt_valid[3]),
        .pkt_ready     (pkt_ready[3]),
        .cfg_watermark (cfg_watermark[3]),
        .evt_packet    (evt_packet[3]),
        .evt_gap       (evt_gap[3]),
        .scan_clk      (scan_clk),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in[15:12]),
        .scan_out      (scan_out[15:12])
    );

    top_vc_buffer u_vc_buffer3 (
        .clk             (core_clk_int),
        .rst_n           (core_rst_n[TREE_BUFFER + 3]),
        .scan_en         (scan_en),
        .pkt_data        (pkt_data[3]),
        .pkt_sop         (pkt_sop[3]),
        .pkt_eop         (pkt_eop[3]),
        .pkt_valid       (pkt_valid[3]),
        .pkt_ready       (pkt_ready[3]),
        .evt_packet      (evt_packet[3]),
        .evt_gap         (evt_gap[3]),
        .cfg_watermark   (cfg_watermark[3]),
        .take            (take[3]),
        .flush           (flush[3]),
        .chan_watermark  (chan_watermark),
        .vc_watermark    (vc_watermark),
        .frame_timeout   (frame_timeout),
        .packet_event    (packet_event[3]),
        .gap_event       (gap_event[3]),
        .sram_write      (sram_write[3]),
        .sram_address    (sram_write_address[3]),
        .sram_data       (sram_write_data[3]),
        .commit_pointer  (commit_pointer[3]),
        .fetch_pointer   (fetch_pointer[3]),
        .frame_take      (frame_take[3]),
        .frame_ready     (frame_ready[3]),
        .restart         (restart[3]),
        .above_watermark (above_watermark[3]),
        .head_packets    (head_packets[3]),
        .head_words      (head_words[3])
    );

    pdc_sram_2p u_vcbuf3 (
        .a_clk   (core_clk_int),
        .a_write (sram_write[3]),
        .a_addr  (sram_write_address[3]),
        .a_data  (sram_write_data[3]),
        .b_clk   (core_clk_int),
        .b_read  (sram_read[3]),
        .b_addr  (sram_read_address[3]),
        .b_data  (sram_read_data[3])
    );

    top_vc_fetch u_vc_fetch3 (
        .clk            (core_clk_int),
        .rst_n          (core_rst_n[TREE_FETCH + 3]),
        .scan_en        (scan_en),
        .flush          (flush[3]),
        .commit_pointer (commit_pointer[3]),
        .fetch_pointer  (fetch_pointer[3]),
        .sram_read      (sram_read[3]),
        .sram_address   (sram_read_address[3]),
        .sram_data      (sram_read_data[3]),
        .pop            (pop[3]),
        .head           (fifo_head[3]),
        .head_valid     (fifo_valid[3])
    );

    // Frames
    top_vc_arbiter u_vc_arbiter (
        .clk             (core_clk_int),
        .rst_n           (core_rst_n[TREE_FRAME]),
        .credit_strobe   (credit_strobe),
        .lanes           (lanes),
        .stall_seen      (stall_seen),
        .frame_ready     (frame_ready),
        .restart         (restart),
        .above_watermark (above_watermark),
        .flush_pending   (flush_pending),
        .frame_ending    (frame_ending),
        .header_issue    (header_issue),
        .grant_valid     (grant_valid),
        .grant_vc        (grant_vc),
        .credit_count    (credit_count)
    );

    top_frame_builder u_frame_builder (
        .clk          (core_clk_int),
        .rst_n        (core_rst_n[TREE_FRAME]),
        .scan_en      (scan_en),
        .grant_valid  (grant_valid),
        .grant_vc     (grant_vc),
        .header_issue (header_issue),
        .frame_ending (frame_ending),
        .vc_busy      (vc_busy),
        .head_packets (head_packets),
        .head_words   (head_words),
        .restart      (restart),
        .frame_take   (frame_take),
        .fifo_head    (fifo_head),
        .fifo_valid   (fifo_valid),
        .pop          (pop),
        .egress_room  (egress_room),
        .egress_write (egress_write),
        .egress_word  (egress_word)
    );

    // Link
    top_link_port u_link_port (
        .clk           (core_clk_int),
        .rst_n         (core_rst_n[TREE_LINK]),
        .scan_en       (scan_en),
        .link_data     (link_data),
        .link_vc       (link_vc),
        .link_sof      (link_sof),
        .link_eof      (link_eof),
        .link_valid    (link_valid),
        .link_ready    (link_ready),
        .link_credit   (link_credit),
        .link_lanes    (link_lanes),
        .egress_write  (egress_write),
        .egress_word   (egress_word),
        .egress_room   (egress_room),
        .credit_strobe (credit_strobe),
        .lanes         (lanes),
        .stall_seen    (stall_seen)
    );

    // Control
    top_quad_control u_quad_control (
        .clk              (core_clk_int),
        .rst_n            (core_rst_n[TREE_CONTROL]),
        .quad_enable      (quad_enable),
        .quad_enable_next (quad_enable_next),
        .vc_busy          (vc_busy),
        .quad_rst_n_reg   (quad_rst_n_reg),
        .take             (take),
        .flush            (flush),
        .flush_pending    (flush_pending)
    );

    top_apb_regs u_apb_regs (
        .pclk             (pclk_int),
        .pclk_rst_n       (pclk_rst_n),
        .core_clk         (core_clk_int),
        .core_rst_n       (core_rst_n[TREE_CONTROL]),
        .scan_en          (scan_en),
        .apb_paddr        (apb_paddr),
        .apb_psel         (apb_psel),
        .apb_penable      (apb_penable),
        .apb_pwrite       (apb_pwrite),
        .apb_pwdata       (apb_pwdata),
        .apb_prdata       (apb_prdata),
        .apb_pready       (apb_pready),
        .apb_pslverr      (apb_pslverr),
        .quad_enable      (quad_enable),
        .quad_enable_next (quad_enable_next),
        .chan_watermark   (chan_watermark),
        .vc_watermark     (vc_watermark),
        .frame_timeout    (frame_timeout),
        .quad_rst_n_reg   (quad_rst_n_reg),
        .flush_pending    (flush_pending),
        .packet_event     (packet_event),
        .gap_event        (gap_event),
        .frame_event      (frame_take),
        .credit_count     (credit_count)
    );

endmodule
