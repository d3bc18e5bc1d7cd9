Run 13: shift-mode partition views at the top
==============================================

The top's one open row in run 10 came from the partition's timing view, which was written in
functional mode only. Since a hardened block takes one Liberty a corner, we gave shift mode two
corners of its own in ``signoff/pdc_top.toml`` (``shift_slow`` and ``shift_fast``, with the kit's
slow and fast cells and RC), and the partition's ``[[macro]]`` a shift-mode view for each. The
partition now writes these views from its routed database under ``pdc_quad.scan_shift.sdc``,
each corner in a session of its own, and the top's shift-mode hold repair and ECO read them.

In the shift-mode view the partition's registers shift on ``scan_clk``, its ADC, ``scan_in`` and
``rst_n`` pins have setup and hold arcs against ``scan_clk``, and ``core_clk`` and ``adc_clk`` have
no arcs. The top's shift-mode hold repair then found 148 endpoints and inserted 245 buffers,
most of them on the ADC inputs into the partitions.

The timing group of the top's sign-off on commit a5fd1f3 (``--only timing``)::

    PASS  constrained  19 of 19 items passed
    PASS  slack        38 of 38 items passed
    figures: setup_slack_ns=0.88321 hold_slack_ns=0.10095 timed_endpoints=17048

The flat runs of the same layout (``make flat-timing-slow flat-timing-fast``):

================== ========== ========== ==================
Flat, ``pdc_top``  run 12     run 13     Item
================== ========== ========== ==================
scan_shift, slow   -0.133     +0.042     hold WNS (ns)
scan_shift, fast   -0.074     +0.003     hold WNS (ns)
func, slow         +0.330     +0.338     hold WNS (ns)
func, fast         +0.132     +0.132     hold WNS (ns)
================== ========== ========== ==================

Both tool rows for ``clock/scan_shift`` and the ``flat_timing`` row left ``signoff/pending``.
The fast-corner shift hold had only 3 ps in hand here. Run 14 changed the scan clock and
brought it to +0.056 ns.
