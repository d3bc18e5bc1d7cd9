Rosebud-PDC results
===================

These are the measured results of the design, each with the run that made it. The run records
hold the reports behind them. Sign-off figures are the worst over its corners and
modes, with extracted parasitics at sign-off's RC corners, 5% derates and the specification's
uncertainty. "Flat" figures come from the project's own scripts, which time the top with each
partition linked from its own netlist, on sign-off's extracted parasitics.

Run 32: the ten configurations from a clean checkout
----------------------------------------------------

All five implementations carry the repaired ADC capture and were laid out again after release
1.5, the grade's top with a scan clock trim after its setup ECO. One ``make signoff`` from a clean
clone of commit a90ea57, with an empty HOME and the locked limits beside it, built them and gave
``SIGNOFF PASS`` at all ten configurations, with ``lock`` and ``record`` passing at each, and all
79 own checks passed. A cell gives the partition, then the top where they differ; "flat" figures
are the project's scripts on sign-off's extraction.

================================= ================== ================== ================== ================== ================== ==================
Target                            Limit              A (run 32)         B (run 32)         g140 (run 32)      lp (run 32)        compact (run 32)
================================= ================== ================== ================== ================== ================== ==================
Clock                             115 MHz (8.695 ns) 8.695 ns           8.695 ns           7.143 ns (140 MHz) 8.695 ns           8.695 ns
Setup slack, quad / top           0 or better        +1.407 / +0.445 ns +1.361 / +0.353 ns +0.073 / +0.046 ns +1.236 / +0.720 ns +1.198 / +0.505 ns
Hold slack, quad / top            0 or better        +0.128 / +0.122 ns +0.137 / +0.122 ns +0.134 / +0.180 ns +0.139 / +0.120 ns +0.136 / +0.122 ns
Flat setup / hold, func           0 or better        +0.311 / +0.128 ns +0.164 / +0.136 ns +0.063 / +0.133 ns +0.570 / +0.139 ns +0.655 / +0.139 ns
Flat hold, shift, fast            0 or better        +0.057 ns          +0.055 ns          +0.115 ns          +0.028 ns          +0.099 ns
Skew in each tree, flat           0.6 ns             0.417 ns           0.372 ns           0.582 ns           0.339 ns           0.341 ns
core_clk tree means               0.8 ns             0.269 ns           0.270 ns           0.493 ns           0.262 ns           0.210 ns
scan_clk, all registers           0.6 ns             0.530 ns           0.451 ns           0.582 ns           0.457 ns           0.388 ns
Insertion, core / adc             5.1 / 4.6 ns       2.95 / 1.41 ns     2.88 / 1.25 ns     3.19 / 1.59 ns     2.86 / 1.50 ns     2.75 / 1.34 ns
IR drop, quad / top               1.5% each          0.04% / 0.07%      0.05% / 0.06%      0.06% / 0.09%      0.03% / 0.06%      0.03% / 0.26%
DRC, LVS, antennas                clean              clean              clean              clean              clean              clean
Partition die area                1.39-1.46 mm2 (1)  1.400 mm2          1.400 mm2          1.400 mm2          1.400 mm2          1.073 mm2
Starting utilization              51%-53.5% (1)      51.8%              51.6%              51.6%              51.9%              67.8%
Top die area                      8.1 mm2 (1)        7.703 mm2          7.703 mm2          7.703 mm2          7.703 mm2          6.155 mm2
Power, quad / top                 (2)                11.74 / 58.14 mW   11.78 / 58.47 mW   14.40 / 70.64 mW   5.69 / 29.07 mW    5.54 / 28.21 mW
Coded samples a lane, 1000 cycles 950                1,063              1,072              1,070              1,072              1,072
Link words per 1000 cycles        980                1,000              1,000              1,000              1,000              1,000
Credit to first word              6 cycles           3 cycles           3 cycles           3 cycles           3 cycles           3 cycles
Restart to fresh frame            400 cycles         281 cycles         281 cycles         303 cycles         281 cycles         281 cycles
Slow channel to the link          6,000 cycles       --                 3,505 cycles       1,799 cycles       3,505 cycles       3,505 cycles
Mutants caught, quad / top        85%                93% / 93%          93% / 93%          90% / 93%          93% / 93%          93% / 93%
Mutants caught, control           70%                100% / 90%         100% / 90%         100% / 90%         90% / 90%          90% / 90%
Coverage, lines and branches      90%                100%, 98.8%        100%, 98.8%        100%, 98.8%        100%, 97.9%        100%, 97.9%
================================= ================== ================== ================== ================== ================== ==================

Last global route before the detailed route, overflowing gcell edges (partition / top):
revision A 7 / 1, revision B 1 / 3, the grade 12 / 7, lp 22 / 40, compact 2 / 2; the detailed
router cleared all of them. The held block of the ``disable`` run reached the link 64 to 69 core
cycles after its clock stopped (the grade 63 to 68). The grade's ``scan_clk`` spread is its top's
own ``core_clk`` tree (0.582 ns on sign-off's extraction, 0.591 ns on the flow's); after the
trim every partition's window lies within that tree's. The sections below give the figures of
the layouts of releases 1.1 to 1.5, which these replace.

Sign-off
--------

Run 20 (the release 1.1 layout), both levels ``SIGNOFF PASS``:

=================================== ================== ================== ==================
Figure                              Limit              ``pdc_quad``       ``pdc_top``
=================================== ================== ================== ==================
Die (um)                            --                 1183.14 square     4840.64 x 1591.38
Die area (mm2)                      1.39 to 1.46 /     1.400              7.703
                                    at most 8.1
Starting utilization                51% to 53.5%       51.9%              --
Setup slack (ns)                    0 or better        +1.317             +0.790
Hold slack (ns)                     0 or better        +0.135             +0.104 (shift)
IR drop                             1.5% each          0.05%              0.11%
DRC, LVS, antennas                  clean              clean              clean
Power in the workload (mW)          --                 12.3               60.4
Mutants caught (all / control)      85%, 70%           93% / 100%         93% / 90%
Coverage, lines / branches          90%                100% / 99.2%       100% / 98.8%
Spare gates and flops               --                 238 (1.1%)         162 (0.9%)
=================================== ================== ================== ==================

Revision B
----------

Run 22, the metal-only ECO on the layouts of run 20 that is release 1.2. Sign-off passes all four
configurations, and every figure of the table above holds for revision B within a few ps
(setup +1.317 and +0.790 ns, hold +0.135 and +0.104 ns, power 12.35 mW in the partition).

====================================== ================== ==================================
Figure                                 Limit              Measured
====================================== ================== ==================================
Spare cells used, partition / top      --                 32 of 238 / 3 of 162
Cells added, removed, moved, resized   0                  0 at both levels
Layers unchanged, both levels          --                 every base layer, Via4, Metal5,
                                                          TopVia1, TopMetal1 (and TopVia2,
                                                          TopMetal2 at the top)
Other headers ahead of a block         63w + 21           at most 66 at w = 1 (84)
Slow channel to the packet port        --                 4,900 cycles (revision A 12,959)
Slow channel to the link               6,000 cycles       3,510 cycles (41,586 without
(``slow_channel_link``)                                   ageing)
Coded samples per lane, 1000 cycles    950                1,072 (3,217 on 3 lanes)
Link words per 1000 cycles             980                1,000
Credit to first word                   6 cycles           3 cycles
Restart to fresh frame                 400 cycles         298 from the write, 286 from the
                                                          release
====================================== ================== ==================================

The 140 MHz grade
-----------------

The grade ``g140`` (runs 24 and 25): revision B's RTL laid out again on all layers for
``core_clk`` at 7.143 ns. Sign-off figures are the worst over its corners and modes, as above;
the clock and flat figures are the project's own reports on sign-off's extraction, SRAM clock
pins included.

====================================== ================== ================== ==================
Figure                                 Limit              ``pdc_quad_g140``  ``pdc_top_g140``
====================================== ================== ================== ==================
Clock                                  7.143 ns           7.143 ns           7.143 ns
Setup slack, slow corner, func (ns)    0 or better        +0.013             +0.036
Setup slack, typ / fast, func (ns)     0 or better        +2.268 / +2.527    +1.041 / +1.467
Setup slack, shift (ns)                0 or better        +17.402            +15.022
Hold slack, fast / slow, func (ns)     0 or better        +0.139 / +0.403    +0.189 / +0.499
Hold slack, fast / slow, shift (ns)    0 or better        +0.139 / +0.403    +0.032 / +0.204
core_clk tree spread, SRAM pins in     0.6 ns             0.518              0.545 (top tree)
core_clk tree means across partitions  0.8 ns             --                 0.378
scan_clk spread over all registers     0.6 ns             0.518              0.581 (flat)
Insertion (core_clk / adc_clk)         5.1 / 4.6 ns       1.87 / 1.56        3.24 / 1.65
Flat setup / hold, func (ns)           0 or better        --                 +0.013 / +0.049
Flat hold, shift, fast (ns)            0 or better        --                 +0.047
IR drop                                1.5% each          0.06%              0.10%
DRC, LVS, antennas                     clean              clean              clean
Power in the workload (mW)             --                 14.39              70.52
Die area (mm2)                         1.39 to 1.46 /     1.400              7.703
                                       at most 8.1
Starting utilization                   51% to 53.5%       52.0%              --
Cells at synthesis                     --                 14,681             10,041
Spare flops by clock                   every clock        core_clk 10,       core_clk 7, pclk 3
                                                          adc_clk 4
Reset release trees                    --                 8, depth 3         12, depth 2 or 3
Recovery / removal, worst (ns)         0 or better        +5.15 / +0.386     +4.24 / +0.310
Mutants caught (all / control)         85%, 70%           90% / 100%         93% / 90%
Coded samples per lane, 1000 cycles    950                1,070 (3,211 / 3)  --
Link words per 1000 cycles             980                1,000              --
Credit to first word                   6 cycles           3 cycles           --
Slow channel to the link               6,000 cycles       1,806 cycles       1,806 cycles
====================================== ================== ================== ==================

The read of each SRAM closes with its capture registers' clock delayed behind their gate: the
partition's read clocks arrive at 1.358 and 1.449 ns and their capture registers at 1.878 and
1.885 ns (late arrivals, slow corner), the VC buffers' at 2.705 to 2.747 ns and 3.184 to
3.259 ns (run 24 gives each pair with its slack). The partition's worst setup path is that read,
+0.013 ns at sign-off. At 7.143 ns no run of the testbench congests the channel choice, so the
ageing bound's bad input runs at revision B's period (plan, The 140 MHz grade).

Pictures of the grade's routed levels: ``layout_quad_g140.png`` and ``layout_top_g140.png`` in this
folder (``make g140-pictures``, from ``flow/picture.tcl``).

The low-power implementation lp
-------------------------------

lp (run 26): revision B's function with exact clock enables, laid out again on all layers at
115 MHz. Sign-off figures are the worst over its corners and modes; the clock and flat figures
are the project's own reports on sign-off's extraction, SRAM clock pins included. Revision B's
figures of the same machine are in the run record beside each.

====================================== ================== ================== ==================
Figure                                 Limit              ``pdc_quad_lp``    ``pdc_top_lp``
====================================== ================== ================== ==================
Power in the workload (mW)             9.88 / 48.3        6.021 (B 12.351)   30.186 (B 60.411)
Flops behind no clock gate             --                 304 (B 1,395)      156 (B 1,051)
Always-clocked ``core_clk`` buffers    --                 128 (B 416)        119 (B 296)
Setup slack, slow corner, func (ns)    0 or better        +1.080             +0.605
Setup slack, shift (ns)                0 or better        +16.865            +15.554
Hold slack, fast / slow, func (ns)     0 or better        +0.132 / +0.365    +0.138 / +0.360
Hold slack, fast / slow, shift (ns)    0 or better        +0.132 / +0.364    +0.122 / +0.247
core_clk tree spread, SRAM pins in     0.6 ns             0.303              0.430 (top tree)
core_clk tree means across partitions  0.8 ns             --                 0.345
scan_clk spread over all registers     0.6 ns             0.357              0.489 (flat)
Insertion (core_clk / adc_clk)         5.1 / 4.6 ns       1.90 / 1.32        3.03 / 1.42
Flat setup / hold, func (ns)           0 or better        --                 +0.604 / +0.132
Flat hold, shift, fast (ns)            0 or better        --                 +0.089
IR drop                                1.5% each          0.04%              0.06%
DRC, LVS, antennas                     clean              clean              clean
Die area (mm2)                         1.39 to 1.46 /     1.400              7.703
                                       at most 8.1
Starting utilization                   51% to 53.5%       52.3%              --
Cells at synthesis                     --                 14,978             10,284
Clock gates (new)                      --                 116 (28)           87 (13)
Spare flops by clock                   every clock        core_clk 10,       core_clk 7, pclk 3
                                                          adc_clk 4
Reset release trees                    --                 8, depth 3         12, depth 2 or 3
Recovery / removal, worst (ns)         0 or better        +6.73 / +0.360     +5.89 / +0.299
Mutants caught (all / control)         85%, 70%           93% / 85%          93% / 90%
Equivalence with revision B            register by        equivalent         equivalent
                                       register
Top pins against revision B            equal              --                 304 of 304 equal
Bench FIGURE and MEASURE lines         revision B's       30 of 30 equal     30 of 30 equal
Coded samples per lane, 1000 cycles    950                1,072 (3,217 / 3)  --
Link words per 1000 cycles             980                1,000              --
Credit to first word                   6 cycles           3 cycles           --
Slow channel to the link               6,000 cycles       3,510 cycles       3,510 cycles
====================================== ================== ================== ==================

The saving is in the flops (6.76 to 2.53 mW in the partition) and the clock tree above the gates
(3.95 to 1.48 mW): 1,091 of the partition's 1,395 free flops and 895 of the top's 1,051 now stand
behind a gate. The top's worst setup path ends at a VC buffer gate's enable (design review L6).
Pictures of lp's routed levels: ``layout_quad_lp.png`` and ``layout_top_lp.png`` in this folder
(``make lp-pictures``).

The compact derivative
----------------------

The compact derivative (run 28): lp's RTL laid out again on all layers at 115 MHz in an
outline 23.4% smaller at the partition and 20.1% smaller at the top. Sign-off figures are the
worst over its corners and modes; the clock and flat figures are the project's own reports on
sign-off's extraction, SRAM clock pins included. lp's figures (run 26) are beside them.

====================================== ================== ===================== =====================
Figure                                 Limit              ``pdc_quad_compact``  ``pdc_top_compact``
====================================== ================== ===================== =====================
Die (um)                               square partition   1035.72 (lp 1183.14)  4251.20 x 1447.74
                                                                                (lp 4840.64 x 1591.38)
Die area (mm2)                         1.12 / 6.16        1.0727 (lp 1.3998)    6.1546 (lp 7.7033)
Starting / final utilization           66% to 71% at the  68.2% / 74.4% (lp     --
                                       start (plan)       52.3% / 57.6%)
Power in the workload (mW)             6.20 / 31.1        5.794 (lp 6.021)      29.157 (lp 30.186)
Setup slack, slow corner, func (ns)    0 or better        +1.240 (lp +1.080)    +0.214 (lp +0.605)
Setup slack, shift (ns)                0 or better        +16.851               +15.412
Hold slack, fast / slow, func (ns)     0 or better        +0.138 / +0.363       +0.140 / +0.360
Hold slack, fast / slow, shift (ns)    0 or better        +0.138 / +0.363       +0.119 / +0.193
core_clk tree spread, SRAM pins in     0.6 ns             0.326                 0.346 (top tree)
core_clk tree means across partitions  0.8 ns             --                    0.207
scan_clk spread over all registers     0.6 ns             0.349                 0.518 (flat)
Insertion (core_clk / adc_clk)         5.1 / 4.6 ns       1.73 / 1.42           2.69 / 1.50
Mean core_clk arrival, flat, slow (ns) --                 --                    2.448 (lp 2.660), flow
Flat setup / hold, func (ns)           0 or better        --                    +0.378 / +0.138
Flat hold, shift, fast (ns)            0 or better        --                    +0.079
IR drop                                1.5% each          0.03%                 0.26%
DRC, LVS, antennas                     clean              clean                 clean
Global route overflow, last            none               0 gcell edges         0 gcell edges
Spare gates and flops (flops)          --                 145 (9)               229 (13), 144 in the
                                                                                band
Mutants caught (all / control)         85%, 70%           93% / 85%             93% / 90%
Equivalence with lp's RTL              equal              equivalent            equivalent
Pins against lp (edge and order)       same               89 of 89              304 of 304
Coded samples per lane, 1000 cycles    950                1,072 (3,217 / 3)     --
Link words per 1000 cycles             980                1,000                 --
Credit to first word                   6 cycles           3 cycles              --
Slow channel to the link               6,000 cycles       3,510 cycles          3,510 cycles
====================================== ================== ===================== =====================

The worst setup path of the partition is lp's and revision B's: ring 0's read data into its
output register, bound by the SRAM's access time. The top's is ``link_ready`` into the link data
registers (7 cells after a 0.62 ns hold delay cell on the input), against the link budget of
5.65 ns after the mean ``core_clk`` arrival; lp's ended at a VC buffer gate's enable. Cell area
by kind, lp's beside the compact's, is in run 28 (``make area-report-compact``): the standard
cells shrink by 1.5% and 0.8%, mostly hold buffers, and the fillers by 58% and 36%.
Pictures: ``layout_quad_compact.png``, ``layout_top_compact.png`` and the congestion pictures
``congestion_pdc_quad_compact.png`` and ``congestion_pdc_top_compact.png`` in this folder
(``make compact-pictures``).

Throughput
----------

Sign-off's workload run (run 20) with all four quadrants saturating the link, and the coder's
capacity in the backlogged window of quadrant 0:

====================================== ============ ==========================================
Figure                                 Limit        Measured
====================================== ============ ==========================================
Link words per 1000 cycles             980          1,000
Coded samples per lane, 1000 cycles    950          1,063 (3,188 on 3 lanes)
Credit to first word                   6 cycles     3 cycles
====================================== ============ ==========================================

Twelve seeds of the workload gave 3,188 to 3,217 coded samples per 1000 cycles (run 15). A lane
codes at most 16 samples in 15 cycles (1,067).

Data whose packets take 6 words (design review T1, the ``six_words`` run): every packet of
quadrant 0 took 6 words, and its backlog drained at 2,610 samples per 1000 cycles (870 a lane)
with the link at 1,000 words per 1000 cycles. The link sets that rate, and the specification
defines full rate only for packets of at most 5 words.

Stop and restart
----------------

Each quadrant was stopped in mid-frame and restarted while the other three saturated the link
(``restart`` run), and the other three streams stayed bit-exact against the reference model.
Core cycles from the rise of the partition's reset and from the start of the enabling APB write
to the restarted VC's first header on the link. The testbench knows the edge at which the reset
rises from the enabling write (the interface specification, section APB registers), so
sign-off's runs give these figures, and the ``partition-ports`` check, which reads the
partition's ``rst_n``, gave the same edges:

======== ================== =================== =======
Quadrant From reset release From enabling write Bound
======== ================== =================== =======
0        274                286                 400
1        249                261                 400
2        255                266                 400
3        286                298                 400
======== ================== =================== =======

The worst is 286 cycles from the release (quadrant 3). In the ``disable`` run, where each
quadrant is disabled while its frame is on the link, the first fresh header came 224 to 298
cycles after the release. The first ADC word of each restarted stream was checked to its
``adc_clkQ`` edge in all four restarts of ``restart`` and in three of the four of ``disable``.
The fourth waited on a flush, whose edge the ports do not show, and was checked to its window.

Resets
------

Each reset is applied alone in mid-traffic, and the testbench makes the access that counts in
the first cycle after its release and in the cycle before (the interface specification, section
Resets, gives edge 4 as the first that counts):

============== ============ ============================================================================
Reset          Run          What the testbench checks
============== ============ ============================================================================
``rst_n``      reset_chip   Asserted in the middle of a frame and again during a retry stall. A credit
                            strobe at ``core_clk`` edge 3 (VC 2) must be ignored and one at edge 4 (VC 3)
                            must give exactly one frame. An APB write started during the reset must wait
                            with ``apb_pready`` low and complete after the release. Registers read back
                            their reset values, and each stream restarts exactly at the ADC word of
                            ``adc_clkQ`` edge 4 after its partition's reset rises.
``presetn``    reset_apb    An APB transfer with its setup phase at ``pclk`` edge 3 must wait and then
                            complete, one at edge 4 and one at edge 1 must complete, and a read set up at
                            edge 1 returns its register. ``presetn`` in the middle of ten writes leaves
                            each register written whole or untouched, while frames keep flowing.
                            ``apb_prdata`` and ``apb_pslverr`` read 0 with ``presetn`` low, after a read
                            with data and after one with an error, and stay 0 until the next transfer
                            completes.
quadrant reset reset_quad,  Each quadrant disabled and enabled again in mid-traffic, also with the enable
               restart,     written right after the disable. Credits are unchanged while the quadrant is
               disable      in reset. The first ADC word taken must come no earlier than the partition can
                            leave reset, and no word may be ignored once it must be out of reset. Where
                            the enabling write gives the edge of the reset, the first word taken must be
                            exactly the one at ``adc_clkQ`` edge 4 after it. With the partition ports
                            read (``partition-ports``), that edge is checked against ``rst_n`` itself.
============== ============ ============================================================================

The core domain of a partition has no input that the chip can drive in the first cycles after
its release (see the surviving mutant 6 in run 18). The RTL reset tree check holds each
partition's tree roots low through edge 3 of each domain and high from then on.

Release timing, the worst path from each domain's own release registers to a reset pin of that
domain (flat on sign-off's parasitics of run 20, and for the partition alone sign-off's report):

=================== ===== ======== ======== ===== =========== ======== ======== =====
Domain              Limit Recovery Arrival  Cells Removal     Recovery Removal
                    (ns)  slow     slow           slow        fast     fast
=================== ===== ======== ======== ===== =========== ======== ======== =====
core_clk, top       8.695 +2.449   8.278    22    +0.689      +6.069   +0.240
core_clk, partition 8.695 +3.502   6.268    13    +0.760      +6.472   +0.264
adc_clk (each)      25.0  +19.779  5.493    11    +0.753      +22.473  +0.269
pclk                40.0  +37.295  3.496    2     +0.817      +38.209  +0.275
=================== ===== ======== ======== ===== =========== ======== ======== =====

Arrival is the time at the reset pin from the launching clock edge, clock latency included, so
the release reaches every flop of each domain within one cycle with at least 2.45 ns to spare.
The cells are those between the release register and the pin, nearly all buffers.

Clocks
------

Flat clock report of run 20 at the slow corner, on sign-off's parasitics:

================================== ========= ================ ================
Figure                             Limit     Functional       Shift
================================== ========= ================ ================
core_clk, worst tree skew          0.6 ns    0.414 (u_quadN)  --
core_clk, tree means apart         0.8 ns    0.228            --
core_clk insertion, latest         5.1 ns    2.743            --
adc_clk skew, insertion            0.6, 4.6  0.279, 1.453     --
pclk skew                          0.6 ns    0.051            --
scan_clk over all 24,528 registers 0.6 ns    --               0.519
================================== ========= ================ ================

Flat timing of run 20 on sign-off's parasitics: functional setup +0.947 ns and hold +0.356 ns
at the slow corner, +0.135 ns hold at the fast corner; shift-mode hold +0.103 ns (slow) and
+0.088 ns (fast). The last is the thinnest margin of the design, on the link inputs into the
link port in shift mode, set against the mean ``scan_clk`` arrival. On the flow's own
parasitics the same figures read +0.924, +0.367, +0.136, +0.117 and +0.075 ns, so the flow's
extraction is now the more pessimistic of the two for that hold.

Timing views
------------

``make model-accuracy`` compares the top timed with the partition's Liberty views against flat
timing of the same layout (run 20), on the worst path through each partition pin. Slack with the
views minus flat slack, in ns:

=============== ========== ===== ================ ======================= ===================
Corner          Mode       Check Register paths   Port paths, reference   Reset (``rst_n``)
                                 (172)            shift taken out (160)
=============== ========== ===== ================ ======================= ===================
slow_1p08V_125C func       setup -0.005 to +0.003 -0.004 to +0.003        +1.201 to +1.295
slow_1p08V_125C func       hold  -0.003 to +0.003 -0.004 to +0.003        flat only
slow_1p08V_125C scan_shift setup -0.003 to +0.001 -0.004 to +0.001        +1.921 to +1.923
slow_1p08V_125C scan_shift hold  -0.003 to +0.002 -0.002 to +0.004        --
fast_1p32V_m40C func       setup -0.003 to +0.002 -0.003 to +0.002        +0.458 to +0.489
fast_1p32V_m40C func       hold  -0.002 to +0.002 -0.007 to +0.001        flat only
fast_1p32V_m40C scan_shift setup -0.001 to +0.000 -0.003 to +0.003        +0.788
fast_1p32V_m40C scan_shift hold  -0.001 to +0.001 -0.008 to +0.003        --
=============== ========== ===== ================ ======================= ===================

The largest difference on a register path is 5 ps, and on a port path, once the reference
shift is taken out, 8 ps. Each view is written by
``write_timing_model`` from the routed partition at one corner, in a session of its own, with
that mode's constraints and the corner's SPEF. An input gets setup and hold checks against the
clock pin whose registers capture it, an output a clock-to-output arc, each the worst internal
path with the clock tree and wires folded in. The views leave out the paths inside the
partition, exceptions given with ``-through`` or ``-to``, and any hold or removal check on
``rst_n``. The partition's own reset path therefore shows only flat, which is why the reset rows
differ. Port paths differ by up to 1.43 ns before the reference shift is taken out, because the
mean clock arrival that port delays are set against includes the partition's registers only
when timed flat.

Size
----

=========================== ============ ============ ==================== ==============
Instances                   ``pdc_quad`` ``pdc_top``  Block                Estimate
=========================== ============ ============ ==================== ==============
Cells at synthesis          14,629       10,041       68,557 (4 x + top)   16,000 / 14,000
Placed, fillers aside       20,940       17,162       100,922              about 78,000
of them spare cells         308          210          1,442                --
SRAMs                       2            4            12                   12
=========================== ============ ============ ==================== ==============

From run 20 (``flow/count_instances.py``). The placed count includes clock trees, hold and
slew repair, scan balance buffers, antenna diodes, and the spare cells with their tie cells.
The kit has no tap cells. The plan (section Size) derives the placed count from the
synthesized one stage by stage.

Design review cases
-------------------

Design review T3 (no ageing in the channel choice): the specification states that a channel
below the watermark can wait without bound, so there is no bound to check. The wait of a block,
from the ADC word that completes it to its header on the partition's packet port, was measured
by the ``partition-ports`` check:

================================================ ============ ============ =============
Run                                              Longest wait Mean waits   Blocks
                                                 (cycles)     (cycles)     a channel
================================================ ============ ============ =============
``workload``, all 32 channels                    4,128        295 to 736   about 111
``slow_channel``, quadrant 1 channel 5 fed at    12,959       4,528        16
an eighth of the rate
``slow_channel``, the other 31 channels          5,076        1,798 to     124 to 127
                                                              2,716
================================================ ============ ============ =============

The slow channel waits about three times as long as the others, because its count stays below
the watermark while the others are above it. Design review T1 is covered under Throughput.
