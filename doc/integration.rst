Rosebud-PDC integration notes
=============================

``pdc_top`` goes into the chip as one hard block. Its four quadrant partitions ``u_quad0`` to
``u_quad3`` (each an instance of ``pdc_quad``) stand in a row along its south edge, each above
the pins of its own ADC bus. A VC SRAM (``u_vcbuf0`` to ``u_vcbuf3``) sits on the north edge
above each partition, and the top's own logic fills the band between the two rows. The link
leaves on the east edge beside that band. Clocks, resets, APB and test pins are on the north
edge, in the gap between the second and third VC SRAM. The block has one supply pair, ``VDD``
and ``VSS``, on TopMetal2.

Layout figures on this page come from revision B's layout of run 30 (see the run records), read
from its routed databases and from its flat clock reports. Revision A is laid out by the same flow
from its own RTL, with the same outline, pins, macro places and supply shapes, which are those
of the release 1.1 layout (run 20).

Outline
-------

======== ================= ========== ===========================================
Level    Size (um)         Area (mm2) Source
======== ================= ========== ===========================================
pdc_top  4840.64 x 1591.38 7.703      ``DIEAREA`` of ``build/pdc_top/final.def``
pdc_quad 1183.14 x 1183.14 1.400      ``DIEAREA`` of ``build/pdc_quad/final.def``
======== ================= ========== ===========================================

The top is sized from the partition. Its width is four partitions, three 20 um channels and two
20 um edge margins (4832.56 um), rounded up to whole sites of 0.48 um, plus a 4 um core margin
on each side. Its height is the 30 um south strip, one partition, the 150 um logic band, one VC
SRAM (219.77 um) and the two core margins (1590.91 um), rounded up to whole rows of 3.78 um.

Macros as placed in ``build/pdc_top/final.def``:

==================== =================================== ================ ===========
Instance             Cell                                Lower left (um)  Orientation
==================== =================================== ================ ===========
``u_quad0``          ``pdc_quad``                        20.00, 30.00     R0
``u_quad1``          ``pdc_quad``                        1223.14, 30.00   R0
``u_quad2``          ``pdc_quad``                        2426.28, 30.00   R0
``u_quad3``          ``pdc_quad``                        3629.42, 30.00   R0
``u_vcbuf0.u_macro`` ``RM_IHPSG13_2P_512x32_c2_bm_bist`` 268.80, 1362.69  R0
``u_vcbuf1.u_macro`` ``RM_IHPSG13_2P_512x32_c2_bm_bist`` 1472.16, 1362.69 R0
``u_vcbuf2.u_macro`` ``RM_IHPSG13_2P_512x32_c2_bm_bist`` 2675.04, 1362.69 R0
``u_vcbuf3.u_macro`` ``RM_IHPSG13_2P_512x32_c2_bm_bist`` 3878.40, 1362.69 R0
==================== =================================== ================ ===========

Pins
~~~~

All 304 signal pins lie on the die edge, 0.20 x 0.72 um on Metal2 on the north and south edges
and 0.72 x 0.20 um on Metal3 on the east edge. The west edge has none. Grouped by edge and
layer, from the ``PINS`` section of ``build/pdc_top/final.def``:

===== ====== ==== ============================ =================================================
Edge  Layer  Pins Extent (um)                  Ports
===== ====== ==== ============================ =================================================
north Metal2 128  x 2168.06 to 2664.58         ``core_clk``, ``rst_n``, ``pclk``, ``presetn``,
                                               ``apb_*``, ``scan_clk``, ``test_mode``,
                                               ``scan_en``, ``scan_in[19:0]``, ``scan_out[19:0]``
east  Metal3 44   y 1240.16 to 1352.08         ``link_*``
south Metal2 33   x 718.46 to 774.34           ``adc0_*``, ``adc_clk0``
south Metal2 33   x 1921.34 to 1977.22         ``adc1_*``, ``adc_clk1``
south Metal2 33   x 3124.22 to 3180.10         ``adc2_*``, ``adc_clk2``
south Metal2 33   x 4328.06 to 4383.94         ``adc3_*``, ``adc_clk3``
===== ====== ==== ============================ =================================================

Each ADC group lies straight below the ADC pins of its partition, with the clock pin at its east
end. The link pins lie beside the logic band, which runs from the partitions' north edge at
y = 1213.14 um to the VC SRAM keep-outs at y = 1352.69 um. The clock and reset pins, by the
centre of each pin:

============= ===== ==========
Pin           Edge  x (um)
============= ===== ==========
``core_clk``  north 2500.32
``pclk``      north 2228.64
``scan_clk``  north 2455.20
``rst_n``     north 2373.60
``presetn``   north 2230.56
``test_mode`` north 2345.76
``scan_en``   north 2649.12
``adc_clk0``  south 774.24
``adc_clk1``  south 1977.12
``adc_clk2``  south 3180.00
``adc_clk3``  south 4383.84
============= ===== ==========

Routing layers
~~~~~~~~~~~~~~

========== =============================================== ==========================
Layer      Use in ``pdc_top``                              Above the block
========== =============================================== ==========================
Metal1     standard-cell rails, pin access                 closed
Metal2     signals, pins of the north and south edges      closed
Metal3     signals, clock trees, pins of the east edge     closed
Metal4     signals, clock trees                            closed
Metal5     signals, clock trees, straps over the VC SRAMs  closed
TopMetal1  signals, vertical supply straps                 closed
TopMetal2  horizontal supply straps (the supply pins) only straps, gaps between them
========== =============================================== ==========================

The top routes signals on Metal2 to TopMetal1 and its clock trees on Metal3 to Metal5. The
partitions route on Metal2 to Metal5 under their own TopMetal1 grid, and their abstract closes
Metal1 to TopMetal1 over each partition. No layer is left free above the block. TopMetal2, the
kit's top layer, carries nothing but the supply straps, and the final DEF holds no signal wire
on it. Above the partitions and the band, neighbouring straps leave 35.6 um of TopMetal2 between
them.

Supply
------

``VDD`` and ``VSS`` are the block's only supply pins, and both are horizontal TopMetal2 straps.
From them the top's TopMetal1 straps feed the Metal1 rails and the Metal5 straps over each VC
SRAM, and each partition is fed through its own TopMetal1 straps. The grid as set in the
power-grid scripts:

=========================== ========== ========== ========== ================================
Straps                      Width (um) Pitch (um) Direction  Offset (um)
=========================== ========== ========== ========== ================================
TopMetal2, supply pins      2.2        75.6       horizontal 30.0 from the core's south edge
TopMetal1, top              2.2        75.6       vertical   13.6 from the core's west edge
TopMetal1, partition        2.2        75.6       vertical   13.6 from the partition's west
                                                             edge
Metal5, over each SRAM      2.0        20.0       horizontal 10.0 from the SRAM's edge
Metal1 rails                0.44       one row    horizontal along the rows
=========================== ========== ========== ========== ================================

The pitch is that of one net, and ``VDD`` and ``VSS`` alternate 37.8 um apart. In
``build/pdc_top/final.def`` the full-width straps run from x = 0 to 4840.64 um, with centres at:

======= ======= ========================================= =============
Net     Straps  Centre (um)                               Last centre
======= ======= ========================================= =============
``VSS`` 21      y = 37.56 + 75.6 k (k = 0 to 20)          y = 1549.56
``VDD`` 20      y = 75.36 + 75.6 k (k = 0 to 19)          y = 1511.76
======= ======= ========================================= =============

Two further straps lie over the south strip, ``VDD`` at y = 14.0 um and ``VSS`` at y = 22.0 um.
The power-grid stage adds them to feed the strip's rails, which the partitions cut off from the
other straps, and draws them from edge to edge like the rest. Every strap is a supply pin with a
shape over its whole length and a 2 um shape at each end.

The chip joins each supply on TopMetal2, at the ends of its straps on the west and the east die
edge, where chip straps or a ring continue them. Every layer below is closed over the block and
there is none above it, so the straps cannot be reached from inside the outline. Chip TopMetal2
that crosses the block north to south would short the straps. ``make handoff`` checks that every
supply shape of the LEF reaches a die edge and is drawn in the GDS.

======= ============= ========================= ===============================================
Supply  Layer         Where the chip joins it   Straps
======= ============= ========================= ===============================================
``VDD`` TopMetal2     x = 0 and x = 4840.64 um  21, at y = 14.0 and y = 75.36 + 75.6 k
                                                (k = 0 to 19), 2.2 um wide
``VSS`` TopMetal2     x = 0 and x = 4840.64 um  22, at y = 22.0 and y = 37.56 + 75.6 k
                                                (k = 0 to 20), 2.2 um wide
======= ============= ========================= ===============================================

The limits of both levels give the block 3% drop per rail, 1.5% in the top's grid and 1.5% in
each partition's grid, because the two drops add. Whatever the chip's grid drops before the
TopMetal2 straps comes on top of that 3%, and no figure for it is set in the block's files.

Clocks
------

=========== ===================== ========== ============ =========== ==========
Clock       Entry pin             Period     Setup        Hold        Mode
                                  (ns)       uncertainty  uncertainty
                                             (ns)         (ns)
=========== ===================== ========== ============ =========== ==========
core_clk    ``core_clk``, north   8.695      0.261        0.05        func
adc_clkQ    ``adc_clkQ``, south   25.0       0.75         0.05        func
pclk        ``pclk``, north       40.0       1.2          0.05        func
scan_clk    ``scan_clk``, north   40.0       1.2          0.05        scan_shift
=========== ===================== ========== ============ =========== ==========

Cell and net delays are derated by 0.95 early and 1.05 late in every mode. The four ADC clocks
are asynchronous to each other and to ``core_clk``, and each may stop in either phase. ``pclk``
is asynchronous to ``core_clk``. The crossings are bound in the constraints and need nothing
from the chip.

``core_clk`` drives one tree in the top and one in each partition. Each ``adc_clkQ`` goes from
its pin through the clock buffers of the south strip straight into the ``adc_clk`` pin of its
partition. In ``scan_shift`` every root switches to ``scan_clk``.

Insertion delays for the chip's clock plan are the latest rise arrival at every register and
SRAM clock pin, measured from the block's clock pin at the slow corner with the 5% late derate,
on the layout's slow-corner parasitics. They come from the flat clock reports of the top, in
which each partition is timed from its own netlist
(``build/eco/pdc_top/flat/clocks_slow_1p08V_125C.rpt`` for ``func`` and
``build/eco/pdc_top/flat/clocks_slow_1p08V_125C_scan_shift.rpt`` for ``scan_shift``), on the
flow's parasitics of revision B's layout of run 30. The flow extracts with the kit's via
resistance, as sign-off does; on sign-off's extraction the same report gives every tree's skew
within 0.01 ns of these. The reports cover the slow corner only.

==================== ====== ========= ========= ========= ========= ======================
Clock, tree          Sinks  Min (ns)  Max (ns)  Mean (ns) Skew (ns) Limits (ns)
==================== ====== ========= ========= ========= ========= ======================
core_clk, all        23,005 2.248     2.888     2.602     0.640     insertion 5.1
core_clk, top        3,297  2.514     2.888     2.800     0.373     skew 0.6 a tree
core_clk, u_quad0    4,927  2.306     2.649     2.593     0.343     skew 0.6 a tree
core_clk, u_quad1    4,927  2.303     2.646     2.590     0.343     skew 0.6 a tree
core_clk, u_quad2    4,927  2.248     2.591     2.535     0.343     skew 0.6 a tree
core_clk, u_quad3    4,927  2.270     2.613     2.557     0.343     skew 0.6 a tree
adc_clk0             294    1.034     1.253     1.222     0.219     insertion 4.6, skew 0.6
adc_clk1             294    1.034     1.253     1.222     0.219     insertion 4.6, skew 0.6
adc_clk2             294    1.034     1.253     1.222     0.219     insertion 4.6, skew 0.6
adc_clk3             294    1.034     1.253     1.222     0.219     insertion 4.6, skew 0.6
pclk                 71     2.717     2.779     2.744     0.062     skew 0.6
scan_clk, scan_shift 24,252 5.159     5.598     5.513     0.439     skew 0.6
==================== ====== ========= ========= ========= ========= ======================

The means of the five ``core_clk`` trees lie within 0.265 ns of each other (limit 0.8 ns). A
two-port SRAM counts once for each clock, so the sinks include the SRAM clock pins, and the
spare flops are among the sinks of ``core_clk``.

At the other corners we give sign-off's figure, the mean clock arrival at the top's registers
as the top is timed with the partitions' views, as run 20 measured it; run 30 did not measure
it again. The port budgets below are set against the register nearest that mean, which the
hand-off's constraints name for each corner of the delivered layout:

========== =============== ============= ===============
Clock      slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
========== =============== ============= ===============
core_clk   2.531 ns        1.621 ns      1.104 ns
pclk       2.400 ns        1.499 ns      1.013 ns
scan_clk   3.951 ns        --            1.615 ns
========== =============== ============= ===============

Port budgets
------------

Input and output delays in ``func``, from the constraints of the top. Every input is driven by
an ``sg13g2_buf_4`` and every output is loaded with 10 fF.

=============================================== === ========================== ======== ========
Ports                                           Dir Clock and reference        Max (ns) Min (ns)
=============================================== === ========================== ======== ========
``link_data``, ``link_vc``, ``link_sof``,       out ``core_clk``, mean arrival 5.65     0.0
``link_eof``, ``link_valid``
``link_ready``, ``link_credit``, ``link_lanes`` in  ``core_clk``, mean arrival 5.65     0.0
``adcQ_sample0``, ``adcQ_sample1``,             in  ``adc_clkQ`` at its pin    11.0     2.0
``adcQ_channel``, ``adcQ_valid``
``apb_*``                                       in, ``pclk``, mean arrival     20.0     0.0
                                                out
``scan_in``, ``scan_out`` of chains on          in, ``core_clk``, mean arrival 4.35     0.0
``core_clk``                                    out
``scan_in``, ``scan_out`` 3, 7, 11, 15          in, ``adc_clkQ``, mean arrival 12.5     0.0
                                                out
``scan_in[19]``, ``scan_out[19]``               in, ``pclk``, mean arrival     20.0     0.0
                                                out
``rst_n``                                       in  none, one core period      8.695    --
``presetn``                                     in  none, one pclk period      40.0     --
=============================================== === ========================== ======== ========

The resets have no clock and are bound by a maximum delay of one period instead. In
``scan_shift`` every port has 20.0 ns each way (0.0 ns minimum) against the mean ``scan_clk``
arrival, and ``rst_n`` and ``presetn`` are bound to 40 ns. A mean arrival is taken at the
register whose clock arrival lies nearest the mean over the clock's registers, which the
constraints find with ``at_mean_arrival``.

Link
~~~~

The link delays are taken against the link layer's registers, which the block assumes to be
clocked at the mean ``core_clk`` arrival of the link port registers (the interface
specification, section Link transfer). The chip's clock plan must therefore deliver ``core_clk``
to the link layer with that latency. The block keeps 8.695 - 5.65 = 3.04 ns, or 2.78 ns after
the 0.261 ns setup uncertainty. The 5% late derate on the launch clock (0.26 ns) and the 174 ps
window in which the port registers are held round the mean leave about 2.35 ns for the
register's clock-to-output and the wire to the pin, or for the wire from the pin and the
register's setup (the plan, section Budgets). The link layer has the other 5.65 ns. For
``link_ready``, ``link_credit`` and ``link_lanes`` that is its clock-to-output delay and the
wire to the block's pins, and for the outputs the wire from the pins and the setup of its input
registers. Both minimum delays are 0 ns. Hold across the interface thus relies on the link layer
being clocked at that mean arrival, with its own clock-to-output delay and wires covering any
skew and its hold time.

Every link output comes straight from a register and every link input goes straight into one,
apart from ``link_ready``, which steers the hold multiplexers of the output registers. The link
layer may hold ``link_ready`` low until it sees ``link_valid``, and it sends its first credits
no earlier than ``core_clk`` edge 4 after ``rst_n`` rises (see Resets). ``link_lanes`` = 0 means
that the link is down, and no frame is then granted.

ADC front ends
~~~~~~~~~~~~~~

Each ADC bus is timed against its ``adc_clkQ`` as it arrives at the block's pin, without clock
latency. The front end must present a word so that the bus changes no earlier than 2.0 ns and
settles no later than 11.0 ns after the rising edge at the pin. Skew between the bus and
``adc_clkQ`` on the chip's wiring counts against this window. The block uses the other 14 ns
of the 25 ns period, less the 0.75 ns setup uncertainty. Inside, the bus passes the port
buffers of the south strip and the capture logic at the partition's south edge into the channel
registers and the rings' port A, which take each word at the edge that takes it from the pins.
``adc_clkQ`` reaches them within 1.25 ns at the slow corner (flat clock report above). An
insertion above about 2 ns, the minimum delay, would need hold delay on the bus.

A word is taken at every ``adc_clkQ`` edge at which ``adcQ_valid`` is 1. It holds two
consecutive samples of one channel, ``adcQ_sample0`` first, and each channel's words form
blocks of 8 words in arrival order. An ADC clock may stop at any time and restart later, and
the stream continues where it stopped (the interface specification, section Quadrant enable).
A block completed by the word of the last edge before a stop is sent while the clock stands, so
a front end may stop its clock right after a readout's last word.

Resets
------

Every reset asserts asynchronously and is released in the block through two synchronizer flops
and one release stage of its domain. The chip can therefore release it at any time, but the
domain's clock must run for the release to take effect. With the reset pin rising before edge 1
of the domain's clock, the domain leaves reset after edge 3, and edge 4 is the first at which an
input is accepted.

==================== ============================ ===============================================
Reset                Domain                       Action
==================== ============================ ===============================================
``rst_n``            top core domain and every    everything but the APB slave: control registers
                     partition                    to their reset values, counters, credits, VC
                                                  buffers and frame sequence numbers to 0
``presetn``          ``pclk`` domain              the APB slave only (``apb_prdata`` and
                                                  ``apb_pslverr`` to 0)
``quad_rst_n[q]``    core and adc domain of       partition ``q`` flushes
(internal)           partition ``q``
==================== ============================ ===============================================

Because the APB slave is reset by ``presetn`` alone, both pins are asserted at power-up. After
that, either can be applied alone. ``presetn`` alone leaves the control registers, counters and
streams untouched, and a transfer under way is carried out whole or not at all. During
``rst_n`` alone an APB transfer waits with ``apb_pready`` low and is carried out once the core
domain is out of reset. The quadrant reset is applied by software through ``QUAD_ENABLE[q]`` and
touches neither the credits, nor the frame sequence numbers, nor the other VCs.

First edges that count after a release (the interface specification, section Resets):

========================================= =====================================================
Access                                    First edge that counts
========================================= =====================================================
credit strobe after ``rst_n`` rises       ``core_clk`` edge 4
ADC word after ``rst_n`` rises            ``adc_clkQ`` edge 4 after the partition's reset
                                          rises, which happens at ``core_clk`` edge 4 after
                                          ``rst_n``
ADC word after a quadrant restart         ``adc_clkQ`` edge 4 after ``quad_rst_n[q]`` rises
APB transfer after ``presetn`` rises      ``pclk`` edge 4, and a transfer started earlier waits
                                          with ``apb_pready`` low
========================================= =====================================================

Credit strobes at earlier edges are ignored, and the credit counts start at 0. After a chip
reset each partition's core domain leaves reset after ``core_clk`` edge 7. The quadrants come
out of reset enabled (``QUAD_ENABLE`` = 0xF), and traffic starts without any APB access.

Writing 0 to ``QUAD_ENABLE[q]`` stops quadrant ``q``. The top stops taking its words at once,
``quad_rst_n[q]`` falls two edges later, and VC ``q`` is flushed at its next frame boundary.
Writing 1 raises ``quad_rst_n[q]`` at the second edge after the write, or after the flush if
that is still pending, and never less than 8 edges after it fell. The next frame of VC ``q``
carries restart = 1.

In ``test_mode`` the reset trees are driven straight from the reset pins, and every partition's
``rst_n`` from the top's ``rst_n`` pin. ``rst_n`` and ``presetn`` are held high while shifting.

Scan
----

The block has 20 chains. Chains 0 to 15 belong to the partitions and pass straight through the
top, chain ``4q + i`` being chain ``i`` of ``u_quadq``. Chains 16 to 19 are the top's own.
Lengths are from the scan chain reports of the partition and of the top
(``build/pdc_quad/reports/6_scan_chains.rpt``, ``build/pdc_top/reports/6_scan_chains.rpt``):

=================================== ============= ===================== ==========
Chains                              Flops a chain Domain in ``func``    Level
=================================== ============= ===================== ==========
0, 1, 2, 4, 5, 6, 8, 9, 10, 12,     1,635         ``core_clk``          partition
13, 14
3, 7, 11, 15                        367           ``adc_clkQ``          partition
16, 17, 18                          1,093         ``core_clk``          top
19                                  71            ``pclk``              top
=================================== ============= ===================== ==========

That is 24,438 scan flops in all (4 x 5,272 in the partitions and 3,350 in the top). Every flop
of the block is a scan flop in one of the chains.

To shift, ``test_mode`` and ``scan_en`` are set to 1. Every clock root of the top and of the
partitions then takes ``scan_clk`` through a clock multiplexer, and every scan flop takes its
scan input. ``scan_clk`` runs at 40 ns (25 MHz), so the longest chain (1,635 flops) loads in
65.4 us. All registers shift on ``scan_clk`` as one domain, and its spread over all of them is
0.438 ns of the 0.6 ns limit (flat clock report in ``scan_shift``, slow corner).

``test_mode`` is static and is 1 in every test mode. It selects the clock multiplexers, which
are plain multiplexers and not glitch-free ones. It must therefore change only while all clocks
are stopped. It also switches the reset trees to the reset pins. ``scan_en`` drives the scan
enable of every scan flop and the test enable of every clock gate, and is 1 while shifting. In
functional mode both are 0 and ``scan_in`` is ignored. The constraints time shift alone, and
capture (``test_mode`` = 1, ``scan_en`` = 0) has no mode of its own.

Keep-outs
---------

All keep-outs lie inside the block:

==================== ================================================ =============================
Region               Size                                             Holds
==================== ================================================ =============================
south strip          30 um between the die's south edge and the       ADC port buffers, ADC clock
                     partitions                                       buffers and the antenna
                                                                      diodes of the ADC inputs
edge margins         20 um west of ``u_quad0``, 28.08 um east of      --
                     ``u_quad3``
channels             20 um between neighbouring partitions            --
partition halo       4 um round each partition, rows cut              --
VC SRAM keep-out     10 um placement blockage round each VC SRAM, up  --
                     to the core's north edge
logic band           150 um between the partitions' north edge and    the top's logic, the link
                     the VC SRAMs                                     port beside the east pins
==================== ================================================ =============================

Inside each partition the rows are cut 10 um beside and 15 um above and below each ring SRAM.
The 45 registers on the link's port paths stand in a 42 um wide region along the east core edge,
from y = 1217.14 to 1352.69 um.

Spare cells
-----------

Both levels carry spare cells for a fix in metal only: at each point of a grid over the core, two
``nand2_1``, two ``nor2_1``, two ``inv_2``, a ``buf_2`` and a ``mux2_1``, and at every other
point a ``sdfrbpq_1`` clocked by ``core_clk``. Their names start with ``spare_ROW_COLUMN_``
(for example ``spare_2_5_nand2_1_0``), so a query by name finds them, and the plan gives the
grid and the counts (section Floorplan). Their inputs are tied low through ``tielo`` cells of
the same point and the flop's ``RESET_B`` and ``SCE`` high through a ``tiehi``, so a fix cuts
the tie connection in metal and wires the cell in. Outputs are open. The partition has 238
spare gates and flops, each of its four copies, and the top 162.

Revision B, the release 1.2 layout, uses 32 spare cells of the partition (6 flops) and 2 of the
top (the run record of release 1.2 lists them by kind and point). The plan gives the list, and
the floorplan check counts used and free spares apart. A used spare flop takes the reset of an
arbiter register and joins a ``core_clk`` scan chain in metal.

Every spare flop of the partition is clocked by ``core_clk``. A fix in the ADC domain (the
capture and ring-write logic on ``adc_clkQ``) therefore can't add a register in metal: a flop
moved to ``adc_clkQ`` would need a new branch of that clock tree, which changes the tree's cells
and balance. Such a fix waits for a base-layer revision, which would place a few spare flops on
each ADC clock tree beside the capture logic (the tree builder then balances them like any other
sink) and give the ADC domain a scan chain position to join.

Views
-----

``make handoff`` builds the views that integration receives, from the routed databases of both
levels:

======================================= ===================================================
View                                    Kinds
======================================= ===================================================
GDS                                     one, with the kit's cells, the SRAMs and the
                                        partitions merged in
LEF abstract                            one
Liberty                                 one per corner and mode
Verilog netlist                         one for integration and timing, without fillers and
                                        with the antenna diodes, one with every cell and the
                                        supplies for LVS
SPEF                                    one per RC corner
SDC                                     one per mode and corner, with the common file that
                                        all of them read
manifest                                one, listing the delivered files
======================================= ===================================================

Corners:

=================== ================= ====================== ========================
Corner              Cells             RC capacitance scale   Liberty modes
=================== ================= ====================== ========================
``slow_1p08V_125C`` 1.08 V, 125 C     1.12                   ``func``, ``scan_shift``
``typ_1p20V_25C``   1.20 V, 25 C      1.0                    ``func``, ``scan_shift``
``fast_1p32V_m40C`` 1.32 V, -40 C     0.88                   ``func``, ``scan_shift``
=================== ================= ====================== ========================

Sign-off times shift mode at the slow and fast corners only. The typical shift-mode views are
written for completeness.

Each delivered SDC, ``constraints/LEVEL.MODE.CORNER.sdc``, is plain SDC that sources nothing but
``pdc_common.sdc`` beside it. The port budgets count from the clock pin of one named register of
each clock, the register nearest the mean clock arrival of that corner in this layout, given
with ``-reference_pin``. The register differs between corners, hence a file per corner. Read it
after the netlist, the Liberty files and the corner's SPEF. ``make handoff`` times every port of
both levels with only these files and compares the slacks with the project's own constraints on
the same layout: they agree within 0.1 ps at every corner and in both modes (revision B, run 30).

The 140 MHz grade
-----------------

The grade ``g140`` has revision B's function, RTL and ``ID`` (0x5044_4313), laid out again for
``core_clk`` at 7.143 ns in the same outline, macro places, pins' sides and supply grid
(``make handoff GRADE=g140`` writes its views to ``build/handoff_g140``, with a manifest that
names the grade and the revision). The block cannot tell the chip which grade it is: ``ID``
reads the same in both, so the chip's own part ID must tell the grades apart, and software that
needs the link rate reads it from there. Pin positions along each edge are the grade's as
released in release 1.3, which differ from revision B's; take them from the grade's LEF.

Port budgets of the grade, in ``func``. Every budget on ``core_clk`` follows the period, each
rounded up to the picosecond (``constraints/g140_budgets.sdc``); the others are as above.

=============================================== === ========================== ======== ========
Ports                                           Dir Clock and reference        Max (ns) Min (ns)
=============================================== === ========================== ======== ========
``core_clk``                                    in  period 7.143, setup        --       --
                                                    uncertainty 0.215, hold
                                                    0.05
``link_data``, ``link_vc``, ``link_sof``,       out ``core_clk``, mean arrival 4.643    0.0
``link_eof``, ``link_valid``
``link_ready``, ``link_credit``, ``link_lanes`` in  ``core_clk``, mean arrival 4.643    0.0
``scan_in``, ``scan_out`` of chains on          in, ``core_clk``, mean arrival 3.572    0.0
``core_clk``                                    out
``rst_n``                                       in  none, one core period      7.143    --
the partition's ``pkt_``, ``evt_``, ``cfg_``    in, ``core_clk``, mean arrival 3.929    0.0
ports (inside the block, 55% to each side)      out
=============================================== === ========================== ======== ========

The ADC buses, the ADC chains' scan ports (12.5 ns), the APB and its chain (20 ns), ``presetn``
and every port in ``scan_shift`` keep the budgets above. The Gray pointers between each
``adc_clkQ`` and ``core_clk`` and the APB handshake are bound to one core period, 7.143 ns.

The low-power implementation lp
-------------------------------

lp has revision B's function, ports, registers and ``ID`` (0x5044_4313), with clock gates added
where registers hold (``eco/lp.patch``), laid out again on all layers at 115 MHz in the same
outline, macro places, partition row and supply grid (``make handoff GRADE=lp`` writes its views
to ``build/handoff_lp``, with a manifest that names "revision B, low-power implementation lp").
Every cycle at the ports is revision B's, so the chip's tests and software need no change, and
like the grade it cannot be told from revision B by ``ID``.

lp is pin-compatible with revision B at the top: every pin of ``pdc_top`` stands where revision
B's stands, with the same name, direction, layer, shape and place (``make pins-lp`` compares the
two routed abstracts, 304 signal pins, none differing; run 30). A chip built with revision B
takes lp's GDS and LEF in place of revision B's without rerouting its link, ADC, APB, clock,
reset or test nets. The partition's pins inside the top also stand where revision B's stand (89
signal pins, none differing), though the chip does not see them. The port budgets and the constraints are revision A's files, unchanged, so every budget
above holds for lp as written, in both modes.

Power over the whole workload run of the testbench (35,434 core cycles, typical corner, from
sign-off's per-instance report, run 30), beside revision B's:

================================= ================ ================ ================
Level                             Revision B (mW)  lp (mW)          Change
================================= ================ ================ ================
``pdc_quad``                      11.78            5.69             -51.7%
``pdc_top`` with four partitions  58.47            29.07            -50.3%
================================= ================ ================ ================

The saving is in the flops and in the clock tree above the gates: the registers of the coder
lanes, the channel arbiter, the packer, the VC buffers, the VC fetch pipelines and the VC arbiter
now stand behind clock gates that open only when one of them changes. The top's own part falls
from 11.36 to 6.32 mW and each partition from 11.78 to 5.69 mW (run 30). The spare flops stand on free
branches of ``core_clk``, ``adc_clk`` and ``pclk``, never behind a gate, as in the grade, so a
metal fix in lp can add a register in any clock domain (``core_clk`` 10 and ``adc_clk`` 4 in each
partition, ``core_clk`` 7 and ``pclk`` 3 at the top).

The compact derivative
----------------------

The compact derivative is lp in a smaller outline: lp's RTL, and so revision B's function,
ports, registers, ``ID`` (0x5044_4313) and every cycle at the ports, laid out again on all layers
at 115 MHz in an outline at least 20% smaller at each level (``make handoff GRADE=compact`` writes
its views to ``build/handoff_compact``, with a manifest that names "revision B, low-power
implementation lp, compact outline"). Its port budgets and constraints are revision A's files,
unchanged, so every budget above holds for it as written, in both modes; like the grade and lp it
cannot be told from revision B by ``ID``.

Outline. The partition is a square of 1,035.72 um (274 rows of 3.78 um, 1.0727 mm2, lp's 1.3998
mm2). The top is 4,251.20 x 1,447.74 um (6.1546 mm2, lp's 7.7033 mm2): the four partitions in a
row along the south edge, 30 um above it, with 20 um channels and margins; a VC SRAM in R0
centred above each partition and flush with the north edge; a band of 153.3 um between them. The
layers, the closed layers over the block and the supply pins' layer (TopMetal2) are lp's.

Pins. The compact derivative is not pin-compatible with revision B or lp. Every pin stands on
the edge that revision B and lp give it, in the same order along that edge, with the same name,
direction and layer, but its place moved with the outline: each quadrant's ADC pins shift with
their partition, the 128 host-side pins on the north edge lie in the middle gap of the SRAM row
(x = 1,958.40 to 2,284.32 um), and the 44 link pins on the east edge in the band (y = 1,091.58
to 1,198.26 um). A chip that takes it routes its link, ADC, APB, clock, reset and test nets to
the new places. The pin tables of both levels are in Rosebud-PDC compact derivative: pin tables;
``make pins-compact`` checks them against lp's abstracts (name, direction, layer, edge and order).

Supply. ``VDD`` and ``VSS`` are horizontal TopMetal2 straps from the west to the east die edge
at lp's pitch and offset (75.6 um a net, 30.0 um from the core's south edge), with the two
straps over the south strip at y = 14.0 and 22.0 um; the chip joins them at x = 0 and
x = 4,251.20 um. The top's TopMetal1 straps stand at 302.4 um a net (lp's 75.6 um), which gives
the band's signals room; they are inside the block and the chip does not see them.

Link arrival. The link budgets count from the register nearest the mean ``core_clk`` arrival,
and the link layer is assumed to be clocked at that arrival (Link, above). The compact's trees
are shorter: at the slow corner on the flow's parasitics the mean ``core_clk`` arrival over all
the block's registers is 2.545 ns, against lp's 2.580 ns, and the top's own tree inserts 2.41 to
2.75 ns (lp 2.51 to 2.85 ns; run 30). The chip's clock plan for the link layer takes the compact's
arrival; the delivered SDC of each corner names the register that the budgets count from.

Power over the whole workload run (35,434 core cycles, typical corner, sign-off's per-instance
report, run 30), beside lp's: the partition 5.542 mW (lp 5.688, -2.6%), the top with its four
partitions 28.208 mW (lp 29.069, -3.0%), of which the top's own cells 6.041 mW (lp 6.316). The
shorter wires and trees take the difference. The top's grid drops 0.26% at worst (lp 0.06%),
with its TopMetal1 straps at four times lp's pitch; the limit is 1.5% a level.

Open items
----------

- Revision A's channel choice has no ageing. A channel below the watermark can wait without
  bound while others stay at or above it (the interface specification, section Channel
  choice). With one channel fed at an eighth of the rate its longest wait was 12,959 core
  cycles (run 18). Revision B, the grade, lp and the compact derivative have the forced choice
  with its bound.
- Data whose packets take 6 words drains at 870 samples a lane per 1000 cycles, limited by the
  link (run 18).
- The thinnest timing margin is hold in ``scan_shift`` at the fast corner, +0.122 ns at
  sign-off and +0.055 ns flat (revision B, run 30). It is set against the mean ``scan_clk``
  arrival, so the chip's scan clock must reach ``scan_clk`` as the constraints assume.
- ``link_ready`` reaches the link data registers through several cells after synthesis, with
  +0.353 ns of setup slack at sign-off (revision B, run 30), although the registers stand by
  the pins.
