// Scan clock selection for both partition clocks
module quad_clock (
    input  logic core_clk,
    input  logic adc_clk,
    input  logic scan_clk,
    input  logic test_mode,
    output logic core_clk_int,
    output logic adc_clk_int
);

    pdc_clock_mux u_core_mux (
        .clk0    (core_clk),
        .clk1    (scan_clk),
        .select  (test_mode),
        .clk_out (core_clk_int)
    );

    pdc_clock_mux u_adc_mux (
        .clk0    (adc_clk),
        .clk1    (scan_clk),
        .select  (test_mode),
        .clk_out (adc_clk_int)
    );

endmodule
