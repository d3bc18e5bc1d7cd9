// APB register file of the top.
// The control registers and the event counters live on the core clock and the
// chip reset, and every access reaches them through the core-domain handshake.
// A read therefore returns a whole 32-bit snapshot, and an APB reset alone
// leaves the registers untouched.
module top_apb_regs import pdc_pkg::*; (
    input  logic            pclk,
    input  logic            pclk_rst_n,
    input  logic            core_clk,
    input  logic            core_rst_n,
    input  logic            scan_en,

    // APB
    input  logic [11:0]     apb_paddr,
    input  logic            apb_psel,
    input  logic            apb_penable,
    input  logic            apb_pwrite,
    input  logic [31:0]     apb_pwdata,
    output logic [31:0]     apb_prdata,
    output logic            apb_pready,
    output logic            apb_pslverr,

    // Control
    output logic [3:0]      quad_enable,
    output logic [3:0]      quad_enable_next,
    output logic [4:0]      chan_watermark,
    output logic [8:0]      vc_watermark,
    output logic [15:0]     frame_timeout,

    // Status and events
    input  logic [3:0]      quad_rst_n_reg,
    input  logic [3:0]      flush_pending,
    input  logic [3:0]      packet_event,
    input  logic [3:0]      gap_event,
    input  logic [3:0]      frame_event,
    input  logic [3:0][7:0] credit_count
);

    localparam logic [31:0] ID_VALUE = {28'h5044_430, 4'(CODER_LANES)};

    logic               access;
    logic               access_write;
    logic [9:0]         access_address;
    logic [15:0]        access_wdata;
    logic [31:0]        access_rdata;
    logic               access_error;
    logic               write_strobe;
    logic               timeout_clk;

    logic [11:0]        counter_event;
    logic [11:0]        counter_clk;
    logic [11:0][31:0]  counter;

    top_apb_handshake u_handshake (
        .pclk           (pclk),
        .pclk_rst_n     (pclk_rst_n),
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .scan_en        (scan_en),
        .apb_paddr      (apb_paddr),
        .apb_psel       (apb_psel),
        .apb_penable    (apb_penable),
        .apb_pwrite     (apb_pwrite),
        .apb_pwdata     (apb_pwdata),
        .apb_prdata     (apb_prdata),
        .apb_pready     (apb_pready),
        .apb_pslverr    (apb_pslverr),
        .access         (access),
        .access_write   (access_write),
        .access_address (access_address),
        .access_wdata   (access_wdata),
        .access_rdata   (access_rdata),
        .access_error   (access_error)
    );

    assign write_strobe = access & access_write;

    // Control registers
    assign quad_enable_next = (write_strobe && access_address == 10'd1) ? access_wdata[3:0] : quad_enable;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            quad_enable <= 4'hF;
            chan_watermark <= 5'd8;
            vc_watermark <= 9'd128;
        end else begin
            quad_enable <= quad_enable_next;
            if (write_strobe && access_address == 10'd2) begin
                chan_watermark <= access_wdata[4:0];
            end
            if (write_strobe && access_address == 10'd3) begin
                vc_watermark <= access_wdata[8:0];
            end
        end
    end

    pdc_clock_gate u_timeout_gate (
        .clk         (core_clk),
        .enable      (write_strobe && access_address == 10'd4),
        .test_enable (scan_en),
        .gated_clk   (timeout_clk)
    );

    always_ff @(posedge timeout_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            frame_timeout <= 16'd512;
        end else begin
            frame_timeout <= access_wdata[15:0];
        end
    end

    // Event counters: packets, gaps, frames
    assign counter_event = {frame_event, gap_event, packet_event};

    for (genvar i = 0; i < 12; i++) begin : g_counter
        pdc_clock_gate u_gate (
            .clk         (core_clk),
            .enable      (counter_event[i]),
            .test_enable (scan_en),
            .gated_clk   (counter_clk[i])
        );

        logic [31:0] count;

        always_ff @(posedge counter_clk[i] or negedge core_rst_n) begin
            if (!core_rst_n) begin
                count <= '0;
            end else begin
                count <= count + 32'd1;
            end
        end

        assign counter[i] = count;
    end

    // Read snapshot
    always_comb begin
        access_rdata = '0;
        access_error = 1'b0;
        case (access_address)
            10'd0:  access_rdata = ID_VALUE;
            10'd1:  access_rdata[3:0] = quad_enable;
            10'd2:  access_rdata[4:0] = chan_watermark;
            10'd3:  access_rdata[8:0] = vc_watermark;
            10'd4:  access_rdata[15:0] = frame_timeout;
            10'd5:  access_rdata[11:0] = {flush_pending, 4'h0, quad_rst_n_reg};
            10'd8:  access_rdata = counter[0];
            10'd9:  access_rdata = counter[1];
            10'd10: access_rdata = counter[2];
            10'd11: access_rdata = counter[3];
            10'd12: access_rdata = counter[4];
            10'd13: access_rdata = counter[5];
            10'd14: access_rdata = counter[6];
            10'd15: access_rdata = counter[7];
            10'd16: access_rdata = counter[8];
            10'd17: access_rdata = counter[9];
            10'd18: access_rdata = counter[10];
            10'd19: access_rdata = counter[11];
            10'd20: access_rdata[7:0] = credit_count[0];
            10'd21: access_rdata[7:0] = credit_count[1];
            10'd22: access_rdata[7:0] = credit_count[2];
            10'd23: access_rdata[7:0] = credit_count[3];
            default: access_error = 1'b1;
        endcase
    end

endmodule
