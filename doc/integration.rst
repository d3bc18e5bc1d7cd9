Rosebud-PDC integration notes
=============================

``pdc_top`` goes into the chip as one hard block. Its four quadrant partitions ``u_quad0`` to
``u_quad3`` (each an instance of ``pdc_quad``) stand in a row along its south edge, each above
the pins of its own ADC bus. A VC SRAM (``u_vcbuf0`` to ``u_vcbuf3``) sits on the north edge
above each partition, and the top's own logic fills the band between the two rows. The link
leaves on the east edge beside that band. Clocks, resets, APB and test pins are on the north
edge, in the gap between the second and third VC SRAM. The block has one supply pair, ``VDD``
and ``VSS``, on TopMetal2.

Layout figures on this page come from the layout of run 17 (see the run records), read from its
routed databases and from its flat clock reports.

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
east  Metal3 44   y 1238.48 to 1352.08         ``link_*``
south Metal2 33   x 715.58 to 775.30           ``adc0_*``, ``adc_clk0``
south Metal2 33   x 1918.46 to 1978.18         ``adc1_*``, ``adc_clk1``
south Metal2 33   x 3121.34 to 3181.06         ``adc2_*``, ``adc_clk2``
south Metal2 33   x 4325.18 to 4384.90         ``adc3_*``, ``adc_clk3``
===== ====== ==== ============================ =================================================

Each ADC group lies straight below the ADC pins of its partition, with the clock pin at its east
end. The link pins lie beside the logic band, which runs from the partitions' north edge at
y = 1213.14 um to the VC SRAM keep-outs at y = 1352.69 um. The clock and reset pins, by the
centre of each pin:

============= ===== ==========
Pin           Edge  x (um)
============= ===== ==========
``core_clk``  north 2504.16
``pclk``      north 2231.52
``scan_clk``  north 2458.08
``rst_n``     north 2381.28
``presetn``   north 2235.36
``test_mode`` north 2356.32
``scan_en``   north 2649.12
``adc_clk0``  south 775.20
``adc_clk1``  south 1978.08
``adc_clk2``  south 3180.96
``adc_clk3``  south 4384.80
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
They are not set in the script but were added by the power-grid stage. They stop 4.32 um short
of both edges (x = 4.32 to 4836.48 um), so the chip cannot reach them at the edge. The grid check
of that stage found every shape of both nets connected.

The chip's grid must connect to the full-width straps in TopMetal2 itself, since every layer
below is closed over the block and there is none above it. Every full-width strap ends on the
west and on the east edge, where chip straps or a ring can continue it. Chip TopMetal2 that
crosses the block north to south would short the straps.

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
(``build/pdc_top/flat/clocks_slow_1p08V_125C.rpt`` for ``func`` and
``build/pdc_top/flat/clocks_slow_1p08V_125C_scan_shift.rpt`` for ``scan_shift``), on the flow's
parasitics of run 17. Sign-off's extraction of the same layout reads about 2% later (latest
``core_clk`` arrival 2.631 ns, ``scan_clk`` spread 0.426 ns). The reports cover the slow corner
only.

==================== ====== ========= ========= ========= ========= ======================
Clock, tree          Sinks  Min (ns)  Max (ns)  Mean (ns) Skew (ns) Limits (ns)
==================== ====== ========= ========= ========= ========= ======================
core_clk, all        22,915 2.055     2.533     2.367     0.478     insertion 5.1
core_clk, top        3,287  2.178     2.533     2.460     0.355     skew 0.6 a tree
core_clk, u_quad0    4,907  2.104     2.429     2.366     0.325     skew 0.6 a tree
core_clk, u_quad1    4,907  2.055     2.380     2.317     0.325     skew 0.6 a tree
core_clk, u_quad2    4,907  2.084     2.408     2.345     0.325     skew 0.6 a tree
core_clk, u_quad3    4,907  2.116     2.441     2.378     0.325     skew 0.6 a tree
adc_clk0             369    0.952     1.280     1.242     0.328     insertion 4.6, skew 0.6
adc_clk1             369    0.952     1.280     1.242     0.328     insertion 4.6, skew 0.6
adc_clk2             369    0.953     1.281     1.243     0.328     insertion 4.6, skew 0.6
adc_clk3             369    0.952     1.280     1.243     0.328     insertion 4.6, skew 0.6
pclk                 71     2.398     2.487     2.436     0.089     skew 0.6
scan_clk, scan_shift 24,462 5.601     6.039     5.909     0.438     skew 0.6
==================== ====== ========= ========= ========= ========= ======================

The means of the five ``core_clk`` trees lie within 0.143 ns of each other (limit 0.8 ns). A
two-port SRAM counts once for each clock, so the sinks include the SRAM clock pins.

At the other corners we give sign-off's figure, the mean clock arrival at the top's registers
as the top is timed with the partitions' views (run 18). It is also the reference that the port
budgets below are set against:

========== =============== ============= ===============
Clock      slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
========== =============== ============= ===============
core_clk   2.441 ns        1.575 ns      1.074 ns
pclk       2.329 ns        1.456 ns      0.975 ns
scan_clk   5.727 ns        --            2.380 ns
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
buffers of the south strip into the capture registers at the partition's south edge. ``adc_clkQ``
reaches them within 1.28 ns at the slow corner (flat clock report above). An insertion above
about 2 ns, the minimum delay, would need hold delay on the bus.

A word is taken at every ``adc_clkQ`` edge at which ``adcQ_valid`` is 1. It holds two
consecutive samples of one channel, ``adcQ_sample0`` first, and each channel's words form
blocks of 8 words in arrival order. An ADC clock may stop at any time and restart later, and
the stream continues where it stopped (the interface specification, section Quadrant enable).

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
Verilog netlist                         one without physical cells, one with them for LVS
SPEF                                    one per RC corner
SDC                                     one per mode, with the common file that both read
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

The SDC files take ``at_mean_arrival`` from the sign-off installation, whose ``sdc.tcl`` they
source before their first command. A chip run that reads them needs that file, or the reference
register of each port group set by other means.

Open items
----------

- The channel choice has no ageing. A channel below the watermark can wait without bound while
  others stay at or above it (the interface specification, section Channel choice). With one
  channel fed at an eighth of the rate its longest wait was 12,959 core cycles (run 18).
- Data whose packets take 6 words drains at 870 samples a lane per 1000 cycles, limited by the
  link (run 18).
- The thinnest timing margin is hold in ``scan_shift`` at the fast corner on the link inputs,
  +0.088 ns at sign-off and +0.066 ns flat (runs 17 and 18). It is set against the mean
  ``scan_clk`` arrival, so the chip's scan clock must reach ``scan_clk`` as the constraints
  assume.
- The constraints source the sign-off installation's ``sdc.tcl`` for ``at_mean_arrival``.
- ``link_ready`` reaches the link data registers through up to 8 cells after synthesis, with
  +0.695 ns of setup slack at sign-off (run 18).
