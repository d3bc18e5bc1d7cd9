Run 10: top sign-off with one tool row open
===========================================

From commit 86206a9 the top had a diode at every partition input and pclk's tree balanced to
core_clk's behind each copy of its scan multiplexer (10 buffers on 2 roots). Two earlier tries
of this change failed at once and were stopped. In one, the balance cells shared their names
with their nets, which sign-off's netlist reader refused. In the other, with one chain behind one
multiplexer, the result registers behind the tree builder's copy of it stayed 1.2 ns early in
functional mode.

The whole sign-off then gave::

    OPEN  constrained  clock/scan_shift: 8 register clock pins have no clock: u_quad0/adc_clk,
                       u_quad0/core_clk ... [open: tool: ...]
    SIGNOFF OPEN pdc_top (not signed off): 29 passed; open: constrained

================================ ========== ========== ==========
Top sign-off                     run 07     run 09     run 10
================================ ========== ========== ==========
Commit                           48d89fd    22545ac    86206a9
Failed checks                    5          2          0 (1 open)
Setup slack, worst (ns)          +1.089     +1.052     +0.918
Hold slack, worst (ns)           -0.064     +0.125     +0.124
Port skew, worst (ns)            --         1.400      0.517
================================ ========== ========== ==========

Other figures of run 10:

======================================= ==============================================
Figure                                  Run 10
======================================= ==============================================
DRC                                     0 (the partitions checked in their own run)
LVS                                     clean
IR drop                                 0.82 mV (0.07%)
Power in the workload, whole chip       57.6 mW
Cells over both levels                  65,905
Die                                     4614.08 x 1534.68 um
Clock skew, shift mode                  0.70 ns (the top's own registers only)
Clock insertion, shift mode             2.81 ns (the top's own registers only)
======================================= ==============================================

The open row is the partition's shift-mode view. A hardened block takes one Liberty a corner,
so the top cannot time the partitions' registers on scan_clk. The partitions' own sign-off times
shift inside them, and the scan shift simulation of the routed netlists
passes through all 20 chains of the top.

The bench of this run included testbench changes that were committed afterwards. The layout
and timing figures do not depend on them.
