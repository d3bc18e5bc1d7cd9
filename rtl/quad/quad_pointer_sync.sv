// Ring pointer crossings between the ADC and core domains
module quad_pointer_sync import pdc_pkg::*; (
    input  logic                     core_clk,
    input  logic                     core_rst_n,
    input  logic                     adc_clk,
    input  logic                     adc_rst_n,
    input  logic [CHANNELS-1:0][4:0] write_gray_adc,
    output logic [CHANNELS-1:0][4:0] write_gray_core,
    input  logic [CHANNELS-1:0][4:0] free_gray_core,
    output logic [CHANNELS-1:0][4:0] free_gray_adc
);

    // Write pointers into the core
    pdc_sync #(
        .WIDTH (CHANNELS * 5)
    ) u_write_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (write_gray_adc),
        .q     (write_gray_core)
    );

    // Free pointers into the ADC domain
    pdc_sync #(
        .WIDTH (CHANNELS * 5)
    ) u_free_sync (
        .clk   (adc_clk),
        .rst_n (adc_rst_n),
        .d     (free_gray_core),
        .q     (free_gray_adc)
    );

endmodule
