Run 14: scan clock balance
==========================

In shift mode ``scan_clk`` spread 1.797 ns over all registers of the chip (run 12), against
0.6 ns a domain. Grouped by tree on the layout of run 13, the mean shift-mode arrivals were::

    top core_clk tree   2.755      u_quad0 core 3.151  adc 2.835
    top pclk tree       2.973      u_quad1 core 2.574  adc 2.258
                                   u_quad2 core 3.147  adc 2.831
                                   u_quad3 core 3.682  adc 3.365

Two causes show. Inside each partition the ``adc_clk`` tree is about 0.32 ns shorter than the
``core_clk`` tree, and both take ``scan_clk`` from one net. At the top, ``scan_clk`` was a data
net in the functional constraints, so placement repair had buffered it as a chain of
``sg13g2_buf_2`` over the die, and the four partition pins were reached up to 1.1 ns apart. The
repair had also copied the ``pclk`` multiplexer, whose two copies took ``scan_clk`` 0.8 ns apart.

The fix is a new stage after the tree, ``scan_clock.tcl``. It finds each entry of ``scan_clk``
(each clock multiplexer input and, at the top, each partition pin), takes the mean latency of the
registers behind it, and puts ``sg13g2_buf_4`` in front of the early entries until all are
within 0.1 ns. A partition's latency is the arrival at its pin plus the partition's own mean,
measured in its shift-mode view session (2.03 ns at the slow corner). The placement estimate of
the top's long wires was up to 0.6 ns off, so the shift-mode ECO measures the entries again on
extracted parasitics and adds the missing buffers in one step (3 at ``u_quad0``, 2 at
``u_quad3`` and 1 at the ``pclk`` multiplexer, 0.158 ns each). The partition needed 2 buffers
at its ``adc_clk`` multiplexer and none in its ECO. The top needed 41 after the tree and 6 in the
ECO.

Flat clock report and timing on commit 3f78448, slow corner:

=================================== ========== ==========
Item                                run 12     run 14
=================================== ========== ==========
scan_clk spread, whole chip (ns)    1.797      0.488
scan_clk spread, partition (ns)     0.631      0.358
scan_clk insertion, latest (ns)     3.847      4.163
flat shift hold, slow (ns)          -0.133     +0.230
flat shift hold, fast (ns)          -0.074     +0.056
core_clk tree means apart (ns)      0.139      0.105
=================================== ========== ==========

The functional trees did not change (core_clk 0.310 to 0.314 ns a tree, adc_clk 0.293 ns,
pclk 0.078 ns). The clock report now holds ``scan_clk`` to 0.6 ns like every domain, and the
``clock_skew_scan_clk`` row left ``signoff/pending``.
