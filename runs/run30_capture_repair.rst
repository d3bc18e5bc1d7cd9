Run 30: the ADC capture repair, all ten configurations laid out again and signed off
=====================================================================================

The capture took a word from the pins into port registers at an ``adc_clk`` edge, and the
channel's write pointer and the ring's write registers loaded from them at the next edge; the
ring's port A and the Gray copy of the write pointer, which the core synchronizes, followed one
edge later. The core therefore learnt of a block only at the second ``adc_clk`` edge after its
last word, and a clock that stopped right after that word held the block, which a fresh start
then lost. The repaired ``quad_adc_capture`` looks up the channel by the channel at the pins, and
the ring's port A (which registers its inputs), the channel's counters, write pointer and Gray
copy all load at the edge that takes the word. Every implementation builds on that file:
revision A's RTL, revision B's patch on it (``eco/rtl.patch``), the grade (revision B's RTL) and
lp and the compact derivative (``eco/lp.patch`` on revision B's), and none of the patches touches
it. This run lays all five out again and signs off the ten configurations on this machine from
an empty build folder.

The testbench test
------------------

The ``disable`` run first sends, from the chip reset with no other ADC traffic,
``FRAME_TIMEOUT`` at 0 and a credit for every frame, the eight words of block 0 of one channel
in each quadrant, and stops that quadrant's clock in one of the four ways: right after the last
word, high (quadrant 0, channel 3) or low (quadrant 1, channel 5), or after one more rising edge
with ``adc_valid`` at 0, high (quadrant 2, channel 7) or low (quadrant 3, channel 1). The clock
stands for 800 core cycles; the packet must arrive in that time. The quadrant is then cleared
while the clock stands, the clock runs again, the quadrant is set, and exactly one packet of the
held block must have arrived. The rest of the run is as before.

On a copy of the tree with the capture of commit 3d6e78b (release 1.5's) and the new testbench,
the simulator's ``disable`` run (seed 3) failed 8 checks: in all four ways the block did not
reach the link in the 800 cycles (``MEASURE held_block ... cycles=-1``), and after the fresh start
0 packets of it had arrived. With the repaired capture it passes, with the packet on the link
64 to 69 core cycles after the stop (63 to 68 in the grade), and the other eleven runs pass as
before (the simulator, then sign-off's bench at every configuration, below).

Layouts
-------

``make -j4 gds eco g140 lp compact`` builds all ten levels in about four minutes. What the new
netlist changed, and what was done about each:

- Revision A's partition outline was sized from the netlist at 52% utilization; the smaller
  netlist (the port and ring write registers gone) gave 312 rows instead of 313, and the top's
  power grid stage then stopped (an unrepairable Metal1 channel between two partitions). The
  outline is now a setting, 313 rows (1,183.14 um), as the grade and lp already had it; the
  starting utilization is 51.8% (revision A) and 51.6% (revision B), in the window of 51% to 53.5%.
- Revision B's metal-only ECO names revision A's cells and pins of the release 1.1 layout
  (``_17261_/B`` and so on) and stopped at its first moved pin. Revision B is now laid out on all
  layers from its RTL by revision A's stage scripts and settings (``eco/eco.mk``, build in
  ``build/eco``); its sign-off configurations lose the frozen table and the unchanged-cell goals.
  The ECO scripts stay in the tree and run at commit ddb704c.
- The pin placer moved 290 of the top's 304 signal pins and 86 of the partition's 89 against
  lp's list of revision B's pins (``pins-lp`` failed). Each floorplan now moves every signal pin
  to a released list after the placer: revisions A and B to the list that lp keeps (release
  1.1's pins), the grade to its own list, written from its routed DEFs of release 1.5 (built at
  ddb704c, sha256 ``0f22a4fb`` and ``7f2a501d`` as released). lp and the compact derivative place
  theirs as before; their pins equal release 1.5's.
- The grade's ring 1 capture came out at 0.000 ns of setup slack at the flow's finish (release
  1.5: 0.021 ns, sign-off +0.013). The grade's setup ECO now also adds a capture delay buffer to a
  capture group below ``trim_low``, as its comment said it keeps: 0.079 ns at the finish and
  +0.073 ns at sign-off.
- Revision A's top failed the flat hold in ``scan_shift`` at the slow corner after the first
  sign-off pass (below): 7 link outputs, worst -0.019 ns on the flow's parasitics and 15, worst
  -0.031 ns, on sign-off's. The outputs' hold budget is set against the register nearest the
  mean ``scan_clk`` arrival; in the top's sessions that is one of the top's registers, in the
  flat netlist a partition's, 0.13 ns later at the slow corner. The top's shift-mode ECO
  (revisions A and B) now lowers the outputs' minimum delay by 0.15 ns in its own session
  (``eco_shift_output_hold_extra``). The flat hold in ``scan_shift`` went to +0.310 ns at the
  slow corner on the flow's parasitics (revision A); the other eight final DEFs did not change.

Sign-off
--------

Two ``make signoff SIGNOFF_RUN_OPTIONS=--record`` runs, each with the ten sign-off runs five at a
time (three threads each) and then the project's own checks:

- First, on commit 4d313fc (92 minutes): ``SIGNOFF PASS`` at all ten configurations; 84 of the 89
  items passed. Failed: revision A's flat hold in shift mode (``flat-timing-slow`` and
  ``signoff-checks-extracted``, above), ``floorplan-eco-pdc_quad`` (the check read revision B's
  routed partition, where its chain trace stops at the hold buffers; it now reads the placed
  one, as revision A's does), and the grade's flat ``scan_clk`` (``clock-report-g140-pdc_top``
  and ``g140-checks-extracted``, below).
- Then, on commit e1057dd (90 minutes): ``SIGNOFF PASS`` at all ten configurations again, with
  ``record`` written (N/A in a recording run); 87 of the 89 items passed (10 sign-off runs and
  77 of the 79 own checks). The two that failed are the grade's flat ``scan_clk``. Only revision
  A's and B's tops differ from the first run's layouts.

The final DEFs (sha256, first eight digits), revision A, B, the grade, lp and the compact
derivative, partition then top: ``f2ed9780`` ``7ba733f9``, ``e0c0b325`` ``e8a59eff``,
``a9099cc2`` ``6b6a0771``, ``b2808ba2`` ``890c1b7d``, ``d9c7c423`` ``37850110``. None is release
1.5's.

The figures of every configuration are in the README's table and in Rosebud-PDC results
(section Run 30). Beside release 1.5's layouts: setup at the slow corner +1.407 / +0.445 ns
(revision A, was +1.317 / +0.790), +1.361 / +0.353 (B), +0.073 / +0.046 (the grade, was +0.013 /
+0.036), +1.236 / +0.720 (lp, was +1.080 / +0.605), +1.198 / +0.505 (compact, was +1.240 /
+0.214); power 11.74 / 58.14 mW (A, was 12.35 / 60.37), 5.69 / 29.07 (lp, was 6.02 / 30.19),
5.54 / 28.21 (compact, was 5.79 / 29.16), with the port and ring write registers gone. The
tops' worst setup path is ``link_ready`` into a link output register at every implementation.
The ADC path from the pins into the rings' port A and the channel registers has +9.6 ns of setup
slack at the slow corner (revision A's partition). Mutants and survivors are as before (the reset
synchronizer's second stage, the arbiter's ``active``, the grade's constant bit, lp's ``pkt_eop``
and ``assign_valid``); every mutant drawn in the new capture was caught. ``figures-lp`` and
``figures-compact`` found every ``FIGURE`` and ``MEASURE`` line of lp's and the compact
derivative's benches equal to revision B's, and ``pins-lp`` and ``pins-compact`` passed.

Last global route before the detailed route, overflowing gcell edges (first / last global route
of the stage): revision A's partition 157 / 7 and top 947 / 1, B's 119 / 1 and 1,788 / 3, the
grade's 147 / 12 and 1,804 / 7, lp's 113 / 22 and 1,954 / 40, the compact derivative's 167 / 2
and 1,249 / 2. The detailed router cleared them all (DRC clean at sign-off). The compact
derivative had none at either level's last global route in run 28; its outline was not
redesigned for the two edges here.

The grade's flat scan_clk
-------------------------

The grade's top fails the specification's 0.6 ns for ``scan_clk`` over all registers: 0.657 ns on
the flow's parasitics and 0.655 ns on sign-off's (release 1.5's layout: 0.585 ns, measured here
on a build of ddb704c). The top's own ``core_clk`` tree spans 0.59 ns (release 1.5: 0.554) and
each partition's 0.52 ns, both widened on purpose by the grade's SRAM capture offsets, and the
shift-mode balance brings the entries' midpoints only to within its 0.1 ns window (0.08 ns apart
between the partitions here). Three attempts, each read from the clock reports, missed it:

- Without the new capture trim in the partition (its tree back to 0.48 ns): 0.654 ns, since the
  top's earliest registers and the latest partition's set the spread; the trim was kept for its
  setup slack (0.000 ns at the flow's finish without it).
- A finer shift-mode balance at the top (``sg13g2_buf_1`` steps, a 0.05 ns window): 0.632 ns,
  but the top's ``core_clk`` tree went to 0.624 ns and the top's setup to -0.022 ns at the flow's
  finish; taken back.
- A smaller capture spread budget at the top (0.45 ns for 0.5): no change, since the tree's steps
  were already held at the first step; taken back.

It stays open; the grade's other targets are met.

CI and hand-off
---------------

``.ci/run`` on a clean clone with an empty HOME, at commit 5c8196c (the code of e1057dd with
documents), beside the second sign-off run: 35 checks passed, 0 failed, in 1,512 s. An earlier
clone (6b43dd0, the code of 4d313fc) took 1,434 s beside the first. On the idle machine, at
commit ce87998 (the code of e1057dd with the hand-off's view settings and the documents): 35
passed, 0 failed, in 994 s.

``make handoff`` after the second run, for revision B (the default), ``REVISION=A``,
``GRADE=g140``, ``GRADE=lp`` and ``GRADE=compact``: 51, 51, 53, 51 and 51 view checks passed,
and at each the constraint check failed both bent SDC copies, as it must.

The testbench test was written together with the capture repair; no separate author wrote it
from the specification.

The edge from which a freed ring slot serves a new block (the interface specification, ADC
input: the third ``adc_clk`` edge after the core edge that frees it, one later than with the old
capture's port registers) was read from the RTL: the free pointer's two-flop synchronizer into
the ADC domain and the admission at the edge that takes the block's first word. No test
measures that edge.
