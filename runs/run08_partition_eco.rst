Run 08: partition with the routed ECO
=====================================

The routed ECO stages (run 07) run at both levels, so the partition was rebuilt with them from
commit 22545ac and signed off again. The functional ECO found one endpoint under the 0.1 ns hold
margin at the fast corner and added 39 hold buffers, rerouting 71 nets. The shift-mode ECO
rerouted 18. Both routed with no violations.

====================== ============= =============
Partition sign-off     run 06        run 08
====================== ============= =============
Commit                 48d89fd       22545ac
Setup slack (ns)       +1.368        +1.368
Hold slack (ns)        +0.029        +0.116
Placed cells           19,348        20,103
Standard-cell area     476,599 um2   482,155 um2
Verdict                PASS          PASS
====================== ============= =============

``SIGNOFF PASS pdc_quad: 29 passed``. The bench of both runs included testbench changes that
were committed afterwards. The layout and timing figures do not depend on them.
