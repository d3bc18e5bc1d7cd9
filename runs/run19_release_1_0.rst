Run 19: release 1.0
===================

Release 1.0 is commit 63b9bfa. From a clean clone of that commit, with an empty build folder,
``make signoff`` rebuilt both levels to GDS and ran the whole sign-off and the project's own
checks (41 minutes), and ``make handoff HANDOFF_RUN="release 1.0"`` then wrote the views of both
levels (15 s). Both passed::

    SIGNOFF PASS pdc_quad: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS pdc_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
    13 passed, 0 failed
    pdc_quad: 20 passed, 0 failed; build/handoff/pdc_quad/MANIFEST.txt
    pdc_top: 19 passed, 0 failed; build/handoff/pdc_top/MANIFEST.txt

The lock check had nothing to compare in the clone, which has no copy of the locked limits
beside it, so it reads not applicable there. It passed in runs 17 and 18 on the working copy.
``record`` passed at both levels, so every main figure lies within 2% of runs 17 and 18, and the
figures below are equal to theirs. The layout rebuilt from the committed files came out the same.

======================================== ================ ================
Figure (sign-off, worst corner and mode) ``pdc_quad``     ``pdc_top``
======================================== ================ ================
Die area (um2)                           1,399,820        7,703,298
Setup slack (ns)                         +1.193           +0.695
Hold slack (ns)                          +0.118           +0.088
IR drop                                  0.06%            0.07%
DRC markers                              0                0
Power in the workload (mW)               12.0             58.9
Mutants caught, all / control            93% / 100%       93% / 90%
======================================== ================ ================

The project's own checks that ``make signoff`` ran: scan shift of both levels (5 and 22 checks),
the four-state reset check of both levels, the reset tree and partition port checks, flat timing
at the slow and fast corners in both modes and the flat clock reports, on the flow's parasitics
and again on sign-off's. On sign-off's parasitics the flat shift-mode hold at the fast corner was
+0.066 ns and ``scan_clk`` spread 0.426 ns over all 24,462 registers, as in run 17.

The hand-off manifests name commit 63b9bfa with a clean working tree and the run, and every
check of the views passed: netlists against the DEF, LEF pins against the netlist, Liberty pins
and arcs for each mode and corner, SPEF per RC corner, the GDS extent, and the constraints as
signed off.

CI (``.ci/run``, the README's test command with an empty home) passed on a clean clone of
commit 684563d, which differs from the release only in documents: 18 passed, 0 failed in 14
minutes.

Not rerun for the release: the design review cases and the model accuracy (runs 17 and 18 on
the same layout).
