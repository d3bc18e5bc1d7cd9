// Coder lane: one block of 16 samples in, one packet out.
// We map each residual as its ring word arrives, shift the mapped values into
// one of three banks and count their bits, and the counts give every split cost
// in a few cycles once the block is complete. The encoder then takes one coded
// residual per cycle from the bank into a 48-bit accumulator and writes whole
// words to a payload FIFO, from which the packer reads each completed packet,
// header first.
module quad_coder_lane (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    output logic        blk_ready,
    input  logic        blk_start,
    input  logic [2:0]  blk_channel,
    input  logic        word_valid,
    input  logic [31:0] word_data,

    output logic        packet_valid,
    output logic [31:0] packet_data,
    output logic        packet_last,
    input  logic        packet_pop
);

    localparam int BANKS = 3;
    localparam int HEADERS = 4;
    localparam int PAYLOAD_WORDS = 8;

    // CCSDS 121 mapping
    // The residual is within theta when the sample is at most 2p below
    // midscale, or above 2p - 16384 from midscale up, so one comparison with
    // {p[12:0], 0} decides it.
    function automatic logic [13:0] map_residual(
        input logic [13:0] prediction,
        input logic [13:0] sample
    );
        logic        above;
        logic        in_range;
        logic [14:0] difference;
        logic [13:0] folded;
        above = sample > {prediction[12:0], 1'b0};
        in_range = above == prediction[13];
        difference = {1'b0, sample} - {1'b0, prediction};
        folded = prediction[13] ? ~sample : sample;
        return in_range ? ({difference[12:0], 1'b0} ^ {14{difference[14]}}) : folded;
    endfunction

    // Mapping, word 0 keeps the reference
    logic [2:0]  word_count;
    logic [2:0]  intake_channel;
    logic        map_clock;
    logic        map_valid;
    logic        map_first;
    logic [27:0] map_pair;
    logic [13:0] previous;
    logic [11:0] meta_block;

    pdc_clock_gate u_map_gate (
        .clk         (clk),
        .enable      (word_valid),
        .test_enable (scan_en),
        .gated_clk   (map_clock)
    );

    always_ff @(posedge map_clock) begin
        map_pair[13:0] <= (word_count == 3'd0) ? word_data[13:0] : map_residual(previous, word_data[13:0]);
        map_pair[27:14] <= map_residual(word_data[13:0], word_data[27:14]);
        previous <= word_data[27:14];
        if (word_count == 3'd0) begin
            meta_block[3:0] <= word_data[31:28];
        end
        if (word_count == 3'd1) begin
            meta_block[7:4] <= word_data[31:28];
        end
        if (word_count == 3'd2) begin
            meta_block[11:8] <= word_data[31:28];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_count <= '0;
            intake_channel <= '0;
            map_valid <= 1'b0;
        end else begin
            map_valid <= word_valid;
            if (word_valid) begin
                word_count <= word_count + 3'd1;
            end
            if (blk_start) begin
                intake_channel <= blk_channel;
            end
        end
    end

    // Bit counters
    // Counter j counts the residuals with bit j set, so the sum of m >> k is
    // the counters from bit k up, weighted by powers of two.
    logic              block_filled;
    logic [13:0][3:0]  bit_count;
    logic [13:0][3:0]  bit_total;
    logic [13:0][3:0]  snapshot;
    logic              snapshot_clock;

    assign map_first = word_count == 3'd1;
    assign block_filled = map_valid && (word_count == 3'd0);

    always_comb begin
        for (int j = 0; j < 14; j++) begin
            bit_total[j] = bit_count[j] + {3'd0, map_pair[j] && !map_first} + {3'd0, map_pair[14 + j]};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bit_count <= '0;
        end else if (map_valid) begin
            bit_count <= block_filled ? '0 : bit_total;
        end
    end

    pdc_clock_gate u_snapshot_gate (
        .clk         (clk),
        .enable      (block_filled),
        .test_enable (scan_en),
        .gated_clk   (snapshot_clock)
    );

    always_ff @(posedge snapshot_clock) begin
        snapshot <= bit_total;
    end

    // Banks, eight rows each, filled at row 0 and read at row 7
    logic [27:0]        bank_head [BANKS];
    logic [BANKS-1:0]   bank_clock;
    logic [BANKS-1:0]   bank_shift;
    logic [1:0]         write_bank;
    logic [1:0]         fetch_bank;
    logic               fetch_shift;

    for (genvar b = 0; b < BANKS; b++) begin : g_bank
        logic [7:0][27:0] rows;

        assign bank_shift[b] = (map_valid && (write_bank == 2'(b))) || (fetch_shift && (fetch_bank == 2'(b)));

        pdc_clock_gate u_gate (
            .clk         (clk),
            .enable      (bank_shift[b]),
            .test_enable (scan_en),
            .gated_clk   (bank_clock[b])
        );

        always_ff @(posedge bank_clock[b]) begin
            rows <= {rows[6:0], map_pair};
        end

        assign bank_head[b] = rows[7];
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_bank <= '0;
        end else if (block_filled) begin
            write_bank <= (write_bank == 2'(BANKS - 1)) ? 2'd0 : write_bank + 2'd1;
        end
    end

    // Split sums, two splits per cycle from k = 12 down
    // The sums saturate at 255. Any cost of 210 or more loses to no
    // compression, so saturation never changes the choice.
    logic        select_busy;
    logic [2:0]  select_step;
    logic [7:0]  select_sum;
    logic [3:0]  count_high;
    logic [3:0]  count_low;
    logic [10:0] full_high;
    logic [10:0] full_low;
    logic [7:0]  sum_high;
    logic [7:0]  sum_low;

    always_comb begin
        count_high = snapshot[4'd12 - {select_step, 1'b0}];
        count_low = (select_step == 3'd6) ? 4'd0 : snapshot[4'd11 - {select_step, 1'b0}];
        full_high = {2'b00, select_sum, 1'b0} + {7'd0, count_high};
        full_low = {1'b0, select_sum, 2'b00} + {6'd0, count_high, 1'b0} + {7'd0, count_low};
        sum_high = (|full_high[10:8]) ? 8'hff : full_high[7:0];
        sum_low = (|full_low[10:8]) ? 8'hff : full_low[7:0];
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            select_busy <= 1'b0;
            select_step <= '0;
        end else if (block_filled) begin
            select_busy <= 1'b1;
            select_step <= '0;
        end else if (select_busy) begin
            select_busy <= select_step != 3'd6;
            select_step <= select_step + 3'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (block_filled) begin
            select_sum <= {4'd0, bit_total[13]};
        end else if (select_busy) begin
            select_sum <= sum_low;
        end
    end

    // Option choice
    // Ties go to the smaller split. The start value 209 with option 15 keeps
    // no compression unless a cost is below 210.
    logic        sum_valid;
    logic [2:0]  sum_step;
    logic [7:0]  sum_reg_high;
    logic [7:0]  sum_reg_low;
    logic [8:0]  cost_high;
    logic [8:0]  cost_low;
    logic        choice_done;
    logic [8:0]  best_cost;
    logic [3:0]  best_option;
    logic [8:0]  current_cost;
    logic [3:0]  current_option;
    logic        low_first;
    logic        low_wins;
    logic        high_wins;

    always_ff @(posedge clk) begin
        sum_step <= select_step;
        sum_reg_high <= sum_high;
        sum_reg_low <= sum_low;
    end

    always_comb begin
        cost_high = {1'b0, sum_reg_high} + 9'd195 - 9'd30 * {6'd0, sum_step};
        cost_low = {1'b0, sum_reg_low} + 9'd180 - 9'd30 * {6'd0, sum_step};
        current_cost = (sum_step == 3'd0) ? 9'd209 : best_cost;
        current_option = (sum_step == 3'd0) ? 4'd15 : best_option;
        low_first = (sum_step != 3'd6) && (cost_low <= cost_high);
        low_wins = cost_low <= current_cost;
        high_wins = cost_high <= current_cost;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_valid <= 1'b0;
            choice_done <= 1'b0;
            best_cost <= '0;
            best_option <= '0;
        end else begin
            sum_valid <= select_busy;
            choice_done <= sum_valid && (sum_step == 3'd6);
            if (sum_valid) begin
                if (low_first && low_wins) begin
                    best_cost <= cost_low;
                    best_option <= 4'd11 - {sum_step, 1'b0};
                end else if (!low_first && high_wins) begin
                    best_cost <= cost_high;
                    best_option <= 4'd12 - {sum_step, 1'b0};
                end else begin
                    best_cost <= current_cost;
                    best_option <= current_option;
                end
            end
        end
    end

    // Header FIFO
    // Channel and block number go in when the block is complete, option and
    // length when the choice is done. A block can complete at the edge that
    // writes the previous block's choice, and then takes the entry after it.
    logic [7:0]          result_length;
    logic [HEADERS-1:0]  header_clock;
    logic [HEADERS-1:0]  choice_clock;
    logic [2:0]          header_channel [HEADERS];
    logic [11:0]         header_block [HEADERS];
    logic [3:0]          header_option [HEADERS];
    logic [7:0]          header_length [HEADERS];
    logic [1:0]          header_write;
    logic [1:0]          header_fill;
    logic [1:0]          header_fetch;
    logic [1:0]          header_read;

    assign result_length = (best_option == 4'd15) ? 8'd224 : best_cost[7:0] + 8'd14;
    assign header_fill = header_write + {1'b0, choice_done};

    for (genvar h = 0; h < HEADERS; h++) begin : g_header
        logic [2:0]  channel;
        logic [11:0] block;
        logic [3:0]  option;
        logic [7:0]  length;

        pdc_clock_gate u_gate (
            .clk         (clk),
            .enable      (block_filled && (header_fill == 2'(h))),
            .test_enable (scan_en),
            .gated_clk   (header_clock[h])
        );

        pdc_clock_gate u_choice_gate (
            .clk         (clk),
            .enable      (choice_done && (header_write == 2'(h))),
            .test_enable (scan_en),
            .gated_clk   (choice_clock[h])
        );

        always_ff @(posedge header_clock[h]) begin
            channel <= intake_channel;
            block <= meta_block;
        end

        always_ff @(posedge choice_clock[h]) begin
            option <= best_option;
            length <= result_length;
        end

        assign header_channel[h] = channel;
        assign header_block[h] = block;
        assign header_option[h] = option;
        assign header_length[h] = length;
    end

    // Item fetch
    // An item is a zero run and a left-aligned tail: a one and the k low bits,
    // or all 14 bits without compression. Row 0 gives the reference and the
    // first residual as one item. A run never exceeds 30 at the chosen split,
    // because C(k) <= C(k + 1) limits the sum of the halved runs to 15.
    logic [2:0]  selected_count;
    logic        fetched_late;
    logic        fetch_ready;
    logic        fetch_load;
    logic [2:0]  fetch_row;
    logic        fetch_half;
    logic        fetch_row_done;
    logic        block_fetched;
    logic [3:0]  fetch_option;
    logic [27:0] head_row;
    logic [13:0] fetch_residual;
    logic        raw;
    logic [17:0] split_bits;
    logic [4:0]  fetch_run;
    logic [5:0]  fetch_span;
    logic [13:0] fetch_tail;
    logic        item_clock;
    logic        reference_clock;
    logic [13:0] reference;
    logic        item_valid;
    logic [13:0] item_tail;
    logic [4:0]  item_run;
    logic [5:0]  item_span;
    logic [3:0]  item_length;
    logic        item_run_short;
    logic        item_first;
    logic        item_last;
    logic        consume;
    logic        reference_only;
    logic        run_only;
    logic        run_advance;
    logic [4:0]  advanced_run;
    logic [5:0]  advanced_span;
    logic [3:0]  fetch_length;

    assign fetch_ready = selected_count != {2'd0, fetched_late};
    assign fetch_option = header_option[header_fetch];
    assign head_row = bank_head[fetch_bank];
    assign fetch_load = fetch_ready && (!item_valid || consume);
    assign fetch_row_done = (fetch_row == 3'd0) || fetch_half;
    assign fetch_shift = fetch_load && fetch_row_done;
    assign block_fetched = fetch_load && (fetch_row == 3'd7) && fetch_half;

    always_comb begin
        fetch_residual = fetch_row_done ? head_row[27:14] : head_row[13:0];
        raw = fetch_option == 4'd15;
        split_bits = 18'({fetch_residual, 13'd0} >> fetch_option);
        fetch_run = raw ? 5'd0 : split_bits[17:13];
        fetch_length = raw ? 4'd14 : fetch_option + 4'd1;
        fetch_span = {1'b0, fetch_run} + {2'd0, fetch_length};
        fetch_tail = raw ? fetch_residual : {1'b1, split_bits[12:0]};
    end

    pdc_clock_gate u_item_gate (
        .clk         (clk),
        .enable      (fetch_load),
        .test_enable (scan_en),
        .gated_clk   (item_clock)
    );

    always_ff @(posedge item_clock) begin
        item_tail <= fetch_tail;
    end

    // Reference hold
    // The placement stage reads it one cycle after the first item is taken,
    // at least 14 fetches before the next row 0 overwrites it.
    pdc_clock_gate u_reference_gate (
        .clk         (clk),
        .enable      (fetch_load && (fetch_row == 3'd0)),
        .test_enable (scan_en),
        .gated_clk   (reference_clock)
    );

    always_ff @(posedge reference_clock) begin
        reference <= head_row[13:0];
    end

    assign advanced_run = item_run - 5'd16;
    assign advanced_span = item_span - 6'd16;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_row <= '0;
            fetch_half <= 1'b0;
            fetch_bank <= '0;
            header_fetch <= '0;
            item_valid <= 1'b0;
            item_run <= '0;
            item_span <= '0;
            item_length <= '0;
            item_run_short <= 1'b0;
            item_first <= 1'b0;
            item_last <= 1'b0;
        end else begin
            if (fetch_load) begin
                fetch_half <= !fetch_row_done;
                if (fetch_row_done) begin
                    fetch_row <= fetch_row + 3'd1;
                end
            end
            if (block_fetched) begin
                fetch_bank <= (fetch_bank == 2'(BANKS - 1)) ? 2'd0 : fetch_bank + 2'd1;
                header_fetch <= header_fetch + 2'd1;
            end
            item_valid <= fetch_load || (item_valid && !consume);
            if (fetch_load) begin
                item_run <= fetch_run;
                item_span <= fetch_span;
                item_length <= fetch_length;
                item_run_short <= fetch_run <= 5'd17;
                item_first <= fetch_row == 3'd0;
                item_last <= (fetch_row == 3'd7) && fetch_half;
            end else if (run_only) begin
                item_run <= '0;
                item_span <= {2'd0, item_length};
                item_run_short <= 1'b1;
            end else if (run_advance) begin
                item_run <= advanced_run;
                item_span <= advanced_span;
                item_run_short <= advanced_run <= 5'd17;
            end else if (reference_only) begin
                item_first <= 1'b0;
            end
        end
    end

    // Bit packer control
    // The accumulator fills from bit 47 down. A word leaves from bits 47:16
    // when 32 bits are in, or when the packet is closed and bits are left. An
    // item that does not fit sends its zero run first, 16 bits at a time while
    // the run is longer than 17. A packet starts at accumulator bit 0 or 32,
    // which zero-pads the previous packet's last word.
    logic [5:0]  fill;
    logic        open;
    logic [1:0]  pending;
    logic [3:0]  payload_count;
    logic        room;
    logic        fill_high;
    logic        emit_want;
    logic        emit;
    logic        blocked;
    logic        go;
    logic [5:0]  fill_emitted;
    logic [5:0]  fill_drop;
    logic [6:0]  fill_span;
    logic        fits;
    logic        base_high;
    logic        insert;
    logic        insert_reference;
    logic [5:0]  position;
    logic [5:0]  fill_next;
    logic        open_next;
    logic [1:0]  pending_next;
    logic        emit_last;

    logic        place_emit;
    logic        place_last;
    logic        place_insert;
    logic        place_reference;
    logic        place_reference_high;
    logic [5:0]  place_position;
    logic [13:0] place_tail;
    logic [47:0] accumulator;

    always_comb begin
        room = (payload_count + {3'd0, place_emit}) < 4'(PAYLOAD_WORDS);
        fill_high = fill[5];
        emit_want = fill_high || (!open && (fill != 6'd0));
        emit = emit_want && room;
        blocked = emit_want && !room;
        go = item_valid && !blocked;
        if (!emit) begin
            fill_emitted = fill;
        end else if (fill_high) begin
            fill_emitted = {1'b0, fill[4:0]};
        end else begin
            fill_emitted = 6'd0;
        end

        // With an item going in, a word leaves exactly when 32 bits are in,
        // so the fit does not wait for the FIFO room.
        fill_drop = fill_high ? {1'b0, fill[4:0]} : fill;
        fill_span = {1'b0, fill} + {1'b0, item_span};
        fits = fill_high ? (fill_span <= 7'd80) : (fill_span <= 7'd48);
        base_high = fill_high && (fill[4:0] != 5'd0);

        insert = 1'b0;
        insert_reference = 1'b0;
        consume = 1'b0;
        reference_only = 1'b0;
        run_only = 1'b0;
        run_advance = 1'b0;
        position = fill_drop + {1'b0, item_run};
        fill_next = fill_emitted;
        open_next = open;
        if (go && item_first) begin
            // Reference at bit 0 with the first residual, or alone
            insert_reference = 1'b1;
            open_next = 1'b1;
            position = 6'd14 + {1'b0, item_run};
            if (!base_high && (item_span <= 6'd34)) begin
                insert = 1'b1;
                consume = 1'b1;
                fill_next = 6'd14 + item_span;
            end else begin
                reference_only = 1'b1;
                fill_next = base_high ? 6'd46 : 6'd14;
            end
        end else if (go && fits) begin
            insert = 1'b1;
            consume = 1'b1;
            fill_next = fill_high ? 6'(fill_span - 7'd32) : fill_span[5:0];
            if (item_last) begin
                open_next = 1'b0;
            end
        end else if (go && item_run_short) begin
            run_only = 1'b1;
            fill_next = fill_drop + {1'b0, item_run};
        end else if (go) begin
            run_advance = 1'b1;
            fill_next = fill_drop + 6'd16;
        end

        emit_last = emit && (pending == 2'd1);
        if (consume && item_last) begin
            pending_next = (fill_next > 6'd32) ? 2'd2 : 2'd1;
        end else if (emit && (pending != 2'd0)) begin
            pending_next = pending - 2'd1;
        end else begin
            pending_next = pending;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill <= '0;
            open <= 1'b0;
            pending <= '0;
            place_emit <= 1'b0;
            place_last <= 1'b0;
            place_insert <= 1'b0;
            place_reference <= 1'b0;
        end else begin
            fill <= fill_next;
            open <= open_next;
            pending <= pending_next;
            place_emit <= emit;
            place_last <= emit_last;
            place_insert <= insert;
            place_reference <= insert_reference;
        end
    end

    always_ff @(posedge clk) begin
        place_reference_high <= base_high;
        place_position <= position;
        place_tail <= item_tail;
    end

    // Bit packer data
    logic [47:0] accumulator_shifted;
    logic [47:0] tail_field;
    logic [47:0] reference_field;

    always_comb begin
        accumulator_shifted = place_emit ? {accumulator[15:0], 32'd0} : accumulator;
        tail_field = place_insert ? ({place_tail, 34'd0} >> place_position) : 48'd0;
        if (!place_reference) begin
            reference_field = 48'd0;
        end else if (place_reference_high) begin
            reference_field = {32'd0, reference, 2'd0};
        end else begin
            reference_field = {reference, 34'd0};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            accumulator <= '0;
        end else begin
            accumulator <= accumulator_shifted | tail_field | reference_field;
        end
    end

    // Payload FIFO
    logic [PAYLOAD_WORDS-1:0] payload_clock;
    logic [31:0]              payload [PAYLOAD_WORDS];
    logic [2:0]               payload_write;
    logic [2:0]               payload_read;
    logic [3:0]               complete_count;

    for (genvar w = 0; w < PAYLOAD_WORDS; w++) begin : g_payload
        logic [31:0] word;

        pdc_clock_gate u_gate (
            .clk         (clk),
            .enable      (place_emit && (payload_write == 3'(w))),
            .test_enable (scan_en),
            .gated_clk   (payload_clock[w])
        );

        always_ff @(posedge payload_clock[w]) begin
            word <= accumulator[47:16];
        end

        assign payload[w] = word;
    end

    // Packet output
    logic [2:0] out_index;
    logic [2:0] out_words;
    logic [7:0] head_length;
    logic       header_pop;
    logic       payload_pop;
    logic       packet_done;

    assign head_length = header_length[header_read];
    assign packet_valid = complete_count != 4'd0;
    assign packet_last = (out_index != 3'd0) && (out_index == out_words);
    assign header_pop = packet_pop && (out_index == 3'd0);
    assign payload_pop = packet_pop && (out_index != 3'd0);
    assign packet_done = packet_pop && packet_last;

    always_comb begin
        if (out_index == 3'd0) begin
            packet_data = {header_channel[header_read], header_block[header_read], header_option[header_read], 5'd0, head_length};
        end else begin
            packet_data = payload[payload_read];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            payload_write <= '0;
            payload_read <= '0;
            payload_count <= '0;
            complete_count <= '0;
            out_index <= '0;
            out_words <= '0;
            header_read <= '0;
        end else begin
            if (place_emit) begin
                payload_write <= payload_write + 3'd1;
            end
            if (payload_pop) begin
                payload_read <= payload_read + 3'd1;
            end
            payload_count <= payload_count + {3'd0, place_emit} - {3'd0, payload_pop};
            complete_count <= complete_count + {3'd0, place_last} - {3'd0, packet_done};
            if (header_pop) begin
                out_words <= head_length[7:5] + {2'd0, |head_length[4:0]};
                header_read <= header_read + 2'd1;
            end
            if (packet_done) begin
                out_index <= '0;
            end else if (packet_pop) begin
                out_index <= out_index + 3'd1;
            end
        end
    end

    // Block accounting
    // A bank is held from blk_start to its last fetch, a header entry until
    // the header's pop. Releases count a cycle late to keep the fetch and the
    // packer off the path to blk_ready.
    logic       header_popped;
    logic [1:0] banks_busy;
    logic [2:0] blocks_held;
    logic [1:0] banks_next;
    logic [2:0] blocks_next;

    assign banks_next = banks_busy + {1'b0, blk_start} - {1'b0, fetched_late};
    assign blocks_next = blocks_held + {2'd0, blk_start} - {2'd0, header_popped};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetched_late <= 1'b0;
            header_popped <= 1'b0;
            banks_busy <= '0;
            blocks_held <= '0;
            selected_count <= '0;
            header_write <= '0;
            blk_ready <= 1'b0;
        end else begin
            fetched_late <= block_fetched;
            header_popped <= header_pop;
            banks_busy <= banks_next;
            blocks_held <= blocks_next;
            selected_count <= selected_count + {2'd0, choice_done} - {2'd0, fetched_late};
            if (choice_done) begin
                header_write <= header_write + 2'd1;
            end
            blk_ready <= (banks_next < 2'(BANKS)) && (blocks_next < 3'(HEADERS));
        end
    end

endmodule
