Run 23: release 1.2 from a clean checkout
=========================================

Release 1.2 is commit e316422 (tag ``v1.2``). We cloned it into an empty folder with an empty
build folder and ran ``make signoff``, then ``make handoff``, on this machine.

``make signoff`` took 94 minutes. It built revision A of both levels and revision B by the ECO,
and signed off all four configurations, the two revisions of a level side by side::

    SIGNOFF PASS pdc_quad: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS pdc_quad_eco: 31 passed; not applicable: lock, rebuilt, levels
    SIGNOFF PASS pdc_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
    SIGNOFF PASS pdc_top_eco: 31 passed; not applicable: lock, rebuilt, faults
    29 passed, 0 failed

The 29 are the four sign-off runs and the project's own checks of both revisions, each of which
passed. ``lock`` is not applicable in a clone that has no locked limits beside it. It passed in
the working tree (run 22). The record check passed at every level, so every main figure lies
within 2% of ``runs/signoff.csv``. The final DEFs of all four layouts are line for line those of
run 22.

``make handoff`` passed 26 checks of the partition's and 25 of the top's revision B views, and
the constraint check failed both bent copies as it should. The manifests name revision B.

Revision B's flat timing on sign-off's parasitics: functional +0.946 / +0.356 ns (slow) and
+2.037 / +0.135 ns (fast), shift hold +0.155 ns (slow) and +0.087 ns (fast). ``scan_clk`` over
24,528 registers 0.519 ns.

The commits after the tag change only documents and the run records.
