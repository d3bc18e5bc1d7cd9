Rosebud-PDC interface specification
===================================

Rosebud-PDC takes the samples of four detector quadrants, each with eight
column-ADC channels, codes them losslessly in blocks of 16 samples and sends the
packets as frames on four virtual channels (VCs) of a two-lane SpaceFibre link.
VC ``q`` carries the packets of quadrant ``q``. This page defines what is seen
at the ports and in the registers of the top ``pdc_top`` and of the partition
``pdc_quad``, fully enough to build a testbench from it. The structure behind it
is described in the Rosebud-PDC plan.

Times are given in rising edges of the named clock. "Edge k" of a clock is its
k-th rising edge, counted from the edge named in the text. All ports are
active high unless the name ends in ``_n``.

Clocks
------

========== ======== ======== ==========================================
Clock      Period   Stops    Domain
========== ======== ======== ==========================================
core_clk   8.695 ns never    coding, buffering, link and control registers
adc_clkQ   25 ns    yes      ADC capture and ring writes of quadrant Q
pclk       40 ns    no       APB slave
scan_clk   40 ns    --       scan shift only (``test_mode`` = 1)
========== ======== ======== ==========================================

The four ADC clocks are asynchronous to each other and to ``core_clk``. Each
may stop in either phase and restart at any time. ``pclk`` is asynchronous to
``core_clk``.

Top ports
---------

=================== === ======= ==========================================
Port                Dir Clock   Function
=================== === ======= ==========================================
core_clk            in          core clock
rst_n               in  async   chip reset, asserted low
link_data[31:0]     out core    frame word
link_vc[1:0]        out core    VC of the word
link_sof            out core    word is a frame header
link_eof            out core    word is the last word of its frame
link_valid          out core    a word is presented
link_ready          in  core    the link layer takes the presented word
link_credit[3:0]    in  core    one frame credit for VC ``v`` per cycle high
link_lanes[1:0]     in  core    active lanes (0, 1 or 2; 3 reads as 2)
adc_clkQ            in          ADC clock of quadrant Q (Q = 0 to 3)
adcQ_sample0[13:0]  in  adc Q   earlier sample of the word
adcQ_sample1[13:0]  in  adc Q   later sample of the word
adcQ_channel[2:0]   in  adc Q   channel of both samples
adcQ_valid          in  adc Q   a word is presented
pclk                in          APB clock
presetn             in  async   APB reset, asserted low
apb_paddr[11:0]     in  pclk    byte address
apb_psel            in  pclk    APB select
apb_penable         in  pclk    APB access phase
apb_pwrite          in  pclk    write access
apb_pwdata[31:0]    in  pclk    write data
apb_prdata[31:0]    out pclk    read data
apb_pready          out pclk    transfer completes
apb_pslverr         out pclk    address not mapped
scan_clk            in          scan shift clock
test_mode           in  static  1 in every test mode
scan_en             in  scan    1 while shifting
scan_in[19:0]       in  scan    chain inputs
scan_out[19:0]      out scan    chain outputs
=================== === ======= ==========================================

In functional mode ``test_mode`` and ``scan_en`` are 0, and ``scan_in`` and
``scan_clk`` are ignored. Chains 0 to 15 belong to the partitions (chain ``4q + i`` is chain
``i`` of ``u_quadq``), chains 16 to 18 to the top's core domain and chain 19 to
its pclk domain.

Partition ports
---------------

The partition ``pdc_quad`` has one parameter, ``CODER_LANES`` (1 to 3,
default 3), and is always built with its default.

=================== === ====== ===========================================
Port                Dir Clock  Function
=================== === ====== ===========================================
adc_clk             in         ADC clock
adc_sample0[13:0]   in  adc    earlier sample of the word
adc_sample1[13:0]   in  adc    later sample of the word
adc_channel[2:0]    in  adc    channel of both samples
adc_valid           in  adc    a word is presented
core_clk            in         core clock
rst_n               in  async  partition reset, asserted low
pkt_data[31:0]      out core   packet word
pkt_sop             out core   word is a packet header
pkt_eop             out core   word is the last word of its packet
pkt_valid           out core   a word is transferred in this cycle
pkt_ready           in  core   the top can take words (see below)
cfg_watermark[4:0]  in  core   channel watermark in blocks (quasi-static)
evt_packet          out core   one-cycle pulse for each packet sent
evt_gap             out core   one-cycle pulse for each gap in block numbers
scan_clk            in         scan shift clock
test_mode           in  static 1 in every test mode
scan_en             in  scan   1 while shifting
scan_in[3:0]        in  scan   chain inputs
scan_out[3:0]       out scan   chain outputs
=================== === ====== ===========================================

Every ``pkt_``, ``cfg_`` and ``evt_`` signal is registered on both sides of the
boundary. A word is transferred at every edge at which ``pkt_valid`` is 1. The
top never stalls a word once it is presented. Flow control is by ``pkt_ready``,
which the partition registers. The partition presents a new word at edge
``t + 1`` only if ``pkt_ready`` was 1 at edge ``t``, so at most two words
follow the edge at which ``pkt_ready`` falls. The top holds ``pkt_ready`` at 1
while VC buffer ``q`` has at least 8 free words and fewer than six closed
frames, and at 0 otherwise. ``pkt_valid`` may drop
inside a packet. Chains 0 to 2 of the partition are on ``core_clk`` and chain 3
on ``adc_clk``.

ADC input
---------

A word is taken at every ``adc_clk`` edge at which ``adc_valid`` is 1. It
holds two consecutive samples of channel ``adc_channel``, ``adc_sample0``
first. A channel's words form blocks of 8 words (16 samples) in arrival
order. The first word of a channel after its partition's reset opens block 0,
and every 8th word after it opens the next block. Words of different channels
may interleave in any order.

Each channel has a ring of 16 blocks. At the first word of a block the
partition decides whether the block is admitted. It is admitted if and only if
the channel's ring has a free block slot, which is the case while fewer than 16
blocks of that channel are waiting or being read. A block that is not
admitted is dropped whole (all 8 words), and its block number is still used.
A freed slot serves a block whose first word is taken from the third
``adc_clk`` edge after the core edge at which the ring takes the read address
of the freed block's last word (in simulation; as for the APB, a synchronizer
can take one edge more in silicon).
Block numbers count from 0 per channel and wrap at 4096. The input delay of
the ADC bus is 2 ns minimum and 11 ns maximum, against the ``adc_clk`` pin.

Coding
------

Each admitted block is coded into one packet. With the block's samples
``x[0]`` to ``x[15]`` (14-bit unsigned), ``x[0]`` is sent as the reference.
For ``i`` = 1 to 15 the prediction is ``p = x[i-1]``, the residual
``d = x[i] - p`` and ``t = min(p, 16383 - p)``. The mapped residual is

- ``m[i] = 2d`` for ``0 <= d <= t``,
- ``m[i] = 2|d| - 1`` for ``-t <= d < 0``,
- ``m[i] = t + |d|`` otherwise,

which lies in 0 to 16383. For a split ``k`` (0 to 13) the block costs
``C(k) = sum over i of ((m[i] >> k) + 1 + k)`` bits, and without compression
210 bits. The option is the smallest ``k`` with the least ``C(k)``. If that
``C(k)`` is 210 or more, the block is sent without compression (option 15).
Option 14 is never sent. For example, a block whose samples all equal 5000
has every ``m[i]`` = 0, ``C(0)`` = 15, and goes out with option 0 in a
29-bit payload.

The payload is a bit string sent from bit 31 of the first payload word
downwards and zero-padded to a whole word. It holds the 14-bit reference, most
significant bit first, then for each ``i`` in order either ``m[i] >> k``
zeros, a one and the ``k`` low bits of ``m[i]`` (most significant first), or,
without compression, the 14 bits of ``m[i]``. The payload is
``14 + C(k)`` or 224 bits, so 1 to 7 words.

Packet format
-------------

A packet is a header word followed by its payload words (2 to 8 words).

======== ====================================================
Bits     Header field
======== ====================================================
31:29    channel
28:17    block number
16:13    option (0 to 13 split ``k``, 15 no compression)
12:8     0
7:0      payload length in bits (29 to 224)
======== ====================================================

Packets of one channel leave the partition, and the top, in block-number
order. Packets of different channels may leave in any order. ``evt_gap``
pulses with a packet whose block number is not one more (modulo 4096) than
that of the channel's previous packet since the partition's reset, or, for the
channel's first packet, not 0. Because the count wraps, a gap of exactly 4096
dropped blocks (or a multiple) raises no ``evt_gap``. ``evt_packet`` pulses
once per packet. Both pulses come with the header's transfer on ``pkt_``.

Channel choice
--------------

Among the channels with at least one complete block waiting, the partition
codes next a block of a channel whose waiting count is at or above
``cfg_watermark``, if there is one, and among those the one with the most
blocks waiting. While no channel has reached the watermark, the channels with
a block waiting are served round-robin. Ties go round-robin as well, so,
but for the ring exception below, a watermark of 0 always serves the fullest
channel first and a watermark of 17 or more never does. Round-robin takes the
lowest-numbered eligible channel above the channel last given to a lane, or
else the lowest-numbered eligible channel, and starts from channel 0 after
reset. In revision A the choice has no ageing, and while other channels stay at
or above the watermark, a channel below it can wait without bound. Revision B
adds the forced choice below.

The ring ports add one exception. Channels 0 to 3 are read through one port
and channels 4 to 7 through the other, and a port feeds at most two lanes. A
lane has reads outstanding on the ring of the block it has been given but not
yet started to read, and on the ring of the block it is still reading, so at a
block change it can have reads outstanding on both. When a lane is given a
block while both other lanes have reads outstanding on the ring of the channel
chosen above, and the other ring has a block waiting, it gets a block of the
other ring instead, chosen by the same rule among that ring's four channels
alone. For example, with ``cfg_watermark`` = 8, 12 blocks waiting in channel
2, 3 in channel 5 and none elsewhere, and the other two lanes reading blocks
of channels 1 and 3 with no further block given to them, the lane is given a
block of channel 5. With fewer than three lanes the exception never applies.

Ageing (revision B)
~~~~~~~~~~~~~~~~~~~

In revision B every eighth block given to a lane is a forced choice. The
partition counts the blocks it gives to lanes, modulo 8, from 0 after its
reset. The block given while the count is 7 is taken round-robin over every
channel with a complete block waiting, whatever the watermark and the waiting
counts. The round-robin starts above the channel of the last forced choice (from
channel 0 after reset), across both rings in channel order. The ring exception
does not apply to a forced choice. The lane is given the forced block even when
both other lanes have reads outstanding on its ring, and then waits for that
ring's port. Only the forced choice moves the forced pointer, so the choices
in between can't steer it.

For example, take channel 4 always holding a block without being the fullest,
channel 5 below the watermark, and channel 2 above it. Every seven choices go to
channel 2. The forced choices then alternate between channel 4 and channel 5
(and any other channel with a block), so channel 5 gets at least one block in
every 8 x 8 choices.

The bound, as the packet port shows it: take a block B of channel c and count
from the ADC word that completes B to B's header on ``pkt_``. If w headers of
channel c leave in that span, B's included, then at most 63w + 21 headers of
other channels leave in it. The argument, in blocks given to lanes after the
completing word:

- Channel c has a block waiting until B is given, so the forced round-robin
  can't pass it. Between two forced choices of c come at most seven forced
  choices of other channels, and each forced choice closes a round of seven
  others. B is given at the latest with the w-th forced choice of c, so at most
  64w blocks are given before it, w of them of channel c. That leaves 63w for
  other channels.
- 21 headers come from blocks already on their way: 12 started and not yet
  headed (the order queue holds four blocks a lane), 3 given and not yet
  started (one a lane), 2 given after B but started before it by the other
  lanes, 2 given while the completing word crosses into the core domain (one
  reservation at most every three core cycles over the four cycles of the
  pointer synchronizer and the arrival count; the ring takes the word at the
  edge that completes B), and 2 that the bound keeps as margin.

Since a channel holds at most 16 blocks, no block waits behind more than
63 x 16 + 21 = 1,029 headers of other channels. The partition port check
holds every block of every run to 63w + 21.

End to end, the slow-channel run of the testbench (``slow_channel_link``, seed
13) has all four quadrants at the full ADC rate with noise samples, channel 5
of quadrant 1 at a 64th of that rate, ``link_ready`` always 1 and, once the VC
buffers have filled, every credit returned, so the link is the only limit. It
has three phases. For its first 8,000 core cycles credits come back slowly (a
strobe in 2% of the cycles while a VC holds fewer than 2 credits), which fills
the VC buffers. For the next 60,000 cycles every credit is returned (each VC's
count is topped up to 8), and the blocks of the slow channel completed in this
phase are measured. The ADCs then stop and the link drains, for at most 30,000
cycles. The longest wait depends on which phases between the quadrants' ADC
clocks and ``core_clk`` the measured phase covers, so its figure holds for
this length and seed. Its bound from the ADC word that
completes a block of the slow channel to that block's header on the link is
6,000 core cycles:

- The slow channel's blocks are 64 x 64 ADC words apart in its quadrant (over
  11,000 core cycles), more than the bound, so w = 1 for each of them, and at
  most 84 other headers, or 85 packets of at most 8 words (680 words), enter
  VC buffer 1 ahead of the block's header.
- VC buffer 1 holds at most 512 words at the completing word. So at most 1,192
  words of VC 1 go out on the link before the header, in frames of at least 57
  words (a frame is closed only when the next packet of at most 8 words would
  take it past 64).
- All four buffers stay above ``VC_WATERMARK`` once they have filled, because
  every partition makes more words than its quarter of the link takes. The VCs
  are then granted round-robin, one frame of at most 64 words each, so VC 1
  sends a frame in every 4 x 65 = 260 cycles.
- The 1,192 words and the frame that holds the header take at most 22 rounds,
  5,720 cycles. ``FRAME_TIMEOUT`` is 128 in the run, and coding and the
  pipeline add less than 150 cycles, which gives 6,000.

The testbench prints the longest such wait as ``FIGURE
slow_channel_link_wait_cycles`` and fails above 6,000. With the forced choice
disabled, which is revision A's choice, the same run waited 41,586 cycles,
because the slow channel then only gets a block once several have piled up.

A channel's blocks may be coded by several lanes at once, and their packets
still leave in order. The waiting counts, the lanes and their order are not
seen at the ports, so at the ports the channel choice shows only in the
coded rate and in which channels overflow. The testbench checks the order of
each channel's packets and the coded rate, not the choice itself.

Frame format
------------

A frame is one header word followed by one or more whole packets of one VC,
at most 64 words in all. ``link_sof`` marks the header and ``link_eof`` the
last word. ``link_vc`` gives the VC on every word.

======== ====================================================
Bits     Frame header field
======== ====================================================
31:30    VC
29       restart: first frame of the VC after a chip or quadrant reset
28:24    packet count (1 to 31)
23:17    frame length in words, header included (3 to 64)
16       0
15:0     frame sequence number of the VC, from 0 after chip reset
======== ====================================================

A frame is only started when all its words are in the VC buffer, so a frame
once started is never held up by its quadrant. Complete packets of a VC are
gathered into an open frame in arrival order. The open frame is closed when
the next packet would take it past 64 words, and it is also closed when it is
granted. A VC has a frame ready when it has a closed frame, or an open frame
with at least one packet that has waited ``FRAME_TIMEOUT`` cycles since its
first packet was complete, or an open frame with at least one packet while
the VC's restart flag is set.

Link transfer
-------------

A word is transferred at every ``core_clk`` edge at which ``link_valid`` and
``link_ready`` are both 1. The output register holds its word while
``link_valid`` is 1 and ``link_ready`` is 0, and loads the next word, or
``link_valid`` = 0, at every edge at which ``link_ready`` is 1 or
``link_valid`` is 0. So ``link_ready`` may wait for ``link_valid``. Words of one
frame are contiguous. From a frame's header to its last word ``link_valid``
stays 1 and only that frame's words are presented. ``link_ready`` = 0 while
``link_valid`` = 1 is a retry stall, and holds the presented word for as long
as it lasts.

Every link output comes straight from a register and every link input goes
straight into one. Input and output delays are 5.65 ns against the link
layer's registers, which are clocked at the mean ``core_clk`` arrival of the
link port registers.

Credits and grant
-----------------

A 1 on ``link_credit[v]`` at an edge gives VC ``v`` one frame credit. Credit
counts are 8 bits, start at 0 after chip reset and saturate at 255. Strobes on
several VCs in one cycle all count. Granting a frame takes one credit. A
strobe sampled at edge ``k`` and a grant of the same VC set at edge ``k + 1``
leave the count unchanged.

A VC is granted its next frame when it has a frame ready and a credit, the frame
builder has passed the last word of the previous frame to the link port,
``link_lanes`` is not 0, and no retry stall was seen at the previous edge. The
link port holds up to four words ahead of the output register, so without retry
stalls the grant comes while the previous frame's last words are still on their
way, and the next header follows its last word without a gap. Retry stalls hold
those words, and the grant can then come many cycles before the previous frame's
last word is presented.

Among the VCs that qualify, a VC with its restart flag set wins first, then a
VC whose VC SRAM holds at least ``VC_WATERMARK`` packet words not yet read
towards the link port. The up to 8 words in its prefetch FIFO and read pipeline
do not count, so the order is free for a VC holding ``VC_WATERMARK`` to
``VC_WATERMARK`` + 7 words. Ties go round-robin from the last VC granted.

A lane count of 0 means the link is down. No frame is then granted, and a frame
already granted finishes as ``link_ready`` allows, even if the lane count fell
to 0 before its header was presented. At the ports, ``link_lanes`` was therefore
not 0 at some edge from the first presentation of the fifth link word before the
previous frame's last word up to the third edge before the header is presented.
After an idle link that is the third edge before the header.

The grant is made in the cycle after a credit is registered. With a credit
strobe sampled at edge ``k`` into the port register, a frame ready and the
link idle, the grant register is set at edge ``k + 1`` and the frame header is
presented on the link at edge ``k + 3`` at the latest. The specification's
bound from the credit strobe to the first word is 6 cycles.

Resets
------

Every reset asserts asynchronously and is released through two synchronizer
flops and one release stage in its domain. With the reset pin rising before
edge 1 of the domain's clock, the domain leaves reset after edge 3, and edge 4
is the first at which an input is accepted.

=============== ======================== =========================================
Reset           Domain                   Action
=============== ======================== =========================================
rst_n           top core domain, and     everything but the APB slave: control
                every partition          registers to their reset values,
                                         counters, credits, VC buffers and frame
                                         sequence numbers to 0
presetn         pclk domain              APB slave only: ``apb_prdata`` and
                                         ``apb_pslverr`` to 0. Control registers,
                                         counters and streams are untouched
quad_rst_n[q]   core and adc domain of   partition ``q`` flushes (see Quadrant
(internal)      partition ``q``          enable)
=============== ======================== =========================================

Release latencies, counted as above:

======================================= ==============================================
Access                                  First edge that counts
======================================= ==============================================
credit strobe after ``rst_n`` rises     ``core_clk`` edge 4
ADC word after ``rst_n`` rises          ``adc_clkQ`` edge 4 after the partition's reset
                                        rises, which is 4 ``core_clk`` edges
                                        after ``rst_n``
ADC word after a quadrant restart       ``adc_clkQ`` edge 4 after ``quad_rst_n[q]``
                                        rises
APB transfer after ``presetn`` rises    ``pclk`` edge 4. A transfer started earlier
                                        waits with ``apb_pready`` low
APB transfer during ``rst_n`` low       waits with ``apb_pready`` low and is carried
                                        out once the core domain is out of reset
======================================= ==============================================

Inputs at earlier edges are ignored. The link layer must therefore send its
first credits no earlier than edge 4 after ``rst_n`` rises. After chip reset
``quad_rst_n[q]`` rises at ``core_clk`` edge 4, so each partition's core domain
leaves reset after edge 7.

Quadrant enable
---------------

Writing 0 to ``QUAD_ENABLE[q]`` stops quadrant ``q`` in this order:

1. At the edge that writes the register, the top stops taking ``pkt_`` words
   and ``evt_`` pulses of partition ``q``. A packet whose words were partly
   taken is discarded.
2. Two edges later ``quad_rst_n[q]`` falls, and partition ``q`` is reset.
3. VC ``q`` is flushed at its next frame boundary. A frame of VC ``q`` already
   granted (its credit taken) completes from the buffer, and every other word
   of VC ``q`` (whole packets, the open frame, the prefetched words) is
   discarded. With no frame of VC ``q`` granted, the flush happens at once.

Writing 1 to ``QUAD_ENABLE[q]`` restarts it. Writing a bit with the value it
already holds changes nothing. ``quad_rst_n[q]`` rises at the second edge after
the write, or, if the flush is still pending, at the third edge after the
frame builder passes that frame's last word to the link port, which the ports
show only to within the words that the link port holds ahead of its output
register (``QUAD_STATUS`` shows the rise), and never less than 8 edges after it
fell. The top takes ``pkt_`` words again
from edge 4 after the rise. The VC's restart flag is set by the flush, and its
next frame carries restart = 1 and is granted ahead of the other VCs at the
next frame boundary. The partition starts again with block 0 on every
channel.

The specification's bound for a restart is 400 ``core_clk`` cycles from the
rise of ``quad_rst_n[q]`` to the restarted VC's first header on the link,
with the ADC of that quadrant sending one word per ``adc_clk`` cycle to its
eight channels in turn and the other three VCs saturating the link. The
testbench measures it from the start of the enabling APB write, which is
earlier. Credits, the frame sequence number and the frames of the other VCs
are not affected by a quadrant reset.

An ADC clock may stop at any time. While it is stopped, the quadrant sends
what it has already buffered and then nothing. Every word taken before the
stop counts as buffered: a block completed by the word of the last edge before
the stop is coded and sent while the clock stands, whether the clock stops high
or low. Stopping it with
``QUAD_ENABLE[q]`` = 1 and restarting it later continues the stream where it
stopped. To start afresh, software clears ``QUAD_ENABLE[q]`` before the
restart and sets it again once the clock runs.

APB registers
-------------

The slave follows APB (AMBA 3). Address bits 1:0 are ignored, and so are write
data bits 31:16, since no writable register is wider than 16 bits. Every
transfer is carried out in the core domain, so ``apb_pready`` stays low for
about four to eight ``pclk`` cycles. A read returns the register's value in the
core domain at the moment the core carries it out, so a 32-bit counter is read
whole. A read carried out at edge E shows the credit strobes sampled up to
edge E - 2. An address that no register has returns ``apb_pslverr`` = 1 and
read data 0. A write to a read-only register is ignored without error. Bits
outside a register's field read 0, and writes to them are ignored.

The core carries a transfer out at a known edge when the slave is idle, that is
when no transfer has been on the bus for six ``pclk`` cycles. The request then
rises at the first rising ``pclk`` edge that samples ``apb_psel`` and
``apb_penable`` at 1, passes two
synchronizer flops in the core domain, and the core carries the transfer out at
``core_clk`` edge 3 after that ``pclk`` edge. A write to ``QUAD_ENABLE`` thus
sets ``quad_rst_n[q]`` at edge 5, unless a flush holds it (see Quadrant
enable), and the restarted quadrant takes its first ADC word at ``adc_clkQ``
edge 4 after that. In silicon a synchronizer can take one edge more, so these
edges hold for simulation with ideal flops.

====== ================ ==== ============ ======================================
Offset Register         Type Reset        Contents
====== ================ ==== ============ ======================================
0x000  ID               RO   0x5044_4313  bits 3:0 give CODER_LANES (3),
                                          bits 7:4 the revision: 0x5044_4303
                                          in revision A, 0x5044_4313 in B
0x004  QUAD_ENABLE      RW   0x0000_000F  bit q enables quadrant q
0x008  CHAN_WATERMARK   RW   8            bits 4:0, blocks (``cfg_watermark``)
0x00C  VC_WATERMARK     RW   128          bits 8:0, words
0x010  FRAME_TIMEOUT    RW   512          bits 15:0, core cycles
0x014  QUAD_STATUS      RO   0            bits 3:0 ``quad_rst_n``, bits 11:8
                                          flush pending for each VC
0x020  PACKETS_Q0..3    RO   0            packets taken from partition q
                                          (0x020 + 4q), 32 bits, wrapping
0x030  GAPS_Q0..3       RO   0            ``evt_gap`` pulses of partition q
0x040  FRAMES_VC0..3    RO   0            frames granted on VC v, counted
                                          between the grant and the
                                          presentation of the header
0x050  CREDITS_VC0..3   RO   0            credit count of VC v, bits 7:0
====== ================ ==== ============ ======================================

The registers and counters are on the chip reset. After a chip reset the
quadrants are enabled, so traffic starts without any APB access.

Where requests meet
-------------------

================================== =============================================
Case                               Outcome
================================== =============================================
credit strobe sampled at edge k    count unchanged (one added, one taken)
and a grant of its VC set at edge
k + 1
strobes on several VCs at one edge each VC gains one
credit at 255                      stays 255
two VCs ready at a frame boundary  restart flag first, then watermark, then
                                   round-robin from the last VC granted
two lanes finish blocks of one     packets leave in block-number order
channel
two lanes finish blocks of         order free
different channels
two channels with equal waiting    round-robin
counts
QUAD_ENABLE cleared after a frame  frame completes, flush at its end
of that VC was granted
QUAD_ENABLE set while the flush is release waits for the flush
pending
APB write and chip reset           the write is carried out after the core
                                   domain leaves reset, or before it entered
APB reset during a transfer        the transfer is either carried out whole or
                                   not at all. The core registers never take a
                                   partial or reset value from it
``evt_`` pulse of a partition      not counted
being disabled
================================== =============================================
