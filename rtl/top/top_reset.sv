// Reset synchronizers, release trees and partition resets of the top.
// The chip reset is synchronized to the core clock and the APB reset to pclk,
// each through two flops, and one release flop per tree then drives that
// tree's root, so every flop of a domain leaves reset after the same edge. In
// test mode the pins drive the trees and the partitions directly, and no scan
// flop drives a reset while the chains shift.
module top_reset #(
    parameter int CORE_TREES = 11
) (
    input  logic                  core_clk,
    input  logic                  pclk,
    input  logic                  rst_n,
    input  logic                  presetn,
    input  logic                  test_mode,
    input  logic [3:0]            quad_rst_n_reg,
    output logic [CORE_TREES-1:0] core_rst_n,
    output logic                  pclk_rst_n,
    output logic [3:0]            quad_rst_n
);

    logic                  core_sync_n;
    logic                  pclk_sync_n;
    logic [CORE_TREES-1:0] core_release;
    logic                  pclk_release;

    // Synchronizers
    pdc_reset_sync u_core_sync (
        .clk        (core_clk),
        .rst_n      (rst_n),
        .rst_n_sync (core_sync_n)
    );

    pdc_reset_sync u_pclk_sync (
        .clk        (pclk),
        .rst_n      (presetn),
        .rst_n_sync (pclk_sync_n)
    );

    // Release flops, one per tree
    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            core_release <= '0;
        end else begin
            core_release <= {CORE_TREES{core_sync_n}};
        end
    end

    always_ff @(posedge pclk or negedge presetn) begin
        if (!presetn) begin
            pclk_release <= 1'b0;
        end else begin
            pclk_release <= pclk_sync_n;
        end
    end

    // Tree roots
    assign core_rst_n = test_mode ? {CORE_TREES{rst_n}} : core_release;
    assign pclk_rst_n = test_mode ? presetn : pclk_release;

    // Partition resets
    assign quad_rst_n = test_mode ? {4{rst_n}} : quad_rst_n_reg;

endmodule
