Run 24: the 140 MHz grade, laid out again for core_clk at 7.143 ns
=====================================================================

The grade ``g140`` is revision B's RTL under the grade's constraints (``constraints/g140_budgets.sdc``
and ``constraints/LEVEL_g140.MODE.sdc``), laid out again on all layers by ``flow/g140`` in
``build/g140``. Revision A's RTL, constraints and stage scripts are unchanged, and ``make`` and
``make eco`` give final DEFs equal to those of release 1.2 built from its tag (sha256 of all four
compared). Figures are the flow's own (finish stage, its extraction scaled as sign-off's RC
corners) unless a line names sign-off. Each layout took about three minutes for both levels on
this machine. The steps below are the layout runs in order; each names what changed and what it
gained.

Starting point: release 1.2 at 140 MHz
--------------------------------------

Release 1.2's routed layouts timed with the grade's SDC at the slow corner (the flow's final
SPEF): ``pdc_quad`` -0.189 ns, all 64 endpoints ``u_rings.g_output[*].data`` under +0.6 ns, the
worst from ``u_ring0`` ``B_CLK`` at 1.397 ns, 6.928 ns access, a ``buf_8`` of 0.137 ns, and the
capture clock at 1.578 ns (early derate) through the output register's gate. ``pdc_top``
-0.141 ns, all 128 ``u_vc_fetch*.capture_data`` endpoints negative; next ``u_vc_arbiter.
credit_count`` and ``u_link_port.link_data`` at +0.28 ns.

Steps
-----

==== ============================================== ======================= ======================= ====================
Step Change                                         ``pdc_quad`` worst      ``pdc_top`` worst       Trees (SRAM pins in)
==== ============================================== ======================= ======================= ====================
1    revision B synthesized at 7.143 ns, revision   -0.081 capture          -0.164 capture          --
     A's outline, reset trees, spares on every
     clock; no offset
2    capture registers at the SRAM pins, write      +0.154 capture          -0.000 capture          quad 0.588, top
     clock pins raised to the read clocks,                                                          0.603, scan_clk 0.739
     ``buf_4`` steps behind the capture gates to
     +0.1 ns
3    the top's capture gates moved onto their       +0.105                  -0.142 ``link_ready``   quad 0.533, top
     SRAM's branch; ``buf_2`` steps                                         to ``link_data``        0.571, scan_clk 0.649
4    setup ECO after routing: hold buffers on       +0.105                  +0.009 capture          same
     failing setup paths taken out (``hold7161``,
     0.663 ns at the slow corner, on
     ``link_ready``)
5    read clocks brought within 0.04 ns of the      +0.057                  +0.051                  quad 0.494, top
     latest, ``buf_1`` steps, step estimate                                                         0.638, scan_clk 0.638
     0.06 ns
6    routed trim of SRAM and capture clocks in the  +0.057                  +0.051                  quad 0.494, top
     setup ECO                                                                                      0.596, scan_clk 0.596
7    reset trees followed through inverters (tie    +0.021                  +0.038                  quad 0.527, top
     nets left alone); top hold repaired to 0.2 ns                                                  0.554, scan_clk 0.585
     in the setup ECO
==== ============================================== ======================= ======================= ====================

What each step showed:

1. The synthesized netlist of revision B at 7.143 ns has 14,142 cells (the quad) and a starting
   utilization of 52.0% in revision A's outline. Without an offset the read fails by 0.08 and
   0.16 ns; every other endpoint had at least +0.5 ns.
2. The tree builder put each SRAM clock pin on a branch of its own: in the partition the write
   pins came at 1.17 and 1.30 ns and the read pins at 1.39 and 1.41 ns, before the registers
   (1.67 to 1.80 ns). Raising the write pins to the read pins and delaying the capture trees
   closed the partition, but at 0.588 ns of spread. At the top the SRAMs' branch parts from the
   registers' at the root of the post-multiplexer tree (1.5 ns), and the 5% derates of the two
   branches after it cost about 0.16 ns more offset; the spread reached 0.603 ns.
3. With the gates on the SRAM branch (the deepest net from which the gate tree still meets its
   target) the derate cost fell to about 0.08 ns. A top register path then failed instead:
   ``link_ready`` to ``link_data`` at -0.142 ns, through a 0.663 ns hold buffer that the tree
   stage had put on ``link_ready``.
4. On the routed database that hold buffer was no longer needed (the hold slack through it was
   +0.296 ns at the fast corner), so the setup ECO takes such buffers out and repairs hold again.
5. Routing moved the VC buffers' read clocks 0.16 ns apart (0.03 ns at the tree), and the tree
   spread at the top grew to 0.638 ns after routing.
6. The routed trim raised ``u_vcbuf0``'s clock pins and its capture tree by one step, which
   brought the spread to 0.596 ns in both modes.
7. The reset tree stage had built 120 trees in the partition, most of them on tie nets that
   placement had strung with inverter pairs, whose reset pins are untimed. Following inverters and
   leaving tie nets alone gave the 8 release trees of the partition (and 12 of the top). The new
   placement moved the partition's read clocks to 1.358 and 1.449 ns. Flat hold then failed by
   0.097 ns on ``link_ready`` to ``ready_reg``, because flat timing counts the link budget from a
   mean arrival that includes the partitions' registers; repairing hold to 0.2 ns in the top's
   setup ECO gave that path a buffer at its own register, and flat hold +0.050 ns.

Final layout (step 7)
---------------------

SRAM clock pins against their capture registers, late arrival at the slow corner, and the worst
setup slack of each capture group:

================================ ========== ========== ============= ==============
SRAM                             ``B_CLK``  ``A_CLK``  Capture clock Capture slack
                                 (ns)       (ns)       latest (ns)   (ns)
================================ ========== ========== ============= ==============
``u_rings.u_ring0`` (partition)  1.358      1.456      1.878         +0.082
``u_rings.u_ring1`` (partition)  1.449      1.568      1.885         +0.021
``u_vcbuf0``                     2.705      2.704      3.184         +0.082
``u_vcbuf1``                     2.736      2.736      3.226         +0.078
``u_vcbuf2``                     2.747      2.747      3.259         +0.096
``u_vcbuf3``                     2.737      2.731      3.195         +0.038
================================ ========== ========== ============= ==============

Clock trees (``make clock-report-g140-LEVEL``, the flow's extraction): ``core_clk`` in the
partition 1.358 to 1.885 ns (0.527), ``adc_clk`` 0.283, ``scan_clk`` in the partition 0.527;
flat, the top's ``core_clk`` tree 2.704 to 3.259 ns (0.554), each partition's tree 0.527, the tree
means 2.561 to 2.937 ns (0.376, limit 0.8), ``pclk`` 0.179, and ``scan_clk`` over all 24,552
sinks 5.222 to 5.807 ns (0.585). Insertion at most 3.26 ns (``core_clk``) against 5.1.

Flat timing of the grade's top with its partitions (``make flat-timing-g140-slow`` and
``-fast``): functional setup +0.021 ns, hold +0.272 ns (slow) and +0.054 ns (fast); shift hold
+0.361 ns (slow) and +0.050 ns (fast).

Paths around the read (slow corner, fast for hold): capture registers onward +0.727 ns (quad)
and +1.298 ns (top), fast hold +0.177 and +0.217 ns; SRAM inputs +22.40 and +4.32 ns, fast hold
+0.177 and +0.218 ns.

Reset release trees (``make reset-report-g140``): 8 in the partition (80 to 250 reset pins each,
depth 3 below their driver, arrival spread at most 0.054 ns at the slow corner) and 12 at the top
(31 to 462 pins, depth 2 or 3, spread up to 0.472 ns, the trees to the VC buffers' control across
the band). Worst recovery and removal slack over both corners: +5.15 and +0.386 ns in the
partition, +4.24 and +0.310 ns at the top. Release 1.2's partition reached ``u_arbiter.write_seen[1]`` through eleven
buffers in series, nine of them ``buf_1``, in 4.6 ns.

Spare flops by clock (``make floorplan-g140-LEVEL``): partition ``core_clk`` 10 and ``adc_clk`` 4
of 238 spare cells (1.34%), top ``core_clk`` 7 and ``pclk`` 3 of 162 (0.95%). The starting
utilization is 52.0% in the 1183.14 um outline.

Constraints (``make sdc-g140``): the grade's written SDC has ``core_clk`` 7.143 ns, setup
uncertainty 0.215 ns and hold 0.05 ns, every crossing and reset bound 7.143 ns (``presetn``
40 ns), and 84 of 84 partition and 294 of 294 top port delays equal to the grade's budgets; a
copy with the link budget at 70% fails. Revision A's five constraint files equal release 1.2's.

Bench and partition ports at 7.143 ns: the twelve runs of revision B's testbench pass in
sign-off's bench; the partition port runs (``make partition-ports-g140``) hold every block to the
ageing bound (least margin 75 headers). Without ageing, no run at 7.143 ns breaks the bound: the
ADCs deliver the same samples a second, a core cycle gets 18% fewer, and the slow channel waited
at most 424 cycles (``slow_channel_link``) and 54 to 71 cycles in the ``slow_channel`` runs. The
bad input of the bound therefore runs ``slow_channel`` at revision B's period, where it fails
with 395 headers ahead at w = 1.

Open after this run: the spread of the top's tree and of ``scan_clk`` (0.554 and 0.585 ns) leaves
0.05 and 0.015 ns to the 0.6 ns limit, and the partition's capture slack is +0.021 ns.
