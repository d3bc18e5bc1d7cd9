// Frame sequencing onto the egress queue of the link port.
// When the granted frame may start, we write its header, built from the VC's
// head descriptor, restart flag and sequence number, and the VC buffer retires
// that descriptor in the same edge. The frame's words then follow from the
// VC's prefetch FIFO, one per cycle while the egress queue has room, and the
// last one is marked end of frame.
module top_frame_builder (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            scan_en,

    // Grant
    input  logic            grant_valid,
    input  logic [1:0]      grant_vc,
    output logic            header_issue,
    output logic            frame_ending,
    output logic [3:0]      vc_busy,

    // VC buffers
    input  logic [3:0][4:0] head_packets,
    input  logic [3:0][6:0] head_words,
    input  logic [3:0]      restart,
    output logic [3:0]      frame_take,

    // Prefetch FIFOs
    input  logic [3:0][31:0] fifo_head,
    input  logic [3:0]      fifo_valid,
    output logic [3:0]      pop,

    // Egress queue
    input  logic            egress_room,
    output logic            egress_write,
    output logic [35:0]     egress_word
);

    logic [5:0]       remaining;
    logic [1:0]       current_vc;
    logic             busy;
    logic             word_issue;
    logic             last_word;
    logic [31:0]      header;
    logic [3:0]       sequence_clk;
    logic [3:0][15:0] sequence_number;

    assign busy = remaining != 6'd0;
    assign last_word = remaining == 6'd1;
    assign word_issue = busy & fifo_valid[current_vc] & egress_room;
    assign header_issue = ~busy & grant_valid & egress_room;
    assign frame_ending = ~busy | (last_word & word_issue);

    for (genvar v = 0; v < 4; v++) begin : g_vc
        assign pop[v] = word_issue & (current_vc == 2'(v));
        assign frame_take[v] = header_issue & (grant_vc == 2'(v));
        assign vc_busy[v] = (grant_valid & (grant_vc == 2'(v))) | (busy & (current_vc == 2'(v)));

        // Frame sequence number, on the chip reset only
        pdc_clock_gate u_sequence_gate (
            .clk         (clk),
            .enable      (frame_take[v]),
            .test_enable (scan_en),
            .gated_clk   (sequence_clk[v])
        );

        logic [15:0] count;

        always_ff @(posedge sequence_clk[v] or negedge rst_n) begin
            if (!rst_n) begin
                count <= '0;
            end else begin
                count <= count + 16'd1;
            end
        end

        assign sequence_number[v] = count;
    end

    // Header: VC, restart, packets, length, sequence number
    assign header = {grant_vc, restart[grant_vc], head_packets[grant_vc], head_words[grant_vc], 1'b0, sequence_number[grant_vc]};

    assign egress_write = header_issue | word_issue;
    assign egress_word = header_issue ? {grant_vc, 1'b1, 1'b0, header} : {current_vc, 1'b0, last_word, fifo_head[current_vc]};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            remaining <= '0;
            current_vc <= '0;
        end else if (header_issue) begin
            remaining <= 6'(head_words[grant_vc] - 7'd1);
            current_vc <= grant_vc;
        end else begin
            remaining <= remaining - {5'd0, word_issue};
        end
    end

endmodule
