Design review
=============

The plan was checked twice against the requirements before the RTL was
written, and a third time when the channel choice and the scan clock changed
after the first full layout pass. Each check worked concrete cases through the plan. Each
finding of the first two checks was fixed in the plan or the
specification (Rosebud-PDC interface specification) before the units were
written. The last
column names the testbench run (``+test=NAME``) or flow step that covers it.

First review
------------

==== ================================================ ======== ============================================ ================================
Case Failing case                                     Severity Fix                                          Covered by
==== ================================================ ======== ============================================ ================================
R1   With ``test_mode`` = 1 the partition's reset     high     The test-mode multiplexer sits after the     scan shift simulation through
     bypass passed the top's ``quad_rst_n[q]``                 release flops at each tree root, and the     every chain with the reset pin
     flop, and the release flops sat before the                top drives each partition's ``rst_n`` from   inactive
     bypass. A 0 shifting through them reset whole             the ``rst_n`` pin in test mode.
     partitions and broke every chain.
R2   A quadrant reset flushed all VC state while a    high     Link-side VC state is on the chip reset      ``disable``, ``restart``
     frame of that VC was on the link, so the frame            alone. A started frame completes from the
     never ended or was cut on a spent credit.                 buffer, and the rest of the VC is dropped
                                                               at the frame boundary.
R3   Credits were cleared by a quadrant reset, and a  high     Credit counters are on the chip reset alone. ``reset_chip``, ``restart``
     strobe just after ``rst_n`` rose was lost, so             The release latency of each reset is given
     the VC stalled for good.                                  in cycles and the first credit that counts
                                                               is stated.
R4   Single-word drops on a full ring shifted later   high     Whole blocks are admitted or dropped at      ``overflow``
     blocks against their numbers.                             their first word, and the block number,
                                                               which counts dropped blocks, travels in the
                                                               ring word's spare bits.
R5   The adc scan multiplexer in the top could not    high     Scan clock multiplexers for both partition   sign-off of ``pdc_quad`` in
     reach the partition's south-edge clock pin, and           domains sit in ``quad_clock``, fed by the    ``scan_shift``; top ADC budgets
     its delay came off ADC hold.                              partition's own ``scan_clk`` pin.            in ``func``
R6   A restarted quadrant waited behind round-robin   medium   A restarted VC's first frame is ready with   ``restart``
     and watermark priority for more than 400                  one packet and is granted first at the next
     cycles.                                                   frame boundary.
R7   The ADC supplies only 0.696 samples per cycle,   medium   Coder capacity is measured in a backlogged   ``workload``
     so a whole-run average could never show two               window, with credits withheld until the
     samples per cycle.                                        rings are full.
R8   Three lanes on one ring would need 1.5 words     medium   At most two lanes read one ring, and the     ``workload`` at the built
     per cycle from a one-word port.                           rate scales only for data that codes to at   ``CODER_LANES``
                                                               most 32 / ``CODER_LANES`` bits per sample.
R9   The link budget left out the late derate on the  low      The budget is stated as about 2.35 ns.       port budgets and port-register
     launch clock and the port-register window.                                                             skew at both corners
R10  The transport distance from ``u_vcbuf0`` to the  low      Figure corrected to 4.6 mm, covered by the   placed timing of the fetch
     link port was understated.                                fetch pipeline's register stages.            pipeline at the slow corner
R11  Hold on SRAM data and mask inputs (1.03 ns) was  low      Counted in the area estimate (about          hold at both corners into
     left out of the area estimate.                            15,000 um2 of delay cells).                  every SRAM pin
==== ================================================ ======== ============================================ ================================

Second review
-------------

==== ============================================ ======== ============================================ ========================
Case Failing case                                 Severity Fix                                          Covered by
==== ============================================ ======== ============================================ ========================
S1   An asynchronous quadrant reset cleared       high     The top masks partition ``q``'s ``pkt_`` and ``disable``,
     write-side flops of VC buffer ``q`` in mid-           ``evt_`` inputs at the write of              ``reset_quad``
     cycle, on paths that static timing does not           ``QUAD_ENABLE``, with load-enabled boundary
     cover, while the shared arbiter and the SRAM          registers, and asserts ``quad_rst_n[q]`` two
     pins stayed live.                                     cycles later. No top flop is on the quadrant
                                                           reset.
S2   An APB reset during a write's handshake      high     Request address and data sit in flops        ``reset_apb``,
     could load address 0 or data 0 into a core            without reset until acknowledged, the        ``reset_chip``
     register, and a chip reset alone could lose           handshake is four-phase and returns to idle
     a write that the slave had completed.                 after either reset, and ``apb_pready`` stays
                                                           low while the core domain is in reset.
S3   Old whole packets in VC buffer ``q`` delayed high     On a quadrant reset only a frame already     ``restart``
     the restarted quadrant's fresh frame far              started on the link completes. Every other
     beyond 400 cycles.                                    word of the VC, prefetched words included,
                                                           is discarded at that frame's end.
S4   Two coder lanes with blocks of one channel   medium   Packets of one channel leave in block-number ``workload``,
     could send them out of order, which looks             order. The packer takes lanes in the order   ``overflow``
     like a drop.                                          in which the arbiter assigned their blocks.
S5   An empty link output register could not load high     The output register loads when               ``stalls`` (ready waits
     while ``link_ready`` was low, so a link               ``link_ready`` is 1 or ``link_valid`` is 0.  for valid)
     layer whose ready waits for valid would
     hang.
==== ============================================ ======== ============================================ ========================

Third review
------------

==== ============================================ ======== ============================================ ========================
Case Failing case                                 Severity Fix                                          Covered by
==== ============================================ ======== ============================================ ========================
T1   The plan's full-rate condition for three     medium   The plan states the condition as packets of  ``six_words`` run: 870
     lanes (10.7 bits a sample with headers)               at most 5 words. No change to the design,    samples a lane per 1000
     ignored padding to whole words and frame              because the link, not the coder, limits      cycles, link at 1000
     headers: a 134-bit payload takes 6 words,             such data.                                   words (run 18)
     and such data drains at 874 samples a lane.
T2   A lane reading the last words of a block on  low      Outstanding reads count on both rings at a   ``workload``, seeds 1
     one ring while holding a block of the other           block change, in the RTL and the interface   to 12
     counted only once, so a third reader could            specification.
     still land on the busy port.
T3   A channel below the watermark can wait       medium   Revision A keeps the rule, and the           ``slow_channel`` run and
     without bound while others stay at or above           interface specification says that there is   block waits measured at
     it.                                                   no bound. Revision B adds a forced choice    the partition ports
                                                           in every eight, with a bound (section        (run 18); revision B's
                                                           Revision B).                                 bound in every run
T4   Balancing the mean scan_clk latencies of     medium   The balance aligns the midpoints of each     flat clock report of
     trees of different skew does not bound their          entry's earliest and latest arrival, and     ``pdc_top``
     union; a 0.55 ns and a 0.45 ns tree could             the clock report holds all registers to
     span 0.75 ns.                                         0.6 ns in shift mode.
T5   The flow balances on its own nominal         medium   The flat clock report and flat timing also   run 16
     extraction, while sign-off scales the                 run on sign-off's extracted parasitics of
     capacitance by 1.12 and 0.88, so the window           both levels.
     could drift unseen.
T6   Shift-mode hold repair puts delay cells on   low      No change. Sign-off times every input port   top sign-off, setup
     the ADC inputs, whose D paths no flop                 in every mode, hold included. The cells      ``func``
     samples while ``scan_en`` is 1.                       cost only ADC setup margin, which has most
                                                           of its 11 ns budget in hand.
T7   The interface left some choice rules unseen  low      The interface specification now says what    --
     or unstated (what the ports show, round-              the ports show and what the testbench
     robin after reset, the 4096 wrap of block             checks, and states the other points. The
     numbers), and the plan contradicted itself            plan names the multiplexer type and the
     on the ADC clock path.                                south-strip clock buffers.
==== ============================================ ======== ============================================ ========================

Release 1.1
-----------

Reading the hand-off of release 1.0 as a chip team would, and its layout as a block owner would,
found the faults below. None of them changed the RTL.

==== ============================================ ======== ============================================ ========================
Case Failing case                                 Severity Fix                                          Covered by
==== ============================================ ======== ============================================ ========================
H1   Every delivered SDC sourced the sign-off     high     The hand-off writes each mode and corner's   ``make handoff``:
     installation's sdc.tcl, so a chip team                SDC again with the reference registers       constraint check, and
     without it could not read the constraints.            resolved, and times the ports with only the  its two bent copies
                                                           delivered views.
H2   The integration netlist left the antenna     medium   The integration netlist keeps the diodes.    ``make handoff``:
     diodes out, so timing it with the SPEF read                                                        constraint check
     port slacks up to 12 ps better than the
     layout has.
H3   The partition's GDS reached 0.24 um past     medium   The core keeps a 2.4 um margin on the west   ``make handoff``: GDS
     its west edge, and the hand-off check                 side too; the check holds the GDS extent     extent and LEF size
     passed it.                                            inside the die.
H4   Two TopMetal2 supply straps stopped 4.32 um  medium   The power-grid stage draws them from edge    ``make handoff``: supply
     short of the die edges.                               to edge with pin shapes at both ends.        pins reach an edge
H5   The link port registers stood 900 to 1,400   medium   A region at the east end of the band holds   floorplan check: link
     um from the link pins.                                the 45 registers on the link's port paths.   port registers within
                                                                                                        100 um of the edge
H6   No spare cells for a fix in metal only.      low      A stage after placement puts spare gates and floorplan check: spare
                                                           flops on a grid over each level's core.      count, ties, open
                                                                                                        outputs
H7   The testbench did not check that             low      The testbench checks both at and after each  ``reset_apb``;
     ``presetn`` clears ``apb_prdata`` and                 ``presetn``, and at a transfer set up in its  ``make apb-reset-broken``
     ``apb_pslverr``.                                      first cycle.
H8   Without the partition ports, the first ADC   low      The interface specification gives the core   ``disable``,
     word after a quadrant restart was checked             edge of an APB write, so the testbench       ``restart``; ``make
     only to a window of a few ADC periods.                knows the edge at which ``quad_rst_n``       restart-edge-broken``
                                                           rises.
H9   The flow's extraction read clock arrivals    low      The flow gives the vias the kit's            flat clock report on
     about 2% early against sign-off's, since              resistance before it extracts.               both sets of parasitics
     the platform's RC script sets a tenth of
     the kit's via resistance.
==== ============================================ ======== ============================================ ========================

Revision B
----------

Revision B closes T3 with a forced choice in every eight (interface
specification, Channel choice). Working the change through the cases that it
can break gave the table below. Every partition port run holds each block to
the ageing bound, so each case names the run that creates it.

==== ======================================== ======== ====================================== ======================================
Case Failing case                             Severity Fix                                    Covered by
==== ======================================== ======== ====================================== ======================================
B1   A forced choice that rotates from        high     The forced choice has a pointer of its ``slow_channel``. The same run with
     ``last_channel`` never reaches channel 5          own, which only forced choices move.   the ageing disabled fails the bound
     when channel 4 always holds a block,                                                     (``make partition-ports-eco-broken``).
     since the watermark choices in between
     move ``last_channel`` away.
B2   A divert to the other ring at the forced high     A forced choice never diverts. The     the bound in every run with three busy
     choice spends the forced round on                 lane waits for the ring's port         lanes (``workload``, ``stalls``,
     another channel.                                  instead.                               ``slow_channel``)
B3   Two slow channels in one ring share the  medium   The forced pointer passes each channel ``slow_channel`` with
     forced rounds, and one could be passed            with a block once per lap, so both are ``+slow_second=6``
     over.                                             served.
B4   A lane stalled by back-pressure keeps    medium   The count moves only when a block is   ``slow_channel`` (link full),
     its block, and a count of cycles would            given, so a stalled partition forces   ``stalls``, ``slow_channel_link``
     force choices that no lane can take.              nothing.
B5   With a watermark of 0 every channel with medium   The forced round raises the watermark  ``slow_channel`` with ``+watermark=0``
     a block is urgent, and the forced round           past any waiting count, so it is a
     would still pick the fullest.                     plain round-robin.
B6   With a watermark of 17 or more the       low      The forced choice rotates from its own ``slow_channel`` with
     choice is round-robin already, and the            pointer, which keeps the bound.        ``+watermark=20``
     forced one could repeat the same
     channel.
B7   A quadrant restart while the count is 7  low      Count and pointer are on the           ``restart``, ``disable``,
     leaves a forced choice half taken.                partition's reset like the registers   ``reset_quad``, the reset tree and
                                                       beside them.                           four-state checks
B8   The sign-off bench sees only the chip    medium   The ``slow_channel_link`` run measures ``FIGURE
     ports and could not tell the ageing from          the slow channel end to end against a  slow_channel_link_wait_cycles``, a
     its absence.                                      bound derived for it.                  goal of both ECO configurations
==== ======================================== ======== ====================================== ======================================

The 140 MHz grade
-----------------

The grade ``g140`` lays revision B out again for ``core_clk`` at 7.143 ns (plan, The 140 MHz
grade). Working the change of period through the design gave the cases below, each with the
check or run that creates it. The flat checks are ``flow/flat_timing.tcl`` and
``flow/clock_report.tcl`` on the grade's netlists.

==== ======================================== ======== ====================================== ======================================
Case Failing case                             Severity Fix                                    Covered by
==== ======================================== ======== ====================================== ======================================
G1   The SRAM access (6.93 ns) and the        high     The capture registers stand at the     sign-off's timing of both grade
     capture flop's setup (0.33 ns) exceed             SRAM pins, and their gated trees are   levels, ``flat-timing-g140-slow``;
     the period: the read data miss the                delayed behind their gates until the   the capture report of the clock tree
     capture registers.                                setup slack reaches 0.06 ns.           stage and the trim report of the
                                                                                              setup ECO
G2   The capture offset spreads a tree        high     The SRAM clock pins are brought        ``clock-report-g140-LEVEL`` (each
     beyond 0.6 ns, SRAM clock pins                    together at the early end, no delay    tree, SRAM pins counted, both modes)
     included.                                         step passes 0.5 ns at the tree, and    on the flow's and on sign-off's
                                                       the routed trim evens out what         extraction
                                                       routing moved.
G3   In shift mode the delayed capture        high     The same trees carry ``scan_clk``;     ``clock-report-g140-pdc_top``, shift
     registers and the early SRAM pins of              the scan clock balance aligns the      mode, flat over all 24,252 sinks, on
     five trees add up to more than 0.6 ns             entries in whole buffers, and the      the flow's and on sign-off's
     over the chip.                                    top's scan clock trim after the setup  extraction; the trim's plan report
                                                       ECO resizes balance buffers, chosen
                                                       on the flat netlist, so that every
                                                       partition's window lies within the
                                                       top's ``core_clk`` window.
G4   Hold at the SRAM inputs: the SRAM        medium   Hold is repaired at both corners with  hold at the fast corner in sign-off
     clock pins are delayed, so their input            0.1 ns in hand, the SRAM inputs        and ``flat-timing-g140-fast``
     registers launch earlier against them.            among them.
G5   Hold at the capture registers with the   medium   The SRAM's clock-to-output at the fast ``flat-timing-g140-fast``, both modes
     offset, at the fast corner, and into              corner is far above the offset; the
     the next scan flop in shift mode.                 shift-mode hold repair covers the
                                                       chains.
G6   The capture registers launch late into   medium   The capture margin is kept small, and  sign-off's setup at the slow corner;
     the coder lanes and the transport                 setup repair runs after the offset.    the worst paths of run 24
     stages.
G7   Partition to top: 55% of the period on   medium   The port budgets follow the period     ``flat-timing-g140-slow`` (paths
     each side leaves 0.714 ns for the                 (3.929 ns), and the core_clk tree      across each partition's boundary),
     channel and the offset between tree               means are held within 0.8 ns.          ``clock-report-g140-pdc_top`` (tree
     means.                                                                                   means)
G8   The Gray pointers between ``adc_clk``    medium   Each is bound to one 7.143 ns core     sign-off's crossings and timing;
     and ``core_clk`` cross within one core            period in the grade's constraints.     ``sdc-g140`` checks the bound
     period, now 7.143 ns.
G9   Restart with more core cycles per ADC    low      The restart is counted in core         the bench's ``restart``,
     cycle: the synchronizers take the same            cycles; at 7.143 ns it is 323 from     ``reset_quad`` and ``reset_chip``
     ADC edges, so more core cycles pass.              the reset release, within 400.         runs at 7.143 ns (sign-off of
                                                                                              ``pdc_quad_g140``)
G10  Link input paths count from the mean     medium   A hold buffer that the tree stage put  the routed setup ECO's report, and
     arrival, so their 35% of the period               on ``link_ready`` (0.66 ns at the slow sign-off's setup of ``pdc_top_g140``
     loses the early derate of the capture             corner) is taken out after routing,
     register.                                         where hold no longer needs it.
G11  Reset release nets in chains of buffers  medium   The reset tree stage builds balanced   ``reset-report-g140``: depth, spread,
     miss recovery at 7.143 ns.                        trees and holds them from repair.      recovery and removal at both corners
G12  Spare flops only on ``core_clk`` leave   low      The grade's spare grid puts flops on   ``floorplan-g140-LEVEL``, spare flops
     no metal fix for the ADC and APB                  every clock in turn.                   counted by clock; ``-broken`` fails
     domains.
==== ======================================== ======== ====================================== ======================================

The low-power implementation lp
-------------------------------

lp lays revision B's function out again at 115 MHz with exact clock enables added (plan, The
low-power implementation lp). The plan was read with the requirements, revision B's RTL and
sign-off's power and mutation notes before the patch was written; L1 to L4 are the findings of
that reading, and L5 to L12 were found while the patch, its proof and its layout were built. The
checks named are make targets (flow README, The low-power implementation lp).

==== ======================================== ======== ====================================== ======================================
Case Failing case                             Severity Fix                                    Covered by
==== ======================================== ======== ====================================== ======================================
L1   Gating a unit that only looks idle       high     Only exact enables (the next value     ``equivalence-lp``: lp's synthesized
     changes the function: ring 0's read               equals the value whenever the enable   RTL against revision B's, register
     address has no reset and steps while              is low, in every state and for every   by register, gates read as enables,
     ``B_MEN`` is low, ``pkt_data`` shows              input); a group gate opens on the OR   at both levels; its two cases with
     the next header while ``pkt_valid`` is            of its registers' enables; registers   one enable term dropped (the ready
     low, and a lane's ``blk_ready`` rises             that load every cycle keep their clock flag's and the placement tail's)
     at the first edge after reset with no             or are gated by the comparison of      fail; the twelve bench runs give
     traffic.                                          next and present value; the            revision B's FIGURE lines
                                                       synchronizers keep theirs.             (``figures-lp``)
L2   An enable that is exact only in          high     Exact enables, which sign-off's proof  ``mutants`` of ``pdc_quad_lp`` and
     reachable states defeats sign-off's               of a mutant that holds an enable high  ``pdc_top_lp``, drawn on the lp RTL
     proof of a mutant that holds it high,             decides in one step.                   (run 26)
     so harmless mutants count as survivors
     and the floor of 85% fails.
L3   A power figure over a window that        medium   No ``[power]`` window: the goal is on  ``power`` and ``goals`` of both lp
     revision B was never measured on would            the whole workload run, as revision    configurations; ``power-report-lp``
     compare unlike figures.                           B's 12.35 and 60.41 mW are.            sets both runs side by side
L4   The flop counts behind the estimate      medium   Counts taken from sign-off's           ``power-report-lp`` (flops behind a
     were wrong (lanes 765 free flops, a VC            per-instance report of revision B and  gate and power by unit, before and
     buffer 181, the synchronizers can't be            traced from each flop's clock pin.     after)
     gated).
L5   The arbiter's read address, lane,        medium   Those registers keep their clock, as   ``equivalence-lp-pdc_quad``
     start and last registers index three              in revision B.
     lanes with two bits; each synthesis
     fills the open value for lane 3 its own
     way, so a register-paired proof of a
     gate on them does not hold.
L6   A comparison term (next value against    medium   The comparison terms start at          sign-off's setup of both lp levels;
     present) lengthens the path into a                registers and end at the gate's latch  ``flat-timing-lp-slow`` on the
     gate's enable, which must settle before           with half a period to spare; setup is  flow's and sign-off's parasitics
     the gate's clock pin, earlier than its            repaired at the slow corner with the
     flops'.                                           gates' pins as endpoints.
L7   The new gates' clock-to-output (0.18 to  high     Every new gate stands directly on its  ``clock-report-lp-pdc_top``, shift
     0.47 ns at the slow corner for                    clock, never behind another, and the   mode, flat over all 24,552 sinks, and
     ``sg13g2_slgcp_1``) against the 0.081 ns          tree builder balances its branch with  each tree with its SRAM pins, on the
     left in revision B's flat ``scan_clk``            the free ones; the scan clock balance  flow's and on sign-off's extraction
     spread.                                           runs as in revision A.
L8   Hold at the fast corner in shift mode    high     Shift-mode hold is repaired in the     sign-off's hold in ``scan_shift`` at
     through the new gates: a gated launch             flow's shift stages as in revision A,  the fast corner; ``flat-timing-lp-fast``
     register late and an ungated capture              with the gates in the tree.            (shift); the scan shift simulation
     register early on one chain.
L9   A gated register without a reset whose   medium   Every gated register that its gate's   ``xcheck-lp-pdc_quad`` and
     gate's enable reads it stays unknown              enable reads has a reset, as in        ``-pdc_top`` (four-state, from X);
     after reset, which no port shows for a            revision B, but for the channel        ``xcheck-lp-broken`` fails copies
     while (sign-off's mutants 93 and 96 of            arbiter's copy of ``cfg_watermark``    without the reset of ``pkt_eop`` and
     ``pdc_quad_lp``).                                 (``u_arbiter.watermark``), whose       of ``assign_valid``; for the ready
                                                       gate's enable is 1 while the copy      flag without reset (mutant 101 of
                                                       differs from ``cfg_watermark``:        ``pdc_top_lp``), which no port shows,
                                                       whatever it starts at, the gate opens  ``equivalence-lp-broken``
                                                       until the copy equals its input, so no
                                                       start state harms; the four-state
                                                       check holds the rest.
L10  The spare flop stage's clock search      medium   lp's copy of the stage stops its       ``floorplan-lp-LEVEL`` (spare flops
     walked through a lane's bank gate, so             search at clock gates, so every spare  by clock, none behind a gate);
     spare flops on ``core_clk`` landed                flop stands on a free branch.          ``floorplan-lp-broken`` fails a copy
     behind it and could not serve a fix in            (``flow/lp/spare_cells.tcl``)          with one spare behind a gate
     always-clocked logic.
L11  A new netlist and placement would move   high     The top's pins are placed from         ``pins-lp``: name, direction, layer,
     the top's pins, and a chip built with             revision B's routed DEF (generated     shape and place of every pin of lp's
     revision B would reroute.                         ``flow/lp/pdc_top.pins.tcl``).         top LEF against revision B's; a copy
                                                                                              with ``link_valid`` moved one track
                                                                                              fails
L12  A gate drives more sinks than its cell   low      The tree builder buffers behind each   sign-off's electrical checks (fanout,
     allows (Liberty's fanout limit of 8).             gate within the kit's fanout limit.    slew, capacitance) of both lp levels
==== ======================================== ======== ====================================== ======================================

Mutant 111 of ``pdc_quad_lp``'s draw (the placement tail's comparison term held at 0) survives
the bench, since the tail is loaded again whenever it is read, so no port shows it; the enable
proof's ``dropped_tail`` case fails on the same change.

The compact derivative
----------------------

The compact derivative lays lp's RTL out again at 115 MHz in an outline at least 20% smaller at
each level (plan, The compact derivative). The plan was read by one reviewer for faults in its
budgets and geometry before the layout; C1 to C3 and the link arrival are that reading's, C5 to
C9 were found while the outline was judged at global route (run 28), and C4 and C10 to C12 are
cases that the derivative can break which the project's checks hold. The checks named are make
targets (flow README, The compact derivative).

==== ======================================== ======== ====================================== ======================================
Case Failing case                             Severity Fix                                    Covered by
==== ======================================== ======== ====================================== ======================================
C1   An outline that is not a whole number    medium   The partition is whole rows (274 of    ``die_area_um2`` goals of both compact
     of rows misses the goal: 1,058 um                 3.78 um, 1,035.72 um); the top's       configurations; the floorplan check's
     rounds up to 280 rows (1.12021 mm2),              width counts the two 4 um core         outline figures (die height in whole
     and with a 106 um band the top rounds             margins and its height is whole rows   rows against ``outline_rows``, die
     to 6.185 mm2.                                     (383, 1,447.74 um, 6.155 mm2).         area) in ``floorplan-compact-*``
C2   lp's spare grid (360 x 120 um, centred   medium   The compact top's grid is 240 x        ``floorplan-compact-pdc_top`` (spares
     on the core, 10 um clear of macros) puts          120 um with a row on the band's        by clock, share, none behind a gate,
     no row in the compact band: 3 spare               centre line: 27 points, 13 flops (9    and spare cells in the band);
     flops at most, or none, and the stage             on ``core_clk``, 4 on ``pclk``), 144   ``floorplan-compact-broken`` fails a
     stops.                                            cells in the band.                     top whose band spares are gone
C3   The inherited floorplan check's windows  low      The compact check takes its windows    ``floorplan-compact-pdc_quad``;
     (51% to 53.5% at the start, 45% to 65%            from the compact plan (66% to 71%,     ``floorplan-compact-broken`` fails
     as placed) fail every compact landing             65% to 80%) in the compact settings;   lp's partition under the compact
     (68.2% and 70.2%).                                the partition stays square.            windows and the compact one under lp's
C4   Link arrival: the link budgets are set   low      The integration notes give the         ``clock-report-compact-pdc_top`` (mean
     against the mean ``core_clk`` arrival,            compact's mean arrival beside lp's     over all ``core_clk`` registers); the
     which a shorter tree moves, and the               (2.448 against 2.660 ns, slow corner,  hand-off's SDC names the register
     chip's clock plan is set to it.                   flow's parasitics).                    that each corner's budgets count from
C5   Cells in the top's channel rows between  high     The channels lose their rows and the   the run record's count of cells beside
     the partitions: their wires climb the             margins get placement blockages from   the partitions (none in the compact
     20 um channel to the band, and its mouth          the south strip to the partitions'     top, 43 in lp's), the global route
     overflows (lp's last global route: 24             north edge.                            overflow of each run and the
     of its 34 overflowing gcells).                                                           congestion picture of the last
C6   Removing the channel and margin rows     medium   Only the channels lose their rows;     the power grid stage's connectivity
     cuts the south strip's rails off the              the margins keep theirs, which join    check (it stops on a cut-off part);
     rest of the grid, and rails left in a             the strip's rails to the band's, under sign-off's ``grid``
     channel that no strap crosses are cut             placement blockages.
     off.
C7   A band of 108 to 143 um (279 to 275-row  high     274-row partitions and a 154 um band,  the top's global route overflow by run
     partitions) overflows at the top's                a placement density of 0.48, the VC    (run 28, none at the last), sign-off's
     global route, horizontally under the              SRAMs' keep-out at 20 um and the       ``routing`` and ``drc``
     VC SRAMs' pin edges and on the                    top's TopMetal1 strap pitch at 302.4
     TopMetal1 strap columns.                          um; the detailed router is started
                                                       only after a global route without
                                                       overflow.
C8   A 15 um south strip (the architecture's  low      The strip stays 30 um, as in lp.       the power grid stage's channel repair
     figure) leaves the strip's rails no               Noted in the run record.               stops with PDN-0179 at 15, 18, 20 and
     room for the grid's channel repair.                                                      22 um
C9   Stale congestion reports: the global     low      The compact flow removes a stage's     the congestion picture of each level
     route writes a report only where a                congestion reports before it runs.     (``doc/congestion_*_compact.png``)
     gcell is over capacity, so an earlier
     run's report would be read as this
     one's.
C10  Pins moved with the outline to another   medium   Each group of pins is mapped in order  ``pins-compact``: both levels against
     edge or out of lp's order would break             along its own edge and pushed apart    lp's LEFs; copies of the top's LEF
     the chip's route plan beyond the new              to two tracks.                         with ``link_valid`` on the north edge
     positions.                                                                               and with two north pins swapped fail
C11  The denser partition (68% at the start)  medium   lp's settings; the tree and hold       sign-off's ``slack``, ``clocks`` and
     lengthens wires round the rings and               repair as in lp.                       ``electrical`` of ``pdc_quad_compact``;
     moves hold and the trees.                                                                ``clock-report-compact-pdc_quad``
C12  A netlist other than lp's RTL in the     medium   Synthesis runs lp's settings on lp's   ``equivalence-compact`` at both
     smaller outline (synthesis set for area,          RTL.                                   levels; ``figures-compact`` (the
     or a stale copy).                                                                        twelve runs' FIGURE lines against
                                                                                              revision B's)
==== ======================================== ======== ====================================== ======================================

The reviewer did not check congestion cut by cut, tree and hold results of a real layout, or the
power of a netlist synthesized for area; synthesis was not set for area here.

ADC capture at a stopped clock
------------------------------

The cases that a stoppable ADC clock can break in the capture, which every implementation
shares, each with its check at all ten configurations.

==== ======================================== ======== ====================================== ======================================
Case Failing case                             Severity Fix                                    Covered by
==== ======================================== ======== ====================================== ======================================
D1   A word reaches the ring and the core     high     The ring's port A and the channel      ``disable``: each quadrant sends one
     only at later ``adc_clk`` edges, so a             registers take each word at the edge   whole block and its clock stops right
     block completed at the last edge before           that takes it from the pins, and the   after the last word or one idle edge
     the clock stops waits while the clock             write pointer's Gray copy advances at  later, high or low; the packet must
     stands, and a fresh start loses it.               the edge of the block's eighth word.   reach the link within the 800-cycle
                                                                                              stand, and the fresh start that
                                                                                              follows must lose nothing
D2   The pins-to-ring path in one cycle       medium   The ADC budget (11 ns maximum, 2 ns    sign-off's setup and hold of every
     misses setup at the rings' port A or              minimum) constrains it as before;      partition at both corners
     hold at the fast corner.                          hold is repaired in the flow.
==== ======================================== ======== ====================================== ======================================
