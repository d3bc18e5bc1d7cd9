Run 32: the ten configurations from a clean checkout
====================================================

Commit a90ea57 was cloned into an empty folder with an empty build folder, beside a link to the
folder of the locked limits where sign-off looks for it, so that sign-off's ``lock`` check
compares the clone's copies with them. With an empty HOME and no options, ``make signoff``
started at 12:40 UTC and ended in 5,828 s (97 minutes): 89 items passed, 0 failed. Without
``--record``, each sign-off run's ``record`` check compares its figures with the rows of
``runs/signoff.csv`` that run 31 wrote.

The build
---------

The grade's make include lists, as inputs of the top's scan clock trim, the partition's finish
database, whose rule writes its netlist and extracted parasitics. Before commit a90ea57 it listed
those two files, which no rule names as targets; in a clean clone of commit 4644ac8, ``make -n
g140`` stopped with ``No rule to make target 'build/g140/pdc_quad/final.v', needed by
'build/g140/pdc_top/stamps/11_eco_scan_trim.sum'``. In a clean clone of a90ea57 it lists every
stage to the grade's GDS, and ``make -n signoff`` names no target without a rule.

The clone built revisions A and B, the grade, lp and the compact derivative, one stage at a time,
in about 12 minutes. The trim's plan gave ``registers=24252 spread_before=0.657
spread_after=0.591 changes=7``, as in run 31. The ten final DEFs equal run 31's (sha256, first
eight digits): revision A ``f2ed9780`` ``7ba733f9``, B ``e0c0b325`` ``e8a59eff``, the grade
``a9099cc2`` ``ae2da951``, lp ``b2808ba2`` ``890c1b7d``, compact ``d9c7c423`` ``37850110``.

Sign-off
--------

The ten sign-off runs went five at a time with three threads each, partitions first:

==================== =============== =============================== ==========
Configuration        Result          Not applicable                  ``record``
==================== =============== =============================== ==========
``pdc_quad``         PASS, 30 passed frozen, rebuilt, levels, faults 23 of 23
``pdc_top``          PASS, 31 passed frozen, rebuilt, faults         22 of 22
``pdc_quad_eco``     PASS, 31 passed frozen, rebuilt, levels         24 of 24
``pdc_top_eco``      PASS, 31 passed frozen, rebuilt, faults         23 of 23
``pdc_quad_g140``    PASS, 31 passed frozen, rebuilt, levels         24 of 24
``pdc_top_g140``     PASS, 31 passed frozen, rebuilt, faults         23 of 23
``pdc_quad_lp``      PASS, 31 passed frozen, rebuilt, levels         24 of 24
``pdc_top_lp``       PASS, 32 passed frozen, rebuilt                 23 of 23
``pdc_quad_compact`` PASS, 31 passed frozen, rebuilt, levels         24 of 24
``pdc_top_compact``  PASS, 32 passed frozen, rebuilt                 23 of 23
==================== =============== =============================== ==========

``lock`` passed at each. Every line of figures, clock report and flat timing in the ten sign-off
logs equals run 31's; the only difference is that ``record`` passed here and was not applicable
in run 31's recording run. All 79 of the project's own checks passed. Among them, the grade's top
on sign-off's extraction (``g140-checks-extracted``): ``scan_clk`` 0.582 ns over 24,252
registers (4.102 to 4.684 ns), flat ``func`` setup / hold +0.063 / +0.406 ns at the slow corner
and +1.550 / +0.133 ns at the fast, ``scan_shift`` hold +0.320 and +0.115 ns; on the flow's
parasitics (``clock-report-g140-pdc_top``) 0.591 ns. The ten configurations are signed off by
this run.

CI
--

``.ci/run`` on another clean clone of commit a90ea57 with an empty HOME, started with the
sign-off run and beside its builds and partition runs: 35 checks passed, 0 failed, in 1,374 s.

Not done in this run: ``make handoff`` (its views come from the same final DEFs as run 31's
hand-off of the grade).
