// Frame credits and grant of the next frame.
// Each VC counts its frame credits, saturating at 255. While the frame on the
// link is ending, or none is, the arbiter grants one VC that has a frame ready
// and a credit, a credit strobe registered in the same cycle included. A VC
// with its restart flag wins first, then a VC above the buffer watermark, and
// ties go round-robin from the last VC granted. The grant is held until its
// header goes out.
module top_vc_arbiter (
    input  logic            clk,
    input  logic            rst_n,

    // Link port
    input  logic [3:0]      credit_strobe,
    input  logic [1:0]      lanes,
    input  logic            stall_seen,

    // VC state
    input  logic [3:0]      frame_ready,
    input  logic [3:0]      restart,
    input  logic [3:0]      above_watermark,
    input  logic [3:0]      flush_pending,

    // Frame builder
    input  logic            frame_ending,
    input  logic            header_issue,
    output logic            grant_valid,
    output logic [1:0]      grant_vc,

    output logic [3:0][7:0] credit_count
);

    logic [3:0] credit_nonzero;
    logic [3:0] has_credit;
    logic       slot_open;
    logic [3:0] eligible;
    logic [3:0] restart_eligible;
    logic [3:0] watermark_eligible;
    logic [3:0] candidates;
    logic [1:0] grant_index;
    logic [3:0] grant_now;

    // First set bit of the mask after the last VC granted, wrapping around
    function automatic logic [1:0] round_robin(input logic [3:0] mask, input logic [1:0] last);
        logic [1:0] pick;
        logic       found;
        logic [1:0] index;
        pick = last;
        found = 1'b0;
        for (int offset = 1; offset <= 4; offset++) begin
            index = last + 2'(offset);
            if (mask[index] && !found) begin
                pick = index;
                found = 1'b1;
            end
        end
        return pick;
    endfunction

    // Eligibility and priority
    assign has_credit = credit_nonzero | credit_strobe;
    assign slot_open = ~grant_valid & frame_ending & (lanes != 2'd0) & ~stall_seen;
    assign eligible = {4{slot_open}} & frame_ready & has_credit & ~flush_pending;
    assign restart_eligible = eligible & restart;
    assign watermark_eligible = eligible & above_watermark;

    always_comb begin
        if (restart_eligible != 4'd0) begin
            candidates = restart_eligible;
        end else if (watermark_eligible != 4'd0) begin
            candidates = watermark_eligible;
        end else begin
            candidates = eligible;
        end
    end

    assign grant_index = round_robin(candidates, grant_vc);

    for (genvar v = 0; v < 4; v++) begin : g_grant
        assign grant_now[v] = (eligible != 4'd0) & (grant_index == 2'(v));
    end

    // Grant register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            grant_valid <= 1'b0;
            grant_vc <= 2'd3;
        end else if (eligible != 4'd0) begin
            grant_valid <= 1'b1;
            grant_vc <= grant_index;
        end else if (header_issue) begin
            grant_valid <= 1'b0;
        end
    end

    // Credit counters, on the chip reset only. A strobe and a grant of one VC
    // in the same cycle leave the count unchanged.
    for (genvar v = 0; v < 4; v++) begin : g_credit
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                credit_count[v] <= '0;
                credit_nonzero[v] <= 1'b0;
            end else if (grant_now[v] && !credit_strobe[v]) begin
                credit_count[v] <= credit_count[v] - 8'd1;
                credit_nonzero[v] <= credit_count[v] > 8'd1;
            end else if (!grant_now[v] && credit_strobe[v] && credit_count[v] != 8'hFF) begin
                credit_count[v] <= credit_count[v] + 8'd1;
                credit_nonzero[v] <= 1'b1;
            end
        end
    end

endmodule
