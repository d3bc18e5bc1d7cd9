Run 01: first placement of both levels
======================================

Commit 0993486, with two coder lanes. Both levels were synthesized at full size and placed on
the first floorplan. Scan flops were swapped in after the floorplan, and the chains were
stitched by location after global placement.

The first synthesis gave 11,540 cells (4,151 registers) for the partition and 10,061 cells
(3,289 registers) for the top's own logic. The partition came out at 1039.5 um a side, below
the 1.17 mm estimate, because its cell area is smaller than estimated.

=============== ================== ================== ========
Level           Global placement   Detailed placement Cells
=============== ================== ================== ========
pdc_quad        +1.211 ns          +1.057 ns          12,633
pdc_top         +0.926 ns          +1.141 ns          13,803
=============== ================== ================== ========

The worst paths at both levels are SRAM reads, ``B_DOUT`` straight into its capture register::

    1.057    0       u_rings.u_ring0.u_macro/B_DOUT[0]   u_rings.g_output[0].data[0]$_DFF_P_/D
    1.141    0       u_vcbuf1.u_macro/B_DOUT[17]         u_vc_fetch1.capture_data[17]$_DFF_P_/D

At the top after global placement the worst path ran from ``link_ready`` through 10 cells into
the link data register (+0.926 ns). The RTL has only the hold multiplexer there, but synthesis
merged it with the candidate selection. It meets timing, but it is not the structure that
the link budget calls for. This stays open.

The cell count was far below the target of 16,000 per partition, which led to run 03.
