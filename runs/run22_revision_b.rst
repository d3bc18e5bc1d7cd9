Run 22: revision B, a metal-only ECO on the release 1.1 layouts
================================================================

Revision B changes two things: the partition's channel choice gets a forced choice in every
eight, which bounds the wait of every channel (design review T3), and bits 7:4 of ``ID`` read the
revision, 1 in revision B. Both are built in metal only on the routed databases of release 1.1,
which ``make`` still builds from the frozen RTL and scripts. The RTL and testbench changes are
``eco/rtl.patch`` and ``eco/tb.patch``, applied to a copy under ``build/eco/src``, and the patched
RTL is synthesized as the reference for equivalence. Figures are from the working build at
commits 9f86688 to the landing commit, sign-off from the runs recorded in ``runs/signoff.csv``.

How it was built
----------------

No tool computes the functional patch. We wrote the new logic as the patched RTL's ``Ageing``
block, then mapped it by hand onto the spare points nearest the arbiter: a 3-bit count of
reservations (wrapping, so its eighth is the forced one), a 3-bit pointer, the ``age_full``
decode, two OR gates that raise the watermark past any waiting count in a forced round, three
multiplexers that rotate from the pointer instead of ``last_channel``, and a gate that holds
``other_valid`` low. ``eco/pdc_quad.eco.tcl`` lists every connection by cell and net name.
Every tap is a register net of revision A (``last_channel``, ``choice_channel``, the watermark's
fanout buffers) or the data net of a named register (``reserve_recent[0]``, ``other_valid``).
The rule was chosen so that this holds: forcing the first stage with the watermark and the
second with the rotation start needs no combinational net of the synthesized arbiter.

At the top, ID bit 4 ORs the decode of address 0 into the read snapshot's bit 4, ahead of the
buffer that feeds ``hold_data[4]``. The full decode of address 0 exists in revision A's netlist
(net ``_04831_``), but it runs up to Metal5, so the patch builds it again from two partial
decodes that stay on Metal1 to Metal3 (``_00751_``, ``_04798_``, found by their function).

``flow/metal_eco.tcl`` makes the connections on revision A's ``final.odb`` and refuses any pin
that is not a spare's tie connection or listed. ``flow/metal_eco_route.tcl`` then routes in a
scratch session from the DEF, in which every other net is special wiring with its own shapes,
below Metal5 in the partition and below Metal4 at the top. 114 neighbour nets whose Via1 and
Metal2 shapes lie within 0.3 um of a touched pin are routed again as well, since the held
wiring otherwise leaves some pins no access point (DRT-0073), and none of them reach Metal5.
``flow/metal_eco_splice.py`` takes the routed nets into the patched DEF, and
``flow/metal_eco_finish.tcl`` writes the final database, netlist and parasitics.

Three rounds were needed:

- The first route destroyed one net: the splice read the NETS section up to its last line, so
  the last net (``u_rings.g_output[1].data[9]``) was dropped. Sign-off's structure check found
  its four undriven loads, and frozen its Via4. The splice now keeps the section's last newline
  and checks the net count.
- Equivalence failed the resets of four new registers. Their first reset nets came from coder
  lane registers, whose reset is a lane's own. Each spare flop now takes the reset net of an
  arbiter register nearby.
- Sign-off's fanout check failed six nets at 9 loads (limit 8): the reservation net and five
  reset nets. The reservation now reaches the new logic through a spare ``buf_2``, and each
  spare flop takes a reset net with room for one more load.

A spare flop at point 0_4 could not be used, because a clock wire covers its output pin, and
point 2_2 serves instead. At the top, a first patch that tapped ``_04831_`` and the register's
data net changed Metal4, Via4 and Metal5. Tapping the partial decodes and the buffer's input
keeps Via4 and Metal5 as drawn.

Spare cells used
----------------

=========== =========== ============================================================
Level       Used / all  By kind
=========== =========== ============================================================
pdc_quad    32 / 238    6 ``sdfrbpq_1``, 9 ``mux2_1``, 3 ``nand2_1``, 5 ``nor2_1``,
                        7 ``inv_2``, 2 ``buf_2``, on points 1_3, 1_4, 1_5, 2_2, 2_3,
                        2_4, 2_5, 3_3 and 3_5
pdc_top     3 / 162     2 ``nor2_1`` and 1 ``inv_2`` on point 11_6
=========== =========== ============================================================

The plan lists each cell and what it computes. The six flops join ``core_clk`` scan chains
after a register near their point (scan shift simulation: 5,278 of 5,278 flops on chains, 6
spares used, 8 left off).

Layers and masks
----------------

=========== ============= ======================================== ======================================
Level       Nets rerouted Changed                                  Unchanged (``[frozen]`` layers)
=========== ============= ======================================== ======================================
pdc_quad    150           Metal1 (Via1 landings), Via1, Metal2,    Via4, Metal5, TopVia1, TopMetal1
                          Via2, Metal3, Via3, Metal4
pdc_top     18            Metal1 (Via1 landings), Via1, Metal2,    Via4, Metal5, TopVia1, TopMetal1,
                          Via2, Metal3, Via3, Metal4 (one tapped   TopVia2, TopMetal2
                          net loses its Metal4 piece)
=========== ============= ======================================== ======================================

Both levels keep their cells, places, pins, outline and clock tree (``cells_added``,
``cells_removed``, ``cells_moved`` and ``cells_resized`` all 0). The chip's changed masks are
those of both levels together: Metal1, Via1, Metal2, Via2, Metal3, Via3 and Metal4, seven
masks. Every base layer, Via4, Metal5 and the two top metals with their vias stay.

Waits and the bound
-------------------

Partition port check, ``slow_channel`` run (link full, quadrant 1 channel 5 at an eighth of the
rate), longest wait in core cycles from the completing ADC word to the header:

================================ ============== ==============
Channel                          Revision A     Revision B
================================ ============== ==============
Quadrant 1 channel 5 (slow)      12,959         4,900
Other channels of quadrant 1     4,137          4,145
================================ ============== ==============

The bound (at most 63w + 21 headers of other channels) held on every block of every run. The
least margin was 18 headers (66 others against 84 at w = 1) in ``slow_channel_link``, 30 at
watermark 0 (180 against 210 at w = 3), 32 in ``slow_channel``. With the forced choice disabled
the same ``slow_channel`` run left 395 other headers ahead of a block at w = 1, and the check
fails it (``make partition-ports-eco-broken``, and the ``ageing_disabled`` fault of
``pdc_quad_eco``).

End to end at the link, ``slow_channel_link``: 3,510 cycles longest (bound 6,000); 41,586 with
the forced choice disabled. Of sign-off's mutants, the one in the new logic (the count's
increment) was caught by this run.

Slack, by level and mode
------------------------

Sign-off, worst corner (revision A from run 20):

============ ========== ================== ==================
Level        Mode       Revision A         Revision B
============ ========== ================== ==================
pdc_quad     func       +1.317 / +0.135    +1.317 / +0.135
pdc_quad     scan_shift +17.269 / +0.135   +17.267 / +0.135
pdc_top      func       +0.790 / +0.140    +0.790 / +0.140
pdc_top      scan_shift +15.693 / +0.104   +15.692 / +0.104
============ ========== ================== ==================

Setup / hold in ns. The new logic's own paths have over 3 ns of setup slack (the forced
pointer's inputs, about 400 um of wire from the arbiter) and at least 0.17 ns of hold at the
fast corner, scan links included.

Flat, on the ECO's extraction: functional +0.922 / +0.367 ns (slow), +2.028 / +0.136 ns (fast),
shift hold +0.115 (slow) and +0.133 ns (fast). Clock trees: ``core_clk`` skew 0.418 ns in the
partition, ``scan_clk`` 0.514 ns over 24,528 registers. IR drop 0.045% (partition, was 0.045%)
and power 12.35 mW (12.35 mW). At the top, IR drop 0.112% (0.112%) and power 60.41 mW
(60.37 mW). Mutants at the top: 93% and 90% with the survivors of revision A (19, 25, 90, 104).
Coverage 100% of lines and 98.8% of branches at the top.

Throughput and restart on revision B
------------------------------------

Sign-off's bench on revision B: 3,217 coded samples per 1000 cycles on 3 lanes (1,072 a lane,
limit 950), 1,000 link words per 1000 cycles (980), credit to first word 3 cycles (6). The
``restart`` run: 298 cycles from the enabling write, 286 from the reset release (400), the same
as revision A, with the other quadrants checked bit-exact through every stop and restart.

What failed or stays open
-------------------------

- Sign-off's first mutation draw on revision B left a control mutant of the coder lane
  (``packet_pop`` stuck at 1 in ``packet_done`` of lane 2) that revision A's draw caught in
  ``stalls``. The forced choice gives lane 2 other blocks, so it no longer waited on the packer
  with its last word in hand there. ``stalls`` now repeats its backlog three times and
  ``slow_channel_link`` starts with slow credits, and the next draw caught it (93% and 100%,
  with only revision A's two survivors left).
- The survivors of revision A stay (partition 6 and 26, now 27 by its line).
- The top's ``levels`` check reads the partition ECO's run, so the top's revision B is signed
  off only after it.
