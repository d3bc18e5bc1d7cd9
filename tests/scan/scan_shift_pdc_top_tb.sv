// Scan shift of the top's layout netlist with the partitions' layout netlists inside: test_mode
// and scan_en at 1, rst_n and presetn held inactive (high) from the start, so the shift must not
// depend on a reset, the functional clocks idle and every other input at 0. Chains 0 to 15 run
// through the partitions (chain 4q + i is chain i of u_quadq), 16 to 19 are the top's own.
module scan_shift_pdc_top_tb;

    timeunit 1ns;
    timeprecision 1ps;

    logic        scan_clk;
    logic [19:0] scan_in;
    wire  [19:0] scan_out;

    pdc_top dut (
        .core_clk     (1'b0),
        .rst_n        (1'b1),
        .link_data    (),
        .link_vc      (),
        .link_sof     (),
        .link_eof     (),
        .link_valid   (),
        .link_ready   (1'b0),
        .link_credit  (4'd0),
        .link_lanes   (2'd0),
        .adc_clk0     (1'b0),
        .adc0_sample0 (14'd0),
        .adc0_sample1 (14'd0),
        .adc0_channel (3'd0),
        .adc0_valid   (1'b0),
        .adc_clk1     (1'b0),
        .adc1_sample0 (14'd0),
        .adc1_sample1 (14'd0),
        .adc1_channel (3'd0),
        .adc1_valid   (1'b0),
        .adc_clk2     (1'b0),
        .adc2_sample0 (14'd0),
        .adc2_sample1 (14'd0),
        .adc2_channel (3'd0),
        .adc2_valid   (1'b0),
        .adc_clk3     (1'b0),
        .adc3_sample0 (14'd0),
        .adc3_sample1 (14'd0),
        .adc3_channel (3'd0),
        .adc3_valid   (1'b0),
        .pclk         (1'b0),
        .presetn      (1'b1),
        .apb_paddr    (12'd0),
        .apb_psel     (1'b0),
        .apb_penable  (1'b0),
        .apb_pwrite   (1'b0),
        .apb_pwdata   (32'd0),
        .apb_prdata   (),
        .apb_pready   (),
        .apb_pslverr  (),
        .scan_clk     (scan_clk),
        .test_mode    (1'b1),
        .scan_en      (1'b1),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );

    scan_shift_check #(
        .CHAINS (20)
    ) u_check (
        .scan_clk (scan_clk),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

endmodule
