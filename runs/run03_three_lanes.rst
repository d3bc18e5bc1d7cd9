Run 03: three coder lanes
=========================

Commit 6af990d. The partition can have 1 to 3 coder lanes, and we use the count that comes nearest
16,000 cells per partition. At the first synthesis two lanes gave 11,540 cells and three gave 14,623
(5,263 registers), so the partition is built with three.

=============== ================== ================== ======== ================
Level           Global placement   Detailed placement Cells    Die (um)
=============== ================== ================== ======== ================
pdc_quad        +1.210 ns          +1.195 ns          17,389   1126.44 square
pdc_top         +0.763 ns          +1.161 ns          13,541   4614.08 x 1477.98
=============== ================== ================== ======== ================

Utilization is 59% in the partition after placement, from 52% at the floorplan. The worst
partition paths are still the ring SRAM reads. At the top after global placement the worst
path ran through the fetch pipeline's read pointer (18 cells, +0.763 ns) and recovered in
detailed placement::

    0.763    18      u_vc_fetch1.fetch_pointer[7]$_DFF_PP0_/Q   u_vc_fetch1.fetch_pointer[9]$_DFF_PP0_/D
    1.161    0       u_vcbuf1.u_macro/B_DOUT[27]                u_vc_fetch1.capture_data[27]$_DFF_P_/D

The placement target (WNS no worse than -0.43 ns after placement, 5% of the period) is met at both
levels. The clock tree and routing have not been run.
