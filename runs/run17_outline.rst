Run 17: the specification's outline
===================================

Run 16 signed off a 1,126 um partition whose floorplan counted the synthesized flops at their
own area. The netlist that enters global placement has scan flops in their place (about 16 um2
more each), so its starting utilization was 57.2% where the specification asks for 52%. The
floorplan now counts each flop at the area of the scan flop that will replace it and sizes the
die, not the core, from that area. The partition grew to 1,183.14 um (51.9% starting, 53.3% of
standard cells and SRAMs once placed), and the top, which follows from it, to 4,840.64 x
1,591.38 um. ``check_floorplan.py`` holds the starting utilization of ``4_power_grid.def`` to 51%
to 53.5%, and CI sees it fail on an outline grown by 5% (``test-floorplan-broken``).

Three other changes went into the same layout:

- The Gray read pointers (core to adc) and the handshake back to ``pclk`` are bound to one core
  period, the period of the clock that changes them, in place of 25 ns and 40 ns. The flat check
  binds the partitions' crossings the same way. Both levels meet them.
- Estimates and extraction in the flow scale the capacitance by 1.12 at the slow corner and 0.88
  at the fast one, as sign-off's RC corners do. The finish stage writes ``final_CORNER.spef``,
  which the partition's timing views, repair, the flat checks and the hand-off read.
- On those parasitics the first shift-mode ECO left ``u_quad3``'s scan clock entry 0.24 ns late
  (seven balance buffers in a row came out slower than their mean), and flat ``scan_clk`` spread
  0.702 ns, over the 0.6 ns limit, with a hold miss of -0.120 ns at ``scan_out[18]``. A second
  shift-mode round (``11_eco_scan_clock``) measures the entries again and evens them out.

The whole flow took 1.5 minutes. The first full ``make signoff`` (commit 08bebe7) failed only
``record`` at both levels, because the layout figures had moved, and ``levels`` at the top for
the partition's verdict. Both levels were then run again with ``--record`` on commit a225841::

    SIGNOFF PASS pdc_quad: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS pdc_top: 30 passed; not applicable: frozen, rebuilt, faults, record

=================================== ============= ============= ============= =============
Figure                              ``pdc_quad``  ``pdc_quad``  ``pdc_top``   ``pdc_top``
                                    run 16        run 17        run 16        run 17
=================================== ============= ============= ============= =============
Die (um)                            1126.44       1183.14       4614 x 1535   4841 x 1591
Die area (um2), goal                1,268,867     1,399,820     7,081,100     7,703,298
                                                  (1.39-1.46 M)               (8.1 M max)
Starting utilization                57.2%         51.9%         --            --
Setup slack (ns)                    +1.424        +1.193        +0.942        +0.695
Hold slack (ns)                     +0.111        +0.118        +0.066        +0.088
Port skew (ns)                      0.178         0.178         0.163         0.273
IR drop                             0.04%         0.06%         0.07%         0.07%
DRC markers                         0             0             0             0
Cell area as placed (um2)           483,532       495,155       346,249       351,373
Power in the workload (mW)          11.9          12.0          58.3          58.9
Overflow at global route (edges)    1             1             4             4
=================================== ============= ============= ============= =============

The top's setup slack fell by 0.25 ns with the longer die: its worst paths are still
``link_ready`` into the link data registers. Its hold slack is in shift mode at the fast corner.

Own checks on the same layout (``make signoff``, all passing):

=============================== ================= ================== =============
Flat, ``pdc_top``               flow parasitics   sign-off's         run 16
                                                                     (sign-off's)
=============================== ================= ================== =============
func, slow: setup / hold        +0.581 / +0.361   +0.591 / +0.351    +1.112 / +0.349
func, fast: setup / hold        +1.997 / +0.132   +2.028 / +0.111    +2.099 / +0.121
shift, slow: hold               +0.169            +0.174             +0.100
shift, fast: hold               +0.100            +0.066             +0.078
core_clk, worst tree skew       0.355             0.356              0.385
core_clk tree means apart       0.143             0.182              0.231
core_clk insertion, latest      2.533             2.631              2.68
scan_clk over all registers     0.438             0.426              0.552
=============================== ================= ================== =============

The flow's parasitics now carry sign-off's capacitance scale, but its clock arrivals still read
about 2% short of sign-off's extraction of the same layout (partition ``scan_clk`` mean 3.703
against 3.746 ns). The flat shift-mode hold at the fast corner, on ``link_lanes`` and
``link_credit`` into the link port, is set against the mean ``scan_clk`` arrival, so it moves
with that mean: +0.100 ns on the flow's parasitics, +0.066 ns on sign-off's. We have not traced
the remaining difference between the two extractions.

Worst paths
-----------

From sign-off's reports of run 17 (``flow/signoff_paths.py build/signoff/LEVEL``). Depth counts
the cells between the launching register or port and the endpoint, with those that are not
buffers, inverters or delay cells in brackets.

``pdc_quad``, functional mode:

===== ============ ===== ======================= ===================================
Slack Corner       Depth Start                   End
===== ============ ===== ======================= ===================================
1.193 slow         1 (0) u_rings.u_ring1.u_macro u_rings.g_output[1].data[0]
1.194 slow         1 (0) u_rings.u_ring1.u_macro u_rings.g_output[1].data[2]
1.196 slow         1 (0) u_rings.u_ring1.u_macro u_rings.g_output[1].data[3]
1.216 slow         2 (0) u_rings.u_ring1.u_macro u_rings.g_output[1].data[1]
1.227 slow         1 (0) u_rings.u_ring1.u_macro u_rings.g_output[1].data[4]
===== ============ ===== ======================= ===================================

===== ============ ===== ============================================ ==============================================
Hold  Corner       Depth Start                                        End
===== ============ ===== ============================================ ==============================================
0.128 fast         0 (0) g_lane[2].u_lane.snapshot[16]                g_lane[2].u_lane.bit_count[4]
0.129 fast         0 (0) g_lane[2].u_lane.snapshot[5]                 g_lane[2].u_lane.bit_count[8]
0.130 fast         0 (0) g_lane[2].u_lane.snapshot[53]                g_lane[2].u_lane.select_step[1]
0.131 fast         0 (0) g_lane[1].u_lane.g_bank[2].rows[165]         g_lane[1].u_lane.bit_count[20]
0.131 fast         0 (0) g_lane[2].u_lane.g_bank[0].rows[211]         u_arbiter.ring_address[6]
===== ============ ===== ============================================ ==============================================

``pdc_quad``, shift mode (setup on the ports is against half the scan period):

====== =============== ===== ================ ============================================
Slack  Corner          Depth Start            End
====== =============== ===== ================ ============================================
17.219 slow_1p08V_125C 1 (0) scan_in[3]       u_capture.g_channel[1].block[10]$_DFF_PP0_
17.221 slow_1p08V_125C 5 (0) scan_in[2]       g_lane[0].u_lane.g_bank[2].rows[125]$_DFF_P_
17.226 slow_1p08V_125C 1 (0) pkt_ready        u_packer.ready_seen$_DFF_PP0_
17.230 slow_1p08V_125C 3 (0) adc_sample0[5]   u_capture.port_sample0[5]$_DFF_P_
17.241 slow_1p08V_125C 2 (0) cfg_watermark[0] u_arbiter.watermark[0]$_DFF_P_
====== =============== ===== ================ ============================================

===== =============== ===== ============================================ ===========================================
Slack Corner          Depth Start                                        End
===== =============== ===== ============================================ ===========================================
0.118 fast_1p32V_m40C 3 (0) scan_in[0]                                   u_arbiter.write_seen[34]$_DFF_PP0_
0.128 fast_1p32V_m40C 0 (0) g_lane[2].u_lane.snapshot[16]$_DFF_P_        g_lane[2].u_lane.bit_count[4]$_DFFE_PP0P_
0.129 fast_1p32V_m40C 0 (0) g_lane[2].u_lane.snapshot[5]$_DFF_P_         g_lane[2].u_lane.bit_count[8]$_DFFE_PP0P_
0.130 fast_1p32V_m40C 0 (0) g_lane[2].u_lane.snapshot[53]$_DFF_P_        g_lane[2].u_lane.select_step[1]$_DFFE_PP0P_
0.131 fast_1p32V_m40C 0 (0) g_lane[1].u_lane.g_bank[2].rows[165]$_DFF_P_ g_lane[1].u_lane.bit_count[20]$_DFFE_PP0P_
===== =============== ===== ============================================ ===========================================

``pdc_top``, functional mode:

===== ============ ===== ========================== ==========================================
Slack Corner       Depth Start                      End
===== ============ ===== ========================== ==========================================
0.695 slow         8 (5) link_ready                 u_link_port.link_data[11]
0.698 slow         8 (5) link_ready                 u_link_port.link_data[31]
0.708 slow         8 (5) link_ready                 u_link_port.link_data[6]
0.715 slow         4 (1) link_ready                 u_link_port.link_valid
0.723 slow         6 (3) link_ready                 u_link_port.link_data[7]
===== ============ ===== ========================== ==========================================

===== ============ ===== ================================== ================================
Hold  Corner       Depth Start                              End
===== ============ ===== ================================== ================================
0.111 fast         0 (0) u_vc_buffer2.age[9]                u_vc_buffer1.age[9]
0.115 fast         0 (0) u_vc_buffer2.age[7]                u_vc_buffer1.age[7]
0.117 fast         0 (0) u_vc_buffer2.age[5]                u_vc_buffer1.age[6]
0.117 fast         0 (0) u_vc_buffer1.word_data[17]         u_vc_buffer1.pkt_ready
0.118 fast         0 (0) u_vc_buffer2.age[3]                u_vc_buffer1.age[2]
===== ============ ===== ================================== ================================

``pdc_top``, shift mode:

====== ========== ===== =========== ===========================================
Slack  Corner     Depth Start       End
====== ========== ===== =========== ===========================================
14.971 shift_slow 3 (2) apb_penable u_apb_regs.u_handshake.u_result_gate.u_cell
15.116 shift_slow 5 (4) apb_penable u_apb_regs.u_handshake.request$_DFFE_PP0P_
15.303 shift_slow 2 (0) scan_in[15] u_quad3
15.338 shift_slow 3 (2) apb_penable u_apb_regs.u_handshake.apb_pready$_DFF_PP0_
15.382 shift_slow 4 (0) scan_in[11] u_quad2
====== ========== ===== =========== ===========================================

===== ========== ===== ================================== ================================
Slack Corner     Depth Start                              End
===== ========== ===== ================================== ================================
0.088 shift_fast 0 (0) u_vc_buffer2.age[9]$_DFF_PP0_      u_vc_buffer1.age[9]$_DFF_PP0_
0.092 shift_fast 0 (0) u_vc_buffer2.age[7]$_DFF_PP0_      u_vc_buffer1.age[7]$_DFF_PP0_
0.094 shift_fast 0 (0) u_vc_buffer2.age[5]$_DFF_PP0_      u_vc_buffer1.age[6]$_DFF_PP0_
0.095 shift_fast 0 (0) u_vc_buffer2.age[3]$_DFF_PP0_      u_vc_buffer1.age[2]$_DFF_PP0_
0.099 shift_fast 0 (0) u_vc_buffer1.word_data[17]$_DFF_P_ u_vc_buffer1.pkt_ready$_DFF_PP0_
===== ========== ===== ================================== ================================

What limits each:

- Shift-mode setup has 15 ns or more in hand everywhere. Its worst paths run from ports, whose
  budget is half the 40 ns scan period, so a faster shift would meet the port budgets first.

- Partition setup is the ring SRAMs' read. The data register sits one or two buffers from
  ``B_DOUT``, so the 1.19 ns that is left is the SRAM's clock-to-output at the slow corner against
  one period. With a shorter period we would first try clocking the ring SRAMs earlier than
  the logic (a tap from the tree ahead of the leaves), and then reading one cycle ahead into a
  second register stage, which changes the arbiter's read pipeline.
- Top setup is ``link_ready``: its 5.65 ns input delay leaves 3.04 ns, and after synthesis it
  selects the hold multiplexer of 37 link registers through a tree of 4 to 8 cells. Next we
  would swap the multiplexers for one clock gate on ``link_ready`` (the registers then hold by
  not being clocked), or place a second buffer tree from a duplicated port input, which takes
  the tree from the critical path.
- Hold in both levels is limited by direct register-to-register paths with no logic, most of
  them scan neighbours (``Q`` to ``SCD``) and the top's ``age`` registers, whose two ends sit on
  different leaves of the tree. Each has the 0.1 ns margin that repair aims at, less what
  detailed routing and the fast RC corner take. A shorter period does not move them.
- Recovery has the most margin after the SRAM read: the release trees reach every reset pin
  within 7.50 ns of the top's clock edge (18 cells, +3.09 ns) and 5.07 ns in the partition
  (15 cells, +4.73 ns) at the slow corner. With a shorter period we would release through more
  replicated release registers, placed by region, rather than one register per tree.

Counts
------

``flow/count_instances.py`` on the run 17 DEFs (fillers aside, antenna diodes and SRAMs
counted; the kit has no tap cells):

========================= ============ ============ ==============================
Instances as placed       ``pdc_quad`` ``pdc_top``  Block (partition four times)
========================= ============ ============ ==============================
Logic, clock and repair   21,494       16,578       102,554
Antenna diodes            52           376          584
SRAMs                     2            4            12
Total                     21,548       16,958       103,150
========================= ============ ============ ==============================

The specification estimates about 78,000 instances with 12 SRAMs as placed. We place 103,150,
32% more, with the 12 SRAMs. At synthesis the partition has 14,629 cells against an estimate of
16,000 and the top 10,041 against 14,000. Scan swap, clock trees, hold and slew repair add 47%
to the partition and 65% to the top.

Not run here: the surviving mutants are unchanged from run 16 (the bench was not changed).
