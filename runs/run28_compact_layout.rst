Run 28: the compact derivative, its outline judged at global route, laid out and signed off
=============================================================================================

The compact derivative is lp's RTL laid out again on all layers at 115 MHz in an outline at
least 20% smaller at each level (plan, The compact derivative; ``flow/compact``, builds in
``build/compact``). This run is the working build of the release's sources (the compact flow as
committed in c60368e, with the documents and the pin table rule that followed) on this machine,
from an empty build folder:

- ``make -j2 gds eco g140 lp`` rebuilt revisions A and B, the grade and lp (the machine had been
  replaced). Their eight final DEFs equal release 1.4's: the six of A, B and the grade have the
  sha256 that run 26 gives for release 1.3's (``e066034a``, ``469a1676``, ``c1c38850``,
  ``a97290b1``, ``0f22a4fb``, ``7f2a501d``, the first eight digits), and lp's two those that run
  27 gives (``eb69f026``, ``0d21b7bc``).
- The compact levels were built stage by stage while the outline was judged (below), then
  ``signoff run signoff/pdc_quad_compact.toml -j 8 --record`` (2,011 s, beside a CI run) and
  ``signoff run signoff/pdc_top_compact.toml -j 8 --record`` (2,463 s), which wrote the
  compact rows of ``runs/signoff.csv``.
- The compact derivative's own checks on the flow's parasitics and on sign-off's: all passing
  (below). The comparisons with revision B's bench and lp's power (``figures-compact``,
  ``power-report-compact``) read revision B's and lp's sign-off runs, which this build did not
  make; the release run (run 29) gives them.

The plan's section on the compact derivative was written while these outlines were judged, not
before the first layout; it gives the figures of the outline
that was signed off.

Outlines and global routes
--------------------------

Each outline was judged at placement and global route before any detailed route. The partition
routes on Metal2 to Metal5 and the top on Metal2 to TopMetal1, with lp's layer adjustments
(Metal2 0.65, Metal3 0.5, the rest 0.15). Overflow counts gcell edges over their adjusted
capacity: at the end of the first global route of the stage, and at its last (the incremental
route after repair), which is the one that the detailed router starts from.

Partition (lp's settings, the outline the only change):

======= ============= ============== ==================== ==================================
Rows    Side (um)     Start util.    Overflow first/last  Tightest area at the last
======= ============= ============== ==================== ==================================
279     1,054.62      65.8%          0 / 0                87% of what routing can fill
277     1,047.06      66.7%          0 / 0                89%
275     1,039.50      67.7%          0 / 0                92%
274     1,035.72      68.2%          0 / 0                83% (signed off)
======= ============= ============== ==================== ==================================

(Starting utilization as the floorplan stage counts it, each flop at its scan flop's area.)

Top, in the order tried (each row keeps the changes above it unless it says otherwise):

=== ============================================================ ================ ===============
#   Change                                                       Overflow         Where
                                                                 first / last
=== ============================================================ ================ ===============
1   279-row partitions, band 108 um, lp's floorplan and          282 / 98         band above
    settings                                                                      partition 1,
                                                                                  mouth of the
                                                                                  channel 1-2
2   the APB registers in a region in the SRAM row's middle gap   2,037, stopped   middle gap and
    (taken back)                                                                  the channel 1-2
3   placement blockages over the channels and margins            135 / 141        band under
                                                                                  SRAMs 1 and 2
--  a 15, 18, 20 or 22 um south strip for a taller band (taken   grid stage       --
    back)                                                        stopped
4   277-row partitions, band 127.7 um                            331 / 308        band under
                                                                                  SRAM 1
5   placement density 0.52 (lp 0.60)                             51 / 50          columns under
                                                                                  SRAM 1
6   275-row partitions, band 142.9 um; the channels lose their   11 / 11          under SRAM 2
    rows (the blockage left rails that no strap reached)
7   density 0.48                                                 9 / 6            TopMetal1
                                                                                  strap columns
8   top TopMetal1 straps at 151.2 um a net                       4 / 4            strap columns
9   TopMetal1 straps at 302.4 um a net                           3 / 1            band
--  density 0.50 and 0.46 (taken back)                           12 and 4 last    band
--  Metal3 adjustment 0.45 (taken back: no gain, and not a       4 / 2            band
    change of the layout)
10  density 0.48, placement asked to be routability driven       1 / 1            band under
                                                                                  SRAM 1
11  274-row partitions, band 154.2 um                            1 / 1            band under
                                                                                  SRAM 1's pin
                                                                                  edge
12  VC SRAM keep-out 20 um (lp 10 um)                            0 / 0            --
=== ============================================================ ================ ===============

Where lp's 46 overflowing gcell edges lay. lp's last global route (run 26, rebuilt here) lists
34 gcells over capacity in its final congestion report (the 46 edges were those of the first
route of that stage): 24 of them vertical, in the channel between partitions 1 and 2 just below
the band (x = 2,412 um, y = 1,166 to 1,202 um), where 43 cells had been placed in the rows beside
the partitions and their wires climbed the 20 um channel; the other 10 horizontal, in the band on
both sides of the middle gap of the SRAM row (x = 1,936 to 3,074 um). The compact top removes
the channels' rows and blocks the margins (no cell stands beside a partition in its final DEF),
and its overflow in the band went with the taller band, the lower placement density, the wider
VC SRAM keep-out and the sparser TopMetal1 straps (rows 3 and 5 to 12 above). Pictures: lp's is
not committed; the compact's last global routes are ``doc/congestion_pdc_quad_compact.png`` and
``doc/congestion_pdc_top_compact.png`` (no gcell over capacity, so no marker; blue shows the
placed cells' density).

Outline and area
----------------

``make area-report-compact`` (final DEFs; starting utilization on the netlist that enters
placement):

================================ ============================ ============================
Figure                           ``pdc_quad`` lp -> compact   ``pdc_top`` lp -> compact
================================ ============================ ============================
Die (um)                         1183.14 -> 1035.72 square    4840.64 x 1591.38 ->
                                                              4251.20 x 1447.74
Die area (mm2)                   1.3998 -> 1.0727 (-23.4%)    7.7033 -> 6.1546 (-20.1%)
Core (um, rows' box)             1178.40 x 1175.58 ->         4832.16 x 1576.26 ->
                                 1031.04 x 1028.16            4242.72 x 1432.62
Starting utilization             52.3% -> 68.2%               84.2% -> 84.1% (3)
Final utilization                57.6% -> 74.4%               85.2% -> 85.4% (3)
Logic (um2)                      86,200 -> 86,102             61,916 -> 62,277
Flops                            335,192 -> 335,212           212,845 -> 212,918
Clock gates                      3,578 -> 3,578               2,745 -> 2,745
Clock tree                       32,051 -> 33,222             26,022 -> 27,710
Hold buffers                     17,687 -> 10,540             24,431 -> 17,560
Repair buffers                   19,204 -> 19,029             21,619 -> 22,883
Reset trees                      3,473 -> 3,473               3,371 -> 3,371
Spares                           3,378 -> 2,087               2,328 -> 2,981
Antenna diodes                   278 -> 305                   2,036 -> 2,036
Tie cells                        3,752 -> 3,752               7,468 -> 7,468
All standard cells               504,793 -> 497,300 (-1.5%)   364,781 -> 361,949 (-0.8%)
Fillers (aside)                  549,248 -> 231,512           897,132 -> 571,951
================================ ============================ ============================

(3) The top's utilization counts the partitions as macros, as the floorplan check does.

The netlists are lp's (the compact synthesis netlists equal lp's byte for byte), and synthesis
was not set for area: the cells fill the compact partition's free rows to 59% at the start.

Sign-off
--------

- ``pdc_quad_compact``: SIGNOFF PASS, 30 checks (``frozen``, ``rebuilt`` and ``levels`` not
  applicable, ``record`` written). Setup +1.240 ns, hold +0.138 ns, IR 0.033%, power 5.794 mW
  (goal 6.20; lp 6.021), die 1,072,716 um2 (goal 1,120,000), mutants 93% (28 of 30) and 85% in
  control, coverage 100% of lines and 98.1% of branches, slow channel to the link 3,510 cycles.
- ``pdc_top_compact``: SIGNOFF PASS, 31 checks (``levels`` reads ``pdc_quad_compact``'s run).
  Setup +0.214 ns, hold +0.119 ns (shift, fast), IR 0.264% (lp 0.065%), power 29.157 mW (goal
  31.1; lp 30.186), of which 5.981 mW the top's own cells (lp 6.103), die 6,154,632 um2 (goal
  6,160,000), mutants 93% (28 of 30) and 90% in control (18 of 20), coverage 100% of lines and
  97.9% of branches, slow channel to the link 3,510 cycles.
- The mutants are lp's draw on the same RTL, and they leave lp's survivors (quad 6, 28 and in
  control 93, 96, 111; top 19, 25 and in control 90, 101), each with the test or argument that
  run 26 gives for it.

Slack by level, mode and corner (sign-off, ns; lp's of run 26 in parentheses):

=============== ========== ============ ================= =================
Level           Mode       Corner       Setup             Hold
=============== ========== ============ ================= =================
``pdc_quad``    func       slow         +1.240 (+1.080)   +0.363 (+0.365)
``pdc_quad``    func       typical      +2.473 (+2.486)   +0.233 (+0.227)
``pdc_quad``    func       fast         +2.883 (+2.909)   +0.138 (+0.132)
``pdc_quad``    scan_shift slow         +16.851 (+16.865) +0.363 (+0.364)
``pdc_quad``    scan_shift typical      +17.595 (+17.615) +0.233 (+0.227)
``pdc_quad``    scan_shift fast         +18.015 (+18.045) +0.138 (+0.132)
``pdc_top``     func       slow         +0.214 (+0.605)   +0.360 (+0.360)
``pdc_top``     func       typical      +1.202 (+1.494)   +0.233 (+0.233)
``pdc_top``     func       fast         +1.731 (+1.960)   +0.140 (+0.138)
``pdc_top``     scan_shift slow         +15.412 (+15.554) +0.193 (+0.247)
``pdc_top``     scan_shift fast         +17.395 (+17.439) +0.119 (+0.122)
=============== ========== ============ ================= =================

Worst paths and what limits them (sign-off's setup reports):

- Partition, func, slow corner (+1.240 ns): ring 0's read data into its output register
  (``u_rings.g_output[0].data[1]``), lp's and revision B's path, bound by the SRAM's access time.
  At the typical and fast corners and in shift mode the worst path runs from ``cfg_watermark``
  through 7 or 8 cells into the enable of the arbiter's reservation gate, against the input
  budget of 4.78 ns.
- Top, func, slow corner (+0.214 ns): ``link_ready`` into ``u_link_port.link_data[17]``, a 0.62 ns
  hold delay cell on the input and then 6 cells (synthesis merges the output registers' hold
  multiplexer with the queue's read multiplexer), against the link budget of 5.65 ns after the
  mean ``core_clk`` arrival (the reference register ``u_vc_fetch2.g_stage[1].data[22]``, 2.609 ns
  at that corner). lp's worst path, into a VC buffer gate's enable, has more room in the compact
  top's shorter wires.
- Top, shift (+15.412 ns): ``scan_in[3]`` into partition 0's chain, 7 cells.
- Hold, worst: partition +0.138 ns (fast corner, ``u_capture`` word registers on ``adc_clk``);
  top +0.119 ns (shift, fast, ``link_credit[0]`` into its strobe register, against the mean
  ``scan_clk`` arrival).

Clocks and flat timing
----------------------

The project's reports on sign-off's extraction (``compact-checks-extracted``), slow corner:

================================= ============ ================================
Tree                              Limit        Spread (insertion, ns)
================================= ============ ================================
partition ``core_clk``            0.6 ns       0.326 (1.40 to 1.73)
partition ``adc_clk``             0.6 ns       0.279 (1.14 to 1.42)
partition ``scan_clk``            0.6 ns       0.349 (1.89 to 2.24)
top's own ``core_clk``            0.6 ns       0.346 (2.34 to 2.69)
each partition in the top         0.6 ns       0.326
``core_clk`` means across trees   0.8 ns       0.207 (2.399 to 2.607)
``adc_clkQ``, flat                0.6 ns       0.279 (1.22 to 1.50)
``pclk``                          0.6 ns       0.114 (2.38 to 2.49)
``scan_clk``, all 24,534 sinks    0.6 ns       0.518 (4.35 to 4.86)
================================= ============ ================================

Flat timing of the top with its partitions on sign-off's parasitics: func slow setup +0.378 ns,
hold +0.360 ns; func fast setup +1.809 ns, hold +0.138 ns; shift slow setup +15.401 ns, hold
+0.216 ns; shift fast setup +17.529 ns, hold +0.079 ns. All four also pass on the flow's
parasitics (``flat-timing-compact-slow`` and ``-fast``).

Mean ``core_clk`` arrival over all registers of the block, flat, slow corner, flow's parasitics:
2.448 ns, against lp's 2.660 ns; the top's own tree inserts 2.34 to 2.69 ns (lp 2.60 to 3.03).

Own checks
----------

All passing on this build: ``floorplan-compact-pdc_quad`` (outline 274 rows, starting 68.2% in
66% to 71%, placed 70.2% in 65% to 80%, square, rings, pins, spares 145 with 9 flops on both
clocks, none behind a gate) and ``-pdc_top`` (outline 383 rows, partitions, channels, SRAMs,
link port registers within 45.4 um of the east edge, spares 229 with 13 flops, 144 spare cells in
the band); ``floorplan-compact-broken`` (lp's partition under the compact windows fails on its
52.3% start and its outline rows; the compact one under lp's windows fails on 68.2%; a top
without its band spares fails on "no spare cells in the band" and a 0.49% share);
``pins-compact`` (89 and 304 signal pins on lp's edges in lp's order; the bent copies with
``link_valid`` on the north edge and with two north pins swapped fail); ``equivalence-compact``
(both levels equal to lp's RTL, exit 0); ``scan-shift-compact-pdc_quad`` and ``-pdc_top``
(every scan flop on its chain, 5,278 in the partition and 3,350 in the top); ``reset-report-compact``
(8 trees of depth 3 in the partition, 12 of depth 2 or 3 at the top; recovery at least +6.72 and
+5.74 ns, removal at least +0.356 and +0.323 ns, slow and fast corners); ``flat-timing-compact-slow`` and ``-fast``; ``clock-report-compact-*``;
``compact-checks-extracted``; ``area-report-compact``.
