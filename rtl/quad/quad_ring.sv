// Block rings of channels 0-3 and 4-7, with port B output registers
module quad_ring (
    input  logic             adc_clk,
    input  logic             core_clk,
    input  logic             scan_en,
    input  logic [1:0]       ring_write,
    input  logic [8:0]       write_address,
    input  logic [31:0]      write_data,
    input  logic [1:0]       ring_read,
    input  logic [1:0][8:0]  read_address,
    input  logic [1:0]       ring_capture,
    output logic [1:0][31:0] read_data
);

    logic [1:0][31:0] ring_out;
    logic [1:0]       capture_clk;

    pdc_sram_2p u_ring0 (
        .a_clk   (adc_clk),
        .a_write (ring_write[0]),
        .a_addr  (write_address),
        .a_data  (write_data),
        .b_clk   (core_clk),
        .b_read  (ring_read[0]),
        .b_addr  (read_address[0]),
        .b_data  (ring_out[0])
    );

    pdc_sram_2p u_ring1 (
        .a_clk   (adc_clk),
        .a_write (ring_write[1]),
        .a_addr  (write_address),
        .a_data  (write_data),
        .b_clk   (core_clk),
        .b_read  (ring_read[1]),
        .b_addr  (read_address[1]),
        .b_data  (ring_out[1])
    );

    // Output registers
    // The macro's clock-to-output leaves no room for logic, so each output bit
    // goes straight into its flop, loaded in the cycle after a read.
    for (genvar r = 0; r < 2; r++) begin : g_output
        logic [31:0] data;

        pdc_clock_gate u_gate (
            .clk         (core_clk),
            .enable      (ring_capture[r]),
            .test_enable (scan_en),
            .gated_clk   (capture_clk[r])
        );

        always_ff @(posedge capture_clk[r]) begin
            data <= ring_out[r];
        end

        assign read_data[r] = data;
    end

endmodule
