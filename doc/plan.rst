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
counts each channel's words into blocks of 8 words and writes admitted blocks
into the channel's ring. The ring's port A registers each word, its address and
its write strobe at the ``adc_clk`` edge that takes the word from the pins, and
the channel's counters and write pointer load at the same edge, so a word never
waits for a later edge of a clock that may stop. The eight rings live in two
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
Coder capacity per quadrant                  16 samples per 15 core cycles a lane, 3 lanes
Ring read capacity                           2 rings x 1 word (2 samples) per core cycle
Link                                         one 32-bit word per core cycle, 3.68 Gbit/s
Incompressible data                          (32 + 224) / 16 = 16 bits per sample, so four
                                             quadrants offer 4 x 0.696 x 16 = 44.5 bits
                                             per cycle against 32
============================================ ==========================================

The link therefore saturates on incompressible data and the watermarks decide
what waits. The three lanes run at full rate only while the link keeps up with
them. Three lanes send three packets every 15 cycles, and the link carries
15 words in that time, frame headers included, so the packets must average a
little under 5 words (a payload of about 128 bits or less). A payload of 134
bits takes 6 words, and such data drains at about 874 samples per 1000 cycles
a lane, limited by the link.

Coder capacity is measured in a backlogged window. Credits are withheld until
the rings are full, which the testbench sees as every channel dropping its last
blocks, and then one VC is released. The 128 blocks left in the rings (2,048
samples) are the last packets of the drain, and the packets ahead of them were
read from the rings before the release. The window counts the rise of
``PACKETS_Q0`` from 8 packets into those 128 to 8 packets before the end of the
drain. A lane codes one residual a cycle and sends the reference as it is, so
three lanes code at most 3,200 samples per 1000 cycles. A reading above that by
more than one packet a lane is a measurement error.

Clocking
--------

``core_clk`` enters on the top's north edge and clocks every partition's core
domain and the whole top except the APB slave. Each ``adc_clkQ`` enters on the
south edge under partition Q and goes straight into that partition's
``adc_clk`` pin. ``pclk`` clocks only the APB slave. In ``scan_shift`` every
clock root switches to ``scan_clk`` through one ``pdc_clock_mux``. The
multiplexers of the top's core and pclk domains are in ``top_clock``. Those of
a partition's core and adc domains are in its ``quad_clock`` and are fed by the
partition's ``scan_clk`` pin. The adc multiplexer sits inside the partition,
because between the top's ``adc_clkQ`` port and the partition's ``adc_clk`` pin
the top has only the clock buffers of its south strip. ``pdc_clock_mux`` is a
plain static multiplexer (``sg13g2_mux2_2``), not a glitch-free one, because
its select ``test_mode`` only changes while the clocks are stopped, and a
stopped ``adc_clk`` can therefore never hold it.

In ``scan_shift`` the registers of every tree shift on ``scan_clk``, which is
one domain for the 0.6 ns skew target. The trees' own latencies differ (in the
partition about 1.3 ns for ``adc_clk`` and 1.7 ns for ``core_clk``), and so do
the top's wires to the four partitions' ``scan_clk`` pins, so the flow delays
each ``scan_clk`` entry (a multiplexer input or a partition pin) until the
midpoints of the register arrivals behind the entries agree within 0.1 ns.
With each tree within about 0.35 ns, all registers then fall within about
0.45 ns. SRAM clock pins count as registers. The flow balances at the slow
corner without derates, and the clock report checks the result flat with the
late derate.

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
straight from a register and every input goes straight into one. These 45
registers stand in a region along the east core edge, beside the link pins,
and the egress queue behind them has a full period to the frame builder. The
one exception is ``link_ready``, which drives the hold multiplexer of the 37
output registers through one OR gate (so an empty register loads even while
``link_ready`` is low) and one buffer tree. Synthesis merges that multiplexer
with the queue's read multiplexer, so in the layout ``link_ready`` passes up to
nine cells on its way to a data register.

Credit to first word. The credit is registered at edge k, the grant at edge
k+1, and the frame header reaches the output register at edge k+3, against a
bound of 6 cycles. The prefetch FIFO hides the SRAM access and the up to
4.6 mm from ``u_vcbuf0``'s west pins to the east edge.

SRAM reads. The SRAM's clock-to-output is 6.6 ns at the slow corner, so every
``B_DOUT`` bit goes into a flop with no logic in between, placed beside its
pin. SRAM input hold at the slow corner is up to 1.03 ns on DIN and BM and
0.85 ns on ADDR, which takes two or three delay cells on each of about 500
such pins (about 15,000 um2).

ADC. The ADC bus has 11 ns maximum and 2 ns minimum input delay against the
``adc_clk`` pin. The bus goes from the pins through the channel lookup and the
admission into the rings' port A and the channel registers within the cycle,
so the capture logic sits at the south edge and the path crosses the band to
the rings' pin edges in the 14 ns that the bus leaves. With 2 ns of
minimum input delay, an adc insertion delay above about 2 ns needs hold delay
on the ADC inputs.

APB. The APB budget is 20 ns each way against pclk.

Partition boundary. Every ``pkt_``, ``cfg_`` and ``evt_`` signal is registered
on both sides. Each side's ports carry 4.78 ns (55% of the period) of external
delay, so each side has 45%, and 10% is kept for the channel and the tree
means.

IR drop. 3% per rail, shared as 1.5% in the partition and 1.5% at the top,
since their drops add.

Floorplan
---------

Partition. The macros take 2 x 685.49 x 219.77 = 301,300 um2. Utilization is
counted on the netlist that enters placement, scan flops included and before
buffering, trees and repair. Synthesis gives 425,079 um2 once each flop is
counted as the scan flop that replaces it, so 52% utilization gives a die of
(425,079 + 301,300) / 0.52 = 1.397 mm2, a square of 1,183.14 um a side in
whole rows. Trees, repair and spare cells then add about 16% of cell area
(491,490 um2 as placed in run 20). The core keeps a margin of at least 2 um on every side
(2.4 um, five sites, on the west), so that no cell's well or implant reaches
past the outline. ``u_ring0`` sits in the north-west corner in R0
with its pins facing south, and ``u_ring1`` in the south-west corner in MX with
its pins facing north. Both are flush with the core's west edge. Logic fills the band
between them and the east column. The ADC pins are on the east part of the
south edge, beside the capture logic, and the ``pkt_``, ``cfg_``, ``evt_`` and
scan pins on the east part of the north edge, beside the packer. Signals route
on Metal2 to Metal5. Only Metal5 crosses the SRAMs, so no north-south signal
crosses them. The grid has Metal1 rails, Metal5 straps across the SRAMs to
their Metal4 supply pins, and TopMetal1 vertical straps as the partition's
supply pins.

Top. The die is 4840.64 x 1591.38 um (7.70 mm2, against at most 8.1 mm2): four
partitions, three 20 um channels and two 20 um edge margins wide, and the 30 um
strip, a partition, the 150 um band and a VC SRAM high, with 4 um core margins.
The four partitions sit in a row along the south side with 20 um channels, each above its own ADC pins, with a 30 um strip
between the die's south edge and the partitions. The strip holds the ADC port
buffers and the ADC clock buffers, so that the ADC ports route straight up into
the partitions' pins and nothing needs the channels. Each VC SRAM sits on the
north core edge above its partition in R0, with its pins facing south. The
top's logic fills the 150 um band between the partitions' north edge (``pkt_``
and ``cfg_`` pins) and the SRAMs' pins, and the link pins sit on the east edge
beside that band. We first placed the SRAMs directly above the partitions,
which split the band, and the global route overflowed in a third of the die
(run 05 of the run records). The link port's registers stand in a region at
the east end of the band, 42 um wide and as high as the band, sized for their
area at 50% density. A first region that also held the egress queue (200
cells, 186 um wide) crowded the band's east end, and the global route
overflowed at the north edge of ``u_quad3`` (run 20). The top routes up to
TopMetal1, with TopMetal2 horizontal straps joining the partitions' TopMetal1
pins. Every TopMetal2 strap runs from the west to the east die edge, including
the two that feed the rails of the south strip, and each is a supply pin. No
signal crosses a partition.

Spare cells. Each level carries spare gates and flops for a fix in metal only.
A spare point holds two ``nand2_1``, two ``nor2_1``, two ``inv_2``, one
``buf_2`` and one ``mux2_1``, enough for a small decoder or the next-state
logic of a two-bit counter, and every other point also holds one scan flop
(``sdfrbpq_1``). The points lie on a grid over the core, 180 um by 180 um in
the partition and 360 um by 120 um at the top, and a point is left out where
it would fall within 10 um of a macro, on a blockage or in the link port
region. Inputs are tied low through two ``tielo`` cells of at most eight loads
each, the flop's reset and scan enable high through a ``tiehi``, and outputs
stay open. Every spare flop is clocked by the ``core_clk`` net with the most
flops, so it joins the clock tree and can replace any ``core_clk`` register.
The gates, ties and tie nets are held from repair, and the flops are not,
since the tree builder stops on a held flop. All are named ``spare_ROW_COLUMN_``
and the cell, so a query by name finds them.

============================ ============ ============
Spares                       ``pdc_quad`` ``pdc_top``
============================ ============ ============
Points                       28           19
Gates                        224          152
Scan flops                   14           10
Tie cells                    70           48
Share of the level's cells   1.1%         0.9%
============================ ============ ============

Revision B uses these spare cells, all connected in metal by the ECO scripts
(the partition's patch lists every connection, with the point of each cell):

============ ================= ===============================================================
Level        Point (um)        Cells used, and what they compute
============ ================= ===============================================================
``pdc_quad`` 1_3 (687, 314)    flop ``age_count[1]``, ``inv_2``, ``nand2_1``, ``mux2_1``
                               (count bit 1), ``buf_2`` (reservation)
``pdc_quad`` 1_4 (857, 318)    2 ``nand2_1``, 2 ``nor2_1``, 2 ``inv_2``, ``buf_2``, ``mux2_1``
                               (``age_full``, forced reservation, ``other_valid`` gate,
                               ``rotate_from[0]``)
``pdc_quad`` 1_5 (1050, 318)   flop ``age_count[2]``, ``inv_2``, ``nor2_1``, ``mux2_1``
``pdc_quad`` 2_2 (489, 495)    flop ``age_channel[0]``, ``mux2_1``
``pdc_quad`` 2_3 (680, 499)    ``mux2_1`` (``rotate_from[2]``)
``pdc_quad`` 2_4 (856, 503)    flop ``age_count[0]``, ``inv_2``, ``mux2_1``
``pdc_quad`` 2_5 (1032, 495)   2 ``nor2_1``, 2 ``inv_2`` (``watermark_used`` bits 0 and 4),
                               ``mux2_1`` (``rotate_from[1]``)
``pdc_quad`` 3_3 (677, 680)    flop ``age_channel[2]``, ``mux2_1``
``pdc_quad`` 3_5 (1033, 673)   flop ``age_channel[1]``, ``mux2_1``
``pdc_top``  11_6 (2413, 1399) ``nor2_1``, ``inv_2`` (ID bit 4)
============ ================= ===============================================================

That is 32 of the partition's 238 spare cells (6 of its 14 flops, 9 of its 28
multiplexers) and 2 of the top's 162. The six used flops are on ``core_clk``
scan chains, so no spare flop is left off a chain at a cost in coverage.

Size
----

The specification plans 16,000 cells a partition and 14,000 at the top, about
78,000 instances for the block as placed. Synthesis gives 14,631 cells in the
partition and 10,049 at the top, macros included, and the layout adds about
43% in the partition and 71% at the top. The table gives each stage's share in
the layout of run 20, from ``flow/stage_counts.py`` on the stage DEFs (fillers
aside).

===================== ============ ============ ==============================================
Stage                 ``pdc_quad`` ``pdc_top``  What the stage adds
===================== ============ ============ ==============================================
synthesis             14,631       10,049       logic, flops, clock gates, 6 tie cells, macros
global placement      +2,432       +2,538       2,961 and 2,635 buffers of timing-driven
                                                placement, mostly ``buf_1`` and ``inv_1``,
                                                and 77 and 255 port buffers, less 606 and 352
                                                buffers of synthesis that the placer drops
scan stitch           +601         +985         511 and 1,023 tie cells, one beside each
                                                constant SRAM pin, where the electrical repair
                                                splits synthesis's few, 222 and 264 fanout and slew
                                                buffers, 8 scan port buffers, less 140 and 310
                                                placement buffers
spare cells           +308         +210         spare gates, flops and their tie cells
detailed placement    -214         -262         setup repair sizes and removes buffers
clock tree            +1,863       +1,537       1,805 and 1,151 clock buffers (leaf clusters
                                                of at most 8 sinks, since the kit's Liberty
                                                sets ``default_max_fanout`` to 8 and sign-off
                                                checks it on clock nets too), hold buffers
scan clock, hold      +61          +87          shift-mode balance and hold buffers
global route          +173         +671         51 and 379 antenna diodes, slew and hold
                                                repair on the routes
routed ECO            +1,085       +1,351       hold buffers on extracted parasitics, most of
                                                them from the shift-mode rounds, where the
                                                path from one scan flop to the next is short
final                 20,940       17,166       
===================== ============ ============ ==============================================

With the partition four times, the block places 4 x 20,940 + 17,162 =
100,922 instances with its 12 SRAMs, 29% over the estimate. Clock buffers,
tie cells, hold buffers and antenna diodes are 3,600 instances in the
partition and 4,400 at the top. The fanout limit sets the tree's leaves, each
constant SRAM pin has its own tie cell, and hold at the fast corner takes the
buffers.

The placement buffers were tried both ways. Taken out of the placed partition,
the electrical repair needs 1,755 buffers and 512 tie cells to meet every
slew, capacitance and fanout limit again, where placement and the scan stitch
hold 3,043 buffers, so about 1,300 of placement's buffers repair no limit at
that point; they serve the timing that placement foresees. Placement that
leaves the netlist alone (``-keep_resize_below_overflow 0``) then ended with
21,106 instances, 166 more than with the buffers, and 0.15 ns less setup
slack, because the repair ties every constant pin alone (1,012 tie cells
against 517) and hold repair adds more. The flow therefore keeps placement's
buffering.

Partition structure
-------------------

``pdc_quad`` holds these units, one module each in ``rtl/quad/``:

==================== ==================== ============================================
Instance             Module               Function
==================== ==================== ============================================
``u_clock``          quad_clock           scan clock multiplexers for ``core_clk`` and
                                          ``adc_clk``
``u_reset``          quad_reset           reset synchronizer and release stages of
                                          each domain, with a ``test_mode`` bypass
``u_capture``        quad_adc_capture     ADC words into the rings, whole-block drops
``u_rings``          quad_ring            ``u_ring0`` (channels 0 to 3) and
                                          ``u_ring1`` (channels 4 to 7)
``u_pointers``       quad_pointer_sync    Gray pointers in both directions
``u_arbiter``        quad_channel_arbiter block choice, lane assignment and ring reads
``g_lane[n].u_lane`` quad_coder_lane      prediction, mapping and Rice coding
``u_packer``         quad_packer          packets in assignment order
==================== ==================== ============================================

Each ring port A is written on ``adc_clk`` and port B read on ``core_clk``. The
ring address is ``{channel[1:0], block_slot[3:0], word[2:0]}``, so a channel
holds 16 blocks of 8 words. A ring word holds these fields:

======== ===============================================================
Bits     Ring word field
======== ===============================================================
13:0     sample 0
27:14    sample 1
31:28    block-number bits 3:0, 7:4 and 11:8 in words 0 to 2, and 0 in
         the other words
======== ===============================================================

The arbiter hands a lane a block with ``blk_start`` and ``blk_channel`` while
the lane shows ``blk_ready``, then the block's 8 words in order with
``word_valid``, at most one a cycle and never stalled. Two lanes can share one
ring port, and each then gets a word every second cycle, but a third lane on
the same port would wait while the other port idles. The arbiter therefore
counts the lanes bound to each ring (by the block they hold or are reading),
and when both other lanes are bound to the ring of the chosen channel it gives
the lane the other ring's choice. With the choice by fill alone, a lane waited
on a full port while the other port was idle in about 300 of the 730 cycles
in which the workload run's backlog was handed out. At most one block is
assigned a cycle in the whole partition, and the same cycle's
``assign_valid`` and ``assign_lane`` tell the packer the order, so that the
packets of one channel leave in block-number order. A lane needs a new block
without a bubble to reach 950 samples per 1000 cycles, so its input is double
buffered and the arbiter assigns the next block early. With
``CODER_LANES = 3`` (``pdc_pkg``) the partition came nearest 16,000 cells.

Every flop is either cleared asynchronously by its unit's reset from
``quad_reset`` or is a data register without reset (sample and packet
buffers). Wide register banks load through ``pdc_clock_gate``, whose test
enable is ``scan_en``. The scan ports are in the RTL with ``scan_out`` tied
low. The flow swaps the flops and stitches the chains.

The 140 MHz grade
-----------------

The grade ``g140`` is revision B at ``core_clk`` 7.143 ns (140 MHz, one 32-bit link word a
cycle, 4.48 Gbit/s), laid out again on all layers in the same outline, macro places and
partition row. Timed with the grade's budgets, release 1.2's routed layouts fail in one class at
each level, the SRAM read-data capture (``pdc_quad`` -0.19 ns on ``u_rings.g_output[*].data``,
``pdc_top`` -0.15 ns on ``u_vc_fetch*.capture_data``, run 24); every other endpoint keeps at least
+0.28 ns. The grade therefore rests on the memory read.

Offset needed. At the slow corner the read data leave the SRAM 6.93 ns after ``B_CLK`` (6.92 ns
for a VC buffer), and the capture scan flop needs 0.32 to 0.33 ns of setup; with the 0.215 ns
uncertainty that is 0.33 ns more than the period. The capture registers' clock must therefore
arrive at least 0.33 ns after the SRAM's read clock, counted as the setup check counts it: the
capture clock with the early derate and the launch with the late one, less the common path. The
clock report counts every sink's late arrival, so the spread that it sees between the SRAM pin
and its capture registers is that offset plus 10% of the capture's own branch after it parts
from the SRAM's (the gate, its tree and the delay buffers, about 1 ns, so 0.1 ns). The read
closes with 0.05 ns of slack at a spread of about 0.48 ns, within the 0.6 ns that each tree
allows, SRAM clock pins included, if every other register stays between the SRAM pins and the
capture registers.

============================================ ================ ================ ===================
Figure (slow corner, run 24)                 ``pdc_quad``     ``pdc_top``      Limit
============================================ ================ ================ ===================
Access plus setup plus uncertainty, over the 0.33 ns          0.32 ns          --
period
Capture slack at the finish stage            +0.021 ns        +0.038 ns        0 or better
core_clk tree spread, SRAM pins included     0.527 ns         0.554 ns         0.6 ns
scan_clk spread over all registers, flat     --               0.585 ns         0.6 ns
Capture registers onward (setup / fast hold) +0.727 / +0.177  +1.298 / +0.217  0 or better
SRAM input paths (setup / fast hold)         +22.40 / +0.177  +4.320 / +0.218  0 or better
============================================ ================ ================ ===================

The grade is judged not to close if the spread that the read needs for zero slack passes 0.6 ns
in any tree: that would be the case at the top with the capture gates left where the tree
builder put them, since the SRAMs' branch parts from the registers' near the root there and the
derates on two ns of separate branches cost 0.16 to 0.25 ns. Moving each gate onto its SRAM's
branch brings that to about 0.1 ns. In shift mode the same trees carry ``scan_clk``, and the
scan clock balance aligns their entries to half a balance buffer (0.08 ns), so the chip-wide
spread stays within 0.6 ns only while each tree stays within about 0.5 ns; that is the binding
limit of the grade. The capture registers launch into the coder lanes and the transport stages
with 0.7 ns or more to spare, and the SRAM inputs have 4.3 ns, so the offset costs nothing
elsewhere. No RTL change shortens the access, and the RTL is revision B's.

How the offset is built (flow README, The 140 MHz grade): the capture registers stand in the
rows in front of their SRAM output pins, the SRAM clock pins are brought within 0.04 ns of the
latest read clock, the top's capture gates move onto their SRAM's branch, and ``buf_1`` steps
behind each gate delay its tree until its registers have 0.06 ns of setup slack, with no step
past a 0.5 ns spread at the tree. After routing, the setup ECO evens out again what routing
moved.

Other changes of the grade: spare flops on every clock in turn (``core_clk`` 10 and ``adc_clk``
4 in the partition, ``core_clk`` 7 and ``pclk`` 3 at the top), and the reset release nets built
as balanced trees (8 in the partition, 12 at the top, depth 2 or 3 below their driver, with at
least 4.2 ns of recovery and 0.31 ns of removal slack at the slow and fast corners; ``make
reset-report-g140``).

The low-power implementation lp
-------------------------------

lp is revision B's function at 115 MHz with clock enables added where registers hold, laid out
again on all layers in the same outline, macro places and partition row, with revision B's pins
at the top (flow README, The low-power implementation lp). Its RTL is revision B's with one more
patch, ``eco/lp.patch``, that adds ``pdc_clock_gate`` instances and moves registers behind them:
ports, registers, ``ID`` (0x5044_4313) and every cycle at the ports are revision B's.

Where the power went. Sign-off's per-instance power of revision B over the whole workload run
(35,434 cycles, typical corner) gave 12.35 mW for the partition: flops 6.76 mW, clock network
4.77 mW, logic 0.38 mW, SRAMs 0.44 mW. Traced from each flop's clock pin, 1,395 of its 5,286
flops stood behind no clock gate and drew 5.78 mW of the flops' 6.76; the tree buffers that clock
them, above every gate, drew 3.95 mW more. The coder lanes, the channel arbiter and the packer
held most of them; the rest are the pointer synchronizers, the reset stages, the ADC side and
the spares. At the top the VC buffers (181 flops each), the fetch pipelines (40 each) and the VC
arbiter held most of the top's own 1,068 free flops.

Exact enables. An enable is exact when, in every state and for every input, the register's next
value equals its value whenever the enable is low. A gate over a group of registers opens on the
OR of its registers' exact enables. Three kinds serve:

- the condition under which the RTL already assigns the register (``if (map_valid)``), where
  the register holds otherwise;
- for a register that takes a signal every cycle, the signal and the register's own value
  (``map_valid <= word_valid`` holds while both are 0), or the events that can change the signal;
- for a register that loads a function of other registers every cycle, the comparison of its
  next value with its value (``pkt_data != head_data``), which is exact by construction and
  costs an XOR a bit and an OR tree before the gate's enable.

Registers that load every cycle, such as ring 0's read address, which has no reset and follows
the channel choice while ``B_MEN`` is low, and ``pkt_data``, which shows the next header while
``pkt_valid`` is low, are gated only by their comparison term. A lane's ``blk_ready`` rises at the
first edge after reset with no traffic: its gate opens whenever its next value differs. The
synchronizer flops keep their clock.

The flops column counts the registers that lp's netlist has behind the unit's new gates.

================================ ====== ======= ==========================================================
Unit                             Flops  Gates   Enables (OR of the group's exact enables)
================================ ====== ======= ==========================================================
coder lane (each of three)       255    7       word or block start, ready flag's next value differs;
                                                mapped pair; filled block to the last split; sums valid
                                                or their next values differ; fetch load or an item
                                                going in; an item going in, a word leaving, the
                                                placement flags, or the placement registers' next
                                                values differ; a word in, a packet complete, a pop
channel arbiter                  246    5       an arrival or a reservation; a reservation, its two
                                                spacing edges, or the watermark copy differs; a
                                                reservation, a grant or the served flags; a grant and
                                                the edge after it; a read issued and the edges after
                                                it, or the lane select differs
packer                           86     2       an assignment, a word sent or the ready copy differs;
                                                a word sent and the edge after it, or ``pkt_data``'s
                                                next value differs
VC buffer (each of four)         174    2       a word, an event or a flush, a commit on its way, a
                                                frame taken, or the watermark copy, commit word
                                                counts, back-pressure or timeout flags differ; a frame
                                                closed
VC fetch (each of four)          40     1       a flush, a read issued and its stages, a credit, a pop,
                                                or the address copy or head flag differ
VC arbiter                       39     1       an eligible VC, a header issued or a credit strobe
================================ ====== ======= ==========================================================

What keeps its clock, and why: the arbiter's read address, lane, start and last registers (26
flops) load every cycle, and their next values index the three lanes with two bits, so the RTL
leaves them open for lane 3, which no reset state reaches. A register-by-register proof
compares two synthesized netlists there, and each synthesis fills that open value its own way,
so a gate on them could not be proved exact; they stay as in revision B. The arbiter's choice
registers (18 flops) load every cycle through the deepest logic of the partition, and an exact
enable there would be their full comparison after it. The link port (54 flops), quadrant control
(40), the frame builder's and APB registers' few free flops, and the reset and pointer
synchronizers stay as they are.

Budget of the goal. Each of the partition's free flops draws about 4.5 uW, a gated one 0.1 to
0.5 uW. With the lanes' registers changing in about half the cycles of a block, the estimate
before layout was a saving of 2.5 to 3.5 mW at the partition, against the 2.47 mW that the goal
needs, and of the same share at the top's own flops. A new gate draws about 1.8 uW of its own
(revision B's 88 gates drew 0.157 mW), so no group of fewer than a few flops gets one.

Timing. Each new gate stands directly on its clock, never behind another gate, and the tree
builder balances its branch with the free ones; a gate's clock-to-output (0.18 to 0.47 ns at the
slow corner) is inside the branch that the builder balances. The comparison terms lengthen the
paths into the gates' enables by an XOR and an OR tree; they start at registers and end at the
gate's latch. After routing the
partition's worst path is revision B's SRAM read (+1.080 ns), and the top's ends at a VC buffer
gate's enable (+0.605 ns at sign-off, run 26).

The compact derivative
----------------------

The compact derivative is lp laid out again on all layers at 115 MHz in an outline at least 20%
smaller at each level, for a chip with less room for the block (flow README, The compact
derivative). Its RTL, constraints and netlists are lp's: synthesis runs lp's settings on lp's
RTL, and the equivalence job proves the netlist equal to that RTL. Levels, modes, clocks,
budgets, pin sides and their order, the macro set and the partition row are lp's; the outline,
macro places, pin places, grid, trees and routing are new. This section was written while the
first compact layouts were judged (run 28), not before them; its figures are those of the
outline that was signed off, and the attempts before it are in the run record.

Goals. ``die_area_um2`` at most 1,120,000 um2 for the partition and 6,160,000 um2 for the top
(20% below lp's 1,399,820 and 7,703,300 um2), power within 3% of lp's (6.20 and 31.1 mW), and
every other target of the specification at 115 MHz. The area goal takes the place of the 52%
starting utilization for this derivative only.

Partition outline. Outlines are whole rows of 3.78 um; lp's side is 313 rows (1,183.14 um).
279 rows (1,054.62 um, 1.1122 mm2) is the largest square under the goal, and 280 rows
(1.1202 mm2) is over it. The partition is 274 rows, 1,035.72 um a side, 1,072,716 um2 (23.4%
below lp), because the top's band needs the height that five fewer rows free (Top outline). The
core starts 5 sites (2.40 um) from the west edge and one row from the south and north edges, and
ends at the last whole site 2 um inside the east edge: 2,148 sites (1,031.04 um) by 272 rows
(1,028.16 um). The netlist that enters placement (scan flops counted as scan flops) holds
430,143 um2 of cells and two SRAMs of 301,300 um2: 68.2% of the die with the SRAMs, 55.8% of the
die without them, and 58.6% of the rows beside the SRAMs and their halos. As placed, before the
tree, the cells and SRAMs fill 70.2% of the die (lp: 52.3% at the start, 53.9% as placed). The
compact floorplan check holds the starting utilization to 66% to 71% and the placed one to 65% to
80%, windows about these figures that leave room for a synthesis that moves the cell area by a
few percent (design review, case C3).

Partition floorplan. lp's: ``u_ring0`` in the north-west corner in R0 and ``u_ring1`` in the
south-west corner in MX, flush with the core's west edge, pins facing the band between them,
halos of 10 um east and 15 um towards the band. Each SRAM is 685.5 x 219.77 um, so the band
between the rings is 1,031 um wide and 558.6 um high (y = 238.55 to 797.17 um), and the east
column beside the rings 335.5 um wide (x = 697.9 to 1,033.4 um); lp's column was 483 um. Each
ring's 32 ``DOUT`` capture flops (about 2,000 um2 as scan flops) and its inputs' hold cells
(10,540 um2 of hold buffers in the whole partition at the end) sit along its 685.5 um pin edge:
a strip of five rows (18.9 um) there holds 12,950 um2, enough for both. The ADC pins keep lp's
places, 698.40 to 754.08 um along the south edge, beside the capture logic; the north pins start
at lp's 698.40 um and end as far from the east edge as lp's last did (1,044.00 um).

Top outline. Four partitions, three 20 um channels and two 20 um margins are 4,242.88 um wide,
8,840 sites (4,243.20 um), and the two 4 um core margins make 4,251.20 um. The height is the
30 um south strip, a partition, the band and a VC SRAM (219.77 um) with the two core margins, in
whole rows. At 6,160,000 um2 the top is at most 1,449.01 um, 383 rows (1,447.74 um), which leaves
a band of 154.2 um: the top is 4,251.20 x 1,447.74 um, 6,154,632 um2 (20.1% below lp). With
279-row partitions the same goal leaves at most 1,421.28 um and a band of about 109 um, 128 um
with 277 rows and 143 um with 275 rows; the top's global route overflowed in the band at each
of these (run 28), and the band of 154 um is the first that routed without overflow, with the
placement density and keep-outs below. The top's own cells take 30% of the rows free for them
as global placement starts (placement's own count; 0.36 mm2 at the end).

Top floorplan. Each VC SRAM in R0 above its own partition, centred on it and flush with the core's
north edge (x = 194.88, 1,250.88, 2,306.40 and 3,362.40 um, y = 1,219.05 um), pins facing south;
a 20 um keep-out round each (lp: 10 um), since the band's last overflowing gcells lay under the
SRAMs' pin edges, where their hold and capture cells crowded the pins' wires. The gaps between the
SRAMs are 370.5 um wide (330.5 um between keep-outs). The band between the partitions' north edge
(1,065.72 um) and the SRAMs' south edge is 153.3 um high, 129.3 um free between the partitions'
4 um halo and the SRAMs' keep-out. The channels between the partitions lose their rows and the
margins beside the row of partitions get placement blockages from the south strip up to the
partitions' north edge: in lp, 43 cells stood in those rows, and the wires of those in the
channel between partitions 1 and 2 climbed its 20 um to the band, where they made 24 of the 34
overflowing gcells of lp's last global route. Global placement aims at a density of 0.48 (lp's
0.60), since the free rows are only 30% full, and the SRAM gaps stood half empty while the band
under the SRAMs' pin edges overflowed. It is also asked to be routability driven; its log
does not show what that changed.

Pins. Every signal pin stays on lp's edge and in lp's order along it, and moves with the
outline: along each edge a group is mapped linearly from its span in lp onto its span in the
compact outline, put on the pin layer's tracks and pushed apart to at least two tracks
(``flow/compact/floorplan.tcl``). Each quadrant's ADC pins shift with its partition, so that
they stay under its ADC pins; the 128 host-side pins go to the middle gap of the SRAM row
(1,958.40 to 2,284.32 um, from lp's 2,168.16 to 2,664.48 um); the 44 link pins go to the same
share of the band's height on the east edge (1,091.58 to 1,198.26 um). A check compares each
level's LEF with lp's (name, direction, layer, edge and order).

Link port region. The 45 registers on the link's port paths stand in a region at the east end of
the band at a density of 0.5 over the band's free height: 44.64 x 129.33 um at x = 4,202.40 um,
so every one lies within 46 um of the east edge (the check allows 100 um).

Spare cells. The partition keeps lp's grid (180 x 180 um, spare flops on ``core_clk`` and
``adc_clk`` in turn, none behind a gate): 145 gates and flops, 9 of them flops (6 and 3),
0.82% of its cells. At the top lp's 360 x 120 um grid, centred on the core, would put no row in
the band (design review, case C2). The compact top's grid is 240 x 120 um with a row on the
band's centre line (y = 1,142.38 um): 27 points, 229 gates and flops, 13 of them flops (9 on
``core_clk``, 4 on ``pclk``), 1.66% of the top's cells as placed; 144 of them, 8 flops, lie in
the band.

Grid. The partition keeps lp's grid (TopMetal1 straps at 75.6 um, Metal5 over the SRAMs). The
top's TopMetal2 straps keep lp's pitch (75.6 um per net); its TopMetal1 straps go from 75.6 to
302.4 um per net (151.2 um between ``VDD`` and ``VSS``), since each strap's via stack to the rails
takes Metal2 to Metal5 tracks and the band's overflowing gcells lay on the strap columns. lp's
drops were 0.04% and 0.07% of the 1.5% a level; four times fewer straps in the band cannot bring
the top near its limit.

Trees and timing. The trees are lp's settings on shorter wires: at the slow corner on the flow's
parasitics the top's ``core_clk`` tree inserts 2.34 to 2.69 ns (lp 2.60 to 3.03) and the mean
arrival over all ``core_clk`` registers falls from 2.660 to 2.448 ns. The link budgets are set
against that mean arrival, so the chip's clock plan sees the compact's (integration notes).
Synthesis keeps lp's settings: its area recovery was not needed for the outline, since the cells
fill the compact partition's free rows to 59% at the start.
