Run 06: first full sign-off of the partition
============================================

The partition went through the new stages (tree, shift-mode hold, global and detailed routing,
extraction, GDS) in under a minute of flow time, with no router violations, and then through
the whole sign-off. The first run failed four checks::

    FAIL  crossings    92 crossings with no [[crossing]] entry
    FAIL  parasitics   8 of 19717 loaded nets have no or partial parasitics: scan_out[0] ...
    FAIL  electrical   4 ports meet logic with no buffer or pad between: scan_in[0] ...
    FAIL  slack        hold/scan_shift/slow_1p08V_125C: -0.116 ns, u_capture.write_gray[6]
                       to u_pointers.u_write_sync.stage1[6]; 41 of 10720 endpoints miss
                       hold/func/fast_1p32V_m40C: -0.001 ns, u_capture.ring_data[0] to
                       u_rings.u_ring0.u_macro/A_DIN[0]

The crossings were the ring pointers and the reset, now listed with their reasons. The nets
without parasitics were the eight that touch the scan output buffers, whose names held brackets
(``scan_out[0]_scan_buffer``). The stitch now names its buffers without them. The scan inputs
are unused in the RTL, so the port buffering passed them by. The stitch now buffers them and
marks the buffers don't-touch, because setup repair took them out again in the second run.

Hold in shift mode failed on paths that are false in functional mode. In shift mode both domains
run on ``scan_clk``, each through its own tree, and the flow had repaired hold only under the
functional constraints at the slow corner. Repair now works on the slow and fast corners at
once, and a stage after the tree repairs hold under the scan_shift constraints (95 buffers).

================================ ========== ========== ==========
Partition sign-off               first run  second     third
================================ ========== ========== ==========
Commit                           ee72ed1    e70dbdb    48d89fd
Failed checks                    4          1          0
Setup slack, worst (ns)          +1.35      +1.35      +1.368
Hold slack, worst (ns)           -0.116     +0.013     +0.029
Verdict                          FAIL       FAIL       PASS
================================ ========== ========== ==========

The third run ends ``SIGNOFF PASS pdc_quad: 29 passed`` and wrote ``runs/signoff.csv``. Its
other figures:

================================ =======================
Figure                           Third run
================================ =======================
Cells after synthesis            14,621
Cells placed (fillers aside)     19,348
Standard-cell area               476,599 um2
SRAM area                        301,300 um2
Die                              1126.44 um square
Utilization of the core          62%
DRC                              0
IR drop                          0.71 mV (0.06%)
Power in the workload            11.7 mW
Clock skew                       0.42 ns
Mutants caught                   93% (control 100%)
Coverage, lines / branches       100% / 99.2%
================================ =======================

The bench of that run included testbench changes that were committed afterwards.
