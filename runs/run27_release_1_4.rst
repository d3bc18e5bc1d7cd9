Run 27: release 1.4 from a clean checkout, with the locked limits beside it
=============================================================================

Release 1.4 is commit 9aae835, tagged ``v1.4``. It was cloned into an empty folder with an empty
build folder, beside a link to the folder of the locked limits where sign-off looks for it, so that sign-off's
``lock`` check compares the clone's copies with them. Then, with an empty HOME:

- ``make signoff``: 5,387 s (90 minutes), 71 of 71 items passed (eight sign-off runs and 63 own
  checks), started 06:24 UTC. It builds revisions A and B, the grade and lp (one stage at a
  time), signs off the eight configurations four at a time (partitions first), and runs the
  project's own checks of all four.
- ``make handoff GRADE=lp`` in the same clone afterwards: 50 s; 26 and 25 view checks passed, and
  both bent copies of the delivered SDC (one sourcing a file outside its folder, one with an ADC
  input budget moved by 0.5 ns) failed as they should.
  The manifests name "revision B, low-power implementation lp", the ID value, and all stage
  inputs as matching the checkout.
- ``.ci/run`` in clean clones on the idle machine, before the release run: on commit 59a654f
  (the first tag of the release, with revision B's bench already out of CI) 36 checks passed, 0
  failed, in 1,470 s (24.5 minutes); the grade's bench and lp's proofs were then left to
  ``make signoff`` too (commit 9aae835, README, Getting started), and on ``v1.4`` 34 checks passed,
  0 failed, in 1,268 s (21.1 minutes). Run 26 gives a run of 37 checks beside two top sign-off
  runs, 1,607 s.

The commits after the tag (this record, the README's figures of this run) change no source,
constraint, configuration or stage script.

Sign-off
--------

``SIGNOFF PASS`` at all eight configurations, with ``lock`` and ``record`` passing at each (the
record compares every figure with ``runs/signoff.csv``, where lp's were written by run 26):

=================== ======= ========= ========= ====== ========= ================
Configuration       Checks  Setup     Hold      IR     Power     Mutants (all /
                            (ns)      (ns)             (mW)      control)
=================== ======= ========= ========= ====== ========= ================
``pdc_quad``        30      +1.317    +0.135    0.045% 12.346    28/30, 20/20
``pdc_top``         31      +0.790    +0.104    0.112% 60.367    28/30, 18/20
``pdc_quad_eco``    32      +1.317    +0.135    0.045% 12.351    28/30, 20/20
``pdc_top_eco``     32      +0.790    +0.104    0.112% 60.411    28/30, 18/20
``pdc_quad_g140``   31      +0.013    +0.139    0.062% 14.393    27/30, 20/20
``pdc_top_g140``    31      +0.036    +0.032    0.101% 70.518    28/30, 18/20
``pdc_quad_lp``     31      +1.080    +0.132    0.036% 6.021     28/30, 17/20
``pdc_top_lp``      32      +0.605    +0.122    0.065% 30.186    28/30, 18/20
=================== ======= ========= ========= ====== ========= ================

The checks counted are those that passed; the rest were not applicable (``frozen`` and
``rebuilt`` where no earlier layout is named, ``levels`` at a partition, ``faults`` where none is
listed). At the tops one mutant of the draw was proved equivalent by sign-off and one set aside by
rule, so 30 count. The survivors are those of run 26 and of release 1.3.

lp's goals: power 6.021 mW (at most 9.88) and 30.186 mW (at most 48.3), slow channel to the link
3,510 cycles (at most 6,000); the fault ``ageing_disabled`` is caught at the partition.

Equal layouts
-------------

The six final DEFs of revisions A and B and the grade (``build/pdc_quad``, ``build/pdc_top``,
``build/eco/pdc_quad``, ``build/eco/pdc_top``, ``build/g140/pdc_quad``, ``build/g140/pdc_top``)
have the same sha256 as those built on this machine from a clean clone of release 1.3's commit
d592b28 (first sixteen digits ``e066034a8bdc7b91``, ``469a167694184360``, ``c1c38850614559e1``,
``a97290b1c64729af``, ``0f22a4fbdf35d511``, ``7f2a501d529a8844``). lp's two final DEFs
(``eb69f026224945ef`` and ``0d21b7bcb8d61609``) equal those of run 26's working build.

lp's figures
------------

Every figure of run 26 came out the same, since the layouts are the same and sign-off's
``record`` compares its figures: power by level, component, unit and tree (``make
power-report-lp``: 12.351 to 6.021 mW and 60.411 to 30.186 mW, the top's own part 11.008 to
6.103 mW; flops behind no gate 1,395 to 304 and 1,051 to 156), slack by level, mode and corner,
the clock reports (sign-off's extraction: partition trees 0.303 ns, top tree 0.430 ns, means
0.345 ns apart, ``scan_clk`` 0.489 ns over 24,552 registers; the flow's: 0.310, 0.437, 0.339 and
0.474 ns), flat timing (functional setup +0.496 / +0.604 ns, shift hold +0.087 / +0.089 ns at the
fast corner, flow's / sign-off's extraction), reset trees, IR, utilization, cells and spares by
clock. ``make figures-lp``: 30 lines in 12 runs at each level, none differing from revision B's.
``make pins-lp``: 304 and 89 signal pins, none differing; the moved pin fails.
``make equivalence-lp``: all six proofs pass (exit 0); the dropped terms fail (exit 1),
the unreset flag is undecided (exit 2). Run 26 gives the tables.
