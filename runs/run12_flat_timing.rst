Run 12: flat timing and clock trees across the hierarchy
========================================================

The flat checks (``make signoff-checks``) ran on the routed levels of commit 86206a9, the
layout of runs 08 and 10, with the flow's own extraction (one set of rules, so every corner
reads the same parasitics, where sign-off scales the capacitance by 1.12 and 0.88). 96,703 of
97,107 drivers were annotated. The rest are tie cells and unloaded nets.

================== ========== ========== ========== ========== ===============
Flat, ``pdc_top``  Setup WNS  Setup TNS  Hold WNS   Hold TNS   Failing
================== ========== ========== ========== ========== ===============
func, slow         +1.071     0          +0.330     0          0
func, fast         +2.052     0          +0.132     0          0
scan_shift, slow   +15.370    0          -0.133     -2.530     25 (hold)
scan_shift, fast   +17.395    0          -0.074     -1.559     27 (hold)
================== ========== ========== ========== ========== ===============

Functional mode passes flat at both corners. The shift-mode hold misses run from the ADC ports
into the D pins of the partitions' capture flops. The top's own sign-off cannot see them,
because the partition's timing view is written in functional mode (the open tool row), and the
partition's own shift-mode run passes them against its own mean clock arrival. We have not traced
the paths in detail. The likely cause is the reference of the ADC budget. Flat, it is the mean
scan_clk arrival over every register of the chip (3.12 ns), and the capture flops sit at the
late end of the partitions' trees behind the top's own, so the data reach them too early. The
miss stands in ``signoff/pending`` as ``flat_timing``. Hold margin on the ADC inputs in the
partition's shift-mode repair, or a shift-mode view, would close it.

The clock report, slow corner, latest rise arrival at every register and SRAM clock pin::

    CLOCK domain=core_clk tree=top     sinks=3287 insertion 2.223 to 2.543 skew=0.320 PASS
    CLOCK domain=core_clk tree=u_quad0 sinks=4898 insertion 2.102 to 2.417 skew=0.314 PASS
    CLOCK domain=core_clk across=partitions trees=5 mean 2.333 to 2.472 skew=0.139 limit=0.800 PASS
    CLOCK domain=adc_clk0 sinks=369 insertion 1.138 to 1.432 skew=0.294 PASS
    CLOCK domain=pclk sinks=71 insertion 2.408 to 2.454 skew=0.046 PASS
    CLOCK domain=scan_clk sinks=24426 insertion 2.050 to 3.847 skew=1.797 limit=none

core_clk spreads 0.455 ns over all 22,879 of its registers flat, so it meets 0.6 ns even read across
the whole domain. scan_clk in shift mode spreads 1.797 ns, because it reaches every functional tree
through its scan multiplexer. The report prints it without a bound. That is listed in
``signoff/pending`` as ``clock_skew_scan_clk`` for a decision on the limit.

Each check was seen to fail on a bad input (``make bad-inputs``): a short core_clk period
(4,442 setup failures), a missing and a foreign partition SPEF, a disabled adc_clk root, a late
partition clock (tree means 0.989 ns apart), a late SRAM clock (adc_clk skew 1.254 ns), tight
limits and a clock with no sinks.
