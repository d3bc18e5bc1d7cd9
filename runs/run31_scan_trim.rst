Run 31: the grade's top, scan clock trim after the setup ECO, and the ten configurations signed off
====================================================================================================

Run 30 left the grade's top over the specification's 0.6 ns for ``scan_clk`` over all registers:
0.657 ns in ``clock-report-g140-pdc_top`` on the flow's parasitics and 0.655 ns on sign-off's
(``g140-checks-extracted``), so ``make signoff`` ended with 87 of 89 items passed. This run finds
where the spread came from, mends it at the grade's top alone, and signs off all ten
configurations again on this machine, on the working build of run 30.

Where the spread came from
--------------------------

A scratch session on run 30's final top (flat, partitions linked from their netlists, the flow's
parasitics, shift mode, slow corner) took each register's ``scan_clk`` arrival and sorted the
registers by the entry that feeds them: the top's ``core_clk`` and ``pclk`` multiplexers and the
four partition pins.

========================== ========= ========= ========= ========= =========
Entry                      Registers Earliest  Latest    Window    Midpoint
========================== ========= ========= ========= ========= =========
top, ``core_clk`` mux      3,294     4.101     4.692     0.591     4.397
top, ``pclk`` mux          74        4.383     4.488     0.105     4.436
``u_quad0``                5,221     4.185     4.699     0.515     4.442
``u_quad1``                5,221     4.196     4.711     0.515     4.454
``u_quad2``                5,221     4.244     4.759     0.515     4.501
``u_quad3``                5,221     4.119     4.634     0.515     4.377
========================== ========= ========= ========= ========= =========

The earliest sinks are the VC SRAMs' clock pins (``u_vcbuf1.u_macro``, 4.101 ns) and the latest
the capture registers behind a delayed capture gate (``u_vc_fetch3``, 4.692 ns; in the
partitions ``u_rings.g_output[1]``); the grade's SRAM capture offsets set both windows. A
partition's window fits in the top's only if its midpoint lies within about 0.047 ns of 4.397 ns;
the four lay from 0.020 ns before to 0.104 ns after it. Inside the partitions the windows were
the same to the picosecond: the arrival at each partition pin set the difference (2.202, 2.268,
2.279 and 2.326 ns at ``u_quad3``, ``u_quad0``, ``u_quad1``, ``u_quad2``).

Two things put them there. The balance after the tree and the two shift-mode ECO rounds add whole
``buf_4`` balance buffers of 0.13 to 0.17 ns each, so an entry can end up to half a step from its
aim; and the setup ECO, after those rounds, trims SRAM and capture clocks of the top (run 30:
``u_vcbuf0`` and the ``u_vc_fetch3`` capture tree, 0.177 ns each), which moved the top's
``core_clk`` window against the balanced entries. A probe on the same netlist tried each of the
34 balance buffers as ``buf_1``, ``buf_2``, ``buf_8`` and ``buf_16``, one at a time: at their
light loads ``buf_1`` and ``buf_2`` are up to 0.06 ns faster than ``buf_4``, and most changes
shift only their own entry, by 0.003 to 0.06 ns.

The mend
--------

A new stage of the grade's top, ``11_eco_scan_trim``, runs between the setup ECO and the finish
(``flow/g140/scan_trim_plan.tcl``, ``flow/g140/scan_trim.tcl``; Layout flow, The 140 MHz grade).
Its plan session reads the top of the setup ECO flat with the partitions' routed netlists and
both extractions, measures each entry's window, tries each balance buffer as ``buf_1`` and
``buf_2`` (never wider than the ``buf_4``, so no cell moves), keeps the sizes whose output slew
stays within 0.08 ns and that move no other entry by more than 2 ps, and chooses one size a
buffer for the smallest spread with the fewest changes. Of 68 tries, 20 were not used (slew or
cross effect). The ECO session sets the sizes on the routed database and routes the changed
nets again. The partition's stages, and the other nine layouts, are untouched; the grade's
finish script now takes its input stage from the make rule (the partition's final DEF stays
``a9099cc2``).

On this build the plan changed 7 buffers, 6 to ``buf_2`` and one (``scan_balance_buffer_8``,
in front of ``u_quad2``) to ``buf_1``; 10 nets were routed again, no cell moved, and the router
ended with no violation.

========================== =========== ===================== =====================
Entry                      Shift (ns)  Planned window (ns)   Routed window (ns)
========================== =========== ===================== =====================
top, ``core_clk`` mux      0           4.101 to 4.692        4.101 to 4.692
top, ``pclk`` mux          0           4.383 to 4.488        4.383 to 4.488
``u_quad0``                -0.047      4.138 to 4.653        4.145 to 4.660
``u_quad1``                -0.051      4.145 to 4.660        4.146 to 4.661
``u_quad2``                -0.092      4.152 to 4.667        4.173 to 4.688
``u_quad3``                0           4.119 to 4.634        4.117 to 4.632
========================== =========== ===================== =====================

The plan predicted 0.591 ns over all 24,252 registers, and the routed layout gives 0.591 ns on
the flow's parasitics: the whole spread is now the top's own ``core_clk`` window, which the trim
does not touch. ``u_quad2`` came out 0.021 ns later than planned (its four changed nets routed
again), and its latest register lies 0.004 ns before the top's latest.

The own checks on the new top, before sign-off, on the flow's parasitics: flat ``func`` timing
unchanged (+0.067 / +0.404 ns at the slow corner, +1.544 / +0.135 ns at the fast); flat shift
hold +0.294 to +0.329 ns at the slow corner and +0.135 to +0.118 ns at the fast corner;
``scan-shift-g140-pdc_top``, ``floorplan-g140-pdc_top`` and ``reset-report-g140`` passed.

Sign-off
--------

One ``make signoff SIGNOFF_RUN_OPTIONS=--record`` on commit 223552f (the trim's commit), in 99
minutes, the ten sign-off runs five at a time (three threads each), then the project's own
checks, with CI beside it for the first 23 minutes: ``SIGNOFF PASS`` at all ten configurations
(``record`` N/A in a recording run) and all 79 own checks passed, 89 items of 89. The ten
configurations are signed off.

The final DEFs (sha256, first eight digits) are run 30's but the grade's top: revision A
``f2ed9780`` ``7ba733f9``, B ``e0c0b325`` ``e8a59eff``, the grade ``a9099cc2`` ``ae2da951`` (was
``6b6a0771``), lp ``b2808ba2`` ``890c1b7d``, compact ``d9c7c423`` ``37850110``. The recorded rows
of ``runs/signoff.csv`` changed only for ``pdc_top_g140``: hold +0.174717 to +0.179755 ns (shift
mode at the fast corner), setup +0.045789 to +0.045788 ns, cell area 392,418 to 392,379 um2,
wire length 1,376,470 to 1,376,490 um. Every other figure of the nine other configurations is
as in run 30.

The grade's top on sign-off's extraction (``g140-checks-extracted``): ``scan_clk`` 0.582 ns over
24,252 registers, 4.102 to 4.684 ns (was 0.655 ns), equal to the top's ``core_clk`` tree (0.582
ns); each partition's tree 0.509 ns; the tree means 0.493 ns apart (limit 0.8 ns). Flat timing
there: ``func`` setup / hold +0.063 / +0.406 ns at the slow corner and +1.550 / +0.133 ns at the
fast, as in run 30; ``scan_shift`` hold +0.320 ns at the slow corner and +0.115 ns at the fast
(run 30: +0.134 ns), setup +11.781 and +16.082 ns. On the flow's parasitics
(``clock-report-g140-pdc_top``) the spread is 0.591 ns, 4.101 to 4.692 ns, again the top's own
tree. Sign-off's own figures of the grade's top: setup +0.046 ns, hold +0.180 ns, power 70.64 mW,
IR drop 0.09%, DRC, LVS and antennas clean.

CI and hand-off
---------------

``.ci/run`` on a clean clone of commit 223552f with an empty HOME, beside the sign-off run: 35
checks passed, 0 failed, in 1,394 s. On the idle machine, at commit 3fc7f8c (the code of
223552f with the documents): 35 passed, 0 failed, in 1,237 s. The trim's stage is not among CI's
steps (CI takes the grade's top only to its synthesis and early sign-off).

Given the functional constraints in place of the shift-mode ones, once by hand, the plan session
stopped with ``FAIL: no scan_clk in the shift-mode constraints`` (exit 1); its other guards (a
register behind no entry or behind two, an entry with no register) were not tried on a bad
input.

``make handoff GRADE=g140`` after the sign-off run: 27 and 26 view checks passed, and the
constraint check failed both bent SDC copies, as it must. The hand-off of the other four
implementations was not made again; their layouts are run 30's.

The trim's plan takes the smallest spread first and the fewest changes second; it does not
prefer, among plans of equal spread, the one that leaves each partition in the middle of the
top's window. ``u_quad2``'s routed window ends 0.004 ns before the top's latest register on the
flow's parasitics, and a second round on the routed layout was not made.
