Run 21: release 1.1
===================

Release 1.1 is commit 9c1a392 (tag ``v1.1``). From a clean clone of that commit, with an empty
build folder, ``make signoff`` rebuilt both levels to GDS and ran the whole sign-off and the
project's own checks (72 minutes, the first 20 of them beside the CI run below), and ``make handoff HANDOFF_RUN="release 1.1"``
then wrote and checked the views of both levels (1 min 44 s). Both passed::

    SIGNOFF PASS pdc_quad: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS pdc_top: 31 passed; not applicable: frozen, rebuilt, faults
    13 passed, 0 failed
    pdc_quad: 26 passed, 0 failed; build/handoff/pdc_quad/MANIFEST.txt
    pdc_top: 25 passed, 0 failed; build/handoff/pdc_top/MANIFEST.txt
    PASS: the constraint check fails the outside case
    PASS: the constraint check fails the budget case

The clone stood beside the locked limits, so the lock check compared them and passed at both
levels. ``record`` passed at both levels, so every main figure lies within 2% of run 20. The
rebuilt layout is the same: both levels' ``final.def`` equal those of run 20 line for line, so
the figures of run 20 hold for the release.

=================================== ================= ================= ================= =================
Figure (sign-off, worst corner      ``pdc_quad`` 1.0  ``pdc_quad`` 1.1  ``pdc_top`` 1.0   ``pdc_top`` 1.1
and mode)                           (run 19)          (run 21)          (run 19)          (run 21)
=================================== ================= ================= ================= =================
Setup slack (ns)                    +1.193            +1.317            +0.695            +0.790
Hold slack (ns)                     +0.118            +0.135            +0.088 (shift)    +0.104 (shift)
IR drop                             0.06%             0.05%             0.07%             0.11%
DRC markers                         0                 0                 0                 0
Power in the workload (mW)          12.0              12.3              58.9              60.4
Mutants caught, all / control       93% / 100%        93% / 100%        93% / 90%         93% / 90%
Die area (mm2)                      1.400             1.400             7.703             7.703
Starting utilization                51.9%             51.9%             --                --
Instances, fillers aside            21,548            20,940            16,958            17,162
Spare gates and flops               --                238               --                162
=================================== ================= ================= ================= =================

The project's own checks that ``make signoff`` ran: scan shift of both levels (5 and 22 checks,
the spare flops left off the chains), the four-state reset check of both levels, the reset tree
and partition port checks, flat timing at the slow and fast corners in both modes and the flat
clock reports, on the flow's parasitics and again on sign-off's. On sign-off's parasitics the
flat shift-mode hold at the fast corner was +0.088 ns and ``scan_clk`` spread
0.519 ns over all 24,528 registers, as in run 20.

The hand-off manifests name commit 9c1a392 with a clean working tree and the run. Every check
of the views passed: netlists against the DEF, LEF pins and supply shapes against the netlist,
the die edges and the GDS, Liberty pins and arcs for each mode and corner, SPEF per RC corner,
the GDS extent inside the die, and every delivered SDC timed alone against the project's
constraints (within 0.1 ps). The constraint check failed both bent copies, as it must.

CI (``.ci/run``, the README's test command with an empty home) passed on a clean clone of
commit e08dc45, which differs from the release only in documents and ``runs/signoff.csv``:
21 passed, 0 failed in 28 minutes, while the sign-off of run 20 ran on the same machine.

Not rerun for the release: the model accuracy (run 20, on the same layout).
