// Shift check of every scan chain of a level at once. Each scan_in gets 16 zeros, a one (the
// walking marker), 16 zeros and then a pseudo-random stream of its own; each scan_out must give
// the same bits back (inverted where the trace says the chain inverts) exactly +lengthC= cycles
// later, with no X or Z, and the marker must come out after that many cycles. scan_clk runs at
// 25 MHz; the inputs change and the outputs are sampled at its falling edge.
module scan_shift_check #(
    parameter int CHAINS = 4
) (
    output logic              scan_clk,
    output logic [CHAINS-1:0] scan_in,
    input  logic [CHAINS-1:0] scan_out
);

    timeunit 1ns;
    timeprecision 1ps;

    localparam realtime HALF_PERIOD = 20ns;
    localparam int LEAD = 16;
    localparam int TAIL = 256;
    localparam int MAX_CYCLES = 16384;

    int   length [CHAINS];
    bit   invert [CHAINS];
    bit   stimulus [CHAINS][MAX_CYCLES];
    logic observed [CHAINS][MAX_CYCLES];
    int   cycles;
    int   failures;

    // One pseudo-random bit a cycle (xorshift32), a seed per chain
    function automatic bit [31:0] next_state(bit [31:0] state);
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        return state;
    endfunction

    initial begin
        int          longest;
        int          value;
        bit [31:0]   state;

        scan_clk = 1'b0;
        scan_in = '0;
        longest = 0;
        for (int c = 0; c < CHAINS; c++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", c), length[c])) begin
                $fatal(1, "no +length%0d= given", c);
            end
            value = 0;
            void'($value$plusargs($sformatf("invert%0d=%%d", c), value));
            invert[c] = value != 0;
            if (length[c] > longest) longest = length[c];
        end
        cycles = longest + 2 * LEAD + 1 + TAIL;
        if (cycles >= MAX_CYCLES) $fatal(1, "chains of %0d flops are longer than the bench holds", longest);

        for (int c = 0; c < CHAINS; c++) begin
            state = 32'h1357_9bdf ^ (32'h9e37_79b9 * (c + 1));
            for (int k = 0; k < cycles; k++) begin
                if (k == LEAD) begin
                    stimulus[c][k] = 1'b1;
                end else if (k <= 2 * LEAD) begin
                    stimulus[c][k] = 1'b0;
                end else begin
                    state = next_state(state);
                    stimulus[c][k] = state[7];
                end
            end
            scan_in[c] = stimulus[c][0];
            observed[c][0] = 1'bx;
        end

        // observed[c][n] is scan_out after n rising edges; bit k comes out at n = k + length.
        for (int n = 1; n < cycles; n++) begin
            #HALF_PERIOD scan_clk = 1'b1;
            #HALF_PERIOD scan_clk = 1'b0;
            for (int c = 0; c < CHAINS; c++) begin
                observed[c][n] = scan_out[c];
                scan_in[c] = stimulus[c][n];
            end
        end

        failures = 0;
        for (int c = 0; c < CHAINS; c++) begin
            int  measured;
            int  checked;
            int  mismatches;
            int  unknown;
            int  first_bad;
            int  initial_unknown;
            bit  found;
            bit  pass;
            int  chain_length;

            chain_length = length[c];
            measured = -1;
            for (int n = LEAD; n + LEAD < cycles && measured < 0; n++) begin
                found = observed[c][n] === (1'b1 ^ invert[c]);
                for (int i = 1; i <= LEAD && found; i++) begin
                    found = observed[c][n - i] === invert[c] && observed[c][n + i] === invert[c];
                end
                if (found) measured = n - LEAD;
            end
            checked = 0;
            mismatches = 0;
            unknown = 0;
            first_bad = -1;
            initial_unknown = 0;
            for (int n = 1; n < cycles; n++) begin
                if (n < chain_length || chain_length <= 0) begin
                    initial_unknown += $isunknown(observed[c][n]);
                end else begin
                    checked++;
                    if ($isunknown(observed[c][n])) begin
                        unknown++;
                        if (first_bad < 0) first_bad = n;
                    end else if (observed[c][n] !== (stimulus[c][n - chain_length] ^ invert[c])) begin
                        mismatches++;
                        if (first_bad < 0) first_bad = n;
                    end
                end
            end
            pass = chain_length > 0 && measured == chain_length && checked > 0 && mismatches == 0 && unknown == 0;
            $display("SCAN_RESULT chain=%0d length=%0d measured=%0d checked=%0d mismatches=%0d unknown=%0d first_bad=%0d initial_unknown=%0d result=%s",
                     c, chain_length, measured, checked, mismatches, unknown, first_bad, initial_unknown,
                     pass ? "PASS" : "FAIL");
            if (!pass) failures++;
        end
        $display("SCAN_END chains=%0d cycles=%0d failures=%0d", CHAINS, cycles, failures);
        if (failures != 0) $error("%0d of %0d scan chains do not shift", failures, CHAINS);
        $finish;
    end

endmodule
