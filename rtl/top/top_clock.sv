// Scan clock selection for the top's core and pclk domains
module top_clock (
    input  logic core_clk,
    input  logic pclk,
    input  logic scan_clk,
    input  logic test_mode,
    output logic core_clk_int,
    output logic pclk_int
);

    pdc_clock_mux u_core_mux (
        .clk0    (core_clk),
        .clk1    (scan_clk),
        .select  (test_mode),
        .clk_out (core_clk_int)
    );

    pdc_clock_mux u_pclk_mux (
        .clk0    (pclk),
        .clk1    (scan_clk),
        .select  (test_mode),
        .clk_out (pclk_int)
    );

endmodule
