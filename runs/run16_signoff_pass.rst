Run 16: both levels signed off
==============================

With the shift-mode views (run 13), the scan clock balance (run 14), the ring-aware channel
choice (run 15), the input-port diodes and the third design review's changes, we rebuilt both
levels from the RTL to GDS and ran the whole sign-off of each, then the project's own checks.
The last full runs of both levels were on commit 4c419af. The layout was built at commit
f3399e4 and has not changed since, because later commits touched only the testbench, the checks
and the documents. The two sign-off verdicts::

    SIGNOFF PASS pdc_quad: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS pdc_top: 30 passed; not applicable: frozen, rebuilt, faults

Sign-off's figures, worst over its corners and modes:

===================================== ============ ============
Figure                                ``pdc_quad`` ``pdc_top``
===================================== ============ ============
Setup slack (ns)                      +1.424       +0.942
Hold slack (ns)                       +0.111       +0.066
Port skew (ns)                        0.178        0.163
Clock slew at typical (ps)            49.9         52.0
IR drop                               0.04%        0.07%
DRC markers                           0            0
Cells, first synthesis                14,629       10,041
Cell area as placed (um2)             483,532      346,249
Power in the workload (mW)            11.9         58.3
Mutants caught (all / control)        93% / 95%    93% / 90%
Coverage, lines / branches            100% / 99.2% 100% / 98.8%
===================================== ============ ============

The top's hold slack is in shift mode at the fast corner. ``all_levels_cells`` is 65,917.

The project's own checks on the same layout all pass:

- scan shift through the 4 chains of the partition and the 20 of the top
- the four-state reset check of both levels
- the reset tree check (``reset_chip``, ``reset_quad``) and its failing case
- the flat checks on the flow's parasitics and on sign-off's (``make signoff-checks-extracted``)

The flat checks gave:

============================= ================= ==================
Flat, ``pdc_top``             flow parasitics   sign-off's
============================= ================= ==================
func, slow: setup / hold      +1.138 / +0.348   +1.112 / +0.349
func, fast: setup / hold      +2.095 / +0.139   +2.099 / +0.121
shift, slow: hold             +0.214            +0.100
shift, fast: hold             +0.095            +0.078
core_clk, worst tree skew     0.399             0.385
core_clk tree means apart     0.223             0.231
core_clk insertion, latest    2.53              2.68
adc_clk skew, insertion       0.287, 1.43       0.284, 1.48
scan_clk over all registers   0.554             0.552
============================= ================= ==================

Sign-off's scaled capacitance moves the shift-mode hold by up to 0.11 ns and the clock figures
by about 0.15 ns of insertion, but not the balance.

Mutants
-------

The partition's draw left 6 (the core reset synchronizer's second stage stuck at 1) and 26
(``active[1]`` stuck at 0 in the arbiter's ``start_want``). With 6 the core domain leaves reset
two edges early, which no chip port shows because the core domain's inputs are quiet during
reset. The new reset tree check catches it on the RTL (``make reset-tree-broken``), but sign-off
cannot run that check on its netlists. With 26, lane 2's block start slips by one cycle in 2
cycles of the workload. The bench's logs were byte-identical to the original RTL's in every run,
and the specification gives no limit that such a slip breaks. The control draw left 100
(``packet_pop`` stuck at 1 in a coder lane's ``packet_done``), which we have not analysed.

The top's draw left 19 (a write-pointer synchronizer's first stage without reset) and 25
(``item_run_short`` inverted after a coder lane's run advance). Mutant 19 cannot show, because the
synchronizer's source is reset by the same partition reset and is 0 while the synchronizer is in
reset. For 25 and the control mutant 94 we added step blocks with one long-run outlier to the
workload (commit 4c419af). Mutant 94 is now caught. Mutant 25 failed the workload in a reproduction
in the RTL of the one lane instance, with both simulators, but sign-off's netlist mutant of it
passed the same run. We have not traced the difference. The control draw also left 90
(``apb_penable`` stuck at 1 in the APB slave's completion) and 104 (``pkt_sop`` stuck at 0 in one
packer). Mutant 90 would show only on an APB access without its enable phase, which is outside
the protocol. Mutant 104 has no effect at the ports because the top's packet word count already
returns to 0 at every packet end, flush and reset.
