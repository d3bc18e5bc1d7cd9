Run 29: release 1.5 from a clean checkout, with the locked limits beside it (not finished)
============================================================================================

Release 1.5 is commit ddb704c, tagged ``v1.5``. It was cloned into an empty folder with an empty
build folder, beside a link to the folder of the locked limits where sign-off looks for it, so
that sign-off's ``lock`` check compares the clone's copies with them. Then, with an empty HOME,
``make signoff`` started at 16:28 UTC. The session had to land at 18:10 UTC, before the run
ended, and the run ends with the session; this record gives what it had done by then. The
release run was not made again: after release 1.5 the ADC capture was repaired and all ten
configurations were laid out again (run 30).

Done by 18:10 UTC (102 minutes):

- The builds of revisions A and B, the grade, lp and the compact derivative, one stage at a time,
  in 19 minutes. The ten final DEFs of the clone equal those of run 28's working build (sha256):
  the eight of revisions A and B, the grade and lp are release 1.4's (``e066034a``,
  ``469a1676``, ``c1c38850``, ``a97290b1``, ``0f22a4fb``, ``7f2a501d``, ``eb69f026``,
  ``0d21b7bc``, the first eight digits, as run 27 gives them), and the compact derivative's are
  ``01dc8a24`` and ``d2fcc136``.
- The five partition sign-off runs, side by side with three threads each: ``SIGNOFF PASS`` at
  ``pdc_quad`` (30 checks), ``pdc_quad_eco`` (32), ``pdc_quad_lp`` (31) and
  ``pdc_quad_compact`` (31), each with ``lock`` and ``record`` passing (``pdc_quad_compact``'s
  record: 24 of 24 figures within 2% of run 28's rows). ``pdc_quad_g140`` had passed every item
  but mutants, DRC, goals and faults when the session landed.

Not done: the five top sign-off runs, the project's own checks of all five implementations
(among them ``figures-compact`` and ``power-report-compact``, which compare the compact
derivative's bench lines with revision B's and its power with lp's), and the hand-off.

``.ci/run`` on a clean clone with an empty HOME, before the release run, on commit 40bda20 (the
release's flow, checks and CI; the commits after it to ``v1.5`` change documents and run records
only): 35 checks passed, 0 failed, in 2,603 s (43 minutes), beside the two compact sign-off runs
of run 28. No run was made on the idle machine this release.

The run is slower than release 1.4's (run 27: eight configurations in 90 minutes): ten
configurations go five at a time with three threads each, and the partition runs alone took 66 to
77 minutes here.
