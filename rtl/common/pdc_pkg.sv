// Shared sizes of the partition and the top
package pdc_pkg;

    localparam int CODER_LANES = 3;
    localparam int CHANNELS = 8;
    localparam int SAMPLE_BITS = 14;
    localparam int BLOCK_WORDS = 8;
    localparam int RING_BLOCKS = 16;
    localparam int BLOCK_NUMBER_BITS = 12;
    localparam int QUADS = 4;

endpackage
