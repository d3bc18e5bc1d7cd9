// Four-state reset check of pdc_quad from its RTL. Every input is known from time 0, core_clk
// and adc_clk run, rst_n is low from time 0 and released, and from two core cycles after it fell
// (the reset asserts asynchronously) to CHECK_CYCLES core cycles after the release every output
// is sampled at each falling core_clk edge and must hold no X or Z. pkt_data is data: it is
// checked while pkt_valid is 1; the flags, pulses and scan_out at every sample. The traffic: one
// ADC word most cycles, channels in turn, and a pkt_ready that drops at random.
module xcheck_pdc_quad_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam realtime CORE_HALF = 4.3475ns;
    localparam realtime ADC_HALF = 12.5ns;
    localparam int RESET_CYCLES = 8;
    localparam int CHECK_CYCLES = 3000;
    localparam int OUTPUTS = 7;

    logic        adc_clk;
    logic [13:0] adc_sample0;
    logic [13:0] adc_sample1;
    logic [2:0]  adc_channel;
    logic        adc_valid;
    logic        core_clk;
    logic        rst_n;
    logic [31:0] pkt_data;
    logic        pkt_sop;
    logic        pkt_eop;
    logic        pkt_valid;
    logic        pkt_ready;
    logic [4:0]  cfg_watermark;
    logic        evt_packet;
    logic        evt_gap;
    logic        scan_clk;
    logic        test_mode;
    logic        scan_en;
    logic [3:0]  scan_in;
    logic [3:0]  scan_out;

    pdc_quad dut (
        .adc_clk       (adc_clk),
        .adc_sample0   (adc_sample0),
        .adc_sample1   (adc_sample1),
        .adc_channel   (adc_channel),
        .adc_valid     (adc_valid),
        .core_clk      (core_clk),
        .rst_n         (rst_n),
        .pkt_data      (pkt_data),
        .pkt_sop       (pkt_sop),
        .pkt_eop       (pkt_eop),
        .pkt_valid     (pkt_valid),
        .pkt_ready     (pkt_ready),
        .cfg_watermark (cfg_watermark),
        .evt_packet    (evt_packet),
        .evt_gap       (evt_gap),
        .scan_clk      (scan_clk),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // Clocks: core and ADC on a phase of its own; scan_clk idle
    initial begin
        core_clk = 1'b0;
        forever #CORE_HALF core_clk = ~core_clk;
    end

    initial begin
        adc_clk = 1'b0;
        #2.1ns;
        forever #ADC_HALF adc_clk = ~adc_clk;
    end

    // One word most cycles, channels in turn, samples near a level that drifts
    int        channel_order;
    bit [13:0] level;

    initial begin
        adc_valid = 1'b0;
        adc_channel = 3'd0;
        adc_sample0 = 14'd0;
        adc_sample1 = 14'd0;
        channel_order = 0;
        level = 14'd5000;
        forever begin
            @(negedge adc_clk);
            adc_valid = $urandom_range(0, 15) != 0;
            adc_channel = 3'(channel_order);
            level = level + 14'($urandom_range(0, 40)) - 14'd20;
            adc_sample0 = level + 14'($urandom_range(0, 7));
            adc_sample1 = level + 14'($urandom_range(0, 7));
            if (adc_valid) channel_order = (channel_order + 1) % 8;
        end
    end

    // Reset and the core-side inputs
    int core_cycle;
    int release_cycle;
    bit checking;

    initial begin
        rst_n = 1'b0;
        test_mode = 1'b0;
        scan_en = 1'b0;
        scan_clk = 1'b0;
        scan_in = 4'ha;
        pkt_ready = 1'b0;
        cfg_watermark = 5'd8;
        core_cycle = 0;
        release_cycle = -1;
        checking = 1'b0;
        repeat (2) @(negedge core_clk);
        checking = 1'b1;
        repeat (RESET_CYCLES - 2) @(negedge core_clk);
        rst_n = 1'b1;
        release_cycle = core_cycle;
    end

    always @(posedge core_clk) core_cycle <= core_cycle + 1;

    always @(negedge core_clk) pkt_ready <= $urandom_range(0, 7) != 0;

    // Checks
    string names [OUTPUTS] = '{"pkt_data", "pkt_sop", "pkt_eop", "pkt_valid", "evt_packet", "evt_gap",
                               "scan_out"};
    string conditions [OUTPUTS] = '{"pkt_valid", "always", "always", "always", "always", "always", "always"};
    int widths [OUTPUTS] = '{32, 1, 1, 1, 1, 1, 4};
    int samples [OUTPUTS];
    int unknown [OUTPUTS];
    int unknown_idle [OUTPUTS];
    int first_unknown [OUTPUTS];
    int last_unknown [OUTPUTS];
    int pkt_words;
    int packets;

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
            sample(0, 64'(pkt_data), pkt_valid === 1'b1, 1'b0);
            sample(1, 64'(pkt_sop), 1'b1, pkt_valid !== 1'b1);
            sample(2, 64'(pkt_eop), 1'b1, pkt_valid !== 1'b1);
            sample(3, 64'(pkt_valid), 1'b1, 1'b0);
            sample(4, 64'(evt_packet), 1'b1, 1'b0);
            sample(5, 64'(evt_gap), 1'b1, 1'b0);
            sample(6, 64'(scan_out), 1'b1, 1'b0);
            pkt_words += pkt_valid === 1'b1;
            packets += evt_packet === 1'b1;
        end
    end

    initial begin
        int failures;
        pkt_words = 0;
        packets = 0;
        for (int i = 0; i < OUTPUTS; i++) begin
            samples[i] = 0;
            unknown[i] = 0;
            unknown_idle[i] = 0;
            first_unknown[i] = 0;
            last_unknown[i] = 0;
        end
        wait (release_cycle >= 0);
        repeat (CHECK_CYCLES) @(negedge core_clk);
        failures = 0;
        for (int i = 0; i < OUTPUTS; i++) begin
            $display("XCHECK_OUTPUT name=%s width=%0d when=%s samples=%0d unknown=%0d unknown_idle=%0d first=%0d last=%0d result=%s",
                     names[i], widths[i], conditions[i], samples[i], unknown[i], unknown_idle[i],
                     first_unknown[i], last_unknown[i], (unknown[i] == 0 && samples[i] > 0) ? "PASS" : "FAIL");
            failures += unknown[i] != 0 || samples[i] == 0;
        end
        $display("XCHECK_ACTIVITY pkt_words=%0d packets=%0d", pkt_words, packets);
        $display("XCHECK_END level=pdc_quad reset_cycles=%0d checked_cycles=%0d failures=%0d",
                 RESET_CYCLES, CHECK_CYCLES, failures);
        if (failures != 0) $error("%0d outputs of pdc_quad are unknown after reset", failures);
        $finish;
    end

endmodule
