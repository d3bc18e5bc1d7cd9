// Reference model of the block coder, the packet format and the frame format
package pdc_model;

    typedef bit [31:0] word_queue_t[$];

    localparam int SAMPLE_MAX     = 16383;
    localparam int BLOCK_SAMPLES  = 16;
    localparam int RAW_COST       = 210;
    localparam int RAW_OPTION     = 15;
    localparam int FRAME_MAX      = 64;
    localparam int FRAME_PACKETS  = 31;

    // Prediction and mapping
    function automatic int map_residual(int predicted, int sample);
        int delta;
        int room;
        int magnitude;
        delta = sample - predicted;
        room = (predicted < SAMPLE_MAX - predicted) ? predicted : SAMPLE_MAX - predicted;
        magnitude = (delta < 0) ? -delta : delta;
        if (delta >= 0 && delta <= room)
            return 2 * delta;
        if (delta < 0 && magnitude <= room)
            return 2 * magnitude - 1;
        return room + magnitude;
    endfunction

    function automatic int split_cost(input int mapped[BLOCK_SAMPLES], input int k);
        int bits;
        bits = 0;
        for (int i = 1; i < BLOCK_SAMPLES; i++)
            bits += (mapped[i] >> k) + 1 + k;
        return bits;
    endfunction

    // Option selection: the smallest k of least cost, raw when that is 210 or more
    function automatic int choose_option(input int mapped[BLOCK_SAMPLES]);
        int best_k;
        int best_cost;
        int cost;
        best_k = 0;
        best_cost = split_cost(mapped, 0);
        for (int k = 1; k <= 13; k++) begin
            cost = split_cost(mapped, k);
            if (cost < best_cost) begin
                best_cost = cost;
                best_k = k;
            end
        end
        return (best_cost >= RAW_COST) ? RAW_OPTION : best_k;
    endfunction

    // One packet: header word and payload words
    function automatic word_queue_t code_block(int channel, int block_number,
                                               input int samples[BLOCK_SAMPLES]);
        int mapped[BLOCK_SAMPLES];
        int option;
        bit stream[$];
        word_queue_t packet;
        bit [31:0] word;
        int length;
        int value;

        mapped[0] = 0;
        for (int i = 1; i < BLOCK_SAMPLES; i++)
            mapped[i] = map_residual(samples[i-1], samples[i]);
        option = choose_option(mapped);

        value = samples[0];
        for (int b = 13; b >= 0; b--)
            stream.push_back(value[b]);
        for (int i = 1; i < BLOCK_SAMPLES; i++) begin
            value = mapped[i];
            if (option == RAW_OPTION) begin
                for (int b = 13; b >= 0; b--)
                    stream.push_back(value[b]);
            end else begin
                for (int z = 0; z < (value >> option); z++)
                    stream.push_back(1'b0);
                stream.push_back(1'b1);
                for (int b = option - 1; b >= 0; b--)
                    stream.push_back(value[b]);
            end
        end
        length = stream.size();

        word = 32'd0;
        word[31:29] = channel[2:0];
        word[28:17] = block_number[11:0];
        word[16:13] = option[3:0];
        word[7:0]   = length[7:0];
        packet.push_back(word);

        while (stream.size() % 32 != 0)
            stream.push_back(1'b0);
        for (int w = 0; w < stream.size() / 32; w++) begin
            for (int b = 0; b < 32; b++)
                word[31-b] = stream[32*w + b];
            packet.push_back(word);
        end
        return packet;
    endfunction

    // Packet header fields
    function automatic int packet_channel(bit [31:0] header);
        return int'(header[31:29]);
    endfunction

    function automatic int packet_block(bit [31:0] header);
        return int'(header[28:17]);
    endfunction

    function automatic int packet_option(bit [31:0] header);
        return int'(header[16:13]);
    endfunction

    function automatic int packet_bits(bit [31:0] header);
        return int'(header[7:0]);
    endfunction

    // Words of a packet from its header, or 0 when the header is malformed
    function automatic int packet_words(bit [31:0] header);
        int bits;
        int option;
        bits = packet_bits(header);
        option = packet_option(header);
        if (header[12:8] != 5'd0 || option == 14)
            return 0;
        if (bits < 29 || bits > 224)
            return 0;
        if (option == RAW_OPTION && bits != 224)
            return 0;
        return 1 + (bits + 31) / 32;
    endfunction

    // Frame header fields
    function automatic bit [31:0] frame_header(int vc, bit restart, int packets, int length,
                                               int number);
        bit [31:0] word;
        word = 32'd0;
        word[31:30] = vc[1:0];
        word[29]    = restart;
        word[28:24] = packets[4:0];
        word[23:17] = length[6:0];
        word[15:0]  = number[15:0];
        return word;
    endfunction

    function automatic int frame_vc(bit [31:0] header);
        return int'(header[31:30]);
    endfunction

    function automatic bit frame_restart(bit [31:0] header);
        return header[29];
    endfunction

    function automatic int frame_packets(bit [31:0] header);
        return int'(header[28:24]);
    endfunction

    function automatic int frame_length(bit [31:0] header);
        return int'(header[23:17]);
    endfunction

    function automatic int frame_sequence(bit [31:0] header);
        return int'(header[15:0]);
    endfunction

    // Header fields that need no context, "" when they are legal
    function automatic string check_frame_header(bit [31:0] header);
        if (header[16] != 1'b0)
            return "frame header bit 16 is set";
        if (frame_packets(header) < 1)
            return "frame header packet count is 0";
        if (frame_length(header) < 3 || frame_length(header) > FRAME_MAX)
            return $sformatf("frame length %0d out of 3..64", frame_length(header));
        return "";
    endfunction

    // Split a complete frame into packets by their first word index, "" when well formed
    function automatic string split_frame(input word_queue_t frame, output int starts[$]);
        int index;
        int words;
        string problem;

        starts.delete();
        if (frame.size() < 3)
            return $sformatf("frame of %0d words", frame.size());
        problem = check_frame_header(frame[0]);
        if (problem != "")
            return problem;
        if (frame_length(frame[0]) != frame.size())
            return $sformatf("frame length field %0d, frame has %0d words",
                             frame_length(frame[0]), frame.size());

        index = 1;
        while (index < frame.size()) begin
            words = packet_words(frame[index]);
            if (words == 0)
                return $sformatf("malformed packet header %08h at word %0d", frame[index], index);
            if (index + words > frame.size())
                return $sformatf("packet at word %0d runs past the frame end", index);
            starts.push_back(index);
            index += words;
        end

        if (starts.size() != frame_packets(frame[0]))
            return $sformatf("packet count field %0d, frame holds %0d packets",
                             frame_packets(frame[0]), starts.size());
        return "";
    endfunction

endpackage
