// APB slave front end and its four-phase handshake into the core domain.
// A transfer loads its address, direction and write data into flops without
// reset, then raises the request. The core carries the access out in the
// cycle after it sees the request, snapshots the addressed register into a
// hold register and raises the acknowledge. The pclk side returns the snapshot
// with pready, drops the request and accepts no new transfer until the
// acknowledge is low again and the core domain is out of reset.
module top_apb_handshake (
    input  logic        pclk,
    input  logic        pclk_rst_n,
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        scan_en,

    // APB
    input  logic [11:0] apb_paddr,
    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [31:0] apb_pwdata,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,

    // Core side
    output logic        access,
    output logic        access_write,
    output logic [9:0]  access_address,
    output logic [15:0] access_wdata,
    input  logic [31:0] access_rdata,
    input  logic        access_error
);

    typedef enum logic [1:0] {
        IDLE,
        ARM,
        WAIT,
        DRAIN
    } state_t;

    state_t      state;
    logic        request;
    logic        accept;
    logic        complete;
    logic        acknowledge_sync;
    logic        core_alive_sync;
    logic        load_clk;
    logic        result_clk;
    logic [1:0]  byte_offset_unused;
    logic [15:0] wdata_high_unused;

    logic        request_sync;
    logic        acknowledge;
    logic        core_alive;
    logic        hold_clk;
    logic [31:0] hold_data;
    logic        hold_error;

    // Byte offsets are ignored and no register has more than 16 writable bits.
    assign byte_offset_unused = apb_paddr[1:0];
    assign wdata_high_unused = apb_pwdata[31:16];

    // pclk side: transfer sequencing
    assign accept = (state == IDLE) & apb_psel & core_alive_sync & ~acknowledge_sync;
    assign complete = (state == WAIT) & apb_penable & acknowledge_sync & core_alive_sync;

    always_ff @(posedge pclk or negedge pclk_rst_n) begin
        if (!pclk_rst_n) begin
            state <= IDLE;
            request <= 1'b0;
            apb_pready <= 1'b0;
        end else begin
            apb_pready <= complete;
            case (state)
                IDLE: begin
                    if (accept) begin
                        state <= ARM;
                    end
                end
                ARM: begin
                    request <= 1'b1;
                    state <= WAIT;
                end
                WAIT: begin
                    if (complete) begin
                        request <= 1'b0;
                        state <= DRAIN;
                    end
                end
                default: begin
                    if (!acknowledge_sync) begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    // pclk side: request payload, held until acknowledged
    pdc_clock_gate u_load_gate (
        .clk         (pclk),
        .enable      (accept),
        .test_enable (scan_en),
        .gated_clk   (load_clk)
    );

    always_ff @(posedge load_clk) begin
        access_write <= apb_pwrite;
        access_address <= apb_paddr[11:2];
        access_wdata <= apb_pwdata[15:0];
    end

    // pclk side: read data and error, taken from the core snapshot
    pdc_clock_gate u_result_gate (
        .clk         (pclk),
        .enable      (complete),
        .test_enable (scan_en),
        .gated_clk   (result_clk)
    );

    always_ff @(posedge result_clk or negedge pclk_rst_n) begin
        if (!pclk_rst_n) begin
            apb_prdata <= '0;
            apb_pslverr <= 1'b0;
        end else begin
            apb_prdata <= hold_data;
            apb_pslverr <= hold_error;
        end
    end

    pdc_sync #(
        .WIDTH (2)
    ) u_pclk_sync (
        .clk   (pclk),
        .rst_n (pclk_rst_n),
        .d     ({acknowledge, core_alive}),
        .q     ({acknowledge_sync, core_alive_sync})
    );

    // Core side: request detection and acknowledge
    pdc_sync #(
        .WIDTH (1)
    ) u_core_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (request),
        .q     (request_sync)
    );

    assign access = request_sync & ~acknowledge;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            acknowledge <= 1'b0;
            core_alive <= 1'b0;
        end else begin
            acknowledge <= request_sync;
            core_alive <= 1'b1;
        end
    end

    // Core side: snapshot of the addressed register
    pdc_clock_gate u_hold_gate (
        .clk         (core_clk),
        .enable      (access),
        .test_enable (scan_en),
        .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
        hold_data <= access_rdata;
        hold_error <= access_error;
    end

endmodule
