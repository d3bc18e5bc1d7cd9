Run 07: first full sign-off of the top
======================================

The top, routed from commit 48d89fd with the partition that passed run 06, went through the
whole sign-off in 37 minutes, 22 of them in DRC. It passed 25 checks, DRC, LVS, IR drop, clocks
and the levels check among them, and failed five::

    FAIL  structure    18 unread inputs not listed: apb_paddr[0], apb_paddr[1], apb_pwdata[16] ...
    FAIL  antenna      9 nets break an antenna rule: apb_paddr[10] on TopMetal1 at input129/A
                       (ratio 970.07, at most 200.00) ...
    FAIL  electrical   slew/func/slow_1p08V_125C: 9 pins over; worst
                       u_vc_fetch0.capture_data[2]$_DFF_P_/RESET_B 2.655 ns (at most 2.507)
    FAIL  slack        hold/scan_shift/fast_1p32V_m40C: -0.0635 ns,
                       u_apb_regs.u_handshake.access_wdata[2] to u_apb_regs.frame_timeout[2];
                       6 of 6853 endpoints miss
    FAIL  constrained  clock/scan_shift: 8 register clock pins have no clock: u_quad0/adc_clk,
                       u_quad0/core_clk ...

The unread inputs are the APB byte address bits and the upper half of the write data, which no
register uses. They are listed with that reason, and the interface specification now says so.

The antenna faults were all on APB inputs. Their pins were spread over the north edge, above
the SRAM row, while their buffers stood in the logic band below it, so each input ran a long
TopMetal1 wire straight to a buffer's gate, and the router's diodes did not cure ratios near
1,000. The host-side pins now sit in the middle gap of the SRAM row, right above their buffers.

The slew misses are on a reset net that repair had left at the limit with estimated wires. The
hold misses are APB crossing paths, false in functional mode, that run on scan_clk at both ends
in shift mode. There the clock routes moved the skew by about 0.15 ns after the tree. Two routed ECO
stages now repair slew, capacitance and hold on the extracted parasitics under each mode's
constraints, at both corners, with 10% slew margin and 0.1 ns hold margin, and route again only
the nets whose pins changed or moved.

The last failure is the partition's shift-mode view. A hardened block takes one Liberty a
corner, so the top cannot see the partitions' registers shift on scan_clk. It stands in
``signoff/pending`` as a tool row.
