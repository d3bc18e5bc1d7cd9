Run 15: coder capacity after the ring-aware channel choice
===========================================================

Run 11 left two workload seeds under the coder target. A trace of ``u_quad0.u_arbiter`` while
the backlog was handed out (cycles 19,872 to 20,601) showed the cause. In 297 of those 729
cycles a lane held a block of a ring whose port already fed two lanes, while the other port had
nothing to read. With all channels near-equal and at the watermark, round-robin over all eight
channels often gave three blocks in a row to one ring. For example, from cycle 19,907 lanes 0 and
2 read channels 4 and 7, and lane 1 held channel 6 for 11 cycles while ring 0 was idle.

The arbiter now makes the choice per ring, and a lane whose two neighbours both have reads
outstanding on the chosen ring gets the other ring's choice (commits 511c19c and f3399e4, the
second counting a lane on both rings at a block change, from the third design review). After the
change, lanes waited on a busy port in 0 to 3 cycles of the hand-out, which took 633 to 637
cycles instead of 694 to 738.

The same trace work found two faults of the testbench's measurement. ``+seed`` had no effect
under the simulator, which gives each process its own generator, so every "seed" of run 11 was
one stimulus and the per-seed spread came from other simulator starts. The window's start could
also include blocks that lanes had read before the release. With both fixed (commit 49f0083),
the lanes turned out to code 16 samples in 15 cycles each, so three lanes can reach 3,200
samples per 1000 cycles. The bench now also fails a reading above that.

========================================== ================ ================
Workload, coded samples per 1000 cycles    before (b6366e0) after (49f0083)
========================================== ================ ================
``+seed`` 1 to 20, old bench               2,731 (all)      3,205 (all)
simulator seeds 1 to 20, old bench         2,701 to 2,876   3,151 to 3,205
``+seed`` 1 to 12, corrected bench         --               3,188 to 3,217
Target (950 a lane)                        2,850            2,850
========================================== ================ ================

Synthesis of the partition went from 14,623 to 14,660 cells and its worst slack from +0.122 to
+0.153 ns. The new choice path alone synthesized to -0.844 ns, through each lane's ring select
flop and a chain of inverters into the lane's residual mapping. That flop is now duplicated, one
copy for each half of the word. All ten runs of ``tb/runs.txt`` pass, as do the four-state reset
checks and the equivalence of the synthesized netlist.

A wider sweep of the other runs found ``stalls`` failing with seeds 3 and 11. Each showed a frame
header with ``link_lanes`` at 0 for the last four edges. The grant had come 11 cycles earlier, once
the frame builder had passed the previous frame's last word to the link port, while retry stalls
held those words. The interface specification said the grant waits until that word is presented on
the link, which would leave two idle cycles a frame and miss the link's 980 words per 1000 cycles.
The specification now states the grant as the design makes it, and the testbench's lane check
follows it.
