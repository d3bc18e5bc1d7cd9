// Reset synchronizers and release trees of the core and ADC domains.
// Each domain synchronizes the partition reset through two flops, then one
// release flop per tree drives that tree's root, so the release reaches every
// flop of the domain after the same edge. In test mode the pin drives every
// tree directly, so no scan flop drives a reset while the chains shift.
module quad_reset #(
    parameter int CORE_TREES = 5,
    parameter int ADC_TREES  = 2
) (
    input  logic                  core_clk,
    input  logic                  adc_clk,
    input  logic                  rst_n,
    input  logic                  test_mode,
    output logic [CORE_TREES-1:0] core_rst_n,
    output logic [ADC_TREES-1:0]  adc_rst_n
);

    logic                  core_sync_n;
    logic                  adc_sync_n;
    // Synthesis would merge the equal release flops back into one.
    (* keep *) logic [CORE_TREES-1:0] core_release;
    (* keep *) logic [ADC_TREES-1:0]  adc_release;

    // Synchronizers
    pdc_reset_sync u_core_sync (
        .clk        (core_clk),
        .rst_n      (rst_n),
        .rst_n_sync (core_sync_n)
    );

    pdc_reset_sync u_adc_sync (
        .clk        (adc_clk),
        .rst_n      (rst_n),
        .rst_n_sync (adc_sync_n)
    );

    // Release flops, one per tree
    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            core_release <= '0;
        end else begin
            core_release <= {CORE_TREES{core_sync_n}};
        end
    end

    always_ff @(posedge adc_clk or negedge rst_n) begin
        if (!rst_n) begin
            adc_release <= '0;
        end else begin
            adc_release <= {ADC_TREES{adc_sync_n}};
        end
    end

    // Tree roots
    assign core_rst_n = test_mode ? {CORE_TREES{rst_n}} : core_release;
    assign adc_rst_n = test_mode ? {ADC_TREES{rst_n}} : adc_release;

endmodule
