Rosebud-PDC release notes
=========================

The history of the releases, with what each closed and left open; for releases 1.2 to 1.4 as the
README gave it at release 1.4 (commit 9aae835). Figures name their runs (the run table); the
measured results of every configuration are in Rosebud-PDC results.

Release 1.5 and after
---------------------

Release 1.5 (commit ddb704c, tag ``v1.5``) adds the compact derivative of lp, signed off at both
levels in run 28. Its release run from a clean checkout (run 29) was stopped with the session
after the ten builds and four of the five partition sign-offs, and was not made again.

After release 1.5 the ADC capture was repaired in the RTL that every implementation shares, so
that a block completed at the last ``adc_clk`` edge before the clock stops reaches the link while
the clock stands, and all ten configurations were laid out again (run 30). Revision B became a
layout of its own RTL by revision A's flow; its metal-only ECO of releases 1.2 to 1.5 runs at
commit ddb704c. The grade's top gained a scan clock trim after its setup ECO, which keeps
``scan_clk`` within 0.6 ns over all its registers. All ten configurations are signed off by a ``make
signoff`` from a clean checkout of commit a90ea57 (run 32: ``SIGNOFF PASS`` at each, with
``lock`` and ``record`` passing, all 79 own checks passing); none of this is released.

Releases 1.2 to 1.4
-------------------

Release 1.4 adds the low-power implementation ``lp``: revision B's function, ports, registers,
``ID`` and every cycle at the ports, with exact clock enables added where registers hold
(``eco/lp.patch``, proved equal to revision B register by register with the gates read as
enables), laid out again on all layers at 115 MHz in the same outline, macro places and
partition row, with revision B's top pins (``flow/lp``, builds in ``build/lp``). Sign-off's power
over the whole workload run falls from 12.35 to 6.02 mW in the partition and from 60.41 to
30.19 mW for the top with its partitions, against a goal of 20% (run 26). Revisions A and B and
the grade are unchanged: their six final DEFs equal release 1.3's. Release 1.4 is commit 9aae835,
tagged ``v1.4``. From a clean checkout of it, with the locked limits beside it, ``make signoff``
gives ``SIGNOFF PASS`` at all eight configurations with ``lock`` and ``record`` passing and all
63 own checks passing, in 90 minutes, and ``make handoff GRADE=lp`` writes and checks every view
of lp (26 and 25 checks) (run 27).

Release 1.3 adds the 140 MHz grade ``g140``: revision B's function, RTL and ``ID``
(0x5044_4313) laid out again on all layers for ``core_clk`` at 7.143 ns (one 32-bit link word a
cycle, 4.48 Gbit/s), in the same outline, macro places and partition row (``flow/g140``, builds in
``build/g140``). The SRAM read sets the grade: access and setup exceed the period, so the
registers that take the read data are clocked later than the SRAM, by delay built into the
clock tree behind their gates, within the 0.6 ns skew of each tree (run 24). Revisions A and B
at 115 MHz stay as they were: ``make`` and ``make eco`` give final DEFs equal to release 1.2's.
Release 1.3 is commit d592b28, tagged ``v1.3``. From a clean checkout of it, with the locked
limits beside it, ``make signoff`` gives ``SIGNOFF PASS`` at all six configurations with ``lock``
and ``record`` passing and 42 of 42 own checks passing, in 61 minutes, and ``make handoff
GRADE=g140`` writes and checks every view of the grade (27 and 26 checks) (run 25).

Release 1.2 (commit e316422, tag ``v1.2``) is revision B of both levels, built by a scripted
metal-only ECO on the routed databases of release 1.1 (revision A, commit 9c1a392, tag ``v1.1``),
which ``make`` still builds from the frozen RTL and scripts. Revision B bounds the wait of every
channel in the partition's channel choice with a forced choice in every eight, and ``ID`` reads
0x5044_4313 (revision field 1). It uses 32 of the partition's 238 spare cells and 3 of the top's
162, adds, moves and resizes no cell, and changes seven masks, Metal1 to Metal4 with their vias
(run 22). ``doc/results.rst`` gives the measured results, ``doc/integration.rst`` what chip
integration needs, and ``runs/index.rst`` every run that decided something.

Results table of release 1.4
-----------------------------


Sign-off figures are from run 20 (revision A, the release 1.1 layout) and run 22 (revision B,
the release), at the slow, typical and fast corners with extracted parasitics at sign-off's RC
corners, 5% derates and the specification's uncertainty, in both modes; the worst corner and mode
is given. Revision B's metal change leaves every figure of revision A within a few ps, so one
figure stands for both where the table gives one run. The flat figures are the project's own
scripts on sign-off's extracted parasitics.

====================================== ================== ======================= ========= ======================== =======================
Target                                 Limit              Measured                Run       Grade g140 (runs 24, 25) lp (run 26)
====================================== ================== ======================= ========= ======================== =======================
Clock                                  115 MHz (8.695 ns) 8.695 ns                20        7.143 ns (140 MHz)       8.695 ns
Setup slack, ``pdc_quad``              0 or better        +1.317 ns               20        +0.013 ns                +1.080 ns
Hold slack, ``pdc_quad``               0 or better        +0.135 ns (fast)        20        +0.139 ns (fast)         +0.132 ns (fast)
Setup slack, ``pdc_top``               0 or better        +0.790 ns               20        +0.036 ns                +0.605 ns
Hold slack, ``pdc_top``                0 or better        +0.104 ns (fast, shift) 20        +0.032 ns (fast, shift)  +0.122 ns (fast, shift)
Flat setup and hold, functional        0 or better        +0.947 / +0.135 ns      20        +0.013 / +0.049 ns       +0.604 / +0.132 ns
Flat hold, shift                       0 or better        +0.088 ns (fast)        20        +0.047 ns (fast)         +0.089 ns (fast)
Skew in a domain (each tree), flat     0.6 ns             0.414 ns (core_clk)     20        0.545 ns (top tree)      0.430 ns (top tree)
core_clk tree means across partitions  0.8 ns             0.228 ns                20        0.378 ns                 0.345 ns
scan_clk over all registers, flat      0.6 ns             0.519 ns                20        0.581 ns                 0.489 ns
Insertion, flat                        5.1 ns, adc 4.6 ns 2.74 ns, adc 1.45 ns    20        3.24 ns, adc 1.65 ns     3.03 ns, adc 1.42 ns
IR drop, ``pdc_quad`` / ``pdc_top``    1.5% each          0.05% / 0.11%           20        0.06% / 0.10%            0.04% / 0.06%
DRC, LVS, antennas, both levels        none               clean                   20        clean                    clean
Partition die area                     1.39 to 1.46 mm2   1.400 mm2 (1183.14 um)  20        1.400 mm2 (same)         1.400 mm2 (same)
Starting utilization, partition        51% to 53.5%       51.9%                   20        52.0%                    52.3%
Top die area                           at most 8.1 mm2    7.703 mm2               20        7.703 mm2 (same)         7.703 mm2 (same)
Cells at synthesis                     near 16,000 /      14,629 / 10,041         20        14,681 / 10,041          14,978 / 10,284
                                       14,000
Instances as placed (fillers aside)    --                 20,940 / 17,162         20        --                       22,300 / 18,227
Spare gates and flops, of those        --                 238 / 162               20        --                       238 / 162
Instances as placed, whole block       about 78,000       100,922 with 12 SRAMs   20        --                       107,427 with 12 SRAMs
Coded samples per lane per 1000 cycles 950                1,063 (3,188 / 3)       20        1,070 (3,211 / 3)        1,072 (3,217 / 3)
Link words per 1000 cycles             980                1,000                   20        1,000                    1,000
Credit to first word                   6 cycles           3 cycles                20        3 cycles                 3 cycles
Restart to fresh frame                 400 cycles         286 cycles (worst)      20        323 / 337 cycles         286 cycles (as B)
Power, workload, quad / top (mW)       lp 9.88 / 48.3     12.35 / 60.37           20        14.39 / 70.52            6.02 / 30.19
Mutants caught, ``pdc_quad``/``top``   85%                93% / 93%               20        90% / 93%                93% / 93%
Mutants caught, control                70%                100% / 90%              20        100% / 90%               85% / 90%
Coverage, lines and branches           90%                100%, 98.8%             20        100%, 99.3%              100%, 97.9%
Other headers ahead of a block         63w + 21           least margin 18 (66     22        --                       least margin 18 (as B)
(revision B, w own headers)                               against 84 at w = 1)
Slow channel to the link (revision B)  6,000 cycles       3,510 cycles            22        1,806 cycles             3,510 cycles
Slow channel to the packet port        --                 4,900 cycles (A:        22        --                       4,900 cycles
                                                          12,959)
Spare cells used (revision B)          --                 32 / 3                  22        --                       --
Cells added, removed, moved, resized   0                  0 at both levels        22        --                       --
====================================== ================== ======================= ========= ======================== =======================

The block places 29% more instances than the specification's estimate. Synthesis stays under
the planned cells, and the layout adds clock trees (leaves of at most 8 sinks under the kit's
fanout limit), a tie cell beside each constant SRAM pin, hold buffers, antenna diodes and the
spare cells. The plan derives the placed count stage by stage (section Size).

Continuous integration before release 1.5
------------------------------------------

Since release 1.4 three checks that ``make signoff`` repeats and that cover no constraint of
their own are left to ``make signoff``, to keep CI near 20 minutes: revision B's bench
(``test-function-eco``) and the grade's (``test-function-g140``), both on revision B's frozen RTL
and testbench and both run in full by the sign-off of ``pdc_quad_eco`` and ``pdc_quad_g140``
(CI's lp bench runs the same twelve runs of the same testbench on lp's RTL, and the grade's
constraints stay in CI through its early sign-off), and lp's equivalence proofs against revision
B (``equivalence-lp``), which ``make signoff`` runs among lp's own checks. The targets stay for a
run by hand. Release 1.3's 31 checks took 1,067 s (18 minutes) in ``.ci/run`` on a clean clone
with an empty HOME on the idle machine, and 1,471 s beside the release sign-off (run 25). On
this machine, before release 1.4, 37 checks (with those three) took 1,607 s beside two top
sign-off runs (run 26), and 36 (with the grade's bench and lp's proofs) 1,470 s on the idle
machine (run 27).

Status at release 1.4
---------------------

Closed in release 1.4 (``doc/design_review.rst``, section The low-power implementation lp):

- The low-power implementation lp of revision B at 115 MHz, signed off in both modes at every
  corner (runs 26 and 27): power 6.02 mW at the partition (goal 9.88) and 30.19 mW for the top with its
  partitions (goal 48.3), half of revision B's. Flops behind no clock gate fell from 1,395 to 304
  in the partition and from 1,051 to 156 at the top, and the always-clocked ``core_clk`` tree
  buffers from 416 to 128 and from 296 to 119.
- lp's RTL is proved equal to revision B's register by register with the new gates read as
  enables, at both levels; the proof fails on copies with one enable term dropped and does not
  pass on one without a reset. The twelve bench runs give revision B's FIGURE and MEASURE lines,
  all 30 at each level. The top's 304 signal pins stand where revision B's stand.
- lp's own checks pass: flat timing in both modes at both corners on the flow's and on sign-off's
  parasitics, the clock reports (sign-off's extraction: top tree 0.430 ns, partition trees 0.303
  ns, means 0.345 ns apart, ``scan_clk`` 0.489 ns over 24,552 registers), scan shift, four-state
  and reset tree checks with lp's unreset cases, the partition ports with the ageing bound, the
  floorplan with spares by clock and none behind a gate, the reset trees and the pins.
- The review findings of release 1.3: the grade's spreads below name their extraction, and the
  doubled comma is gone.

Open in lp, with their figures (run 26):

- The top's worst setup path now ends at a VC buffer gate's enable (the frame-closed comparison
  term, 20 cells): +0.605 ns at sign-off, +0.496 ns on the flow's extraction, against revision
  B's +0.790 ns on ``link_ready``.
- The last global route of lp's top left 46 overflowing gcell edges (revision A's 1), which the
  detailed router cleared; the top's routing has less room than revision B's.
- Sign-off's mutants leave, besides revision B's survivors, the placement tail's comparison
  term stuck at 0 (partition 111) and a lane's ready flag without reset (top 101), which no port
  can show; the enable proof's cases hold both. Two gated registers without reset (partition 93
  and 96) are caught only by the four-state check, which sign-off does not run.
- The arbiter's read address, lane, start, last and choice registers (44 flops) and the link
  port, quadrant control and APB registers keep their clock; an exact enable for them was not
  built (plan, The low-power implementation lp).
- lp's pins match revision B's at both levels, but the grade's still differ from revision B's
  (below).

Closed in release 1.3 (``doc/design_review.rst``, section The 140 MHz grade):

- The 140 MHz grade of revision B, signed off in both modes at every corner (run 25), with the
  read of every SRAM closed by a capture clock offset built into the tree. Its own checks pass:
  flat timing in both modes at both corners on the flow's and on sign-off's parasitics, the clock
  reports (every tree within 0.6 ns with its SRAM pins, the tree means within 0.8 ns), scan
  shift, four-state and reset tree checks, the partition ports with the ageing bound, the
  floorplan with spares by clock, the reset trees and the written constraints.
- Spare flops on every clock tree in the grade (the partition's ``adc_clk``, the top's ``pclk``),
  which release 1.2 left open.
- Reset release nets built as balanced buffer trees in the grade (depth 2 or 3 below their
  driver, recovery +4.24 ns and removal +0.310 ns at worst), where timing repair had made chains
  (eleven buffers to ``u_arbiter.write_seen[1]`` in release 1.2).
- ``tests/README.rst`` and this file say that revision B's and the grade's sign-off benches run
  ``slow_channel_link`` in place of ``slow_channel``, which stays in the partition port runs.
- The release run clones the release where the locked limits resolve beside it, so ``lock`` is
  judged at all six configurations (run 25).

Open in the grade, with their figures (runs 24 and 25):

- The margins are thin: the partition's read has +0.013 ns of setup slack at sign-off, the
  top's +0.036 ns, its shift-mode hold at the fast corner +0.032 ns, and the top's tree and
  ``scan_clk`` spreads 0.545 and 0.581 ns on sign-off's extraction (0.554 and 0.585 ns on the
  flow's) against 0.6 ns. Each later step that moves the trees needs the routed trim of the setup ECO again.
- At 7.143 ns no run of the locked testbench congests the channel choice (the slow channel waited
  at most 424 cycles without ageing), so at the grade's period the ageing bound holds with or
  without ageing. Its bad input runs the slow channel at revision B's period on the same RTL, and
  the grade's sign-off fault ``ageing_disabled`` does the same. A run that congests at 7.143 ns
  needs a testbench change, which this release can't make.
- Sign-off's mutation draw of ``pdc_quad_g140`` leaves mutant 23 (the ageing count held at 0,
  ageing off) alive for the same reason; the partition port check catches ageing off at revision
  B's period.
- The grade's pins along each edge differ from revision B's (its own pin placement); the outline,
  macro places, pin sides and supply grid are the same.

Closed in release 1.2 (``doc/design_review.rst``, section Revision B):

- The channel choice has ageing (design review T3). Every eighth block goes to the next channel
  with a block after the last forced one, whatever the watermark and the ring exception, so no
  block waits behind more than 63w + 21 headers of other channels, w being the headers of its
  own channel in the same span. The partition port check holds every block of every run to it
  and fails without ageing. In the ``slow_channel`` run the slow channel's longest wait fell from
  12,959 to 4,900 cycles (the others' 4,137 and 4,145). Sign-off's bench measures the slow
  channel at the link in ``slow_channel_link``: 3,510 cycles against a bound of 6,000 derived in
  the interface specification, and 41,586 without ageing.
- ``ID`` gives the revision in bits 7:4: 0x5044_4303 in revision A, 0x5044_4313 in B.
- Both are a metal-only ECO (run 22): 32 spare cells of the partition and 3 of the top, no cell
  added, moved or resized, base layers, placement, pins, outline and clock tree unchanged by
  sign-off's ``frozen`` check, and Via4, Metal5 and the top metals as drawn at both levels.

In revisions A and B every spare flop of the partition is on ``core_clk``, so a fix in their ADC
domain can't add a register in metal; the grade, a new set of base layers, has spare flops on
every clock tree (``doc/integration.rst``, section Spare cells).

Release 1.1 closed the hand-off items of its own section in the design review (stand-alone
constraints, the GDS inside its outline, supply straps to the die edges, link port registers by
the pins, spare cells, ``presetn`` checks, the size derivation, the flow's via resistance).

The RTL of revision A is unchanged since the freeze of run 16. Revision B's RTL change is
``eco/rtl.patch``.

``signoff/pending`` is empty. Weaknesses that we know of and left:

- Revision B's end-to-end bound for ``slow_channel_link`` rests on the run's steady state (every
  VC buffer above ``VC_WATERMARK``, so the VCs take turns), which the interface specification
  argues but no check proves. The partition's own bound is argued from the rule alone.
- The top's patch had to tap two partial address decodes, because the full decode and the read
  register's data net run on Metal5, and the router redraws a tapped net whole. A route that
  adds a branch to a net without redrawing it would let a patch tap any net.
- Data whose packets take 6 words drains at 870 samples a lane per 1000 cycles, limited by the
  link (design review T1, ``six_words`` run). The specification defines full rate only for
  packets of at most 5 words.
- Sign-off's mutation runs leave the survivors of release 1.0 at both levels, each with its test
  or argument in run 18, and revision B's draw at the partition leaves the same two statements. The partition's early core reset release (mutant 6) and a packer that
  never raises ``pkt_sop`` (top mutant 104) show at no chip port, and only the RTL reset tree
  and partition port checks catch them, which sign-off cannot run on its flat netlists.
- The thinnest margin is hold in the top's shift mode at the fast corner: +0.104 ns at
  sign-off and +0.088 ns flat on sign-off's parasitics, on the link inputs against the mean
  ``scan_clk`` arrival. The router's extraction gives a median 7.8% more capacitance a net
  than sign-off's, and reads that hold at +0.075 ns.
- ``link_ready`` still reaches the link data registers through seven to nine cells, because
  synthesis merges the output register's hold multiplexer with the queue's read multiplexer.
  It is the top's worst setup path at +0.790 ns.
- A restart whose enabling write meets a pending flush is checked only to a window of ADC
  edges, since no port shows the edge of the flush (one of the four restarts of the
  ``disable`` run).
- The block places 100,922 instances, 29% over the specification's estimate of about 78,000.
