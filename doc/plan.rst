Rosebud-PDC plan
================

Rosebud-PDC is the payload-data concentrator of a space imager's readout
chip. It takes the column-ADC samples of four detector quadrants, buffers them
per channel in SRAM rings, codes them losslessly with a unit-delay predictor
and a Rice coder (CCSDS 121 style, 16-sample blocks), and sends the packets as
frames on four virtual channels of a two-lane SpaceFibre link. It is built in
IHP SG13G2 at 115 MHz (8.695 ns) as one partition, ``pdc_quad``, placed four
times under the top ``pdc_top``. What is seen at the ports and registers is in
the Rosebud-PDC interface specification. This page explains how the design is
built and why its sizes and margins are what they are.

Data flow
---------

Each quadrant's ADC bus delivers one word of two 14-bit samples of one channel
per ``adc_clk`` cycle (40 MHz). In the partition, ``quad_adc_capture``
registers the bus, counts each channel's words into blocks of 8 words and
writes admitted blocks into the channel's ring. The eight rings live in two
two-port SRAMs, ``u_ring0`` for channels 0 to 3 and ``u_ring1`` for channels 4
to 7, 128 words (16 blocks) per channel. Port A writes on ``adc_clk`` and port
B reads on ``core_clk``. Gray-coded block pointers cross between the domains
(``quad_pointer_sync``).

On the core side ``quad_channel_arbiter`` picks the next block and gives it to
a free coder lane. Each ``quad_coder_lane`` predicts, maps and costs the 16
samples, picks the cheapest option, and writes one packet. ``quad_packer``
sends whole packets, in the order their blocks were assigned, on the ``pkt_``
port to the top.

In the top, ``top_vc_buffer`` writes each quadrant's packets into its VC SRAM
(``u_vcbuf0`` to ``u_vcbuf3``) and gathers complete packets into frames of at
most 64 words. ``top_vc_fetch`` reads them towards the east edge into an
8-word prefetch FIFO beside the link port. ``top_vc_arbiter`` counts credits
and grants frames, ``top_frame_builder`` puts the frame header in front of the
packets, and ``top_link_port`` holds the registers on every link pin.
``top_apb_regs`` carries every APB access into the core domain.

Rates
-----

============================================ ==========================================
Figure                                       Value
============================================ ==========================================
ADC input per quadrant                       2 samples x 40 MHz = 80 Msample/s, 0.696
                                             samples per core cycle
Coder capacity per quadrant                  one sample per lane per core cycle, 2 lanes
Ring read capacity                           2 rings x 1 word (2 samples) per core cycle
Link                                         one 32-bit word per core cycle, 3.68 Gbit/s
Incompressible data                          (32 + 224) / 16 = 16 bits per sample, so four
                                             quadrants offer 4 x 0.696 x 16 = 44.5 bits
                                             per cycle against 32
============================================ ==========================================

The link therefore saturates on incompressible data and the watermarks decide
what waits. Two lanes at two samples per cycle need data that codes to at most
16 bits per sample with headers, since the ``pkt_`` port and the link carry
one word per cycle. Coder capacity is measured in a backlogged window: credits
are withheld until the rings are full, then one VC is released, and its coded
rate is counted while the backlog drains (2,048 samples in the rings, about
1,000 cycles at two samples per cycle).

Clocking
--------

``core_clk`` enters on the top's north edge and clocks every partition's core
domain and the whole top except the APB slave. Each ``adc_clkQ`` enters on the
south edge under partition Q and goes straight into that partition's
``adc_clk`` pin. ``pclk`` clocks only the APB slave. In ``scan_shift`` every
clock root switches to ``scan_clk`` with one ``pdc_clock_mux``: ``top_clock``
for the top's core and pclk domains, ``quad_clock`` in each partition for its
core and adc domains, fed by the partition's own ``scan_clk`` pin. The adc
multiplexer sits inside the partition, because its ``adc_clk`` pin abuts the
top's port and no top logic may sit between them.

The tree targets are 5.1 ns insertion on ``core_clk`` and 4.6 ns on each
``adc_clk``, skew 0.6 ns in a domain and 0.8 ns for ``core_clk`` across the
partitions. The link port registers must sit within 2% of the period (174 ps)
of the mean ``core_clk`` arrival.

Resets
------

Each reset asserts asynchronously. One ``pdc_reset_sync`` per domain releases
it, and its output feeds replicated release flops, one per local tree, all on
the same clock edge, so the release reaches every flop of the domain in one
cycle and recovery is timed at the slow corner. In ``test_mode`` a multiplexer
after each release flop drives the tree from the reset pin, and the top drives
each partition's ``rst_n`` from its own ``rst_n`` pin, so no scan flop drives a
reset during shift. The link-side state of every VC (frame in flight, credit
count, frame sequence number) and all of the top's core logic are on the chip
reset alone. A quadrant reset reaches only its partition, after the top has
masked that partition's outputs.

Budgets
-------

Link. The 5.65 ns input and output delays against the mean ``core_clk``
arrival leave 8.695 - 5.65 = 3.04 ns, and 2.78 ns after the 0.261 ns setup
uncertainty. The 5% late derate on a 5.1 ns launch clock (0.26 ns) and the
port registers' latency window of 2% of the period (0.17 ns) leave about
2.35 ns for the output register's clock-to-output and the wire to the pin, or
for the input wire and the register's setup. Every link output therefore comes
straight from a register and every input goes straight into one, placed within
about 300 um of the east pins. The one exception is ``link_ready``, which
drives the hold multiplexer of the 37 output registers through one OR gate (so
an empty register loads even while ``link_ready`` is low) and one buffer tree.

Credit to first word. The credit is registered at edge k, the grant at edge
k+1, and the frame header reaches the output register at edge k+3, against a
bound of 6 cycles. The prefetch FIFO hides the SRAM access and the up to
4.6 mm from ``u_vcbuf0``'s west pins to the east edge.

SRAM reads. The SRAM's clock-to-output is 6.6 ns at the slow corner, so every
``B_DOUT`` bit goes into a flop with no logic in between, placed beside its
pin. SRAM input hold at the slow corner is up to 1.03 ns on DIN and BM and
0.85 ns on ADDR, which takes two or three delay cells on each of about 500
such pins (about 15,000 um2).

ADC. 11 ns maximum and 2 ns minimum input delay against the ``adc_clk`` pin.
The capture registers sit at the south edge. With 2 ns of minimum input
delay, an adc insertion delay above about 2 ns needs hold delay on the ADC
inputs.

APB. 20 ns each way against pclk. Partition boundary: every ``pkt_``,
``cfg_`` and ``evt_`` signal is registered on both sides, and each side gets
half the period.

IR drop. 3% per rail, shared as 1.5% in the partition and 1.5% at the top,
since their drops add.

Floorplan
---------

Partition. The macros take 2 x 685.49 x 219.77 = 301,300 um2. With standard
cells of about 410,000 um2 after scan, tree and repair, 52% utilization gives
a square of about 1.17 mm a side. ``u_ring0`` sits in the north-west corner
in R0 with its pins facing south, ``u_ring1`` in the south-west corner in MX
with its pins facing north, both flush with the west edge. Logic fills the
band between them and the east column. The ADC pins are on the east part of
the south edge, beside the capture logic, and the ``pkt_``, ``cfg_``, ``evt_``
and scan pins on the east part of the north edge, beside the packer. Signals
route on Metal1 to Metal5. Only Metal5 crosses the SRAMs, so no north-south
signal crosses them. The grid has Metal1 rails, Metal5 straps across the SRAMs
to their Metal4 supply pins, and TopMetal1 vertical straps as the partition's
supply pins.

Top. About 4.8 x 1.65 mm. The four partitions sit in a row along the south
side with channels of 30 um at most, each above its own ADC pins, with a strip
of about 15 um between the die's south edge and the partitions so that the
ADC ports route straight up into the partitions' pins. Above each partition
its VC SRAM sits in R0, pins facing south toward that partition's ``pkt_``
pins, left-aligned in the partition's span. The frame builder, the arbiter,
the prefetch FIFOs and the link port occupy the east end of the band beside
the link pins, and the APB slave sits at the north edge. The top routes up to
TopMetal1, with TopMetal2 horizontal straps joining the partitions' TopMetal1
pins. No signal crosses a partition.

Partition structure and internal interfaces
-------------------------------------------

Files: rtl/quad/*.sv (one module per file). Wrappers already exist in rtl/common/ (pdc_sram_2p, pdc_clock_gate, pdc_clock_mux, pdc_sync, pdc_reset_sync); read them and use them unchanged. A package rtl/common/pdc_pkg.sv holds `localparam int CODER_LANES = 2;` (the partition's parameter default is pdc_pkg::CODER_LANES) and shared constants.

pdc_quad (written by the partition-infrastructure engineer) instantiates, with these instance names:
- u_clock: quad_clock. core_clk_int = pdc_clock_mux(core_clk, scan_clk, test_mode), adc_clk_int = pdc_clock_mux(adc_clk, scan_clk, test_mode).
- u_reset: quad_reset. For each domain: pdc_reset_sync on the domain's clock from the partition's rst_n pin, then replicated release flops (same clock, kept as separate registers), each driving one local tree; after each release flop a multiplexer `test_mode ? rst_n_pin : release_q` at the tree root (so no scan flop drives a reset in shift). Outputs e.g. core_rst_n[N-1:0], adc_rst_n[M-1:0] (one per consumer group).
- u_capture: quad_adc_capture (adc domain).
- u_rings: quad_ring, containing pdc_sram_2p instances named u_ring0 (channels 0-3) and u_ring1 (channels 4-7). Port A on adc_clk_int (write), port B on core_clk_int (read). Address = {channel[1:0], block_slot[3:0], word[2:0]}.
- u_pointers: quad_pointer_sync (Gray pointers both ways through pdc_sync).
- u_arbiter: quad_channel_arbiter (core domain): chooses blocks, assigns them to lanes, schedules port B reads of each ring, forwards the words to the lane, frees ring slots.
- u_lane0 .. u_lane{CODER_LANES-1}: quad_coder_lane (generate loop; instance names u_lane0, u_lane1, ... via a named generate block is acceptable, e.g. g_lane[0].u_lane).
- u_packer: quad_packer.

Ring word (32 bits): [13:0] sample0 (earlier), [27:14] sample1, [31:28] block-number nibble: word w (0..7) of a block carries block-number bits [4w+3:4w] for w = 0,1,2, and 0 for w >= 3. A channel's ring region holds 16 blocks of 8 words.

Lane input interface (core_clk_int), driven by quad_channel_arbiter:
- `blk_ready` (lane output): the lane can take a new block now.
- `blk_start` (input, one-cycle pulse, only while blk_ready = 1) with `blk_channel[2:0]`.
- `word_valid`, `word_data[31:0]` (inputs): the block's 8 ring words in order 0..7, at most one per cycle, the first no earlier than the cycle after blk_start, possibly with idle cycles between them (a ring port can be shared by two lanes, so one word every second cycle). The lane never stalls them. All 8 words of a block arrive before the next blk_start to the same lane.
- The arbiter assigns at most one block per cycle in the whole partition, and also pulses `assign_valid` with `assign_lane[1:0]` (the lane number) to the packer in the same cycle as the blk_start, so the packer can emit packets in assignment order (this keeps each channel's packets in block-number order; see "Packet format" in the interface specification).
- A lane's block-number is rebuilt from the nibbles of words 0..2.

Lane output / packer: the coder/packer engineer defines the interface between quad_coder_lane and quad_packer. quad_packer drives pkt_data, pkt_sop, pkt_eop, pkt_valid, evt_packet, evt_gap straight from registers to the partition pins, and registers pkt_ready itself (see "Partition ports" in the interface specification: a new word at edge t+1 only if pkt_ready was 1 at edge t).

Clock gating: use pdc_clock_gate for every wide register bank that loads under an enable (sample buffers, packet buffers, counters of many bits), with test_enable = scan_en. Every unit that has a clock gate takes `scan_en` as an input port.

Throughput target (a locked limit): each coder lane must code 950 or more samples per 1000 core cycles in a backlogged window, so a lane must take a new block without bubbles: with two lanes sharing one ring port (one word every second cycle per lane, 16 cycles per block), and with a lane alone on a ring port (one word per cycle, the lane then codes 1 sample per cycle). The arbiter must assign the next block to a lane early (the lane should be double-buffered at its input), and ring reads must be scheduled back to back.

Resets: every flop of a unit is either cleared asynchronously by the unit's rst_n input (from quad_reset) or is a pure data register without reset (sample and packet buffers). Block counters, pointers, valid bits and state machines have resets.

Scan: pdc_quad has ports scan_clk, scan_en, test_mode, scan_in[3:0], scan_out[3:0]; in RTL scan_out is tied to 0 and scan_in is unused (chains are stitched after placement).
