// Scan shift of the partition's layout netlist: test_mode and scan_en at 1, rst_n held inactive
// (high) from the start, so the shift must not depend on a reset, the functional clocks idle
// and every other input at 0.
module scan_shift_pdc_quad_tb;

    timeunit 1ns;
    timeprecision 1ps;

    logic       scan_clk;
    logic [3:0] scan_in;
    wire  [3:0] scan_out;

    pdc_quad dut (
        .adc_clk       (1'b0),
        .adc_sample0   (14'd0),
        .adc_sample1   (14'd0),
        .adc_channel   (3'd0),
        .adc_valid     (1'b0),
        .core_clk      (1'b0),
        .rst_n         (1'b1),
        .pkt_data      (),
        .pkt_sop       (),
        .pkt_eop       (),
        .pkt_valid     (),
        .pkt_ready     (1'b0),
        .cfg_watermark (5'd0),
        .evt_packet    (),
        .evt_gap       (),
        .scan_clk      (scan_clk),
        .test_mode     (1'b1),
        .scan_en       (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    scan_shift_check #(
        .CHAINS (4)
    ) u_check (
        .scan_clk (scan_clk),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

endmodule
