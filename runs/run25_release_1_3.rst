Run 25: release 1.3 from a clean checkout, with the locked limits beside it
=============================================================================

Release 1.3 is commit d592b28, tagged ``v1.3``. It was cloned into an empty folder with an empty
build folder, beside a link to the folder of the locked limits where sign-off looks for it, so that sign-off's
``lock`` check compares the clone's copies with them. Then, with an empty HOME:

- ``make signoff``: 3,674 s (61 minutes), 48 of 48 items passed, started 00:31 UTC. It builds revisions A and B and the grade
  (about nine minutes, one stage at a time), signs off the six configurations three at a time
  (partitions first), and runs the project's own checks of all three.
- ``make handoff GRADE=g140`` and ``make handoff`` in the same clone afterwards.
- ``.ci/run`` in a second clean clone of ``v1.3``, started at the same time as ``make signoff``:
  31 checks passed, 0 failed, in 1,471 s (24.5 minutes), on a machine that was running the release
  sign-off beside it. A third clean clone, run once the release run had ended, on the idle
  machine: 31 passed, 0 failed, in 1,067 s (17.8 minutes).

The commits after the tag (pictures of the grade, this record, the README's figures of this run)
change no source, constraint, configuration or stage script.

Sign-off
--------

- ``pdc_quad``: SIGNOFF PASS, 30 checks; setup +1.317 ns, hold +0.135 ns, IR 0.045%, 12.35 mW,
  mutants 93% / 100%.
- ``pdc_top``: SIGNOFF PASS, 31 checks; setup +0.790 ns, hold +0.104 ns, IR 0.112%, 60.37 mW,
  mutants 93% / 90%.
- ``pdc_quad_eco``: SIGNOFF PASS, 32 checks; setup +1.317 ns, hold +0.135 ns, IR 0.045%,
  12.35 mW, mutants 93% / 100%; ``frozen`` against revision A.
- ``pdc_top_eco``: SIGNOFF PASS, 32 checks; setup +0.790 ns, hold +0.104 ns, IR 0.112%,
  60.41 mW, mutants 93% / 90%; ``frozen`` against revision A.
- ``pdc_quad_g140``: SIGNOFF PASS, 31 checks; setup +0.013 ns, hold +0.139 ns, IR 0.062%,
  14.39 mW, mutants 90% / 100%; fault ``ageing_disabled`` caught; slow channel to the link 1,806
  cycles (goal 6,000).
- ``pdc_top_g140``: SIGNOFF PASS, 31 checks; setup +0.036 ns, hold +0.032 ns (shift, fast),
  IR 0.101%, 70.52 mW, mutants 93% / 90%; ``levels`` reads ``pdc_quad_g140``'s run.

``lock`` and ``record`` passed at all six configurations. The mutation survivors are release
1.2's (partition 6 and 27, top 19, 25, 90 and 104) and, in ``pdc_quad_g140``'s draw, 23: the
ageing count's increment made 0, which leaves ageing off. No run of the locked testbench congests
the channel choice at 7.143 ns, so none tells ageing on from off there; the partition port check
catches the same fault at revision B's period (run 24).

Equal layouts
-------------

The four final DEFs at 115 MHz (``build/pdc_quad``, ``build/pdc_top``, ``build/eco/pdc_quad``,
``build/eco/pdc_top``) have the same sha256 as those built from a clean clone of release 1.2's tag
``v1.2`` (e316422) on this machine. The grade's two final DEFs equal those of the working build of
run 24.

Slack of the grade by level, mode and corner
--------------------------------------------

Sign-off, ns (slow and fast shift-mode corners at the top are sign-off's ``shift_slow`` and
``shift_fast``):

=============== ========== ============ ============ ============ ==========
Level           Mode       Corner       Setup        Hold         Limit
=============== ========== ============ ============ ============ ==========
``pdc_quad``    func       slow         +0.013       +0.403       0 or better
``pdc_quad``    func       typical      +2.268       +0.237
``pdc_quad``    func       fast         +2.527       +0.139
``pdc_quad``    scan_shift slow         +17.402      +0.403
``pdc_quad``    scan_shift typical      +17.991      +0.237
``pdc_quad``    scan_shift fast         +18.301      +0.139
``pdc_top``     func       slow         +0.036       +0.499
``pdc_top``     func       typical      +1.041       +0.316
``pdc_top``     func       fast         +1.467       +0.189
``pdc_top``     scan_shift slow         +15.022      +0.204
``pdc_top``     scan_shift fast         +17.224      +0.032
=============== ========== ============ ============ ============ ==========

Own checks
----------

``make signoff`` ran the 42 own checks of the three after the sign-off runs; all passed. Those
of the grade, on the flow's extraction and then on sign-off's:

- Flat timing of the grade's top with its partitions: functional setup +0.021 / +0.013 ns (slow),
  hold +0.054 / +0.049 ns (fast); shift hold +0.050 / +0.047 ns (fast).
- Clock reports: the partition's ``core_clk`` 0.527 / 0.518 ns with its SRAM pins, ``adc_clk``
  0.283 / 0.280 ns; the top's own tree 0.554 / 0.545 ns, each partition's 0.527 / 0.518 ns, the
  tree means 0.376 / 0.378 ns apart (0.8), ``pclk`` 0.177 / 0.173 ns; ``scan_clk`` over all 24,552
  sinks 0.585 / 0.581 ns. Largest ``core_clk`` insertion 3.259 ns (5.1).
- Reset trees: 8 and 12, recovery at worst +5.15 and +4.24 ns, removal +0.386 and +0.310 ns.
- Scan shift: every chain of both levels passes, 5,278 of 5,278 partition flops and 3,350 of 3,350
  top flops on chains, spare flops left off (14 and 10).
- Four-state, reset tree and partition port checks of the RTL at 7.143 ns pass; the partition
  port check's bad input (ageing off, at revision B's period) fails with 395 headers ahead.
- Floorplan: starting utilization 52.0%, spare flops by clock (``core_clk`` 10 and ``adc_clk`` 4;
  ``core_clk`` 7 and ``pclk`` 3); the case without spares fails.
- Constraints: the grade's written SDC against its limits and budgets (84 and 294 port delays),
  revision A's five files equal to release 1.2's; the 70% link budget fails.

Hand-off
--------

``make handoff GRADE=g140`` (60 s) wrote the grade's views to ``build/handoff_g140`` and passed
27 and 26 view checks; both bent copies of the delivered SDC failed as they should. The manifests
name "grade g140 (140 MHz), revision B", the ID value, and all stage inputs as matching the
checkout. ``make handoff`` (49 s) passed revision B's 26 and 25 checks.
