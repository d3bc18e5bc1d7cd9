// ADC word capture, block admission and ring writes.
// At the adc_clk edge that takes a word from the pins, the channel's word counter, block number
// and write pointer, looked up by the channel at the pins, decide at a block's first word whether
// the ring has a free slot for it, and the ring's port A takes the word at the same edge, or the
// word is dropped with the rest of its block. At the edge that takes a block's eighth word the
// channel's write pointer and its Gray copy for the core advance, so no word taken waits for a
// later adc_clk edge to reach the ring or the core.
module quad_adc_capture import pdc_pkg::*; (
    input  logic                     clk,
    input  logic                     rst_n,
    input  logic                     scan_en,
    input  logic [SAMPLE_BITS-1:0]   adc_sample0,
    input  logic [SAMPLE_BITS-1:0]   adc_sample1,
    input  logic [2:0]               adc_channel,
    input  logic                     adc_valid,
    input  logic [CHANNELS-1:0][4:0] free_gray,
    output logic [CHANNELS-1:0][4:0] write_gray,
    output logic [1:0]               ring_write,
    output logic [8:0]               ring_address,
    output logic [31:0]              ring_data
);

    logic [2:0]                   word_count [CHANNELS];
    logic [BLOCK_NUMBER_BITS-1:0] block_number [CHANNELS];
    logic                         admitted [CHANNELS];
    logic [4:0]                   write_pointer [CHANNELS];

    logic [2:0]                   current_word;
    logic [BLOCK_NUMBER_BITS-1:0] current_block;
    logic                         current_admitted;
    logic [4:0]                   current_pointer;
    logic [4:0]                   current_free;
    logic                         first_word;
    logic                         last_word;
    logic                         ring_full;
    logic                         admit;
    logic                         store;
    logic [3:0]                   nibble;

    logic [2:0]                   next_word;
    logic [BLOCK_NUMBER_BITS-1:0] next_block;
    logic [4:0]                   next_pointer;
    logic [4:0]                   next_gray;
    logic [CHANNELS-1:0]          channel_hit;

    // Channel lookup, by the channel at the pins
    assign current_word = word_count[adc_channel];
    assign current_block = block_number[adc_channel];
    assign current_admitted = admitted[adc_channel];
    assign current_pointer = write_pointer[adc_channel];
    assign current_free = free_gray[adc_channel];

    // Admission
    // The ring is full when the write pointer is exactly one wrap ahead of the
    // free pointer, which in Gray code inverts the two top bits.
    assign first_word = current_word == 3'd0;
    assign last_word = current_word == 3'(BLOCK_WORDS - 1);
    assign ring_full = (current_pointer ^ (current_pointer >> 1)) == {~current_free[4:3], current_free[2:0]};
    assign admit = first_word ? !ring_full : current_admitted;
    assign store = adc_valid && admit;

    // Next channel state
    assign next_word = current_word + 3'd1;
    assign next_block = last_word ? current_block + 1'b1 : current_block;
    assign next_pointer = (store && last_word) ? current_pointer + 5'd1 : current_pointer;
    assign next_gray = next_pointer ^ (next_pointer >> 1);

    // Channel state banks
    for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
        logic                         channel_clk;
        logic [2:0]                   word;
        logic [BLOCK_NUMBER_BITS-1:0] block;
        logic                         block_admitted;
        logic [4:0]                   pointer;

        assign channel_hit[c] = adc_valid && (adc_channel == 3'(c));

        pdc_clock_gate u_gate (
            .clk         (clk),
            .enable      (channel_hit[c]),
            .test_enable (scan_en),
            .gated_clk   (channel_clk)
        );

        always_ff @(posedge channel_clk or negedge rst_n) begin
            if (!rst_n) begin
                word <= '0;
                block <= '0;
                block_admitted <= 1'b0;
                pointer <= '0;
            end else begin
                word <= next_word;
                block <= next_block;
                block_admitted <= admit;
                pointer <= next_pointer;
            end
        end

        assign word_count[c] = word;
        assign block_number[c] = block;
        assign admitted[c] = block_admitted;
        assign write_pointer[c] = pointer;
    end

    // Pointer publication
    // The Gray copy of a channel's write pointer loads at the edge that loads the pointer, which
    // is the edge at which the ring takes the block's eighth word.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_gray <= '0;
        end else begin
            for (int c = 0; c < CHANNELS; c++) begin
                if (channel_hit[c]) begin
                    write_gray[c] <= next_gray;
                end
            end
        end
    end

    // Ring writes
    // Port A of the ring registers its inputs at adc_clk, so the word, its address and its write
    // strobe go from the pins to the macro in the cycle that the word arrives.
    always_comb begin
        case (current_word)
            3'd0:    nibble = current_block[3:0];
            3'd1:    nibble = current_block[7:4];
            3'd2:    nibble = current_block[11:8];
            default: nibble = 4'd0;
        endcase
    end

    assign ring_write[0] = store && !adc_channel[2];
    assign ring_write[1] = store && adc_channel[2];
    assign ring_address = {adc_channel[1:0], current_pointer[3:0], current_word};
    assign ring_data = {nibble, adc_sample1, adc_sample0};

endmodule
