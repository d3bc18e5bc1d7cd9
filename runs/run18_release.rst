Run 18: the final testbench on the run 17 layout
================================================

The layout of run 17 is unchanged. The testbench gained the design review's weak cases as runs,
a full ID check, measured restart counts and a check of the partition ports, and two runs more
(12 in all, 9.7 s of simulation together):

- ``six_words`` (design review T1): quadrant 0's backlog of blocks whose packets all take 6
  words, drained with the coder capacity window of the workload. It drained at 2,610 samples
  per 1000 cycles, 870 a lane, with the link at 1,000 words per 1000 cycles::

      MEASURE six_words_drain samples_per_kcycle=2610 per_lane=870 lanes=3
      MEASURE six_words_link words_per_kcycle=1000

- ``slow_channel`` (design review T3): channel 5 of quadrant 1 fed at an eighth of the others'
  rate while the link is saturated. With the partition ports read (``make partition-ports``),
  the longest wait of one of its blocks from the completing ADC word to its header at the packet
  port was 12,959 cycles, against 5,076 for the other 31 channels. In the workload the longest
  wait of any block was 4,128 cycles. The specification gives no bound, so these are
  measurements only.
- ``stalls`` also backlogs every quadrant with short packets and then sends step blocks (long
  zero runs) under back-pressure, so that lanes often wait on the packer in the middle of an
  item.
- The ID check compares the whole register with 0x5044_4303.
- ``restart`` and ``disable`` print the core cycles from the rise of each partition's reset and
  from the enabling write to the restarted VC's first header. The worst in ``restart`` was 286
  cycles from the release (quadrant 3), against the bound of 400.

``make partition-ports`` runs five of the runs with ``PDC_PARTITION_PORTS`` defined, which reads
each partition's ports at the instance and holds the packet port to the interface
specification. It fails on a packer that never raises ``pkt_sop``
(``make partition-ports-broken``). Both are in CI and in ``make signoff``.

Both levels were run again with ``--record`` on commit c434319. The recorded figures did not move
(``runs/signoff.csv`` is unchanged)::

    SIGNOFF PASS pdc_quad: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS pdc_top: 30 passed; not applicable: frozen, rebuilt, faults, record

======================================= ================ ================
Figure                                  ``pdc_quad``     ``pdc_top``
======================================= ================ ================
Mutants caught, all (run 16 / run 18)   93% / 93%        93% / 93%
Mutants caught, control                 95% / 100%       90% / 90%
Coverage, lines / branches              100% / 99.2%     100% / 98.8%
======================================= ================ ================

Surviving mutants
-----------------

Each survivor of run 16 was reproduced in the RTL as a copy of its file and run through all 12
runs, with and without the partition ports read.

==== ========== ============================================== ====================================================
No.  Level      Change                                         Outcome
==== ========== ============================================== ====================================================
6    partition  ``u_core_sync.stage2`` stuck at 1, the core    Survives. Caught by ``make reset-tree`` only (see
                domain leaves reset two edges early            below)
26   partition  ``active[1]`` stuck at 0 in ``start_want``     Survives. Argument below
100  partition  ``packet_pop`` stuck at 1 in ``packet_done``   Caught by ``stalls`` (seed 9), with short packets
     (control)  of lane 2                                      and back-pressure
19   top        ``u_quad1`` write pointer synchronizer's first Survives. Cannot show (below)
                stage without reset
25   top        ``item_run_short`` of ``u_quad2`` lane 1       Survives. Traced below
                inverted on the hold path
90   top        ``apb_penable`` stuck at 1 in the APB          Survives. Equivalent under the APB protocol
     (control)  slave's completion
104  top        ``pkt_sop`` of ``u_quad2``'s packer stuck at 0 Survives at sign-off. Caught by ``make
                                                               partition-ports``
     (control)
==== ========== ============================================== ====================================================

Mutant 6. The partition's core domain takes only ``pkt_ready`` and the quasi-static
``cfg_watermark`` from the top, and ring data from its own adc domain. After any partition reset
the adc domain takes its first word at ``adc_clk`` edge 4, at least 75 ns (8 core cycles) after
the release, and a block reaches the core domain only after 8 words of one channel. In the two
edges by which the mutant leaves reset early, the core domain therefore has nothing to read, and
its outputs keep their reset values. No chip port can differ. The RTL reset tree check holds each
tree root low through edge 3 and catches it (``make reset-tree-broken``).

Mutant 26. With ``active[1]`` read as 0, the arbiter can offer lane 1 a start while it is still
active, which slips a later block start by one cycle. The blocks, their order and their packets
stay the same, so a port can differ only in the cycle at which a packet leaves. The
specification fixes no such cycle, only the coded rate, and the slip left the logs of every run
byte-identical. We keep it listed rather than claim it equivalent.

Mutant 19. The synchronizer's source, the adc domain's Gray write pointer, is reset by the same
partition reset and stays 0 until the adc domain takes a word, at ``adc_clk`` edge 4 after the
release. The unreset first stage samples that 0 at every core edge of the reset and of the three
edges of the release, so it holds 0 before the second stage leaves reset. No port can differ.

Mutant 25. Sign-off's mutant inverts ``item_run_short`` where the register holds its value (the
last input of the multiplexer that the ``run_advance`` branch selects), not the value loaded in
that branch. Our earlier reproduction inverted the loaded value, which fails the workload. The
holding copy only toggles while a lane holds an item without taking it, which happens only while
its payload store is full (``blocked``), and it matters only when such an item then does not fit
and takes the run path. In the workload lane 1 of ``u_quad2`` never held an item with a long run
while blocked. The new stalls phase makes it do so 196 times, and the mutant still passes, since
a run sent whole and a run broken up give the same bits while the accumulator has room. We have
not shown that no stimulus can expose it.

Mutant 90. The slave leaves ``IDLE`` at a setup phase and reaches ``WAIT`` two ``pclk`` edges
later. A legal APB master is then in the access phase and holds ``apb_penable`` at 1 until
``apb_pready``, so in ``WAIT`` the enable is always 1 and the stuck input changes nothing. Only a
master that drops ``apb_penable`` in the middle of a transfer, outside the protocol, would see it.

Mutant 104. The top counts each packet's words from the length in its header, and its count
returns to 0 at every packet end, flush and reset, so it never reads ``pkt_sop`` and no chip port
can differ. The interface specification does define ``pkt_sop`` at the partition port, and the
partition port check fails on it (``make partition-ports-broken`` uses the same fault in every
partition).
