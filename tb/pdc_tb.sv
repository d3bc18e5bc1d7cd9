// Self-checking testbench of pdc_top
module pdc_tb;

    timeunit 1ns;
    timeprecision 1ps;

    import pdc_model::*;

    localparam int QUADS      = 4;
    localparam int CHANNELS   = 8;
    localparam int MAX_EPOCHS = 40;
    localparam int ADC_HALF_PS = 12500;
    localparam int PCLK_HALF_PS = 20000;
    localparam realtime ADC_PERIOD = 25.0ns;
    localparam realtime DROP_MARGIN = 250.0ns;
    localparam int RESTART_BOUND = 400;
    localparam int LATENCY_BOUND = 6;
    localparam int CODED_PER_LANE = 950;
    localparam int RING_BLOCKS = 16;
    localparam int WINDOW_MARGIN = 8;
    localparam int STEP_BURSTS = 30;

    // Register map
    localparam bit [11:0] REG_ID             = 12'h000;
    localparam bit [11:0] REG_QUAD_ENABLE    = 12'h004;
    localparam bit [11:0] REG_CHAN_WATERMARK = 12'h008;
    localparam bit [11:0] REG_VC_WATERMARK   = 12'h00C;
    localparam bit [11:0] REG_FRAME_TIMEOUT  = 12'h010;
    localparam bit [11:0] REG_QUAD_STATUS    = 12'h014;
    localparam bit [11:0] REG_PACKETS        = 12'h020;
    localparam bit [11:0] REG_GAPS           = 12'h030;
    localparam bit [11:0] REG_FRAMES         = 12'h040;
    localparam bit [11:0] REG_CREDITS        = 12'h050;
    localparam bit [31:0] ID_VALUE           = 32'h5044_4303;

    // ADC data and channel order
    localparam int ADC_IDLE   = 0;
    localparam int ADC_NOISE  = 1;
    localparam int ADC_SMOOTH = 2;
    localparam int ADC_VARIED = 3;
    localparam int ADC_STEPS  = 4;
    localparam int ADC_ROUGH  = 5;
    localparam int ORDER_ROUND_ROBIN = 0;
    localparam int ORDER_RANDOM      = 1;
    localparam int ORDER_SKEWED      = 2;
    localparam int ORDER_FIXED       = 3;

    // Link layer behaviour
    localparam int READY_ALWAYS       = 0;
    localparam int READY_RANDOM       = 1;
    localparam int READY_AFTER_VALID  = 2;
    localparam int READY_AFTER_RANDOM = 3;

    // Ports of the design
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
    logic        adc_clk [QUADS];
    logic [13:0] adc_sample0 [QUADS];
    logic [13:0] adc_sample1 [QUADS];
    logic [2:0]  adc_channel [QUADS];
    logic        adc_valid [QUADS];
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

    // Run control
    string       test_name;
    int unsigned seed;
    real         period_ns;
    int          core_period_ps;
    int          core_high_ps;
    bit          clocks_go = 1'b0;
    int          errors;
    longint      core_cycles;
    realtime     core_period;

    function automatic void fail(string message);
        errors++;
        if (errors <= 40)
            $display("[%0t] CHECK FAIL %s", $realtime, message);
        if (errors == 40) begin
            $display("too many check failures, run stopped");
            $display("BENCH FAIL");
            $finish;
        end
    endfunction

    function automatic void note(string message);
        $display("[%0t] %s", $realtime, message);
    endfunction

    // Every process has a random generator of its own, which the simulator seeds from its own
    // seed. Each process that draws therefore seeds its generator from +seed before it starts.
    function automatic int unsigned stream_seed(int stream);
        return seed * 32 + stream;
    endfunction

    // Core edge n comes at n core periods, so the last edge at or before a time follows from it
    function automatic longint core_edge_at(realtime t);
        return longint'($floor(t / core_period + 1.0e-6));
    endfunction

    // Clocks
    initial begin
        core_clk = 1'b0;
        wait (clocks_go);
        #(core_period_ps * 1ps);
        forever begin
            core_clk = 1'b1;
            #(core_high_ps * 1ps);
            core_clk = 1'b0;
            #((core_period_ps - core_high_ps) * 1ps);
        end
    end

    initial begin
        pclk = 1'b0;
        wait (clocks_go);
        #1002ps;
        forever begin
            pclk = 1'b1;
            #(PCLK_HALF_PS * 1ps);
            pclk = 1'b0;
            #(PCLK_HALF_PS * 1ps);
        end
    end

    // ADC clocks stop on request at the requested level
    bit adc_hold [QUADS];
    bit adc_hold_level [QUADS];
    bit adc_stopped [QUADS];
    int adc_phase_ps [QUADS];

    for (genvar g = 0; g < QUADS; g++) begin : g_adc_clock
        initial begin
            adc_clk[g] = 1'b0;
            wait (clocks_go);
            void'($urandom(stream_seed(1 + g)));
            #(adc_phase_ps[g] * 1ps);
            forever begin
                if (adc_hold[g] && adc_clk[g] == adc_hold_level[g]) begin
                    adc_stopped[g] = 1'b1;
                    while (adc_hold[g])
                        @(posedge core_clk);
                    // Restart on a new phase that no core edge shares
                    #((2001 + 5 * $urandom_range(0, 1200)) * 1ps);
                    adc_stopped[g] = 1'b0;
                end
                adc_clk[g] = ~adc_clk[g];
                #(ADC_HALF_PS * 1ps);
            end
        end
    end

    always @(posedge core_clk)
        core_cycles++;

    // Reset release edges
    int      release_edge;
    int      reset_edges;
    int      pclk_release_edge;
    realtime chip_release_time;
    bit      adc_arm [QUADS];
    int      adc_arm_edges [QUADS];

    always @(posedge core_clk) begin
        if (rst_n === 1'b1) begin
            release_edge++;
            if (release_edge == 4)
                for (int q = 0; q < QUADS; q++) begin
                    adc_arm[q] = 1'b1;
                    adc_arm_edges[q] = 0;
                end
        end else begin
            reset_edges++;
        end
    end

    always @(posedge pclk)
        if (presetn === 1'b1)
            pclk_release_edge++;

`ifdef PDC_PARTITION_PORTS
    // Last rise of each partition's reset pin, and the ADC word at adc_clk edge 4 after it
    longint  release_seen [QUADS];
    int      release_count [QUADS];
    bit      release_arm [QUADS];
    int      release_arm_edges [QUADS];
    int      release_start_log [QUADS];
    int      ep_release_index [QUADS][MAX_EPOCHS];
`endif

    // Scoreboard of the partitions: one epoch per partition reset
    int      epoch_count [QUADS];
    bit      ep_exact [QUADS][MAX_EPOCHS];
    int      ep_start_log [QUADS][MAX_EPOCHS];
    int      ep_min_log [QUADS][MAX_EPOCHS];
    realtime ep_lo_time [QUADS][MAX_EPOCHS];
    realtime ep_hi_time [QUADS][MAX_EPOCHS];
    int      ep_chan_pos [QUADS][MAX_EPOCHS][CHANNELS];
    int      ep_last_block [QUADS][MAX_EPOCHS][CHANNELS];

    // Rise of quad_rst_n[q] after an enabling write: the write is carried out at core_clk edge 3
    // after its request edge, and the reset rises two edges later. A restart whose write found
    // the slave idle and no flush pending is checked to the ADC edge of its first word.
    realtime apb_request_time;
    bit      apb_request_seen;
    int      apb_idle_edges;
    int      apb_idle_before;
    bit      restart_watch [QUADS];
    int      restart_countdown [QUADS];
    bit      restart_arm [QUADS];
    int      restart_arm_edges [QUADS];
    int      restart_start_log [QUADS];
    int      restart_serial [QUADS];
    longint  restart_rise_edge [QUADS];
    bit      ep_restart_exact [QUADS][MAX_EPOCHS];
    bit      ep_restart_checked [QUADS][MAX_EPOCHS];
    int      ep_restart_serial [QUADS][MAX_EPOCHS];
    int      restarts_exact;
    int      rx_epoch [QUADS];
    realtime rx_time [QUADS][CHANNELS][$];
    bit      quad_on [QUADS];
    realtime disable_start [QUADS];
    realtime disable_end [QUADS];
    bit      disable_window [QUADS];
    bit      flush_wait [QUADS];
    realtime flush_done [QUADS];
    bit      flushed_since_reset [QUADS];
    longint  packets_rx [QUADS];
    longint  packet_sizes [QUADS][FRAME_MAX];
    longint  gaps_rx [QUADS];
    longint  packets_total;
    longint  gaps_total;

    // ADC stimulus and log of every word taken at an edge
    int adc_mode [QUADS];
    int adc_order [QUADS];
    int adc_rate [QUADS];
    int adc_fixed_channel [QUADS];
    int adc_burst [QUADS];
    int adc_next_channel [QUADS];
    int adc_level [QUADS][CHANNELS];
    int adc_amplitude [QUADS][CHANNELS];
    int adc_pattern [QUADS][CHANNELS];
    int adc_step_at [QUADS][CHANNELS];
    int adc_count [QUADS][CHANNELS];
    int adc_slow_channel [QUADS];
    int adc_slow_every [QUADS];
    int adc_slow_turn [QUADS];

    realtime log_time [QUADS][$];
    int      log_sample0 [QUADS][$];
    int      log_sample1 [QUADS][$];
    int      chan_log [QUADS][CHANNELS][$];

    function automatic int clamp_sample(int value);
        if (value < 0)
            return 0;
        if (value > SAMPLE_MAX)
            return SAMPLE_MAX;
        return value;
    endfunction

    function automatic int next_sample(int q, int c);
        int value;
        int split;
        int run;
        int mapped;
        case (adc_mode[q])
            ADC_NOISE:
                value = $urandom_range(0, SAMPLE_MAX);
            ADC_SMOOTH: begin
                adc_level[q][c] = clamp_sample(adc_level[q][c] + int'($urandom_range(0, 4)) - 2);
                value = adc_level[q][c];
            end
            ADC_ROUGH: begin
                // Steps of 32 to 64 either way map to residuals of 64 to 127, whose best splits
                // cost 120 bits, so every block has a payload of 134 bits in 6 packet words.
                // The walk stays away from the ends, where the mapping folds.
                mapped = $urandom_range(64, 127);
                if (adc_level[q][c] > 15000)
                    mapped = mapped | 1;
                else if (adc_level[q][c] < 1000)
                    mapped = mapped & ~1;
                adc_level[q][c] += (mapped % 2 == 0) ? mapped / 2 : -(mapped + 1) / 2;
                value = adc_level[q][c];
            end
            ADC_STEPS: begin
                // Flat blocks with one step, whose mapped residual is a run of 16 to 30 zeros at
                // the chosen split. The coder has to break such a run up when it does not fit.
                if (adc_count[q][c] % BLOCK_SAMPLES == 0) begin
                    adc_level[q][c] = $urandom_range(8000, 8383);
                    adc_pattern[q][c] = $urandom_range(0, 4);
                    split = $urandom_range(0, 9);
                    run = $urandom_range(16, 30);
                    adc_step_at[q][c] = (adc_pattern[q][c] == 1) ? 1 : $urandom_range(1, 15);
                    // A run of 28 to 30 at split 9, as residual 1 or 4, starts 14 or 12 bits into
                    // a payload word. Its code still does not fit after the coder has sent 16 of
                    // the zeros, so the rest of the run has to go out on its own first. Random
                    // draws of the other patterns seldom give this case.
                    if (adc_pattern[q][c] == 4) begin
                        split = 9;
                        run = $urandom_range(28, 30);
                        adc_step_at[q][c] = ($urandom_range(0, 1) == 0) ? 1 : 4;
                    end
                    mapped = (run << split) + $urandom_range(0, (1 << split) - 1);
                    adc_amplitude[q][c] = (mapped % 2 == 0) ? mapped / 2 : -(mapped + 1) / 2;
                    // A drop of 10 at the last sample gives a 48-bit payload, so the packer
                    // still holds half a word after the last residual
                    if (adc_pattern[q][c] == 2) begin
                        adc_step_at[q][c] = 15;
                        adc_amplitude[q][c] = -10;
                    end
                    if (adc_pattern[q][c] == 3)
                        adc_amplitude[q][c] = 0;
                end
                value = adc_level[q][c];
                if (adc_count[q][c] % BLOCK_SAMPLES >= adc_step_at[q][c])
                    value += adc_amplitude[q][c];
            end
            default: begin
                // A new pattern at every block boundary of the channel
                if (adc_count[q][c] % BLOCK_SAMPLES == 0) begin
                    adc_pattern[q][c] = $urandom_range(0, 8);
                    adc_amplitude[q][c] = 1 << $urandom_range(0, 13);
                    adc_level[q][c] = $urandom_range(0, SAMPLE_MAX);
                end
                case (adc_pattern[q][c])
                    0: value = adc_level[q][c];
                    1, 2: value = clamp_sample(adc_level[q][c] + int'($urandom_range(0, 2 * adc_amplitude[q][c])) - adc_amplitude[q][c]);
                    3: value = $urandom_range(0, SAMPLE_MAX);
                    4: value = (adc_count[q][c] % 2 == 0) ? 0 : SAMPLE_MAX;
                    5: value = $urandom_range(0, 3);
                    6: value = SAMPLE_MAX - int'($urandom_range(0, 3));
                    7: begin
                        adc_level[q][c] = (adc_level[q][c] + adc_amplitude[q][c] / 64 + 1) % (SAMPLE_MAX + 1);
                        value = adc_level[q][c];
                    end
                    default: value = (adc_count[q][c] % 7 == 3) ? $urandom_range(0, SAMPLE_MAX) : adc_level[q][c];
                endcase
            end
        endcase
        adc_count[q][c]++;
        return value;
    endfunction

    function automatic int next_channel(int q);
        int c;
        case (adc_order[q])
            ORDER_ROUND_ROBIN: begin
                c = adc_next_channel[q];
                adc_next_channel[q] = (c + 1) % CHANNELS;
            end
            ORDER_SKEWED:
                c = ($urandom_range(0, 1) == 0) ? 0 : $urandom_range(0, CHANNELS - 1);
            ORDER_FIXED:
                c = adc_fixed_channel[q];
            default:
                c = $urandom_range(0, CHANNELS - 1);
        endcase
        return c;
    endfunction

    function automatic void adc_edge(int q);
        if (adc_arm[q]) begin
            adc_arm_edges[q]++;
            if (adc_arm_edges[q] == 4) begin
                ep_start_log[q][epoch_count[q]] = log_time[q].size();
                adc_arm[q] = 1'b0;
            end
        end
        if (restart_arm[q]) begin
            restart_arm_edges[q]++;
            if (restart_arm_edges[q] == 4) begin
                restart_start_log[q] = log_time[q].size();
                restart_arm[q] = 1'b0;
            end
        end
`ifdef PDC_PARTITION_PORTS
        if (release_arm[q]) begin
            release_arm_edges[q]++;
            if (release_arm_edges[q] == 4) begin
                release_start_log[q] = log_time[q].size();
                release_arm[q] = 1'b0;
            end
        end
`endif
        if (adc_valid[q] === 1'b1) begin
            chan_log[q][adc_channel[q]].push_back(log_time[q].size());
            log_time[q].push_back($realtime);
            log_sample0[q].push_back(int'(adc_sample0[q]));
            log_sample1[q].push_back(int'(adc_sample1[q]));
        end
    endfunction

    function automatic void adc_drive(int q);
        int c;
        bit send;
        send = adc_mode[q] != ADC_IDLE && $urandom_range(0, 99) < adc_rate[q];
        if (adc_burst[q] >= 0) begin
            send = send && adc_burst[q] > 0;
            if (send)
                adc_burst[q]--;
        end
        if (send) begin
            c = next_channel(q);
            if (c == adc_slow_channel[q]) begin
                send = adc_slow_turn[q] % adc_slow_every[q] == 0;
                adc_slow_turn[q]++;
            end
        end
        if (send) begin
            adc_channel[q] = c[2:0];
            adc_sample0[q] = next_sample(q, c);
            adc_sample1[q] = next_sample(q, c);
            adc_valid[q] = 1'b1;
        end else begin
            adc_valid[q] = 1'b0;
        end
    endfunction

    // The bus changes 5 ns after the edge, inside the input delay of 2 to 11 ns
    for (genvar g = 0; g < QUADS; g++) begin : g_adc_bus
        initial begin
            wait (clocks_go);
            void'($urandom(stream_seed(5 + g)));
            forever begin
                @(posedge adc_clk[g]);
                adc_edge(g);
                #5ns;
                adc_drive(g);
            end
        end
    end

    function automatic void set_adc(int q, int mode, int order, int rate);
        adc_mode[q] = mode;
        adc_order[q] = order;
        adc_rate[q] = rate;
        adc_burst[q] = -1;
    endfunction

    function automatic void adc_all(int mode, int order, int rate);
        for (int q = 0; q < QUADS; q++)
            set_adc(q, mode, order, rate);
    endfunction

    function automatic void new_epoch(int q, bit exact);
        int e;
        epoch_count[q]++;
        if (epoch_count[q] >= MAX_EPOCHS) begin
            fail("bench epoch table full");
            epoch_count[q] = MAX_EPOCHS - 1;
        end
        e = epoch_count[q];
        ep_exact[q][e] = exact;
        ep_restart_exact[q][e] = 1'b0;
        ep_restart_checked[q][e] = 1'b0;
        ep_restart_serial[q][e] = -1;
        ep_start_log[q][e] = -1;
        ep_min_log[q][e] = log_time[q].size();
        ep_lo_time[q][e] = 0;
        ep_hi_time[q][e] = 0;
        for (int c = 0; c < CHANNELS; c++) begin
            ep_chan_pos[q][e][c] = -1;
            ep_last_block[q][e][c] = -1;
        end
    endfunction

    function automatic realtime word_time(int q, int c, int position);
        return log_time[q][chan_log[q][c][position]];
    endfunction

    function automatic void block_samples(int q, int c, int position, int block,
                                          output int samples[BLOCK_SAMPLES]);
        int index;
        for (int w = 0; w < 8; w++) begin
            index = chan_log[q][c][position + 8 * block + w];
            samples[2*w] = log_sample0[q][index];
            samples[2*w+1] = log_sample1[q][index];
        end
    endfunction

    function automatic int first_position_from(int q, int c, int log_index);
        for (int p = 0; p < chan_log[q][c].size(); p++)
            if (chan_log[q][c][p] >= log_index)
                return p;
        return chan_log[q][c].size();
    endfunction

    // First accepted word of an epoch whose start was inferred, -1 while unknown
    function automatic int inferred_start(int q, int e);
        int start;
        start = -1;
        for (int c = 0; c < CHANNELS; c++)
            if (ep_chan_pos[q][e][c] >= 0 && ep_chan_pos[q][e][c] < chan_log[q][c].size())
                if (start < 0 || chan_log[q][c][ep_chan_pos[q][e][c]] < start)
                    start = chan_log[q][c][ep_chan_pos[q][e][c]];
        return start;
    endfunction

    // Position of the channel's first accepted word in its log, -1 while unknown
    function automatic int known_position(int q, int e, int c);
        int start;
        if (ep_chan_pos[q][e][c] >= 0)
            return ep_chan_pos[q][e][c];
        start = ep_exact[q][e] ? ep_start_log[q][e] : inferred_start(q, e);
        if (start < 0)
            return -1;
        return first_position_from(q, c, start);
    endfunction

    function automatic bit packets_equal(word_queue_t got, word_queue_t expected);
        if (got.size() != expected.size())
            return 1'b0;
        for (int i = 0; i < got.size(); i++)
            if (got[i] != expected[i])
                return 1'b0;
        return 1'b1;
    endfunction

    function automatic string packet_text(word_queue_t packet);
        string text;
        text = "";
        foreach (packet[i])
            text = {text, $sformatf(" %08h", packet[i])};
        return text;
    endfunction

    // Latest time at which a restarted partition must take ADC words
    function automatic realtime release_limit(int q, int e);
        realtime limit;
        limit = ep_hi_time[q][e];
        if (flush_done[q] + 4 * core_period + 4 * ADC_PERIOD + 1ns > limit)
            limit = flush_done[q] + 4 * core_period + 4 * ADC_PERIOD + 1ns;
        return limit;
    endfunction

    function automatic int first_position_after(int q, int c, realtime t);
        for (int p = 0; p < chan_log[q][c].size(); p++)
            if (word_time(q, c, p) > t)
                return p;
        return chan_log[q][c].size();
    endfunction

    // Find where a new epoch's channel started from its block 0
    function automatic int infer_position(int q, int e, int c, word_queue_t packet);
        int samples[BLOCK_SAMPLES];
        word_queue_t expected;
        int found;
        int start;
        int first;
        realtime t;

        if (packet_block(packet[0]) != 0) begin
            fail($sformatf("VC%0d channel %0d: first packet after the quadrant restart is block %0d, not 0",
                           q, c, packet_block(packet[0])));
            return -1;
        end
        found = -1;
        first = first_position_from(q, c, ep_min_log[q][e] - 64);
        for (int p = first; p + 8 <= chan_log[q][c].size() && found < 0; p++) begin
            block_samples(q, c, p, 0, samples);
            expected = code_block(c, 0, samples);
            if (packets_equal(packet, expected))
                found = p;
        end
        if (found < 0) begin
            fail($sformatf("VC%0d channel %0d: block 0 after the quadrant restart matches no ADC words:%s",
                           q, c, packet_text(packet)));
            return -1;
        end

        // The first word taken comes after the release, the last one ignored before it
        t = word_time(q, c, found);
        if (t < ep_lo_time[q][e])
            fail($sformatf("quadrant %0d channel %0d: first word taken at %0t, before the partition can leave reset (%0t)",
                           q, c, t, ep_lo_time[q][e]));
        if (found > 0 && chan_log[q][c][found - 1] >= ep_min_log[q][e] &&
            word_time(q, c, found - 1) > release_limit(q, e))
            fail($sformatf("quadrant %0d channel %0d: word at %0t ignored, the partition must be out of reset by %0t",
                           q, c, word_time(q, c, found - 1), release_limit(q, e)));
        ep_chan_pos[q][e][c] = found;

        // The enabling write gives the first word to the edge
        if (ep_restart_exact[q][e] && restart_serial[q] == ep_restart_serial[q][e] && restart_start_log[q] >= 0) begin
            if (found != first_position_from(q, c, restart_start_log[q]))
                fail($sformatf("quadrant %0d channel %0d: first word taken at %0t, expected the one from adc_clk edge 4 after quad_rst_n rose at core_clk edge 5 after the enabling write's request",
                               q, c, t));
            else if (!ep_restart_checked[q][e]) begin
                ep_restart_checked[q][e] = 1'b1;
                restarts_exact++;
            end
        end

`ifdef PDC_PARTITION_PORTS
        // The reset pin gives the first word to the edge
        if (release_count[q] == ep_release_index[q][e] && release_start_log[q] >= 0 &&
            found != first_position_from(q, c, release_start_log[q]))
            fail($sformatf("quadrant %0d channel %0d: first word taken at %0t, expected the one from adc_clk edge 4 after the partition's reset rose",
                           q, c, t));
`endif

        // Every channel must start at the same ADC edge
        start = inferred_start(q, e);
        for (int other = 0; other < CHANNELS; other++)
            if (ep_chan_pos[q][e][other] >= 0 &&
                ep_chan_pos[q][e][other] != first_position_from(q, other, start))
                fail($sformatf("quadrant %0d: channel %0d started at word %0d, the partition left reset at word %0d",
                               q, other, chan_log[q][other][ep_chan_pos[q][e][other]], start));
        return found;
    endfunction

    // A dropped block is legal only while 16 earlier blocks of the channel are still held
    function automatic void check_drop(int q, int e, int c, int position, int block);
        realtime t;
        int held;
        t = word_time(q, c, position + 8 * block);
        held = 0;
        for (int i = rx_time[q][c].size() - 1; i >= 0 && held < 16; i--) begin
            if (rx_time[q][c][i] > t - DROP_MARGIN)
                held++;
            else
                break;
        end
        if (held < 16)
            fail($sformatf("VC%0d channel %0d: block %0d is missing, but only %0d earlier blocks were held when it started at %0t",
                           q, c, block, held, t));
    endfunction

    function automatic void receive_packet(int q, int e, word_queue_t packet, realtime t);
        int c;
        int number;
        int position;
        int last;
        int full;
        int step;
        int available;
        int samples[BLOCK_SAMPLES];
        word_queue_t expected;

        c = packet_channel(packet[0]);
        number = packet_block(packet[0]);
        packets_total++;
        packets_rx[q]++;
        packet_sizes[q][packet.size()]++;

        position = ep_chan_pos[q][e][c];
        if (position < 0) begin
            if (ep_exact[q][e]) begin
                if (ep_start_log[q][e] < 0) begin
                    fail($sformatf("VC%0d: packet before the partition took any word:%s", q, packet_text(packet)));
                    return;
                end
                position = first_position_from(q, c, ep_start_log[q][e]);
                ep_chan_pos[q][e][c] = position;
            end else begin
                position = infer_position(q, e, c, packet);
                if (position < 0)
                    return;
            end
        end

        last = ep_last_block[q][e][c];
        if (last < 0) begin
            full = number;
        end else begin
            step = (number - last) & 4095;
            if (step == 0) begin
                fail($sformatf("VC%0d channel %0d: block %0d repeated", q, c, number));
                return;
            end
            if (step > 2048) begin
                fail($sformatf("VC%0d channel %0d: block %0d after block %0d, out of order",
                               q, c, number, last & 4095));
                return;
            end
            full = last + step;
        end

        available = (chan_log[q][c].size() - position) / 8;
        if (full >= available) begin
            fail($sformatf("VC%0d channel %0d: block %0d received, only %0d blocks were sent",
                           q, c, number, available));
            return;
        end

        if (full != last + 1) begin
            gaps_rx[q]++;
            gaps_total++;
            for (int j = last + 1; j < full; j++)
                check_drop(q, e, c, position, j);
        end

        block_samples(q, c, position, full, samples);
        expected = code_block(c, number, samples);
        if (!packets_equal(packet, expected))
            fail($sformatf("VC%0d channel %0d block %0d differs from the model\n    got     %s\n    expected%s",
                           q, c, number, packet_text(packet), packet_text(expected)));

        ep_last_block[q][e][c] = full;
        rx_time[q][c].push_back(t);
        if (rx_time[q][c].size() > 64)
            void'(rx_time[q][c].pop_front());
    endfunction

    // Blocks of an epoch not received yet and not legally droppable
    function automatic int blocks_missing(int q, int e, bit report);
        int position;
        int available;
        int last;
        int missing;
        int held;
        realtime t;
        missing = 0;
        for (int c = 0; c < CHANNELS; c++) begin
            position = known_position(q, e, c);
            if (position < 0) begin
                // Nothing placed yet: count the blocks sent once the partition surely ran
                if (ep_exact[q][e])
                    continue;
                available = (chan_log[q][c].size() - first_position_after(q, c, release_limit(q, e))) / 8;
                if (available > 0) begin
                    missing += available;
                    if (report)
                        fail($sformatf("VC%0d channel %0d: no packet since the quadrant restart, %0d blocks sent",
                                       q, c, available));
                end
                continue;
            end
            available = (chan_log[q][c].size() - position) / 8;
            last = ep_last_block[q][e][c];
            for (int j = last + 1; j < available; j++) begin
                t = word_time(q, c, position + 8 * j);
                held = 0;
                for (int i = rx_time[q][c].size() - 1; i >= 0 && held < 16; i--)
                    if (rx_time[q][c][i] > t - DROP_MARGIN)
                        held++;
                    else
                        break;
                if (held < 16) begin
                    missing++;
                    if (report && missing <= 4)
                        fail($sformatf("VC%0d channel %0d: block %0d never arrived (last received %0d, %0d sent)",
                                       q, c, j, last, available));
                end
            end
        end
        return missing;
    endfunction

    // Link layer model and frame checks
    int      ready_mode;
    int      ready_low_percent;
    bit      stall_force;
    bit      lanes_random;
    int      lanes_value;
    int      lanes_left;
    int      lanes_up_edge [4];
    int      word_edge [$];
    int      credit_target [QUADS];
    int      credit_extra [QUADS];
    int      credit_at_edge [QUADS];
    int      credit_percent;
    int      credit_model [QUADS];
    bit      credit_stop_on_header [QUADS];
    int      credit_probe_edge [QUADS];
    int      latency_max;

    bit          monitor_on;
    bit          power_up_done;
    logic        prev_valid;
    logic        prev_ready;
    logic [31:0] prev_data;
    logic [1:0]  prev_vc;
    logic        prev_sof;
    logic        prev_eof;
    bit          in_frame;
    int          frame_vc_now;
    int          frame_epoch_now;
    int          presented_epoch;
    word_queue_t frame_words;
    bit          vc_frame_open [QUADS];
    bit          need_restart [QUADS];
    int          expected_sequence [QUADS];
    int          frames_model [QUADS];
    longint      words_total;
    longint      frames_total;
    longint      words_measured;
    longint      idle_in_frame;
    bit          measure_on;
    int          grant_log [$];

    bit          restart_probe [QUADS];
    realtime     restart_probe_start [QUADS];
    bit          restart_bound_check;
    int          restart_max;

    typedef struct {
        int     quad;
        int     epoch;
        longint write_edge;
        longint header_edge;
        longint release_edge;
    } restart_t;
    restart_t    restarts [$];

`ifdef PDC_RESET_TREE_CHECK
    // Partition reset trees
    // The check reads the partitions' reset tree roots by name, so it runs on the RTL only, where
    // PDC_RESET_TREE_CHECK is defined: the netlists are flat inside each partition.
    // Each domain must hold every tree root low through edge 3 of its clock after the partition's
    // rst_n pin rises and release all of them together after it. The roots are read at the next
    // edge, ahead of its own updates, so they show the state that the previous edge left.
    logic       quad_pin [QUADS];
    logic [1:0] core_tree [QUADS];
    logic [1:0] adc_tree [QUADS];
    int         releases_checked;

    assign quad_pin[0] = dut.u_quad0.rst_n;
    assign quad_pin[1] = dut.u_quad1.rst_n;
    assign quad_pin[2] = dut.u_quad2.rst_n;
    assign quad_pin[3] = dut.u_quad3.rst_n;
    assign core_tree[0] = {&dut.u_quad0.u_reset.core_rst_n, |dut.u_quad0.u_reset.core_rst_n};
    assign core_tree[1] = {&dut.u_quad1.u_reset.core_rst_n, |dut.u_quad1.u_reset.core_rst_n};
    assign core_tree[2] = {&dut.u_quad2.u_reset.core_rst_n, |dut.u_quad2.u_reset.core_rst_n};
    assign core_tree[3] = {&dut.u_quad3.u_reset.core_rst_n, |dut.u_quad3.u_reset.core_rst_n};
    assign adc_tree[0] = {&dut.u_quad0.u_reset.adc_rst_n, |dut.u_quad0.u_reset.adc_rst_n};
    assign adc_tree[1] = {&dut.u_quad1.u_reset.adc_rst_n, |dut.u_quad1.u_reset.adc_rst_n};
    assign adc_tree[2] = {&dut.u_quad2.u_reset.adc_rst_n, |dut.u_quad2.u_reset.adc_rst_n};
    assign adc_tree[3] = {&dut.u_quad3.u_reset.adc_rst_n, |dut.u_quad3.u_reset.adc_rst_n};

    // The trees start unknown, so counting begins with the pin low after the first power-up reset
    function automatic void tree_edge(int q, string domain, logic pin, logic [1:0] tree, inout int edges);
        if (!power_up_done || test_mode !== 1'b0) begin
            edges = -1;
            return;
        end
        if (pin !== 1'b1) begin
            if (pin === 1'b0 && tree !== 2'b00)
                fail($sformatf("partition %0d %s reset tree reads %b with its rst_n low", q, domain, tree));
            edges = 0;
            return;
        end
        if (edges < 0 || edges > 8)
            return;
        edges++;
        if (edges <= 3 && tree !== 2'b00)
            fail($sformatf("partition %0d %s reset tree reads %b after edge %0d of its release, expected 00 up to edge 3",
                           q, domain, tree, edges - 1));
        if (edges > 3 && tree !== 2'b11)
            fail($sformatf("partition %0d %s reset tree reads %b after edge %0d of its release, expected 11 from edge 3",
                           q, domain, tree, edges - 1));
        if (edges == 4)
            releases_checked++;
    endfunction

    for (genvar g = 0; g < QUADS; g++) begin : g_reset_tree
        int core_edges = -1;
        int adc_edges = -1;

        always @(posedge core_clk)
            tree_edge(g, "core", quad_pin[g], core_tree[g], core_edges);

        always @(posedge adc_clk[g])
            tree_edge(g, "adc", quad_pin[g], adc_tree[g], adc_edges);

        // Assertion is asynchronous, so both trees must follow the pin at once
        always @(negedge quad_pin[g])
            if (power_up_done && test_mode === 1'b0) begin
                #10ps;
                if (core_tree[g] !== 2'b00 || adc_tree[g] !== 2'b00)
                    fail($sformatf("partition %0d reset trees read core %b, adc %b just after rst_n fell",
                                   g, core_tree[g], adc_tree[g]));
            end
    end
`endif

`ifdef PDC_PARTITION_PORTS
    // Partition ports
    // The partition's ports are a specified interface, so with PDC_PARTITION_PORTS defined the
    // bench reads them at each instance: the packet port against its rules, the wait of every
    // block, and the reset pin. Sign-off's runs leave this out, since its rules keep a bench out
    // of the design and its netlists are flat.
    logic        part_rst_n [QUADS];
    logic        part_valid [QUADS];
    logic        part_sop [QUADS];
    logic        part_eop [QUADS];
    logic [31:0] part_data [QUADS];
    logic        part_ready [QUADS];
    logic        part_packet [QUADS];
    logic        part_gap [QUADS];

    assign {part_rst_n[0], part_valid[0], part_sop[0], part_eop[0], part_ready[0], part_packet[0], part_gap[0]} =
        {dut.u_quad0.rst_n, dut.u_quad0.pkt_valid, dut.u_quad0.pkt_sop, dut.u_quad0.pkt_eop,
         dut.u_quad0.pkt_ready, dut.u_quad0.evt_packet, dut.u_quad0.evt_gap};
    assign {part_rst_n[1], part_valid[1], part_sop[1], part_eop[1], part_ready[1], part_packet[1], part_gap[1]} =
        {dut.u_quad1.rst_n, dut.u_quad1.pkt_valid, dut.u_quad1.pkt_sop, dut.u_quad1.pkt_eop,
         dut.u_quad1.pkt_ready, dut.u_quad1.evt_packet, dut.u_quad1.evt_gap};
    assign {part_rst_n[2], part_valid[2], part_sop[2], part_eop[2], part_ready[2], part_packet[2], part_gap[2]} =
        {dut.u_quad2.rst_n, dut.u_quad2.pkt_valid, dut.u_quad2.pkt_sop, dut.u_quad2.pkt_eop,
         dut.u_quad2.pkt_ready, dut.u_quad2.evt_packet, dut.u_quad2.evt_gap};
    assign {part_rst_n[3], part_valid[3], part_sop[3], part_eop[3], part_ready[3], part_packet[3], part_gap[3]} =
        {dut.u_quad3.rst_n, dut.u_quad3.pkt_valid, dut.u_quad3.pkt_sop, dut.u_quad3.pkt_eop,
         dut.u_quad3.pkt_ready, dut.u_quad3.evt_packet, dut.u_quad3.evt_gap};
    assign part_data[0] = dut.u_quad0.pkt_data;
    assign part_data[1] = dut.u_quad1.pkt_data;
    assign part_data[2] = dut.u_quad2.pkt_data;
    assign part_data[3] = dut.u_quad3.pkt_data;

    int       part_words_left [QUADS];
    bit [1:0] part_ready_history [QUADS];
    int       part_last_block [QUADS][CHANNELS];
    int       part_full_block [QUADS][CHANNELS];
    longint   wait_longest [QUADS][CHANNELS];
    longint   wait_total [QUADS][CHANNELS];
    longint   wait_blocks [QUADS][CHANNELS];

    // Wait of a block from the ADC word that completes it to its header on the packet port.
    // Only epochs that start at a known ADC edge place the header's block among the words.
    function automatic void block_wait(int q, bit [31:0] header);
        int e;
        int c;
        int position;
        int full;
        int index;
        longint cycles;
        e = epoch_count[q];
        c = packet_channel(header);
        if (!ep_exact[q][e] || ep_start_log[q][e] < 0)
            return;
        if (part_full_block[q][c] < 0)
            full = packet_block(header);
        else
            full = part_full_block[q][c] + ((packet_block(header) - part_full_block[q][c]) & 4095);
        part_full_block[q][c] = full;
        position = known_position(q, e, c);
        index = position + 8 * full + 7;
        if (position < 0 || index >= chan_log[q][c].size())
            return;
        cycles = core_edge_at($realtime) - core_edge_at(word_time(q, c, index));
        wait_blocks[q][c]++;
        wait_total[q][c] += cycles;
        if (cycles > wait_longest[q][c])
            wait_longest[q][c] = cycles;
    endfunction

    // Read at the edge, so each port shows what that edge transfers
    function automatic void partition_edge(int q);
        int c;
        int block;
        bit gap;
        if (!power_up_done || test_mode !== 1'b0)
            return;
        if (part_rst_n[q] !== 1'b1) begin
            if (part_rst_n[q] === 1'b0 && part_valid[q] !== 1'b0)
                fail($sformatf("partition %0d: pkt_valid is %b with its rst_n low", q, part_valid[q]));
            part_words_left[q] = 0;
            part_ready_history[q] = 2'b00;
            for (int i = 0; i < CHANNELS; i++) begin
                part_last_block[q][i] = -1;
                part_full_block[q][i] = -1;
            end
            return;
        end

        if ($isunknown({part_valid[q], part_packet[q], part_gap[q]}))
            fail($sformatf("partition %0d: pkt_valid, evt_packet or evt_gap unknown", q));
        else if (part_valid[q]) begin
            if ($isunknown({part_data[q], part_sop[q], part_eop[q]}))
                fail($sformatf("partition %0d: packet word with unknown bits", q));
            if (!part_ready_history[q][1])
                fail($sformatf("partition %0d: word %08h presented although pkt_ready was 0 at the edge before",
                               q, part_data[q]));
            if (part_words_left[q] == 0) begin
                c = packet_channel(part_data[q]);
                block = packet_block(part_data[q]);
                gap = block != ((part_last_block[q][c] + 1) & 4095);
                if (part_sop[q] !== 1'b1)
                    fail($sformatf("partition %0d: header %08h without pkt_sop", q, part_data[q]));
                if (part_packet[q] !== 1'b1)
                    fail($sformatf("partition %0d: header %08h without evt_packet", q, part_data[q]));
                if (part_gap[q] !== gap)
                    fail($sformatf("partition %0d: evt_gap %b with block %0d of channel %0d after block %0d",
                                   q, part_gap[q], block, c, part_last_block[q][c]));
                part_last_block[q][c] = block;
                part_words_left[q] = packet_words(part_data[q]) - 1;
                if (part_words_left[q] < 0) begin
                    fail($sformatf("partition %0d: malformed packet header %08h", q, part_data[q]));
                    part_words_left[q] = 0;
                end
                block_wait(q, part_data[q]);
            end else begin
                if (part_sop[q] !== 1'b0 || part_packet[q] !== 1'b0 || part_gap[q] !== 1'b0)
                    fail($sformatf("partition %0d: pkt_sop, evt_packet or evt_gap on payload word %08h", q, part_data[q]));
                part_words_left[q]--;
            end
            if (part_eop[q] !== (part_words_left[q] == 0))
                fail($sformatf("partition %0d: pkt_eop %b with %0d words of the packet left", q, part_eop[q],
                               part_words_left[q]));
        end else if (part_packet[q] || part_gap[q]) begin
            fail($sformatf("partition %0d: evt_packet %b, evt_gap %b with no word", q, part_packet[q], part_gap[q]));
        end
        part_ready_history[q] = {part_ready_history[q][0], part_ready[q] === 1'b1};
    endfunction

    for (genvar g = 0; g < QUADS; g++) begin : g_partition
        always @(posedge core_clk)
            partition_edge(g);

        always @(posedge part_rst_n[g]) begin
            release_seen[g] = core_edge_at($realtime);
            release_count[g]++;
            release_arm[g] = 1'b1;
            release_arm_edges[g] = 0;
            release_start_log[g] = -1;
        end
    end
`endif

    // Longest block waits, from the partition ports
    function automatic void report_waits(int slow_quad, int slow_channel);
`ifdef PDC_PARTITION_PORTS
        longint others;
        for (int q = 0; q < QUADS; q++)
            for (int c = 0; c < CHANNELS; c++)
                if (wait_blocks[q][c] > 0)
                    $display("MEASURE block_wait quad=%0d channel=%0d longest=%0d mean=%0d blocks=%0d",
                             q, c, wait_longest[q][c], wait_total[q][c] / wait_blocks[q][c], wait_blocks[q][c]);
        if (slow_quad >= 0) begin
            others = 0;
            for (int c = 0; c < CHANNELS; c++)
                if (c != slow_channel && wait_longest[slow_quad][c] > others)
                    others = wait_longest[slow_quad][c];
            $display("MEASURE slow_channel_wait quad=%0d channel=%0d longest=%0d blocks=%0d others_longest=%0d",
                     slow_quad, slow_channel, wait_longest[slow_quad][slow_channel],
                     wait_blocks[slow_quad][slow_channel], others);
            if (wait_blocks[slow_quad][slow_channel] == 0)
                fail($sformatf("no block of quadrant %0d channel %0d reached the packet port", slow_quad, slow_channel));
        end
`else
        note("block waits not measured: the partition ports are read only with PDC_PARTITION_PORTS defined");
`endif
    endfunction

    function automatic void header_presented(bit [31:0] header, int vc);
        string problem;
        int cycles;
        int window_start;

        frames_model[vc]++;
        frames_total++;
        grant_log.push_back(vc);
        vc_frame_open[vc] = 1'b1;

        credit_model[vc]--;
        if (credit_model[vc] < 0) begin
            fail($sformatf("frame started on VC%0d without a credit", vc));
            credit_model[vc] = 0;
        end
        if (credit_stop_on_header[vc]) begin
            credit_target[vc] = 0;
            credit_stop_on_header[vc] = 1'b0;
        end

        if (credit_probe_edge[vc] >= 0) begin
            cycles = release_edge - credit_probe_edge[vc];
            credit_probe_edge[vc] = -1;
            if (cycles > latency_max)
                latency_max = cycles;
            if (cycles > LATENCY_BOUND)
                fail($sformatf("VC%0d header %0d cycles after its credit, bound %0d", vc, cycles, LATENCY_BOUND));
        end

        // Retry stalls can hold the previous frame's last words long after the grant, so the lane
        // count is looked for back to the first presentation of the fifth word before that frame's
        // last word. After an idle link only the third edge before the header counts.
        if (prev_valid !== 1'b1)
            window_start = release_edge - 3;
        else if (word_edge.size() >= 6)
            window_start = word_edge[word_edge.size() - 6];
        else
            window_start = 1;
        if (lanes_up_edge[3] < window_start)
            fail($sformatf("frame started on VC%0d with link_lanes at 0 from edge %0d to %0d after the release",
                           vc, window_start, release_edge - 3));

        problem = check_frame_header(header);
        if (problem != "")
            fail($sformatf("VC%0d: %s (header %08h)", vc, problem, header));
        if (frame_vc(header) != vc)
            fail($sformatf("frame header VC field %0d on link_vc %0d", frame_vc(header), vc));
        if (frame_sequence(header) != expected_sequence[vc])
            fail($sformatf("VC%0d frame sequence %0d, expected %0d", vc, frame_sequence(header), expected_sequence[vc]));
        expected_sequence[vc] = (frame_sequence(header) + 1) & 16'hFFFF;

        if (need_restart[vc]) begin
            if (!frame_restart(header))
                fail($sformatf("VC%0d: first frame after a reset has restart = 0", vc));
            if (!quad_on[vc] && !disable_window[vc])
                fail($sformatf("VC%0d: frame while its quadrant is disabled", vc));
            need_restart[vc] = 1'b0;
            rx_epoch[vc] = epoch_count[vc];
            for (int c = 0; c < CHANNELS; c++)
                rx_time[vc][c].delete();
            if (restart_probe[vc]) begin
                restart_t record;
                restart_probe[vc] = 1'b0;
                record.quad = vc;
                record.epoch = epoch_count[vc];
                record.write_edge = core_edge_at(restart_probe_start[vc]);
                record.header_edge = core_edge_at($realtime);
                record.release_edge = -1;
                if (ep_restart_exact[vc][record.epoch] && restart_serial[vc] == ep_restart_serial[vc][record.epoch])
                    record.release_edge = restart_rise_edge[vc];
`ifdef PDC_PARTITION_PORTS
                if (release_seen[vc] > record.write_edge) begin
                    if (record.release_edge >= 0 && record.release_edge != release_seen[vc])
                        fail($sformatf("partition %0d: rst_n rose at core_clk edge %0d, the enabling write gives edge %0d",
                                       vc, release_seen[vc], record.release_edge));
                    record.release_edge = release_seen[vc];
                end
`endif
                restarts.push_back(record);
                cycles = int'(record.header_edge - record.write_edge);
                if (cycles > restart_max)
                    restart_max = cycles;
                if (restart_bound_check && cycles > RESTART_BOUND)
                    fail($sformatf("VC%0d restart took %0d cycles from the enabling write, bound %0d", vc, cycles, RESTART_BOUND));
            end
        end else if (frame_restart(header)) begin
            fail($sformatf("VC%0d: restart = 1 on a frame that is not the first after a reset", vc));
        end
        presented_epoch = rx_epoch[vc];
    endfunction

    function automatic void frame_complete();
        string problem;
        int starts[$];
        word_queue_t packet;
        int words;
        realtime t;

        t = $realtime;
        vc_frame_open[frame_vc_now] = 1'b0;
        if (flush_wait[frame_vc_now]) begin
            flush_wait[frame_vc_now] = 1'b0;
            flush_done[frame_vc_now] = t;
        end

        problem = split_frame(frame_words, starts);
        if (problem != "") begin
            fail($sformatf("VC%0d frame: %s", frame_vc_now, problem));
            return;
        end
        foreach (starts[i]) begin
            words = packet_words(frame_words[starts[i]]);
            packet.delete();
            for (int w = 0; w < words; w++)
                packet.push_back(frame_words[starts[i] + w]);
            receive_packet(frame_vc_now, frame_epoch_now, packet, t);
        end
    endfunction

    function automatic void word_transferred(bit [31:0] data, int vc, bit sof, bit eof);
        words_total++;
        if (measure_on)
            words_measured++;
        if (sof) begin
            if (in_frame)
                fail($sformatf("header on VC%0d inside an unfinished frame of VC%0d", vc, frame_vc_now));
            in_frame = 1'b1;
            frame_vc_now = vc;
            frame_epoch_now = presented_epoch;
            frame_words.delete();
            frame_words.push_back(data);
        end else begin
            if (!in_frame) begin
                fail($sformatf("word %08h on VC%0d outside a frame", data, vc));
                return;
            end
            if (vc != frame_vc_now)
                fail($sformatf("word of VC%0d inside a frame of VC%0d", vc, frame_vc_now));
            frame_words.push_back(data);
        end
        if (sof && eof)
            fail("link_sof and link_eof on one word");
        if (!eof && frame_words.size() >= frame_length(frame_words[0]) && frame_length(frame_words[0]) >= 3)
            fail($sformatf("VC%0d frame reached its length of %0d words without link_eof",
                           vc, frame_length(frame_words[0])));
        if (frame_words.size() > FRAME_MAX) begin
            fail($sformatf("VC%0d frame longer than %0d words", vc, FRAME_MAX));
            in_frame = 1'b0;
            return;
        end
        if (eof) begin
            in_frame = 1'b0;
            frame_complete();
        end
    endfunction

    function automatic bit choose_ready(logic valid_now);
        bit ready;
        case (ready_mode)
            READY_RANDOM:       ready = $urandom_range(0, 99) >= ready_low_percent;
            READY_AFTER_VALID:  ready = prev_valid === 1'b1;
            READY_AFTER_RANDOM: ready = prev_valid === 1'b1 && $urandom_range(0, 99) >= ready_low_percent;
            default:            ready = 1'b1;
        endcase
        if (stall_force)
            ready = 1'b0;
        return ready;
    endfunction

    function automatic bit [3:0] choose_credits(int next_edge);
        bit [3:0] strobes;
        strobes = 4'b0000;
        for (int v = 0; v < QUADS; v++) begin
            if (credit_at_edge[v] >= 0) begin
                if (credit_at_edge[v] == next_edge) begin
                    strobes[v] = 1'b1;
                    credit_at_edge[v] = -1;
                end
            end else if (credit_extra[v] > 0) begin
                strobes[v] = 1'b1;
                credit_extra[v]--;
                if (credit_probe_edge[v] == -2)
                    credit_probe_edge[v] = next_edge;
            end else if (credit_model[v] < credit_target[v] && $urandom_range(0, 99) < credit_percent) begin
                strobes[v] = 1'b1;
            end
            // Strobes before edge 4 after the release are ignored by the design
            if (strobes[v] && next_edge >= 4 && credit_model[v] < 255)
                credit_model[v]++;
        end
        return strobes;
    endfunction

    function automatic int choose_lanes();
        if (lanes_random) begin
            if (lanes_left <= 0) begin
                lanes_left = $urandom_range(20, 300);
                lanes_value = ($urandom_range(0, 4) == 0) ? 0 : $urandom_range(1, 3);
            end
            lanes_left--;
        end
        return lanes_value;
    endfunction

    function automatic void link_cycle();
        bit new_word;
        bit ready;
        int lanes;

        if (rst_n !== 1'b1) begin
            if (reset_edges >= 1 && link_valid !== 1'b0 && monitor_on)
                fail($sformatf("link_valid is %b while rst_n is low", link_valid));
            link_credit = choose_credits(0);
            link_ready = choose_ready(1'b0);
            prev_valid = 1'b0;
            prev_ready = 1'b0;
            in_frame = 1'b0;
            lanes_up_edge = '{default: 0};
            word_edge.delete();
            return;
        end

        // Last edge with link_lanes not 0, as of this edge and the three before
        for (int i = 3; i > 0; i--)
            lanes_up_edge[i] = lanes_up_edge[i-1];
        if (link_lanes != 2'd0)
            lanes_up_edge[0] = release_edge;

        if (monitor_on) begin
            if ($isunknown(link_valid))
                fail("link_valid is unknown");
            else if (link_valid && $isunknown({link_data, link_vc, link_sof, link_eof}))
                fail("link word has unknown bits");

            if (prev_valid === 1'b1 && prev_ready === 1'b0) begin
                if (link_valid !== 1'b1)
                    fail("link_valid fell during a retry stall");
                else if (link_data !== prev_data || link_vc !== prev_vc || link_sof !== prev_sof ||
                         link_eof !== prev_eof)
                    fail("link word changed during a retry stall");
            end

            new_word = link_valid === 1'b1 && !(prev_valid === 1'b1 && prev_ready === 1'b0);
            if (new_word && link_sof === 1'b1)
                header_presented(link_data, int'(link_vc));
            if (new_word) begin
                word_edge.push_back(release_edge);
                if (word_edge.size() > 6)
                    void'(word_edge.pop_front());
            end
        end

        ready = choose_ready(link_valid);
        link_ready = ready;
        link_credit = choose_credits(release_edge + 1);
        lanes = choose_lanes();
        link_lanes = lanes[1:0];

        if (monitor_on) begin
            if (link_valid === 1'b1 && ready)
                word_transferred(link_data, int'(link_vc), link_sof, link_eof);
            else if (link_valid === 1'b0 && in_frame)
                idle_in_frame++;
        end

        prev_valid = link_valid;
        prev_ready = ready;
        prev_data = link_data;
        prev_vc = link_vc;
        prev_sof = link_sof;
        prev_eof = link_eof;
    endfunction

    initial begin
        wait (clocks_go);
        void'($urandom(stream_seed(9)));
        forever
            @(negedge core_clk) link_cycle();
    end

    // APB master: every signal changes at a falling pclk edge
    realtime apb_start_time;
    realtime apb_end_time;
    longint  apb_start_words;
    bit [31:0] reg_chan_watermark;
    bit [31:0] reg_vc_watermark;
    bit [31:0] reg_frame_timeout;
    bit [3:0]  reg_quad_enable;

    // Request edge of a transfer: the first rising pclk edge of its access phase. With the slave
    // idle, the request rises there.
    always @(posedge pclk) begin
        if (apb_psel !== 1'b1) begin
            apb_request_seen = 1'b0;
            apb_idle_edges++;
        end else if (apb_penable === 1'b1 && !apb_request_seen) begin
            apb_request_seen = 1'b1;
            apb_request_time = $realtime;
            for (int q = 0; q < QUADS; q++)
                if (restart_watch[q]) begin
                    restart_watch[q] = 1'b0;
                    restart_countdown[q] = 5;
                end
        end
    end

    for (genvar g = 0; g < QUADS; g++) begin : g_restart_edge
        always @(posedge core_clk)
            if (restart_countdown[g] > 0) begin
                restart_countdown[g]--;
                if (restart_countdown[g] == 0) begin
                    restart_rise_edge[g] = core_edge_at($realtime);
                    restart_arm[g] = 1'b1;
                    restart_arm_edges[g] = 0;
                    restart_start_log[g] = -1;
                    restart_serial[g]++;
                end
            end
    end

    // presetn clears the read data and error at once, and they stay 0 until the next transfer
    // completes
    bit apb_cleared;

    always @(negedge presetn) begin
        #1ns;
        if (power_up_done && (apb_prdata !== 32'd0 || apb_pslverr !== 1'b0))
            fail($sformatf("apb_prdata %08h and apb_pslverr %b with presetn low", apb_prdata, apb_pslverr));
        apb_cleared = 1'b1;
    end

    always @(negedge pclk) begin
        if (apb_pready === 1'b1)
            apb_cleared = 1'b0;
        else if (apb_cleared && power_up_done && (apb_prdata !== 32'd0 || apb_pslverr !== 1'b0)) begin
            fail($sformatf("apb_prdata %08h and apb_pslverr %b after presetn, before any transfer completed",
                           apb_prdata, apb_pslverr));
            apb_cleared = 1'b0;
        end
    end

    task automatic apb_transfer(input bit write, input bit [11:0] address, input bit [31:0] wdata,
                                output bit [31:0] rdata, output bit slverr, output bit done,
                                input int setup_edge = -1);
        int waited;
        done = 1'b0;
        rdata = 32'd0;
        slverr = 1'b0;
        if (setup_edge >= 0) begin
            while (pclk_release_edge != setup_edge - 1)
                @(negedge pclk);
        end else begin
            @(negedge pclk);
        end
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = write;
        apb_paddr = address;
        apb_pwdata = wdata;
        apb_idle_before = apb_idle_edges;
        apb_idle_edges = 0;
        apb_start_time = $realtime;
        apb_start_words = words_total;
        @(negedge pclk);
        if (presetn !== 1'b1) begin
            apb_psel = 1'b0;
            return;
        end
        apb_penable = 1'b1;
        waited = 0;
        while (apb_pready !== 1'b1) begin
            @(negedge pclk);
            if (presetn !== 1'b1) begin
                apb_psel = 1'b0;
                apb_penable = 1'b0;
                return;
            end
            waited++;
            if (waited > 400) begin
                fail($sformatf("APB transfer to %03h never completed", address));
                apb_psel = 1'b0;
                apb_penable = 1'b0;
                return;
            end
        end
        rdata = apb_prdata;
        slverr = apb_pslverr;
        if ($isunknown({apb_prdata, apb_pslverr}) && !write)
            fail($sformatf("APB read of %03h returned unknown bits", address));
        @(posedge pclk);
        apb_end_time = $realtime;
        done = 1'b1;
        @(negedge pclk);
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
    endtask

    // Write and read back to back. Psel stays high, and penable drops for the read's setup phase.
    task automatic apb_back_to_back(input bit [11:0] write_address, input bit [31:0] wdata,
                                    input bit [11:0] read_address, output bit [31:0] rdata);
        int waited;
        rdata = 32'd0;
        @(negedge pclk);
        for (int i = 0; i < 2; i++) begin
            apb_psel = 1'b1;
            apb_penable = 1'b0;
            apb_pwrite = i == 0;
            apb_paddr = (i == 0) ? write_address : read_address;
            apb_pwdata = (i == 0) ? wdata : 32'd0;
            @(negedge pclk);
            apb_penable = 1'b1;
            waited = 0;
            while (apb_pready !== 1'b1 && waited <= 400) begin
                @(negedge pclk);
                waited++;
            end
            if (waited > 400)
                fail($sformatf("back-to-back transfer to %03h never completed", apb_paddr));
            else if (apb_pslverr !== 1'b0)
                fail($sformatf("back-to-back transfer to %03h returned pslverr", apb_paddr));
            if (i == 1)
                rdata = apb_prdata;
            @(negedge pclk);
        end
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
    endtask

    task automatic reg_write(input bit [11:0] address, input bit [31:0] data);
        bit [31:0] rdata;
        bit slverr;
        bit done;
        apb_transfer(1'b1, address, data, rdata, slverr, done);
        if (!done)
            fail($sformatf("write to %03h did not complete", address));
        else if (slverr)
            fail($sformatf("write to %03h returned pslverr", address));
        case (address & 12'hFFC)
            REG_CHAN_WATERMARK: reg_chan_watermark = data & 32'h1F;
            REG_VC_WATERMARK:   reg_vc_watermark = data & 32'h1FF;
            REG_FRAME_TIMEOUT:  reg_frame_timeout = data & 32'hFFFF;
            default: ;
        endcase
    endtask

    task automatic reg_read(input bit [11:0] address, output bit [31:0] data);
        bit slverr;
        bit done;
        apb_transfer(1'b0, address, 32'd0, data, slverr, done);
        if (!done)
            fail($sformatf("read of %03h did not complete", address));
        else if (slverr)
            fail($sformatf("read of %03h returned pslverr", address));
    endtask

    task automatic reg_expect(input bit [11:0] address, input bit [31:0] expected, input string name);
        bit [31:0] data;
        reg_read(address, data);
        if (data !== expected)
            fail($sformatf("%s reads %08h, expected %08h", name, data, expected));
    endtask

    // QUAD_ENABLE write with the bookkeeping of the partition resets it causes
    task automatic quad_enable_write(input bit [31:0] value);
        bit [3:0] old_value;
        bit [3:0] new_value;
        realtime start;
        int min_log [QUADS];
        int releases [QUADS];
        old_value = reg_quad_enable;
        new_value = value[3:0];
        start = $realtime;
        for (int q = 0; q < QUADS; q++) begin
            min_log[q] = log_time[q].size();
`ifdef PDC_PARTITION_PORTS
            releases[q] = release_count[q];
`endif
            if (old_value[q] && !new_value[q]) begin
                disable_window[q] = 1'b1;
                disable_start[q] = start;
                quad_on[q] = 1'b0;
            end
            restart_watch[q] = !old_value[q] && new_value[q];
        end

        reg_write(REG_QUAD_ENABLE, value);
        reg_quad_enable = new_value;

        for (int q = 0; q < QUADS; q++) begin
            if (old_value[q] && !new_value[q]) begin
                disable_window[q] = 1'b0;
                disable_end[q] = apb_end_time;
                need_restart[q] = 1'b1;
                flushed_since_reset[q] = 1'b1;
                if (vc_frame_open[q]) begin
                    flush_wait[q] = 1'b1;
                    flush_done[q] = apb_end_time + 1s;
                end else begin
                    flush_wait[q] = 1'b0;
                    flush_done[q] = apb_end_time;
                end
            end
            if (!old_value[q] && new_value[q]) begin
                int e;
                new_epoch(q, 1'b0);
                e = epoch_count[q];
                ep_min_log[q][e] = min_log[q];
`ifdef PDC_PARTITION_PORTS
                ep_release_index[q][e] = releases[q] + 1;
`endif
                ep_lo_time[q][e] = ((start > disable_start[q] + 10 * core_period) ? start
                                    : disable_start[q] + 10 * core_period) + 3 * ADC_PERIOD - 1ns;
                ep_hi_time[q][e] = ((apb_end_time > disable_end[q] + 8 * core_period) ? apb_end_time
                                    : disable_end[q] + 8 * core_period) + 4 * core_period + 4 * ADC_PERIOD + 1ns;
                // Idle for 6 pclk cycles, the slave takes the transfer at the end of its setup
                // phase. The flush must be over and the reset low for 8 edges before the write.
                ep_restart_exact[q][e] = apb_idle_before >= 6 && !flush_wait[q] &&
                                         flush_done[q] + 4 * core_period < apb_request_time &&
                                         disable_end[q] + 12 * core_period < apb_request_time;
                ep_restart_serial[q][e] = restart_serial[q];
                quad_on[q] = 1'b1;
                restart_probe[q] = 1'b1;
                restart_probe_start[q] = apb_start_time;
            end
        end
    endtask

    // Resets
    task automatic chip_reset_assert();
        rst_n = 1'b0;
        reset_edges = 0;
        release_edge = 0;
        in_frame = 1'b0;
        frame_words.delete();
        reg_chan_watermark = 8;
        reg_vc_watermark = 128;
        reg_frame_timeout = 512;
        reg_quad_enable = 4'hF;
        for (int q = 0; q < QUADS; q++) begin
            adc_arm[q] = 1'b0;
            new_epoch(q, 1'b1);
            rx_epoch[q] = epoch_count[q];
            for (int c = 0; c < CHANNELS; c++)
                rx_time[q][c].delete();
            quad_on[q] = 1'b1;
            need_restart[q] = 1'b1;
            expected_sequence[q] = 0;
            credit_model[q] = 0;
            credit_probe_edge[q] = -1;
            frames_model[q] = 0;
            packets_rx[q] = 0;
            packet_sizes[q] = '{default: 0};
            gaps_rx[q] = 0;
            flushed_since_reset[q] = 1'b0;
            vc_frame_open[q] = 1'b0;
            disable_window[q] = 1'b0;
            disable_start[q] = 0;
            disable_end[q] = 0;
            flush_wait[q] = 1'b0;
            flush_done[q] = 0;
            restart_probe[q] = 1'b0;
        end
    endtask

    // Release between core edges, so the next rising edge is edge 1
    task automatic chip_reset_release();
        @(negedge core_clk);
        #1ns;
        rst_n = 1'b1;
        chip_release_time = $realtime;
        monitor_on = power_up_done;
        power_up_done = 1'b1;
    endtask

    task automatic apb_reset(input int cycles);
        presetn = 1'b0;
        pclk_release_edge = 0;
        repeat (cycles) @(posedge pclk);
        @(negedge pclk);
        #1ns;
        presetn = 1'b1;
    endtask

    // Helpers of the tests
    task automatic wait_cycles(input int cycles);
        repeat (cycles) @(posedge core_clk);
    endtask

    task automatic wait_adc_words(input int q, input int words);
        int target;
        target = log_time[q].size() + words;
        while (log_time[q].size() < target)
            @(posedge core_clk);
    endtask

    task automatic wait_header(input int vc, input int timeout, output bit seen);
        longint frames_before;
        frames_before = frames_model[vc];
        seen = 1'b0;
        for (int i = 0; i < timeout; i++) begin
            @(negedge core_clk);
            #1ns;
            if (frames_model[vc] != frames_before) begin
                seen = 1'b1;
                return;
            end
        end
    endtask

    task automatic wait_restart_frame(input int vc, input int timeout);
        for (int i = 0; i < timeout && need_restart[vc]; i++)
            @(posedge core_clk);
        if (need_restart[vc])
            fail($sformatf("VC%0d sent no restart frame within %0d cycles", vc, timeout));
    endtask

    task automatic wait_link_idle(input int cycles);
        int idle;
        idle = 0;
        for (int i = 0; i < 20000 && idle < cycles; i++) begin
            @(negedge core_clk);
            if (link_valid === 1'b0 && !in_frame)
                idle++;
            else
                idle = 0;
        end
    endtask

    function automatic void credits_all(int target);
        for (int v = 0; v < QUADS; v++)
            credit_target[v] = target;
    endfunction

    task automatic link_normal();
        ready_mode = READY_ALWAYS;
        stall_force = 1'b0;
        lanes_random = 1'b0;
        lanes_value = 2;
    endtask

    // Stop the ADCs and wait until every complete block has arrived or was legally dropped
    task automatic drain(input int timeout);
        int missing;
        int waited;
        for (int q = 0; q < QUADS; q++)
            adc_mode[q] = ADC_IDLE;
        link_normal();
        for (int v = 0; v < QUADS; v++) begin
            credit_target[v] = 4;
            credit_percent = 100;
        end
        wait_cycles(20);
        waited = 0;
        missing = 1;
        while (missing > 0 && waited < timeout) begin
            wait_cycles(64);
            waited += 64;
            missing = 0;
            for (int q = 0; q < QUADS; q++)
                if (quad_on[q])
                    missing += blocks_missing(q, epoch_count[q], 1'b0);
        end
        wait_link_idle(reg_frame_timeout + 64);
        for (int q = 0; q < QUADS; q++)
            if (quad_on[q])
                void'(blocks_missing(q, epoch_count[q], 1'b1));
    endtask

    // Counters and registers once the link is quiet
    task automatic final_checks();
        bit [31:0] data;
        for (int v = 0; v < QUADS; v++) begin
            reg_expect(REG_FRAMES + 4 * v, frames_model[v], $sformatf("FRAMES_VC%0d", v));
            reg_expect(REG_CREDITS + 4 * v, credit_model[v], $sformatf("CREDITS_VC%0d", v));
            reg_read(REG_PACKETS + 4 * v, data);
            if (flushed_since_reset[v] ? data < packets_rx[v] : data != packets_rx[v])
                fail($sformatf("PACKETS_Q%0d reads %0d, %0d packets arrived%s", v, data, packets_rx[v],
                               flushed_since_reset[v] ? " (flushes allowed more)" : ""));
            reg_read(REG_GAPS + 4 * v, data);
            if (flushed_since_reset[v] ? data < gaps_rx[v] : data != gaps_rx[v])
                fail($sformatf("GAPS_Q%0d reads %0d, %0d packets with a gap arrived", v, data, gaps_rx[v]));
        end
        reg_expect(REG_QUAD_ENABLE, {28'd0, reg_quad_enable}, "QUAD_ENABLE");
        reg_expect(REG_QUAD_STATUS, {28'd0, reg_quad_enable}, "QUAD_STATUS");
        reg_expect(REG_CHAN_WATERMARK, reg_chan_watermark, "CHAN_WATERMARK");
        reg_expect(REG_VC_WATERMARK, reg_vc_watermark, "VC_WATERMARK");
        reg_expect(REG_FRAME_TIMEOUT, reg_frame_timeout, "FRAME_TIMEOUT");
`ifdef PDC_RESET_TREE_CHECK
        if (releases_checked < 2 * QUADS)
            fail($sformatf("only %0d partition reset releases were checked", releases_checked));
`endif
    endtask

    // FRAMES_VCv read during traffic lies between the frames seen before and shortly after the read
    task automatic frames_read_check(input int vc, inout longint previous);
        bit [31:0] data;
        int low;
        int high;
        low = frames_model[vc];
        reg_read(REG_FRAMES + 4 * vc, data);
        wait_cycles(4);
        high = frames_model[vc];
        if (data < low || data > high)
            fail($sformatf("FRAMES_VC%0d read %0d during traffic, frames seen %0d..%0d", vc, data, low, high));
        if (data < previous)
            fail($sformatf("FRAMES_VC%0d went back from %0d to %0d", vc, previous, data));
        previous = data;
    endtask

    task automatic packets_read_check(input int q, inout longint previous);
        bit [31:0] data;
        longint low;
        longint high;
        low = packets_rx[q];
        reg_read(REG_PACKETS + 4 * q, data);
        high = 0;
        for (int c = 0; c < CHANNELS; c++)
            high += chan_log[q][c].size() / 8;
        if (data < low || data > high)
            fail($sformatf("PACKETS_Q%0d read %0d during traffic, outside %0d..%0d", q, data, low, high));
        if (data < previous)
            fail($sformatf("PACKETS_Q%0d went back from %0d to %0d", q, previous, data));
        previous = data;
    endtask

    function automatic void check_id(bit [31:0] id);
        if (id !== ID_VALUE)
            fail($sformatf("ID reads %08h, expected %08h", id, ID_VALUE));
    endfunction

    // Length of a round-robin burst of at least the given words after which every channel of
    // the quadrant has sent whole blocks
    function automatic int whole_block_words(int q, int words);
        int sent [CHANNELS];
        int channel;
        int total;
        bit ragged;
        for (int c = 0; c < CHANNELS; c++)
            sent[c] = chan_log[q][c].size() - known_position(q, epoch_count[q], c);
        channel = adc_next_channel[q];
        total = 0;
        ragged = 1'b1;
        while ((total < words || ragged) && total < words + 8 * 8 * CHANNELS) begin
            sent[channel]++;
            channel = (channel + 1) % CHANNELS;
            total++;
            ragged = 1'b0;
            for (int c = 0; c < CHANNELS; c++)
                if (sent[c] % 8 != 0)
                    ragged = 1'b1;
        end
        return ragged ? words : total;
    endfunction

    // Drain window from the PACKETS_Q0 reads of quadrant 0's backlog. Every channel dropped its
    // last blocks before the release, so the rings were full and the last CHANNELS * RING_BLOCKS
    // packets of the drain are blocks that no lane had read before it. The window skips the
    // packets ahead of them and WINDOW_MARGIN more while the lanes start, and it ends
    // WINDOW_MARGIN packets before the drain does, while every lane still has work. Reads are
    // timed from their setup phase, since each one samples the counter at the same point.
    function automatic bit drain_window(longint taken, input longint poll_value [$], output int first,
                                        output int last);
        int e;
        int position;
        int dropped;
        longint last_value;

        e = epoch_count[0];
        for (int c = 0; c < CHANNELS; c++) begin
            position = known_position(0, e, c);
            dropped = (chan_log[0][c].size() - position) / 8 - 1 - ep_last_block[0][e][c];
            if (dropped < 2)
                fail($sformatf("quadrant 0 channel %0d dropped only %0d blocks before the release, so its ring may not have been full",
                               c, dropped));
        end

        last_value = poll_value[$];
        first = -1;
        last = -1;
        foreach (poll_value[i]) begin
            if (first < 0 && poll_value[i] >= last_value - CHANNELS * RING_BLOCKS + WINDOW_MARGIN)
                first = i;
            if (poll_value[i] <= last_value - WINDOW_MARGIN)
                last = i;
        end
        if (last_value - taken < CHANNELS * RING_BLOCKS || first < 0 || last < first + 2) begin
            fail($sformatf("PACKETS_Q0 rose from %0d to %0d in %0d reads after the release, short of the %0d blocks in the rings",
                           taken, last_value, poll_value.size(), CHANNELS * RING_BLOCKS));
            return 1'b0;
        end
        return 1'b1;
    endfunction

    // A lane codes one residual a cycle and sends the reference as it is, so it codes at most 16
    // samples in 15 cycles. One packet a lane is allowed on top, for where the two reads fall
    // between packets.
    function automatic void window_ceiling(int lanes, longint samples, longint span);
        longint ceiling;
        ceiling = lanes * (BLOCK_SAMPLES * span / (BLOCK_SAMPLES - 1) + BLOCK_SAMPLES);
        if (samples > ceiling)
            fail($sformatf("drain window reads %0d samples in %0d cycles, more than %0d lanes can code (%0d per 1000 cycles), so it counts packets coded outside it",
                           samples, span, lanes, lanes * BLOCK_SAMPLES * 1000 / (BLOCK_SAMPLES - 1)));
    endfunction

    function automatic void coder_window(int lanes, longint taken, input realtime poll_time [$],
                                         input longint poll_value [$]);
        longint last_value;
        int first;
        int last;
        longint samples;
        longint span;

        if (!drain_window(taken, poll_value, first, last)) begin
            $display("FIGURE coded_samples_per_kcycle 0");
            return;
        end
        last_value = poll_value[$];
        samples = BLOCK_SAMPLES * (poll_value[last] - poll_value[first]);
        span = longint'((poll_time[last] - poll_time[first]) / core_period);
        note($sformatf("coder window: %0d samples in %0d cycles, %0d packets after the release, %0d of them read from the rings before it",
                       samples, span, last_value - taken, last_value - taken - CHANNELS * RING_BLOCKS));
        $display("FIGURE coded_samples_per_kcycle %0d", samples * 1000 / span);
        if (samples * 1000 / span < CODED_PER_LANE * lanes)
            fail($sformatf("coder drained %0d samples per 1000 cycles, %0d lanes need %0d",
                           samples * 1000 / span, lanes, CODED_PER_LANE * lanes));
        window_ceiling(lanes, samples, span);
    endfunction

    // The same window for 6-word packets, where the link sets the rate. Nothing limits it, so it
    // is printed only.
    function automatic void six_words_window(int lanes, longint taken, input realtime poll_time [$],
                                             input longint poll_value [$], input longint poll_words [$]);
        int first;
        int last;
        longint samples;
        longint span;
        longint words;

        if (!drain_window(taken, poll_value, first, last))
            return;
        samples = BLOCK_SAMPLES * (poll_value[last] - poll_value[first]);
        span = longint'((poll_time[last] - poll_time[first]) / core_period);
        words = poll_words[last] - poll_words[first];
        note($sformatf("six-word window: %0d samples and %0d link words in %0d cycles, %0d packets after the release",
                       samples, words, span, poll_value[$] - taken));
        $display("MEASURE six_words_drain samples_per_kcycle=%0d per_lane=%0d lanes=%0d",
                 samples * 1000 / span, samples * 1000 / span / lanes, lanes);
        $display("MEASURE six_words_link words_per_kcycle=%0d", words * 1000 / span);
        window_ceiling(lanes, samples, span);
    endfunction

    // PACKETS_Q0 read back to back until it stops rising after the release
    task automatic poll_packets(input longint taken, output realtime poll_time [$], output longint poll_value [$],
                                output longint poll_words [$]);
        bit [31:0] value;
        poll_time.delete();
        poll_value.delete();
        poll_words.delete();
        for (int i = 0; i < 200; i++) begin
            reg_read(REG_PACKETS, value);
            poll_time.push_back(apb_start_time);
            poll_value.push_back(value);
            poll_words.push_back(apb_start_words);
            if (i > 2 && value == poll_value[i-1] && value == poll_value[i-2] && value > taken)
                break;
        end
    endtask

    // Restart times of the run. The partition takes its first ADC word at adc_clk edge 4 after
    // its reset pin rises, so without the pin the rise lies between 3 ADC periods before the
    // last word it ignored and 3 before the first it took.
    function automatic void report_restarts(string bound);
        int start;
        longint latest;
        longint earliest;
        string from_release;
        foreach (restarts[i]) begin
            if (restarts[i].release_edge >= 0) begin
                from_release = $sformatf("%0d", restarts[i].header_edge - restarts[i].release_edge);
            end else begin
                start = inferred_start(restarts[i].quad, restarts[i].epoch);
                if (start <= 0) begin
                    from_release = "unknown";
                end else begin
                    latest = core_edge_at(log_time[restarts[i].quad][start] - 3 * ADC_PERIOD);
                    earliest = core_edge_at(log_time[restarts[i].quad][start - 1] - 3 * ADC_PERIOD);
                    from_release = $sformatf("%0d..%0d", restarts[i].header_edge - latest,
                                             restarts[i].header_edge - earliest);
                end
            end
            $display("MEASURE restart_cycles quad=%0d from_release=%s from_write=%0d bound=%s", restarts[i].quad,
                     from_release, restarts[i].header_edge - restarts[i].write_edge, bound);
        end
        note($sformatf("restarts whose first ADC word was checked to its edge: %0d of %0d", restarts_exact, restarts.size()));
    endfunction

    // Tests
    task automatic test_workload();
        bit [31:0] id;
        longint window;
        realtime from_time;
        int words;
        bit [31:0] taken;
        realtime poll_time [$];
        longint poll_value [$];
        longint poll_words [$];

        reg_read(REG_ID, id);
        check_id(id);
        $display("FIGURE coder_lanes %0d", id[3:0]);

        // Saturated link: four quadrants of noise
        adc_all(ADC_NOISE, ORDER_ROUND_ROBIN, 100);
        credits_all(4);
        wait_cycles(1200);
        window = 6000;
        from_time = $realtime;
        words_measured = 0;
        measure_on = 1'b1;
        wait_cycles(window);
        measure_on = 1'b0;
        $display("FIGURE link_words_per_kcycle %0d", words_measured * 1000 / window);
        $display("FIGURE power_from_ns %0d", longint'(from_time / 1ns));
        $display("FIGURE power_to_ns %0d", longint'($realtime / 1ns));
        drain(20000);

        // Backlogged quadrant 0 with compressible data, credits withheld until its rings are full.
        // Every channel ends on a whole block, so that no block is left half written.
        credits_all(0);
        words = whole_block_words(0, 3000);
        burst(0, words, ADC_SMOOTH, ORDER_ROUND_ROBIN, 0);
        wait_adc_words(0, words);
        adc_mode[0] = ADC_IDLE;
        wait_cycles(40);
        reg_read(REG_PACKETS, taken);
        credit_target[0] = 4;

        // The buffered words keep the link busy for most of the drain, so the coder's output is
        // counted where it leaves the partition, in PACKETS_Q0, until the count stops
        poll_packets(taken, poll_time, poll_value, poll_words);
        drain(20000);
        coder_window(id[3:0], taken, poll_time, poll_value);

        // Step blocks in bursts of one block per channel, so every lane runs dry after each burst.
        // The pattern count restarts from the words each channel has sent since reset, so that
        // every pattern fills a whole block.
        for (int q = 0; q < QUADS; q++)
            for (int c = 0; c < CHANNELS; c++)
                adc_count[q][c] = 2 * (chan_log[q][c].size() - known_position(q, epoch_count[q], c));
        for (int round = 0; round < STEP_BURSTS; round++) begin
            for (int q = 0; q < QUADS; q++)
                burst(q, 8 * CHANNELS, ADC_STEPS, ORDER_ROUND_ROBIN, 0);
            wait_cycles(400);
        end
        drain(20000);
        report_waits(-1, -1);
    endtask

    task automatic test_restart();
        bit seen;
        reg_write(REG_FRAME_TIMEOUT, 128);
        adc_all(ADC_NOISE, ORDER_ROUND_ROBIN, 100);
        credits_all(4);
        wait_cycles(1200);
        restart_bound_check = 1'b1;
        for (int q = 0; q < QUADS; q++) begin
            // Catch a frame of VC q on the link with its last credit
            credit_target[q] = 0;
            while (credit_model[q] != 0)
                @(posedge core_clk);
            credit_target[q] = 1;
            credit_stop_on_header[q] = 1'b1;
            wait_header(q, 4000, seen);
            if (!seen)
                fail($sformatf("no frame of VC%0d to restart in", q));
            wait_cycles($urandom_range(2, 20));
            quad_enable_write(4'hF & ~(4'b1 << q));
            adc_hold_level[q] = $urandom_range(0, 1);
            adc_hold[q] = 1'b1;
            while (!adc_stopped[q])
                @(posedge core_clk);
            wait_cycles($urandom_range(40, 120));
            adc_hold[q] = 1'b0;
            while (adc_stopped[q])
                @(posedge core_clk);
            wait_cycles(8);
            credit_target[q] = 4;
            quad_enable_write(4'hF);
            wait_restart_frame(q, 2000);
        end
        wait_cycles(800);
        drain(20000);
        report_restarts($sformatf("%0d", RESTART_BOUND));
    endtask

    // A block completed at the last adc_clk edge before its clock stops reaches the link while
    // the clock stands, and a fresh start afterwards loses nothing. Quadrant q sends the eight
    // words of block 0 of channel c at edges n+1 to n+8, with no other ADC traffic, FRAME_TIMEOUT
    // at 0 and a credit for every frame. The clock stops right after edge n+8, or after one more
    // rising edge with adc_valid at 0 (idle_edge), high at once or low after its falling edge. It
    // stands for 800 core cycles, the quadrant is then cleared, the clock runs again and the
    // quadrant is set.
    localparam int HELD_STAND = 800;

    task automatic held_block(input int q, input int c, input bit idle_edge, input bit level);
        int target;
        longint rx_before;
        longint stop_cycle;
        longint arrival;
        realtime stop_time;
        target = log_time[q].size() + 8;
        rx_before = packets_rx[q];
        adc_fixed_channel[q] = c;
        set_adc(q, ADC_NOISE, ORDER_FIXED, 100);
        adc_burst[q] = 8;
        while (log_time[q].size() < target) begin
            @(posedge adc_clk[q]);
            #1ns;
        end
        if (idle_edge) begin
            @(posedge adc_clk[q]);
            #1ns;
        end
        adc_hold_level[q] = level;
        adc_hold[q] = 1'b1;
        while (!adc_stopped[q])
            @(posedge core_clk);
        stop_time = $realtime;
        stop_cycle = core_cycles;
        if (log_time[q].size() != target)
            fail($sformatf("quadrant %0d took %0d words in the held-block burst, expected 8", q,
                           log_time[q].size() - target + 8));
        arrival = -1;
        for (int i = 0; i < HELD_STAND; i++) begin
            @(posedge core_clk);
            if (arrival < 0 && packets_rx[q] > rx_before)
                arrival = core_cycles - stop_cycle;
        end
        if (!adc_stopped[q] || log_time[q].size() != target)
            fail($sformatf("adc_clk%0d ran during the held-block stand", q));
        $display("MEASURE held_block quad=%0d channel=%0d idle_edges=%0d stopped=%0s cycles=%0d", q, c,
                 idle_edge, level ? "high" : "low", arrival);
        if (arrival < 0)
            fail($sformatf("quadrant %0d: block 0 of channel %0d, complete at the last adc_clk edge%s before the clock stopped %s at %0t, did not reach the link in %0d core cycles",
                           q, c, idle_edge ? " but one" : "", level ? "high" : "low", stop_time, HELD_STAND));
        // The fresh start of the interface specification, Quadrant enable
        quad_enable_write(reg_quad_enable & ~(4'b1 << q));
        wait_cycles(20);
        adc_hold[q] = 1'b0;
        while (adc_stopped[q])
            @(posedge core_clk);
        wait_cycles(8);
        quad_enable_write(4'hF);
        if (packets_rx[q] != rx_before + 1)
            fail($sformatf("quadrant %0d: %0d packets of the held block arrived, expected 1", q, packets_rx[q] - rx_before));
        set_adc(q, ADC_NOISE, ORDER_ROUND_ROBIN, 100);
        wait_restart_frame(q, 3000);
        set_adc(q, ADC_IDLE, ORDER_ROUND_ROBIN, 100);
    endtask

    task automatic test_disable();
        bit seen;
        bit [31:0] status;

        // Held blocks first, from the chip reset with no other ADC traffic: each quadrant stops
        // its clock in one of the four ways
        reg_write(REG_FRAME_TIMEOUT, 0);
        link_normal();
        credits_all(4);
        wait_cycles(100);
        for (int q = 0; q < QUADS; q++)
            held_block(q, (2 * q + 3) % CHANNELS, q >= 2, q % 2 == 0);
        wait_cycles(200);

        reg_write(REG_FRAME_TIMEOUT, 128);
        adc_all(ADC_NOISE, ORDER_ROUND_ROBIN, 100);
        set_adc(3, ADC_NOISE, ORDER_RANDOM, 90);
        credits_all(4);
        wait_cycles(1200);

        // Quadrant 1 disabled while its frame is held on the link by a retry stall
        credit_target[1] = 0;
        while (credit_model[1] != 0)
            @(posedge core_clk);
        credit_target[1] = 1;
        credit_stop_on_header[1] = 1'b1;
        wait_header(1, 4000, seen);
        if (!seen)
            fail("no frame of VC1 to disable in");
        stall_force = 1'b1;
        quad_enable_write(32'h0000_000D);
        reg_read(REG_QUAD_STATUS, status);
        if (status[1] !== 1'b0 || status[9] !== 1'b1)
            fail($sformatf("QUAD_STATUS %08h with VC1's frame stalled, expected quadrant 1 in reset and its flush pending", status));
        quad_enable_write(32'h0000_000F);
        reg_read(REG_QUAD_STATUS, status);
        if (status[1] !== 1'b0 || status[9] !== 1'b1)
            fail($sformatf("QUAD_STATUS %08h: quadrant 1 left reset before its flush", status));
        wait_cycles(60);
        stall_force = 1'b0;
        while (vc_frame_open[1])
            @(posedge core_clk);
        wait_cycles(40);
        reg_read(REG_QUAD_STATUS, status);
        if (status[1] !== 1'b1 || status[9] !== 1'b0)
            fail($sformatf("QUAD_STATUS %08h after the flush, expected quadrant 1 running", status));
        credit_target[1] = 4;
        wait_restart_frame(1, 3000);

        // Quadrant 2 disabled with packets buffered and no frame started
        credit_target[2] = 0;
        while (credit_model[2] != 0 || vc_frame_open[2])
            @(posedge core_clk);
        wait_cycles(300);
        quad_enable_write(32'h0000_000B);
        reg_read(REG_QUAD_STATUS, status);
        if (status[2] !== 1'b0 || status[10] !== 1'b0)
            fail($sformatf("QUAD_STATUS %08h, expected quadrant 2 in reset and no flush pending", status));
        credit_target[2] = 4;
        wait_cycles(400);
        quad_enable_write(32'h0000_000F);
        wait_restart_frame(2, 3000);

        // Quadrants 0 and 3 together, in the middle of the traffic
        wait_cycles($urandom_range(50, 200));
        quad_enable_write(32'h0000_0006);
        wait_cycles($urandom_range(20, 100));
        quad_enable_write(32'h0000_000F);
        wait_restart_frame(0, 3000);
        wait_restart_frame(3, 3000);
        wait_cycles(600);
        drain(20000);
        report_restarts("none");
    endtask

    task automatic test_reset_chip();
        bit seen;
        bit [31:0] data;
        bit slverr;
        bit done;
        realtime release_time;

        reg_write(REG_FRAME_TIMEOUT, 128);
        reg_write(REG_VC_WATERMARK, 200);
        adc_all(ADC_NOISE, ORDER_ROUND_ROBIN, 100);
        set_adc(1, ADC_VARIED, ORDER_ROUND_ROBIN, 100);
        credits_all(4);
        wait_cycles(1500);

        // Reset in the middle of a frame, a write waiting through it
        wait_header($urandom_range(0, 3), 4000, seen);
        wait_cycles($urandom_range(3, 20));
        @(negedge core_clk);
        #2ns;
        chip_reset_assert();
        credit_target[2] = 0;
        credit_target[3] = 0;
        credit_at_edge[2] = 3;
        credit_at_edge[3] = 4;
        fork
            begin
                wait_cycles(2);
                apb_transfer(1'b1, REG_CHAN_WATERMARK, 32'd5, data, slverr, done);
                if (!done || slverr)
                    fail("CHAN_WATERMARK write during the chip reset failed");
                if (apb_end_time < chip_release_time + 3 * core_period)
                    fail("APB write completed while the core domain was in reset");
                reg_chan_watermark = 5;
            end
            begin
                wait_cycles(12);
                chip_reset_release();
                release_time = $realtime;
            end
        join
        reg_expect(REG_CHAN_WATERMARK, 5, "CHAN_WATERMARK written during the reset");
        reg_expect(REG_VC_WATERMARK, 128, "VC_WATERMARK after chip reset");
        reg_expect(REG_FRAME_TIMEOUT, 512, "FRAME_TIMEOUT after chip reset");
        reg_expect(REG_QUAD_ENABLE, 32'hF, "QUAD_ENABLE after chip reset");
        wait_cycles(900);
        if (frames_model[3] != 1)
            fail($sformatf("VC3 sent %0d frames on the one credit strobed at edge 4", frames_model[3]));
        if (frames_model[2] != 0)
            fail("VC2 sent a frame on a credit strobed at edge 3");
        reg_expect(REG_CREDITS + 8, credit_model[2], "CREDITS_VC2 after the edge 3 strobe");
        reg_expect(REG_CREDITS + 12, credit_model[3], "CREDITS_VC3 after the edge 4 strobe");
        credit_target[2] = 4;
        credit_target[3] = 4;
        reg_write(REG_FRAME_TIMEOUT, 128);
        wait_cycles(1500);

        // Reset during a retry stall on one lane
        lanes_value = 1;
        stall_force = 1'b1;
        wait_cycles($urandom_range(5, 30));
        @(negedge core_clk);
        #3ns;
        chip_reset_assert();
        wait_cycles(9);
        stall_force = 1'b0;
        chip_reset_release();
        wait_cycles(1500);
        drain(20000);
    endtask

    task automatic test_reset_apb();
        bit [31:0] data;
        bit slverr;
        bit done;
        bit [31:0] old_value;
        bit [31:0] value;
        longint frames_seen;
        int delay;

        reg_write(REG_FRAME_TIMEOUT, 300);
        reg_write(REG_CHAN_WATERMARK, 6);
        reg_write(REG_VC_WATERMARK, 150);
        adc_all(ADC_VARIED, ORDER_RANDOM, 85);
        credits_all(4);
        wait_cycles(1200);
        frames_seen = 0;
        frames_read_check(0, frames_seen);

        // Setup phase at the last ignored edge: the transfer waits and is then carried out
        apb_reset(3);
        apb_transfer(1'b1, REG_FRAME_TIMEOUT, 32'd301, data, slverr, done, 3);
        if (!done || slverr)
            fail("write started at pclk edge 3 after presetn rose failed");
        reg_frame_timeout = 301;
        reg_expect(REG_FRAME_TIMEOUT, 301, "FRAME_TIMEOUT written from edge 3");

        // An error held from the last transfer, which presetn clears
        apb_transfer(1'b0, 12'h018, 32'd0, data, slverr, done);
        if (!done || !slverr)
            fail("read of unmapped 018 returned no pslverr");

        // Setup phase at the first edge that counts
        apb_reset(2);
        apb_transfer(1'b0, REG_CHAN_WATERMARK, 32'd0, data, slverr, done, 4);
        if (!done || slverr || data !== 32'd6)
            fail($sformatf("read started at pclk edge 4 returned %08h (pslverr %b)", data, slverr));

        // Setup during the synchronizer, with an error held from the last transfer
        apb_transfer(1'b0, 12'h7F0, 32'd0, data, slverr, done);
        if (!done || !slverr)
            fail("read of unmapped 7F0 returned no pslverr");
        apb_reset(4);
        apb_transfer(1'b1, REG_VC_WATERMARK, 32'd151, data, slverr, done, 1);
        if (!done || slverr)
            fail("write started at pclk edge 1 after presetn rose failed");
        reg_vc_watermark = 151;
        reg_expect(REG_VC_WATERMARK, 151, "VC_WATERMARK written from edge 1");

        // A read set up in the first cycle after presetn ends
        apb_reset(3);
        apb_transfer(1'b0, REG_VC_WATERMARK, 32'd0, data, slverr, done, 1);
        if (!done || slverr || data !== 32'd151)
            fail($sformatf("read started at pclk edge 1 returned %08h (pslverr %b)", data, slverr));
        frames_read_check(1, frames_seen);

        // presetn in the middle of a write: the register is either written whole or untouched
        for (int i = 0; i < 10; i++) begin
            old_value = reg_frame_timeout;
            value = (i % 2 == 0) ? 32'h0000_0ED3 : 32'h0000_112C;
            delay = (i < 8) ? i : $urandom_range(1, 7);
            fork
                begin
                    apb_transfer(1'b1, REG_FRAME_TIMEOUT, value, data, slverr, done);
                end
                begin
                    @(negedge pclk);
                    repeat (delay) @(posedge pclk);
                    #7ns;
                    presetn = 1'b0;
                    pclk_release_edge = 0;
                end
            join
            apb_psel = 1'b0;
            apb_penable = 1'b0;
            repeat (2) @(posedge pclk);
            @(negedge pclk);
            #1ns;
            presetn = 1'b1;
            reg_read(REG_FRAME_TIMEOUT, data);
            if (data !== old_value && data !== value)
                fail($sformatf("FRAME_TIMEOUT %08h after presetn cut a write of %08h over %08h", data, value, old_value));
            reg_frame_timeout = data;
            reg_expect(REG_CHAN_WATERMARK, 6, "CHAN_WATERMARK after APB resets");
            reg_expect(REG_VC_WATERMARK, 151, "VC_WATERMARK after APB resets");
        end
        reg_expect(REG_QUAD_ENABLE, 32'hF, "QUAD_ENABLE after APB resets");
        frames_read_check(2, frames_seen);
        wait_cycles(500);
        drain(20000);
    endtask

    task automatic test_reset_quad();
        bit [31:0] data;
        int order [QUADS];
        reg_write(REG_FRAME_TIMEOUT, 128);
        adc_all(ADC_NOISE, ORDER_ROUND_ROBIN, 100);
        credits_all(4);
        wait_cycles(1000);
        order = '{2, 0, 3, 1};
        foreach (order[i]) begin
            automatic int q = order[i];
            wait_cycles($urandom_range(10, 150));
            quad_enable_write(4'hF & ~(4'b1 << q));
            wait_cycles($urandom_range(20, 200));
            reg_read(REG_CREDITS + 4 * q, data);
            if (data != credit_model[q])
                fail($sformatf("CREDITS_VC%0d reads %0d with its quadrant in reset, expected %0d",
                               q, data, credit_model[q]));
            quad_enable_write(4'hF);
            wait_restart_frame(q, 3000);
        end

        // Enable right after disable: the release keeps its minimum of 8 edges
        quad_enable_write(32'hB);
        quad_enable_write(32'hF);
        wait_restart_frame(2, 3000);
        quad_enable_write(32'h6);
        wait_cycles(100);
        quad_enable_write(32'hF);
        wait_restart_frame(0, 3000);
        wait_restart_frame(3, 3000);
        wait_cycles(800);
        drain(20000);
    endtask

    task automatic test_overflow();
        bit [31:0] data;
        reg_write(REG_FRAME_TIMEOUT, 200);
        reg_write(REG_CHAN_WATERMARK, 4);
        set_adc(0, ADC_NOISE, ORDER_ROUND_ROBIN, 100);
        set_adc(1, ADC_VARIED, ORDER_RANDOM, 100);
        set_adc(2, ADC_NOISE, ORDER_SKEWED, 100);
        set_adc(3, ADC_SMOOTH, ORDER_RANDOM, 100);
        credits_all(0);
        wait_cycles(7000);
        credits_all(4);
        wait_cycles(2500);
        drain(30000);
        for (int q = 0; q < QUADS; q += 2)
            if (gaps_rx[q] == 0)
                fail($sformatf("quadrant %0d dropped no block with its credits withheld", q));
        note($sformatf("packets with a gap: %0d %0d %0d %0d", gaps_rx[0], gaps_rx[1], gaps_rx[2], gaps_rx[3]));
    endtask

    task automatic grant_check(input int expected [$], input string name);
        for (int i = 0; i < 3000 && grant_log.size() < expected.size(); i++)
            @(posedge core_clk);
        if (grant_log.size() < expected.size())
            fail($sformatf("%s: %0d frames granted, %0d expected", name, grant_log.size(), expected.size()));
        else
            for (int i = 0; i < expected.size(); i++)
                if (grant_log[i] != expected[i]) begin
                    fail($sformatf("%s: grant %0d went to VC%0d, expected VC%0d", name, i, grant_log[i], expected[i]));
                    break;
                end
    endtask

    task automatic burst(input int q, input int words, input int mode, input int order, input int channel);
        set_adc(q, mode, order, 100);
        adc_fixed_channel[q] = channel;
        adc_burst[q] = words;
    endtask

    // Use up the credits the design still holds, one small frame each
    task automatic spend_credits();
        credits_all(0);
        for (int round = 0; round < 8; round++)
            for (int v = 0; v < QUADS; v++)
                if (credit_model[v] > 0) begin
                    burst(v, 16, ADC_NOISE, ORDER_FIXED, round % CHANNELS);
                    wait_cycles(150);
                end
        wait_cycles(200);
        for (int v = 0; v < QUADS; v++)
            if (credit_model[v] != 0)
                fail($sformatf("VC%0d still holds %0d credits", v, credit_model[v]));
    endtask

    task automatic test_latency();
        int last;
        int expected [$];

        reg_write(REG_FRAME_TIMEOUT, 32);
        reg_write(REG_VC_WATERMARK, 511);
        adc_all(ADC_IDLE, ORDER_ROUND_ROBIN, 100);
        credits_all(0);

        // One credit to an idle link with a frame ready
        for (int rep = 0; rep < 3; rep++)
            for (int v = 0; v < QUADS; v++) begin
                burst(v, 16, ADC_NOISE, ORDER_FIXED, (rep * 3 + v) % CHANNELS);
                wait_cycles(250);
                wait_link_idle(4);
                credit_probe_edge[v] = -2;
                credit_extra[v] = 1;
                wait_cycles(40);
                if (credit_probe_edge[v] != -1)
                    fail($sformatf("VC%0d started no frame on its credit", v));
                credit_probe_edge[v] = -1;
            end
        $display("FIGURE credit_to_word_cycles %0d", latency_max);

        // Round-robin among four full buffers below the watermark
        for (int v = 0; v < QUADS; v++)
            burst(v, 256, ADC_NOISE, ORDER_ROUND_ROBIN, 0);
        wait_cycles(1500);
        wait_link_idle(4);
        last = grant_log.size() > 0 ? grant_log[$] : 3;
        grant_log.delete();
        for (int v = 0; v < QUADS; v++)
            credit_extra[v] = 3;
        expected.delete();
        for (int i = 0; i < 12; i++)
            expected.push_back((last + 1 + i) % QUADS);
        grant_check(expected, "round-robin");
        drain(20000);
        spend_credits();

        // Watermark before round-robin
        reg_write(REG_VC_WATERMARK, 100);
        burst(0, 320, ADC_NOISE, ORDER_ROUND_ROBIN, 0);
        burst(1, 16, ADC_NOISE, ORDER_FIXED, 5);
        burst(3, 16, ADC_NOISE, ORDER_FIXED, 2);
        wait_cycles(1000);
        credit_extra[0] = 1;
        wait_cycles(300);
        wait_link_idle(4);
        grant_log.delete();
        credit_extra[0] = 1;
        credit_extra[1] = 1;
        expected = '{0, 1};
        grant_check(expected, "watermark");

        // Restart flag before the watermark
        quad_enable_write(32'hB);
        wait_cycles(30);
        quad_enable_write(32'hF);
        wait_cycles(20);
        burst(2, 16, ADC_NOISE, ORDER_FIXED, 6);
        wait_cycles(400);
        wait_link_idle(4);
        grant_log.delete();
        credit_extra[0] = 1;
        credit_extra[2] = 1;
        expected = '{2, 0};
        grant_check(expected, "restart");

        // Round-robin between two VCs below the watermark, from the last grant
        burst(1, 16, ADC_NOISE, ORDER_FIXED, 1);
        burst(2, 16, ADC_NOISE, ORDER_FIXED, 3);
        wait_cycles(300);
        wait_link_idle(4);
        credit_extra[2] = 1;
        wait_cycles(100);
        wait_link_idle(4);
        grant_log.delete();
        credit_extra[1] = 1;
        credit_extra[3] = 1;
        expected = '{3, 1};
        grant_check(expected, "round-robin after VC2");

        // Watermark of 36 words, reached by VC1 alone. Round-robin from VC1 would pick VC2 first.
        reg_write(REG_VC_WATERMARK, 36);
        burst(1, 48, ADC_NOISE, ORDER_FIXED, 4);
        burst(2, 16, ADC_NOISE, ORDER_FIXED, 7);
        wait_cycles(400);
        wait_link_idle(4);
        grant_log.delete();
        credit_extra[1] = 1;
        credit_extra[2] = 1;
        expected = '{1, 2};
        grant_check(expected, "watermark of 36 words");
        drain(20000);
    endtask

    task automatic test_stalls();
        reg_write(REG_FRAME_TIMEOUT, 150);
        adc_all(ADC_VARIED, ORDER_RANDOM, 80);
        set_adc(2, ADC_NOISE, ORDER_ROUND_ROBIN, 100);
        credits_all(3);
        credit_percent = 60;

        ready_mode = READY_RANDOM;
        ready_low_percent = 30;
        wait_cycles(2500);

        ready_mode = READY_AFTER_VALID;
        lanes_value = 1;
        wait_cycles(2000);

        ready_mode = READY_AFTER_RANDOM;
        ready_low_percent = 20;
        lanes_random = 1'b1;
        wait_cycles(2500);

        // ADC clocks stopped and restarted with the quadrants enabled: the stream continues
        ready_mode = READY_RANDOM;
        ready_low_percent = 60;
        adc_hold_level[1] = 1'b1;
        adc_hold[1] = 1'b1;
        adc_hold_level[3] = 1'b0;
        adc_hold[3] = 1'b1;
        wait_cycles(300);
        adc_hold[1] = 1'b0;
        wait_cycles(150);
        adc_hold[3] = 1'b0;
        wait_cycles(1500);

        // Link down in the middle of a frame
        lanes_random = 1'b0;
        lanes_value = 2;
        ready_mode = READY_ALWAYS;
        begin
            bit seen;
            wait_header(0, 4000, seen);
        end
        lanes_value = 0;
        wait_cycles(400);
        lanes_value = 3;
        wait_cycles(1000);
        credit_percent = 100;

        // Every quadrant backlogged with packets of about 3 words, then released together. Each
        // VC's buffer stays full while its backlog lasts, so pkt_ready falls a fixed time after
        // each of its frames closes, which with packets this short is often while a lane waits
        // on its last word.
        adc_all(ADC_SMOOTH, ORDER_RANDOM, 100);
        credits_all(0);
        wait_cycles(4000);
        credits_all(4);
        wait_cycles(3000);

        // Step blocks under back-pressure. A lane then often waits on the packer with a zero run
        // in hand that it has to break up, and the run must come out the same however long it
        // waits. Each channel's pattern count restarts on a block boundary.
        for (int q = 0; q < QUADS; q++)
            for (int c = 0; c < CHANNELS; c++)
                adc_count[q][c] = 2 * (chan_log[q][c].size() - known_position(q, epoch_count[q], c));
        adc_all(ADC_STEPS, ORDER_ROUND_ROBIN, 100);
        credits_all(1);
        credit_percent = 50;
        wait_cycles(6000);
        credits_all(4);
        credit_percent = 100;
        wait_cycles(2000);
        drain(30000);
    endtask

    // Design review T1: data whose packets take 6 words, drained from a full backlog
    task automatic test_six_words();
        bit [31:0] id;
        int words;
        bit [31:0] taken;
        realtime poll_time [$];
        longint poll_value [$];
        longint poll_words [$];

        reg_read(REG_ID, id);
        check_id(id);
        credits_all(0);
        words = whole_block_words(0, 2400);
        burst(0, words, ADC_ROUGH, ORDER_ROUND_ROBIN, 0);
        wait_adc_words(0, words);
        adc_mode[0] = ADC_IDLE;
        wait_cycles(40);
        reg_read(REG_PACKETS, taken);
        credit_target[0] = 4;
        poll_packets(taken, poll_time, poll_value, poll_words);
        drain(20000);
        six_words_window(id[3:0], taken, poll_time, poll_value, poll_words);
        if (packet_sizes[0][6] != packets_rx[0])
            fail($sformatf("%0d of the %0d packets of VC0 took other than 6 words",
                           packets_rx[0] - packet_sizes[0][6], packets_rx[0]));
    endtask

    // Design review T3: one channel fed at an eighth of the others' rate while the link is full
    task automatic test_slow_channel();
        reg_write(REG_FRAME_TIMEOUT, 128);
        adc_all(ADC_NOISE, ORDER_ROUND_ROBIN, 100);
        adc_slow_channel[1] = 5;
        adc_slow_every[1] = 8;
        credits_all(4);
        wait_cycles(24000);
        drain(30000);
        report_waits(1, 5);
    endtask

    task automatic test_apb();
        bit [31:0] data;
        bit slverr;
        bit done;
        bit [31:0] patterns [4];
        longint frames_seen [QUADS];
        longint packets_seen [QUADS];
        bit mapped;
        bit [31:0] id;

        // Reset values
        reg_read(REG_ID, id);
        check_id(id);
        reg_expect(REG_QUAD_ENABLE, 32'hF, "QUAD_ENABLE reset value");
        reg_expect(REG_CHAN_WATERMARK, 8, "CHAN_WATERMARK reset value");
        reg_expect(REG_VC_WATERMARK, 128, "VC_WATERMARK reset value");
        reg_expect(REG_FRAME_TIMEOUT, 512, "FRAME_TIMEOUT reset value");
        reg_expect(REG_QUAD_STATUS, 32'hF, "QUAD_STATUS after reset");

        // Every word address of the first 256 bytes, and a few beyond
        for (int a = 0; a < 12'h100 + 4 * 4; a += 4) begin
            bit [11:0] address;
            case (a)
                12'h100: address = 12'h100;
                12'h104: address = 12'h400;
                12'h108: address = 12'h800;
                12'h10C: address = 12'hFFC;
                default: address = a[11:0];
            endcase
            mapped = address <= 12'h014 || (address >= 12'h020 && address <= 12'h05C);
            apb_transfer(1'b0, address, 32'd0, data, slverr, done);
            if (!done)
                fail($sformatf("read of %03h did not complete", address));
            else if (mapped && slverr)
                fail($sformatf("read of mapped %03h returned pslverr", address));
            else if (!mapped && (!slverr || data !== 32'd0))
                fail($sformatf("read of unmapped %03h returned pslverr %b data %08h", address, slverr, data));
            else if (address >= 12'h020 && data !== 32'd0)
                fail($sformatf("counter at %03h reads %08h after reset", address, data));
        end
        apb_transfer(1'b1, 12'h018, 32'hFFFF_FFFF, data, slverr, done);
        if (!done || !slverr)
            fail("write to unmapped 018 returned no pslverr");
        apb_transfer(1'b1, 12'h7F0, 32'hFFFF_FFFF, data, slverr, done);
        if (!done || !slverr)
            fail("write to unmapped 7F0 returned no pslverr");

        // Byte address bits are ignored
        reg_expect(12'h001, id, "ID at 001");
        reg_expect(12'h003, id, "ID at 003");
        reg_expect(12'h00E, 128, "VC_WATERMARK at 00E");

        // Read-write fields
        patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A};
        foreach (patterns[i]) begin
            reg_write(REG_CHAN_WATERMARK, patterns[i]);
            reg_expect(REG_CHAN_WATERMARK, patterns[i] & 32'h1F, "CHAN_WATERMARK");
            reg_write(REG_VC_WATERMARK, patterns[i]);
            reg_expect(REG_VC_WATERMARK, patterns[i] & 32'h1FF, "VC_WATERMARK");
            reg_write(REG_FRAME_TIMEOUT, patterns[i]);
            reg_expect(REG_FRAME_TIMEOUT, patterns[i] & 32'hFFFF, "FRAME_TIMEOUT");
        end
        reg_write(12'h00B, 32'd9);
        reg_expect(REG_CHAN_WATERMARK, 9, "CHAN_WATERMARK written at 00B");
        reg_write(REG_VC_WATERMARK, 128);
        reg_write(REG_FRAME_TIMEOUT, 96);

        // Back-to-back transfers
        apb_back_to_back(REG_VC_WATERMARK, 32'd77, REG_VC_WATERMARK, data);
        if (data !== 32'd77)
            fail($sformatf("VC_WATERMARK reads %08h in a back-to-back read after writing 77", data));
        reg_write(REG_VC_WATERMARK, 128);

        // Read-only registers ignore writes without error
        for (int a = 0; a < 4; a++) begin
            apb_transfer(1'b1, REG_PACKETS + 4 * a, 32'hFFFF_FFFF, data, slverr, done);
            if (!done || slverr) fail($sformatf("write to PACKETS_Q%0d returned pslverr", a));
            apb_transfer(1'b1, REG_GAPS + 4 * a, 32'hFFFF_FFFF, data, slverr, done);
            if (!done || slverr) fail($sformatf("write to GAPS_Q%0d returned pslverr", a));
            apb_transfer(1'b1, REG_FRAMES + 4 * a, 32'hFFFF_FFFF, data, slverr, done);
            if (!done || slverr) fail($sformatf("write to FRAMES_VC%0d returned pslverr", a));
            apb_transfer(1'b1, REG_CREDITS + 4 * a, 32'hFFFF_FFFF, data, slverr, done);
            if (!done || slverr) fail($sformatf("write to CREDITS_VC%0d returned pslverr", a));
        end
        apb_transfer(1'b1, REG_ID, 32'h0, data, slverr, done);
        if (!done || slverr) fail("write to ID returned pslverr");
        apb_transfer(1'b1, REG_QUAD_STATUS, 32'h0, data, slverr, done);
        if (!done || slverr) fail("write to QUAD_STATUS returned pslverr");
        reg_expect(REG_ID, id, "ID after a write");
        reg_expect(REG_QUAD_STATUS, 32'hF, "QUAD_STATUS after a write");
        for (int a = 0; a < 16; a++)
            reg_expect(REG_PACKETS + 4 * a, 32'd0, "counter after a write");
        reg_expect(REG_CHAN_WATERMARK, 9, "CHAN_WATERMARK after unmapped writes");
        reg_expect(REG_VC_WATERMARK, 128, "VC_WATERMARK after unmapped writes");
        reg_expect(REG_FRAME_TIMEOUT, 96, "FRAME_TIMEOUT after unmapped writes");

        // QUAD_ENABLE and the partition resets it shows in QUAD_STATUS
        quad_enable_write(32'hFFFF_FFF0);
        reg_expect(REG_QUAD_ENABLE, 32'h0, "QUAD_ENABLE");
        reg_expect(REG_QUAD_STATUS, 32'h0, "QUAD_STATUS with every quadrant disabled");
        quad_enable_write(32'h0000_000A);
        reg_expect(REG_QUAD_ENABLE, 32'hA, "QUAD_ENABLE");
        reg_expect(REG_QUAD_STATUS, 32'hA, "QUAD_STATUS with quadrants 1 and 3");
        quad_enable_write(32'h0000_000F);
        reg_expect(REG_QUAD_STATUS, 32'hF, "QUAD_STATUS with every quadrant enabled");

        // Credits: several VCs in one cycle, saturation at 255
        for (int v = 0; v < 3; v++)
            credit_extra[v] = 10;
        credit_extra[3] = 300;
        wait_cycles(320);
        for (int v = 0; v < 3; v++)
            reg_expect(REG_CREDITS + 4 * v, 10, $sformatf("CREDITS_VC%0d after 10 strobes", v));
        reg_expect(REG_CREDITS + 12, 255, "CREDITS_VC3 after 300 strobes");

        // Counters read during traffic
        adc_all(ADC_VARIED, ORDER_RANDOM, 60);
        set_adc(3, ADC_NOISE, ORDER_ROUND_ROBIN, 100);
        for (int v = 0; v < QUADS; v++) begin
            frames_seen[v] = 0;
            packets_seen[v] = 0;
        end
        credits_all(4);
        for (int i = 0; i < 12; i++) begin
            frames_read_check(i % QUADS, frames_seen[i % QUADS]);
            packets_read_check(i % QUADS, packets_seen[i % QUADS]);
            wait_cycles(150);
        end
        drain(20000);
    endtask

    // Main sequence
    initial begin
        $timeformat(-9, 3, " ns", 12);
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 8.695;
        void'($urandom(stream_seed(0)));
        core_period_ps = int'(period_ns * 1000.0 + 0.5);
        core_high_ps = (core_period_ps + 1) / 2;
        core_period = core_period_ps * 1ps;

        errors = 0;
`ifdef PDC_RESET_TREE_CHECK
        releases_checked = 0;
`endif
        core_cycles = 0;
        release_edge = 0;
        reset_edges = 0;
        pclk_release_edge = 0;
        chip_release_time = 0;
        monitor_on = 1'b0;
        power_up_done = 1'b0;
        prev_valid = 1'b0;
        prev_ready = 1'b0;
        prev_data = 32'd0;
        prev_vc = 2'd0;
        prev_sof = 1'b0;
        prev_eof = 1'b0;
        in_frame = 1'b0;
        frame_vc_now = 0;
        frame_epoch_now = 0;
        presented_epoch = 0;
        words_total = 0;
        frames_total = 0;
        words_measured = 0;
        idle_in_frame = 0;
        measure_on = 1'b0;
        packets_total = 0;
        gaps_total = 0;
        latency_max = 0;
        restart_bound_check = 1'b0;
        restart_max = 0;
        restarts_exact = 0;
        apb_request_time = 0;
        apb_request_seen = 1'b0;
        apb_idle_edges = 0;
        apb_idle_before = 0;
        apb_cleared = 1'b0;
        ready_mode = READY_ALWAYS;
        ready_low_percent = 0;
        stall_force = 1'b0;
        lanes_random = 1'b0;
        lanes_value = 2;
        lanes_left = 0;
        credit_percent = 100;
        lanes_up_edge = '{default: 0};
        word_edge.delete();
        for (int q = 0; q < QUADS; q++) begin
            epoch_count[q] = -1;
            adc_hold[q] = 1'b0;
            adc_hold_level[q] = 1'b0;
            adc_stopped[q] = 1'b0;
            // Core edges lie on a 5 ps grid and ADC edges 1 ps off it, so no two ever coincide
            adc_phase_ps[q] = 3101 + 6600 * q;
            adc_arm[q] = 1'b0;
            adc_arm_edges[q] = 0;
            restart_watch[q] = 1'b0;
            restart_countdown[q] = 0;
            restart_arm[q] = 1'b0;
            restart_arm_edges[q] = 0;
            restart_start_log[q] = -1;
            restart_serial[q] = 0;
            restart_rise_edge[q] = -1;
            adc_next_channel[q] = 0;
            adc_fixed_channel[q] = 0;
            adc_slow_channel[q] = -1;
            adc_slow_every[q] = 8;
            adc_slow_turn[q] = 0;
`ifdef PDC_PARTITION_PORTS
            release_seen[q] = -1;
            release_count[q] = 0;
            release_arm[q] = 1'b0;
            release_arm_edges[q] = 0;
            release_start_log[q] = -1;
`endif
            set_adc(q, ADC_IDLE, ORDER_ROUND_ROBIN, 100);
            for (int c = 0; c < CHANNELS; c++) begin
                adc_level[q][c] = 2000 + 1500 * c + 300 * q;
                adc_amplitude[q][c] = 1;
                adc_pattern[q][c] = 0;
                adc_step_at[q][c] = 0;
                adc_count[q][c] = 0;
            end
            adc_valid[q] = 1'b0;
            adc_sample0[q] = 14'd0;
            adc_sample1[q] = 14'd0;
            adc_channel[q] = 3'd0;
            credit_target[q] = 0;
            credit_extra[q] = 0;
            credit_at_edge[q] = -1;
            credit_stop_on_header[q] = 1'b0;
            rx_epoch[q] = 0;
        end

        rst_n = 1'b1;
        presetn = 1'b1;
        link_ready = 1'b1;
        link_credit = 4'b0000;
        link_lanes = 2'd2;
        apb_paddr = 12'd0;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
        apb_pwdata = 32'd0;
        scan_clk = 1'b0;
        test_mode = 1'b0;
        scan_en = 1'b0;
        scan_in = 20'd0;
        clocks_go = 1'b1;

        // Watchdog
        fork
            begin
                #(3ms);
                fail("watchdog: the run did not finish");
                $display("BENCH FAIL");
                $finish;
            end
        join_none

        // Two power-up resets: the first brings every reset tree out of reset, so the second gives
        // each asynchronous reset a falling edge even where the simulator starts the net at 0
        for (int pass = 0; pass < 2; pass++) begin
            #1ns;
            presetn = 1'b0;
            pclk_release_edge = 0;
            chip_reset_assert();
            repeat (3) @(posedge pclk);
            @(negedge pclk);
            #1ns;
            presetn = 1'b1;
            wait_cycles(4);
            chip_reset_release();
            wait_cycles(pass == 0 ? 30 : 10);
        end

        case (test_name)
            "workload":     test_workload();
            "restart":      test_restart();
            "disable":      test_disable();
            "reset_chip":   test_reset_chip();
            "reset_apb":    test_reset_apb();
            "reset_quad":   test_reset_quad();
            "overflow":     test_overflow();
            "latency":      test_latency();
            "stalls":       test_stalls();
            "apb":          test_apb();
            "six_words":    test_six_words();
            "slow_channel": test_slow_channel();
            default:        fail($sformatf("unknown test %s", test_name));
        endcase

        final_checks();
        $display("SUMMARY test=%s seed=%0d cycles=%0d words=%0d frames=%0d packets=%0d gaps=%0d idle_in_frame=%0d restart_max=%0d latency_max=%0d failures=%0d",
                 test_name, seed, core_cycles, words_total, frames_total, packets_total, gaps_total,
                 idle_in_frame, restart_max, latency_max, errors);
        $display("FIGURE cycles %0d", core_cycles);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    end

endmodule
