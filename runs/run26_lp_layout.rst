Run 26: the low-power implementation lp, laid out and signed off
=================================================================

lp is revision B's function with exact clock enables (``eco/lp.patch``), laid out again on all
layers at 115 MHz by ``flow/lp`` in ``build/lp`` (plan, The low-power implementation lp). This run
is the working build of commit fce2007 (whose sources, constraints and stage scripts are those of
commit 87c9382) on a replaced machine, from an empty build folder:

- ``make -j2 gds eco g140 lp`` built revisions A and B, the grade and lp, two stages at a time of
  four threads each, in about eight minutes.
- ``signoff run signoff/pdc_quad_lp.toml -j 8 --record`` (1,028 s), then
  ``signoff run signoff/pdc_top_lp.toml -j 8 --record`` (1,660 s), which wrote lp's rows of
  ``runs/signoff.csv``; beside them ``pdc_quad_eco`` and ``pdc_top_eco`` with ``-j 4``, for
  revision B's per-instance power and bench logs of the same machine.
- lp's own checks one after another (``make floorplan-lp-pdc_quad`` and the rest of
  ``LP_SIGNOFF_CHECKS``), all passing, and ``make power-report-lp figures-lp
  lp-checks-extracted`` on the four sign-off runs.

Revisions A and B and the grade are unchanged: the six final DEFs that ``make gds eco g140``
built here (``build/{,eco/,g140/}pdc_{quad,top}/final.def``) have the same sha256 as those built
on the same machine from a clean clone of release 1.3's commit d592b28 (``e066034a``,
``469a1676``, ``c1c38850``, ``a97290b1``, ``0f22a4fb``, ``7f2a501d``, the first eight digits).

Sign-off
--------

- ``pdc_quad_lp``: SIGNOFF PASS, 30 checks (``frozen``, ``rebuilt`` and ``levels`` not
  applicable, ``record`` written). Setup +1.080 ns, hold +0.132 ns, IR 0.036%, power 6.021 mW
  (goal 9.88), mutants 93% (28 of 30) and 85% in control (17 of 20), slow channel to the link
  3,510 cycles (goal 6,000), fault ``ageing_disabled`` caught.
- ``pdc_top_lp``: SIGNOFF PASS, 31 checks (``levels`` reads ``pdc_quad_lp``'s run). Setup
  +0.605 ns, hold +0.122 ns (shift, fast), IR 0.065%, power 30.19 mW (goal 48.3), mutants 93% (28
  of 30) and 90% in control (18 of 20).
- ``pdc_quad_eco`` and ``pdc_top_eco``: SIGNOFF PASS, 32 checks each, with release 1.3's figures
  (12.351 and 60.411 mW).

Slack by level, mode and corner (sign-off, ns; revision B's of this machine in parentheses):

=============== ========== ============ ================= =================
Level           Mode       Corner       Setup             Hold
=============== ========== ============ ================= =================
``pdc_quad``    func       slow         +1.080 (+1.317)   +0.365 (+0.356)
``pdc_quad``    func       typical      +2.486 (+2.964)   +0.227 (+0.227)
``pdc_quad``    func       fast         +2.909 (+3.210)   +0.132 (+0.135)
``pdc_quad``    scan_shift slow         +16.865 (+17.267) +0.364 (+0.356)
``pdc_quad``    scan_shift typical      +17.615 (+17.876) +0.227 (+0.227)
``pdc_quad``    scan_shift fast         +18.045 (+18.247) +0.132 (+0.135)
``pdc_top``     func       slow         +0.605 (+0.790)   +0.360 (+0.365)
``pdc_top``     func       typical      +1.494 (+1.544)   +0.233 (+0.239)
``pdc_top``     func       fast         +1.960 (+1.978)   +0.138 (+0.140)
``pdc_top``     scan_shift slow         +15.554 (+15.692) +0.247 (+0.341)
``pdc_top``     scan_shift fast         +17.439 (+17.547) +0.122 (+0.104)
=============== ========== ============ ================= =================

The partition's worst setup path is revision B's (the ring 1 read data into its output
register). The top's is new: ``u_frame_builder.remaining[2]`` to the enable of
``u_vc_buffer3.u_frame_gate``, 20 cells, the frame-closed comparison term of a VC buffer gate
(design review L6), with +0.605 ns at sign-off and +0.496 ns on the flow's extraction.

Power
-----

``make power-report-lp``, from sign-off's per-instance power (whole workload run, 35,434 core
cycles, typical corner, no window), revision B before lp:

================================= ============ ============ ============ ============
Component (mW)                    ``pdc_quad`` B lp          ``pdc_top`` B lp
================================= ============ ============ ============ ============
Total                             12.351       6.021        60.411       30.186
Clock network                     4.769        2.650        3.882        2.600
Flops                             6.761        2.530        6.050        2.419
Logic                             0.385        0.404        0.531        0.538
SRAMs                             0.436        0.436        0.545        0.545
Four partitions                   --           --           49.403       24.084
Own part of the top               --           --           11.008       6.103
================================= ============ ============ ============ ============

The partition falls by 51.3% and the top with its partitions by 50.0%, against the goal of 20%.

Flops behind a clock gate (traced from each flop's clock pin through buffers and inverters to a
gate's output) and behind none, count and power (mW):

=============== ==================== ==================== ==================== ====================
Level           Behind a gate, B     Behind a gate, lp    Behind none, B       Behind none, lp
=============== ==================== ==================== ==================== ====================
``pdc_quad``    3,891 (0.983)        4,988 (1.688)        1,395 (5.778)        304 (0.843)
``pdc_top``     2,309 (1.272)        3,204 (1.670)        1,051 (4.778)        156 (0.749)
=============== ==================== ==================== ==================== ====================

The partition's 304 free flops are the pointer unit's 160 (its synchronizers among them), the
ADC capture's 74, the channel arbiter's 44 (read address, lane, start and last, 26, and the
choice registers, 18: design review L5 and the plan), 14 spare flops and 12 reset stages; the
top's 156 are the link port's 52, quadrant control's 40, the APB registers' 30, 16 reset stages,
10 spare flops and the frame builder's 8.

By unit, all of a unit's cells (mW, B before lp):

======================================== ============ ============
Unit                                     B            lp
======================================== ============ ============
``pdc_quad``: coder lanes (three)        4.348        1.291
``pdc_quad``: channel arbiter            1.210        0.334
``pdc_quad``: packer                     0.405        0.109
``pdc_quad``: pointer synchronizers      0.408        0.407
``pdc_quad``: ADC capture                0.219        0.220
``pdc_quad``: rings (logic)              0.060        0.065
``pdc_quad``: clock tree cells           4.769        2.650
``pdc_top``: VC buffers (four)           3.464        0.601
``pdc_top``: VC fetch (four)             1.394        0.823
``pdc_top``: VC arbiter                  0.191        0.006
``pdc_top``: link port                   0.505        0.505
``pdc_top``: quadrant control            0.200        0.201
``pdc_top``: APB registers               0.135        0.135
``pdc_top``: clock tree cells            3.767        2.482
======================================== ============ ============

Clock trees
-----------

Buffers and inverters above every gate (always clocked) and behind a gate, clock gates, and the
deepest buffer levels to a register or SRAM clock pin, with each group's power (mW):

========================= ================ ================ ================ ================ ========
Tree                      Above the gates  Behind a gate    Clock gates      Levels           Change
========================= ================ ================ ================ ================ ========
``pdc_quad`` core_clk, B  416 (3.948)      1,231 (0.326)    79 (0.148)       8
``pdc_quad`` core_clk, lp 128 (1.478)      1,411 (0.594)    107 (0.214)      10               -2.470
``pdc_quad`` adc_clk, B   54 (0.261)       106 (0.077)      9 (0.009)        7
``pdc_quad`` adc_clk, lp  58 (0.281)       110 (0.075)      9 (0.009)        7                +0.018
``pdc_top`` core_clk, B   296 (3.144)      827 (0.398)      74 (0.161)       13
``pdc_top`` core_clk, lp  119 (1.593)      1,168 (0.622)    87 (0.189)       13               -1.551
``pdc_top`` pclk, B       49 (0.063)       13 (0.000)       2 (0.001)        17
``pdc_top`` pclk, lp      40 (0.077)       12 (0.000)       2 (0.001)        18               +0.014
========================= ================ ================ ================ ================ ========

What changed in the trees, and why: no setting of the tree builder changed (revision A's
cluster size, buffer list and skew bound). What changed is what it sees. Each new gate is a sink
of the tree directly on its clock (28 at the partition, 13 at the top), and the registers behind
it leave the always-clocked tree, so the buffers above the gates fell from 416 to 128 at the
partition and from 296 to 119 at the top; those buffers toggle every cycle and drew most of the
clock network's power. Behind the gates the builder buffers each gate's registers within the
kit's fanout limit of 8, which adds 180 and 341 buffers that toggle only while their gate is open,
and the partition's deepest branch is two levels deeper (10 against 8). The ADC and APB trees are
unchanged in kind (no gate was added there); their buffer counts move by a few with the new
placement and with the spare flops, which now stand on a free branch of every clock
(``flow/lp/spare_cells.tcl``, design review L10).

Flat clock report of lp (``make clock-report-lp-LEVEL``, slow corner; the flow's extraction and
sign-off's, ns):

============================================= ======= ================ ================
Figure                                        Limit   Flow             Sign-off
============================================= ======= ================ ================
Partition ``core_clk`` tree, SRAM pins in     0.6     0.310            0.303
Partition ``adc_clk``                         0.6     0.362            0.357
Top's own ``core_clk`` tree                   0.6     0.437            0.430
Each partition's ``core_clk`` tree at the top 0.6     0.310            0.303
``core_clk`` tree means apart                 0.8     0.339            0.345
``pclk``                                      0.6     0.049            0.050
``scan_clk`` over all 24,552 registers        0.6     0.474            0.489
Latest ``core_clk`` insertion                 5.1     3.034            3.027
Latest ``adc_clk`` insertion                  4.6     1.426            1.420
============================================= ======= ================ ================

The flat ``scan_clk`` spread of 0.489 ns is below revision B's (0.519 ns, run 20), so the new
gates' clock-to-output did not use up the 0.081 ns left there (design review L7): each gate
stands inside a branch that the tree builder balances.

Own checks
----------

- Flat timing of lp's top with its partitions (``make flat-timing-lp-slow``, ``-fast``, flow's
  extraction and sign-off's): functional setup +0.496 / +0.604 ns (slow), hold +0.132 / +0.132 ns
  (fast); shift hold +0.087 / +0.089 ns (fast), +0.147 / +0.139 ns (slow).
- Reset trees (``make reset-report-lp``): 8 in the partition (depth 3), 12 at the top (depth 2 or 3);
  recovery at worst +6.730 ns (partition) and +5.890 ns (top), removal at worst +0.299 ns (top,
  fast).
- Scan shift: every chain of both lp levels passes, spare flops left off.
- Four-state and reset tree checks of lp's RTL pass; ``xcheck-lp-broken`` fails copies without
  the reset of ``pkt_eop`` and of ``assign_valid`` (sign-off's survivors 93 and 96).
- Partition ports on lp's RTL: eleven runs pass with the ageing bound; without ageing the slow
  channel's block 8 waits behind 395 other headers (84 allowed), and the check fails.
- Floorplan: starting utilization 52.3% (51% to 53.5%), spare flops by clock ``core_clk`` 10 and
  ``adc_clk`` 4 (partition), ``core_clk`` 7 and ``pclk`` 3 (top), none behind a gate; the copies
  without spares and with one spare behind a lane's bank gate fail.
- Pins (``make pins-lp``): the top's 304 signal pins and the partition's 89 equal revision B's in
  name, direction, layer, shape and place; a copy of lp's top LEF with ``link_valid`` moved one
  track fails.
- Equivalence (``make equivalence-lp``): at both levels lp's netlist equals lp's RTL, revision
  B's netlist equals revision B's RTL, and lp's netlist equals revision B's register by register
  with the gates read as enables (proved equal, exit 0, a few seconds each). The copies without
  the ready flag's term and without the placement tail's term are proved unequal (exit 1); the
  copy whose ready flag has no reset ends undecided (exit 2, its register pairs with none of
  revision B's), which the target counts as not passing.

Bench figures
-------------

``make figures-lp`` compares every ``FIGURE`` and ``MEASURE`` line of the twelve runs of each lp
sign-off bench with revision B's: 30 lines in 12 runs at each level, none differing. The
``FIGURE`` lines, equal at both levels:

======================== ==================================== ============== ==============
Run                      FIGURE                               Revision B     lp
======================== ==================================== ============== ==============
``workload``, seed 1     ``coder_lanes``                      3              3
``workload``             ``link_words_per_kcycle``            1000           1000
``workload``             ``power_from_ns`` / ``power_to_ns``  11374 / 63550  11374 / 63550
``workload``             ``coded_samples_per_kcycle``         3217           3217
``workload``             ``cycles``                           35434          35434
``restart``, seed 2      ``cycles``                           9744           9744
``disable``, seed 3      ``cycles``                           7224           7224
``reset_chip``, seed 4   ``cycles``                           8355           8355
``reset_apb``, seed 5    ``cycles``                           13709          13709
``reset_quad``, seed 6   ``cycles``                           6368           6368
``overflow``, seed 7     ``cycles``                           14873          14873
``latency``, seed 8      ``credit_to_word_cycles``            3              3
``latency``              ``cycles``                           12881          12881
``stalls``, seed 9       ``cycles``                           40784          40784
``apb``, seed 10         ``cycles``                           10048          10048
``six_words``, seed 11   ``cycles``                           9905           9905
``slow_channel_link``,   ``slow_channel_link_wait_cycles``    3510           3510
seed 13
``slow_channel_link``    ``cycles``                           74620          74620
======================== ==================================== ============== ==============

The ``MEASURE`` lines are equal too: restart from the release 258 to 274 cycles and from the write
270 to 286 (``restart``), the six-word drain 2,610 samples (870 a lane) and 1,000 link words, and
the slow channel's 3,510 cycles at the link against its bound of 6,000.

The comparison was seen to fail by hand on copies of lp's partition bench: with the workload's
``coded_samples_per_kcycle`` changed to 3216 it printed ``FIGURES 30 lines in 12 runs, 1
differing: FAIL`` and exited 1; with the ``restart`` log removed as well, ``FAIL
test=restart,seed=2: only in revision B`` (exit 1); on an empty folder, ``FAIL: no bench run``
(exit 2).

Mutants
-------

Sign-off's mutants on lp's RTL (its mutants check reads lp's RTL and bench only, not the layout):

- ``pdc_quad_lp``: 28 of 30 caught (93%), 17 of 20 in control (85%). Survivors 6 (the core reset
  synchronizer's second stage stuck at 1: revision B's survivor 6, caught only by the RTL reset
  tree check, run 18) and 28 (``active[1]`` stuck at 0 in ``start_want``, revision B's 27 and
  revision A's 26: lane 1 can be offered a start while still active, which slips a later block
  start by one cycle and leaves blocks, order and packets the same, run 18); control 93 (``pkt_eop`` never reset) and 96 (``assign_valid``
  never reset), which ``xcheck-lp-broken`` catches, and 111 (the placement tail's comparison term
  stuck at 0), which ``equivalence-lp-broken`` catches and no port can show, since the tail is
  loaded again whenever it is read.
- ``pdc_top_lp``: 28 of 30 caught (93%), 18 of 20 in control (90%). Survivors 19 (a pointer
  synchronizer's first stage never reset, which holds 0 before the second stage leaves reset)
  and 25 (a lane's short-run flag inverted where it holds), as in revision B's draw (run 18); control 90 (``apb_penable`` stuck at 1 in the handshake's completion, as
  in revision B) and 101 (a lane's ``blk_ready`` never reset). For 101 no port can show it: with
  no reset the flag holds its power-up value until the first edge after the release, where its
  gate opens whenever the value differs from ``ready_next``, so from then on it is revision B's;
  in that first cycle no block can be waiting, since the partition takes its first ADC word at
  ``adc_clk`` edge 4 after the release. The four-state check on a copy without that reset passes
  (no port is ever unknown), which agrees; the enable proof does not pass on it (undecided, exit
  2), and ``equivalence-lp-broken`` holds that case.

Layout
------

- Cells at synthesis: 14,978 (partition) and 10,284 (top), against revision B's 14,708 and
  10,036; placed, fillers aside, 22,300 and 18,227 (revision B 20,940 and 17,162), 107,427 for the
  block (``flow/count_instances.py build/lp``).
- Clock gate cells: 116 in the partition (107 on ``core_clk``, 9 on ``adc_clk``), against 88.
- The last global route left 2 overflowing gcell edges in the partition and 46 at the top, which
  the detailed router cleared; routing, DRC and antennas are clean at sign-off.
- Both levels keep revision A's outline, macro places and partition row; the top's die is
  7.703 mm2.

Found while building
--------------------

The first lp layout, before this run, put the partition's spare flops for ``core_clk`` behind a
coder lane's bank gate: the grade's spare cell stage looks for the clock net with the most flops,
and its search passed clock gates. lp's copy of the stage stops at clock gates, and the
floorplan check now counts spare flops behind a gate and fails on one (design review L10).
