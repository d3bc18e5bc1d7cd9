// Link port registers and egress queue.
// Every link input goes straight into a register, and the output register
// drives the link outputs directly. It loads whenever link_ready is 1 or it
// holds no word, and this select is the only logic behind a link input. The
// rest of the port learns one cycle late whether that load took a word. The
// next candidate is therefore read from the egress queue at the read pointer
// plus that registered load, which neither repeats nor skips a word.
module top_link_port (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // Link
    output logic [31:0] link_data,
    output logic [1:0]  link_vc,
    output logic        link_sof,
    output logic        link_eof,
    output logic        link_valid,
    input  logic        link_ready,
    input  logic [3:0]  link_credit,
    input  logic [1:0]  link_lanes,

    // Egress queue
    input  logic        egress_write,
    input  logic [35:0] egress_word,
    output logic        egress_room,

    // Registered link inputs
    output logic [3:0]  credit_strobe,
    output logic [1:0]  lanes,
    output logic        stall_seen
);

    localparam int QUEUE_DEPTH = 4;

    logic                         ready_reg;
    logic                         valid_reg;
    logic                         load_reg;
    logic                         taken;

    logic [QUEUE_DEPTH-1:0]       entry_clk;
    logic [QUEUE_DEPTH-1:0][35:0] entry;
    logic [2:0]                   write_pointer;
    logic [2:0]                   read_pointer;
    logic [2:0]                   next_write_pointer;
    logic [2:0]                   next_read_pointer;
    logic [2:0]                   next_count;
    logic [2:0]                   count;
    logic [1:0]                   next_pointer;
    logic [35:0]                  candidate;
    logic                         candidate_valid;

    // Input registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready_reg <= 1'b0;
            valid_reg <= 1'b0;
            credit_strobe <= '0;
            lanes <= '0;
        end else begin
            ready_reg <= link_ready;
            valid_reg <= link_valid;
            credit_strobe <= link_credit;
            lanes <= link_lanes;
        end
    end

    // The output register loaded at the last edge and took a word if it now
    // presents one.
    assign load_reg = ready_reg | ~valid_reg;
    assign taken = load_reg & link_valid;
    assign stall_seen = valid_reg & ~ready_reg;

    // Egress queue
    for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
        pdc_clock_gate u_gate (
            .clk         (clk),
            .enable      (egress_write && write_pointer[1:0] == 2'(i)),
            .test_enable (scan_en),
            .gated_clk   (entry_clk[i])
        );

        logic [35:0] word;

        always_ff @(posedge entry_clk[i] or negedge rst_n) begin
            if (!rst_n) begin
                word <= '0;
            end else begin
                word <= egress_word;
            end
        end

        assign entry[i] = word;
    end

    // The count still includes a word that may have left at the last edge,
    // which makes the room one short at worst. The room flag is registered
    // from the next pointers to keep the frame builder's issue path short.
    assign count = write_pointer - read_pointer;
    assign next_write_pointer = write_pointer + {2'd0, egress_write};
    assign next_read_pointer = read_pointer + {2'd0, taken};
    assign next_count = next_write_pointer - next_read_pointer;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= '0;
            read_pointer <= '0;
            egress_room <= 1'b1;
        end else begin
            write_pointer <= next_write_pointer;
            read_pointer <= next_read_pointer;
            egress_room <= next_count < 3'd4;
        end
    end

    // Candidate for the output register
    assign next_pointer = read_pointer[1:0] + 2'd1;
    assign candidate = taken ? entry[next_pointer] : entry[read_pointer[1:0]];
    assign candidate_valid = taken ? (count > 3'd1) : (count != 3'd0);

    // Output register, held while a word waits for link_ready
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            link_data <= '0;
            link_vc <= '0;
            link_sof <= 1'b0;
            link_eof <= 1'b0;
            link_valid <= 1'b0;
        end else if (link_ready || !link_valid) begin
            link_data <= candidate[31:0];
            link_vc <= candidate[35:34];
            link_sof <= candidate[33];
            link_eof <= candidate[32];
            link_valid <= candidate_valid;
        end
    end

endmodule
