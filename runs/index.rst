Runs
====

Every run that decided something is listed here, with its record. Slack is at the slow corner
(1.08 V, 125 C) with 5% derates and the locked uncertainty, from the flow's own stage report.
Before the clock tree the clocks are ideal, so hold is shown only as a guide. Overflow and DRC
are counted once the design is routed.

=== ======= ======== ================== ========= ======== =========== ======== ===== ============
Run Commit  Level    Stage reached      WNS (ns)  TNS (ns) Hold (ns)   Overflow DRC   Area (um2)
=== ======= ======== ================== ========= ======== =========== ======== ===== ============
01  0993486 pdc_quad detailed placement 0 (+1.06) 0        -0.48 ideal  --       --    620,359
01  0993486 pdc_top  detailed placement 0 (+1.14) 0        -0.56 ideal  --       --    5,232,631
02  483982c pdc_quad placement gate     --        --       --          --       --    --
03  6af990d pdc_quad detailed placement 0 (+1.20) 0        -0.51 ideal  --       --    743,655
03  6af990d pdc_top  detailed placement 0 (+1.16) 0        -0.61 ideal  --       --    5,983,440
04  landing bench    workload run       --        --       --          --       --    --
=== ======= ======== ================== ========= ======== =========== ======== ===== ============

The worst slack is given in parentheses where no endpoint fails. Areas are the core area of the
placed design, macros included.

Records
-------

.. toctree::

   run01_first_placement
   run02_placement_gate
   run03_three_lanes
   run04_coder_capacity
