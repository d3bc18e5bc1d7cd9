// Four-state reset check of pdc_top from its RTL. Every input is known from time 0, the
// functional clocks run, rst_n and presetn are low from time 0 and released, and from two core
// cycles after the reset pins fell (the resets assert asynchronously) to CHECK_CYCLES core cycles
// after the release every output is sampled at each falling core_clk edge and must hold no X or
// Z. link_data is data: it is checked while link_valid is 1. Everything else, the APB outputs
// between transfers included, is checked at every sample, since the specification calls none of
// it a don't-care; the count of unknown samples outside the cycle in which the master takes
// apb_prdata and apb_pslverr (psel, penable and pready high) is reported beside. The traffic: ADC words on all four quadrants, credits, a link_ready that stalls
// at random, and a series of APB reads and writes, so that the outputs move.
module xcheck_pdc_top_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam realtime CORE_HALF = 4.3475ns;
    localparam realtime PCLK_HALF = 20ns;
    localparam realtime ADC_HALF = 12.5ns;
    localparam int RESET_CYCLES = 8;
    localparam int CHECK_CYCLES = 3000;
    localparam int OUTPUTS = 9;

    logic        core_clk;
    logic        rst_n;
    logic [31:0] link_data;
    logic [1:0]  link_vc;
    logic        link_sof;
    logic        link_eof;
    logic        link_valid;
    logic        link_ready;
    logic [3:0]  link_credit;
    logic [1:0]  link_lanes;
    logic        adc_clk [4];
    logic [13:0] adc_sample0 [4];
    logic [13:0] adc_sample1 [4];
    logic [2:0]  adc_channel [4];
    logic        adc_valid [4];
    logic        pclk;
    logic        presetn;
    logic [11:0] apb_paddr;
    logic        apb_psel;
    logic        apb_penable;
    logic        apb_pwrite;
    logic [31:0] apb_pwdata;
    logic [31:0] apb_prdata;
    logic        apb_pready;
    logic        apb_pslverr;
    logic        scan_clk;
    logic        test_mode;
    logic        scan_en;
    logic [19:0] scan_in;
    logic [19:0] scan_out;

    pdc_top dut (
        .core_clk     (core_clk),
        .rst_n        (rst_n),
        .link_data    (link_data),
        .link_vc      (link_vc),
        .link_sof     (link_sof),
        .link_eof     (link_eof),
        .link_valid   (link_valid),
        .link_ready   (link_ready),
        .link_credit  (link_credit),
        .link_lanes   (link_lanes),
        .adc_clk0     (adc_clk[0]),
        .adc0_sample0 (adc_sample0[0]),
        .adc0_sample1 (adc_sample1[0]),
        .adc0_channel (adc_channel[0]),
        .adc0_valid   (adc_valid[0]),
        .adc_clk1     (adc_clk[1]),
        .adc1_sample0 (adc_sample0[1]),
        .adc1_sample1 (adc_sample1[1]),
        .adc1_channel (adc_channel[1]),
        .adc1_valid   (adc_valid[1]),
        .adc_clk2     (adc_clk[2]),
        .adc2_sample0 (adc_sample0[2]),
        .adc2_sample1 (adc_sample1[2]),
        .adc2_channel (adc_channel[2]),
        .adc2_valid   (adc_valid[2]),
        .adc_clk3     (adc_clk[3]),
        .adc3_sample0 (adc_sample0[3]),
        .adc3_sample1 (adc_sample1[3]),
        .adc3_channel (adc_channel[3]),
        .adc3_valid   (adc_valid[3]),
        .pclk         (pclk),
        .presetn      (presetn),
        .apb_paddr    (apb_paddr),
        .apb_psel     (apb_psel),
        .apb_penable  (apb_penable),
        .apb_pwrite   (apb_pwrite),
        .apb_pwdata   (apb_pwdata),
        .apb_prdata   (apb_prdata),
        .apb_pready   (apb_pready),
        .apb_pslverr  (apb_pslverr),
        .scan_clk     (scan_clk),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );

    // Clocks: core, APB and four ADC clocks on phases of their own; scan_clk idle
    initial begin
        core_clk = 1'b0;
        forever #CORE_HALF core_clk = ~core_clk;
    end

    initial begin
        pclk = 1'b0;
        #1.3ns;
        forever #PCLK_HALF pclk = ~pclk;
    end

    for (genvar q = 0; q < 4; q++) begin : g_adc
        int     channel_order;
        bit [13:0] level;

        initial begin
            adc_clk[q] = 1'b0;
            #(2.1ns + 5.3ns * q);
            forever #ADC_HALF adc_clk[q] = ~adc_clk[q];
        end

        // One word a cycle, channels in turn, samples near a level that drifts
        initial begin
            adc_valid[q] = 1'b0;
            adc_channel[q] = 3'd0;
            adc_sample0[q] = 14'd0;
            adc_sample1[q] = 14'd0;
            channel_order = 0;
            level = 14'd5000 + 14'(1000 * q);
            forever begin
                @(negedge adc_clk[q]);
                adc_valid[q] = $urandom_range(0, 15) != 0;
                adc_channel[q] = 3'(channel_order);
                level = level + 14'($urandom_range(0, 40)) - 14'd20;
                adc_sample0[q] = level + 14'($urandom_range(0, 7));
                adc_sample1[q] = level + 14'($urandom_range(0, 7));
                if (adc_valid[q]) channel_order = (channel_order + 1) % 8;
            end
        end
    end

    // Core side of the link and the resets
    int core_cycle;
    int release_cycle;
    bit checking;

    initial begin
        rst_n = 1'b0;
        presetn = 1'b0;
        test_mode = 1'b0;
        scan_en = 1'b0;
        scan_clk = 1'b0;
        scan_in = 20'h5_a5a5;
        link_ready = 1'b0;
        link_credit = 4'd0;
        link_lanes = 2'd2;
        core_cycle = 0;
        release_cycle = -1;
        checking = 1'b0;
        repeat (2) @(negedge core_clk);
        checking = 1'b1;
        repeat (RESET_CYCLES - 2) @(negedge core_clk);
        rst_n = 1'b1;
        release_cycle = core_cycle;
    end

    initial begin
        repeat (3) @(negedge pclk);
        presetn = 1'b1;
    end

    always @(posedge core_clk) core_cycle <= core_cycle + 1;

    // Credits from edge 8 after the release, link_ready low one cycle in eight
    always @(negedge core_clk) begin
        link_ready <= $urandom_range(0, 7) != 0;
        if (release_cycle >= 0 && core_cycle > release_cycle + 8) begin
            for (int v = 0; v < 4; v++) link_credit[v] <= $urandom_range(0, 15) == 0;
        end
    end

    // APB transfers, spread over the run
    int apb_transfers;
    int apb_timeouts;

    task automatic apb_transfer(input bit write, input bit [11:0] address, input bit [31:0] wdata);
        int waited;
        @(negedge pclk);
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = write;
        apb_paddr = address;
        apb_pwdata = wdata;
        @(negedge pclk);
        apb_penable = 1'b1;
        waited = 0;
        while (apb_pready !== 1'b1 && waited < 64) begin
            @(negedge pclk);
            waited++;
        end
        if (apb_pready === 1'b1) begin
            apb_transfers++;
        end else begin
            apb_timeouts++;
            $display("XCHECK_ERROR APB transfer to %03h did not complete in 64 pclk cycles", address);
        end
        @(negedge pclk);
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
    endtask

    initial begin
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
        apb_paddr = 12'd0;
        apb_pwdata = 32'd0;
        apb_transfers = 0;
        apb_timeouts = 0;
        // Idle for a while after both releases, so that the outputs are seen between transfers
        wait (release_cycle >= 0);
        repeat (300) @(negedge core_clk);
        apb_transfer(1'b0, 12'h000, 32'd0);
        apb_transfer(1'b1, 12'h008, 32'd6);
        apb_transfer(1'b0, 12'h008, 32'd0);
        apb_transfer(1'b0, 12'h0fc, 32'd0);
        apb_transfer(1'b0, 12'h014, 32'd0);
        repeat (1000) @(negedge core_clk);
        apb_transfer(1'b0, 12'h020, 32'd0);
        apb_transfer(1'b0, 12'h040, 32'd0);
        apb_transfer(1'b0, 12'h050, 32'd0);
        apb_transfer(1'b1, 12'h000, 32'hffff);
        apb_transfer(1'b0, 12'h030, 32'd0);
    end

    // Checks
    string names [OUTPUTS] = '{"link_data", "link_vc", "link_sof", "link_eof", "link_valid",
                               "apb_prdata", "apb_pready", "apb_pslverr", "scan_out"};
    string conditions [OUTPUTS] = '{"link_valid", "always", "always", "always", "always",
                                    "always", "always", "always", "always"};
    int widths [OUTPUTS] = '{32, 2, 1, 1, 1, 32, 1, 1, 20};
    int samples [OUTPUTS];
    int unknown [OUTPUTS];
    int unknown_idle [OUTPUTS];
    int first_unknown [OUTPUTS];
    int last_unknown [OUTPUTS];
    int link_words;
    logic apb_completing;

    // The cycle in which the master takes prdata and pslverr
    assign apb_completing = apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready === 1'b1;

    function automatic void sample(int index, logic [63:0] value, bit due, bit idle);
        int cycle;
        if (!due) return;
        cycle = release_cycle >= 0 ? core_cycle - release_cycle : core_cycle - RESET_CYCLES;
        samples[index]++;
        if ($isunknown(value)) begin
            if (unknown[index] == 0) first_unknown[index] = cycle;
            last_unknown[index] = cycle;
            unknown[index]++;
            unknown_idle[index] += idle;
        end
    endfunction

    always @(negedge core_clk) begin
        if (checking) begin
            sample(0, 64'(link_data), link_valid === 1'b1, 1'b0);
            sample(1, 64'(link_vc), 1'b1, link_valid !== 1'b1);
            sample(2, 64'(link_sof), 1'b1, link_valid !== 1'b1);
            sample(3, 64'(link_eof), 1'b1, link_valid !== 1'b1);
            sample(4, 64'(link_valid), 1'b1, 1'b0);
            sample(5, 64'(apb_prdata), 1'b1, !apb_completing);
            sample(6, 64'(apb_pready), 1'b1, apb_psel !== 1'b1);
            sample(7, 64'(apb_pslverr), 1'b1, !apb_completing);
            sample(8, 64'(scan_out), 1'b1, 1'b0);
            link_words += link_valid === 1'b1 && link_ready === 1'b1;
        end
    end

    initial begin
        int failures;
        link_words = 0;
        for (int i = 0; i < OUTPUTS; i++) begin
            samples[i] = 0;
            unknown[i] = 0;
            unknown_idle[i] = 0;
            first_unknown[i] = 0;
            last_unknown[i] = 0;
        end
        wait (release_cycle >= 0);
        repeat (CHECK_CYCLES) @(negedge core_clk);
        failures = apb_timeouts;
        for (int i = 0; i < OUTPUTS; i++) begin
            $display("XCHECK_OUTPUT name=%s width=%0d when=%s samples=%0d unknown=%0d unknown_idle=%0d first=%0d last=%0d result=%s",
                     names[i], widths[i], conditions[i], samples[i], unknown[i], unknown_idle[i],
                     first_unknown[i], last_unknown[i], (unknown[i] == 0 && samples[i] > 0) ? "PASS" : "FAIL");
            failures += unknown[i] != 0 || samples[i] == 0;
        end
        $display("XCHECK_ACTIVITY link_words=%0d apb_transfers=%0d apb_timeouts=%0d",
                 link_words, apb_transfers, apb_timeouts);
        $display("XCHECK_END level=pdc_top reset_cycles=%0d checked_cycles=%0d failures=%0d",
                 RESET_CYCLES, CHECK_CYCLES, failures);
        if (failures != 0) $error("%0d outputs of pdc_top are unknown after reset, or the run stalled", failures);
        $finish;
    end

endmodule
