// Quadrant stop and restart sequencing.
// Clearing a QUAD_ENABLE bit masks the quadrant's boundary registers at the
// write edge, drops its partition reset two edges later and flushes its VC as
// soon as no frame of that VC is granted or on the link. Setting the bit again
// releases the partition once the flush is done and the reset has been low
// for 8 edges, and the boundary registers take words from edge 4 after the
// release.
module top_quad_control (
    input  logic       clk,
    input  logic       rst_n,
    input  logic [3:0] quad_enable,
    input  logic [3:0] quad_enable_next,
    input  logic [3:0] vc_busy,
    output logic [3:0] quad_rst_n_reg,
    output logic [3:0] take,
    output logic [3:0] flush,
    output logic [3:0] flush_pending
);

    logic [3:0]      enable_delayed;
    logic [3:0]      take_reg;
    logic [3:0][2:0] low_count;
    logic [3:0][1:0] high_count;

    for (genvar q = 0; q < 4; q++) begin : g_quad

        // Partition reset
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                enable_delayed[q] <= 1'b1;
                quad_rst_n_reg[q] <= 1'b0;
            end else begin
                enable_delayed[q] <= quad_enable[q];
                quad_rst_n_reg[q] <= enable_delayed[q] & (quad_rst_n_reg[q] | (~flush_pending[q] & (low_count[q] == 3'd7)));
            end
        end

        // The low count starts full because the first release after chip
        // reset waits only for the synchronizers.
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                low_count[q] <= 3'd7;
            end else if (quad_rst_n_reg[q]) begin
                low_count[q] <= 3'd0;
            end else if (low_count[q] != 3'd7) begin
                low_count[q] <= low_count[q] + 3'd1;
            end
        end

        // Boundary register mask
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                high_count[q] <= 2'd0;
            end else if (!quad_rst_n_reg[q]) begin
                high_count[q] <= 2'd0;
            end else if (high_count[q] != 2'd3) begin
                high_count[q] <= high_count[q] + 2'd1;
            end
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                take_reg[q] <= 1'b0;
            end else begin
                take_reg[q] <= quad_rst_n_reg[q] & high_count[q][1] & quad_enable_next[q];
            end
        end

        assign take[q] = take_reg[q] & quad_enable_next[q];

        // Flush at the next frame boundary
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                flush_pending[q] <= 1'b0;
                flush[q] <= 1'b0;
            end else begin
                flush_pending[q] <= (flush_pending[q] & ~flush[q]) | (quad_enable[q] & ~quad_enable_next[q]);
                flush[q] <= flush_pending[q] & ~flush[q] & ~vc_busy[q];
            end
        end

    end

endmodule
