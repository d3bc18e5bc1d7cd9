Run 09: top with the routed ECO
===============================

From commit 22545ac the top had the routed ECO stages, its host-side pins in the middle gap of
the SRAM row and the unread APB inputs listed. Its sign-off passed 27 checks and failed two::

    FAIL  antenna  1 nets break an antenna rule: net5174 on Metal4 at u_quad0/scan_in[0]
                   (ratio 255.66, at most 200.00)
    FAIL  clocks   port_skew/scan_shift/slow_1p08V_125C/scan_clk: 1.4003 ns (at most 1.2),
                   u_apb_regs.u_handshake.request$_DFFE_PP0P_/CLK at 1.395, mean 2.795;
                   30 of 113 port registers over

Slew, structure and hold were clean. Setup slack was +1.052 ns and hold slack +0.125 ns over
both modes and all corners, against +1.089 and -0.064 ns in run 07.

The antenna fault lies on a partition input. The partition's abstract gives the gate area
behind each input pin but has no diode, so the top's own repair counted the wire as safe while
sign-off did not. Each partition input now gets a diode beside its pin before global routing
(184 diodes).

In shift mode, pclk's and core_clk's trees both carry scan_clk. The APB registers hang on the
pclk tree, 1.2 ns shorter than core_clk's, which feeds the link port registers, so the port
registers of scan_clk spread over 1.4 ns. After the tree is built, pclk's tree is now delayed
behind its scan multiplexer until its mean latency is within a buffer of core_clk's. In
functional mode the APB budgets count from pclk's mean arrival, so the delay costs nothing there.

A sign-off of antenna, clocks, slack and electrical alone on the rebuilt top (commit e01bdd0)
passes all four, with setup +0.671 ns and hold +0.110 ns.
