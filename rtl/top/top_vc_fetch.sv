// Read pipeline from one VC SRAM to the prefetch FIFO beside the link port.
// Committed words are read from port B in order whenever a FIFO slot is free,
// counting the words still on their way as taken. The read data goes into a
// capture register at the SRAM pins, crosses the die through two transport
// stages and lands in the 8-word FIFO. A slot freed by the frame builder
// returns one read credit in the next cycle. A flush clears every stage in one
// edge and puts the read pointer back to the start of the buffer.
module top_vc_fetch (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        flush,

    // VC buffer
    input  logic [9:0]  commit_pointer,
    output logic [9:0]  fetch_pointer,

    // SRAM port B
    output logic        sram_read,
    output logic [8:0]  sram_address,
    input  logic [31:0] sram_data,

    // Prefetch FIFO head
    input  logic        pop,
    output logic [31:0] head,
    output logic        head_valid
);

    localparam int FIFO_DEPTH = 8;
    localparam int TRANSPORT_STAGES = 2;

    logic [3:0]      credits;
    logic            credit_return;
    logic            issue;
    logic            read_valid;

    logic            capture_clk;
    logic            capture_valid;
    logic [31:0]     capture_data;

    logic [TRANSPORT_STAGES-1:0]       stage_clk;
    logic [TRANSPORT_STAGES-1:0]       stage_valid;
    logic [TRANSPORT_STAGES-1:0][31:0] stage_data;

    logic            fifo_write;
    logic [2:0]      fifo_write_pointer;
    logic [2:0]      fifo_read_pointer;
    logic [3:0]      fifo_count;
    logic [FIFO_DEPTH-1:0]       entry_clk;
    logic [FIFO_DEPTH-1:0][31:0] entry;

    // Read issue, at the SRAM
    assign issue = (fetch_pointer != commit_pointer) & ((credits != 4'd0) | credit_return);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_pointer <= '0;
            credits <= 4'(FIFO_DEPTH);
            sram_read <= 1'b0;
            read_valid <= 1'b0;
        end else if (flush) begin
            fetch_pointer <= '0;
            credits <= 4'(FIFO_DEPTH);
            sram_read <= 1'b0;
            read_valid <= 1'b0;
        end else begin
            fetch_pointer <= fetch_pointer + {9'd0, issue};
            credits <= credits + {3'd0, credit_return} - {3'd0, issue};
            sram_read <= issue;
            read_valid <= sram_read;
        end
    end

    always_ff @(posedge clk) begin
        sram_address <= fetch_pointer[8:0];
    end

    // Capture register at the SRAM pins, with nothing before its data input
    // because the read data arrives late in the cycle.
    pdc_clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (read_valid),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
        capture_data <= sram_data;
    end

    // Transport stages across the die
    for (genvar s = 0; s < TRANSPORT_STAGES; s++) begin : g_stage
        logic        source_valid;
        logic [31:0] source_data;

        if (s == 0) begin : g_first
            assign source_valid = capture_valid;
            assign source_data = capture_data;
        end else begin : g_next
            assign source_valid = stage_valid[s-1];
            assign source_data = stage_data[s-1];
        end

        pdc_clock_gate u_gate (
            .clk         (clk),
            .enable      (source_valid),
            .test_enable (scan_en),
            .gated_clk   (stage_clk[s])
        );

        logic [31:0] data;

        always_ff @(posedge stage_clk[s]) begin
            data <= source_data;
        end

        assign stage_data[s] = data;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_valid <= 1'b0;
            stage_valid <= '0;
        end else if (flush) begin
            capture_valid <= 1'b0;
            stage_valid <= '0;
        end else begin
            capture_valid <= read_valid;
            stage_valid <= {stage_valid[TRANSPORT_STAGES-2:0], capture_valid};
        end
    end

    // Prefetch FIFO, beside the link port
    assign fifo_write = stage_valid[TRANSPORT_STAGES-1];

    for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_entry
        pdc_clock_gate u_gate (
            .clk         (clk),
            .enable      (fifo_write && fifo_write_pointer == 3'(i)),
            .test_enable (scan_en),
            .gated_clk   (entry_clk[i])
        );

        logic [31:0] data;

        always_ff @(posedge entry_clk[i]) begin
            data <= stage_data[TRANSPORT_STAGES-1];
        end

        assign entry[i] = data;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fifo_write_pointer <= '0;
            fifo_read_pointer <= '0;
            fifo_count <= '0;
            head_valid <= 1'b0;
            credit_return <= 1'b0;
        end else if (flush) begin
            fifo_write_pointer <= '0;
            fifo_read_pointer <= '0;
            fifo_count <= '0;
            head_valid <= 1'b0;
            credit_return <= 1'b0;
        end else begin
            fifo_write_pointer <= fifo_write_pointer + {2'd0, fifo_write};
            fifo_read_pointer <= fifo_read_pointer + {2'd0, pop};
            fifo_count <= fifo_count + {3'd0, fifo_write} - {3'd0, pop};
            head_valid <= (fifo_count + {3'd0, fifo_write} - {3'd0, pop}) != 4'd0;
            credit_return <= pop;
        end
    end

    assign head = entry[fifo_read_pointer];

endmodule
