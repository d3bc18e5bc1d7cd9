Run 05: top global route and the VC buffer row
==============================================

The first pass of the top beyond placement (clock tree, then global routing) stopped in global
routing with the VC SRAMs placed 30 um above their partitions, as in the first floorplan::

    Metal2   109.96%   Metal3   114.94%   TopMetal1   160.41%
    [WARNING GRT-9012] 34% of the die asks for more than detailed routing can fill, up to
    1065% near (1108.8, 1108.8) um
    [ERROR GRT-0232] Routing congestion too high.

The SRAMs split the band above the partitions into an 80 um strip along the north edge and the
gaps between the SRAMs. The top's logic (306,000 um2 of cells) crowded into those gaps and the
strip, and every wire towards the link on the east edge had to cross the SRAM row on Metal5 or
TopMetal1 alone. A cell-density map from the placed DEF showed the west 900 um empty and the
gaps at 60 to 73%.

We moved the VC SRAMs to the north core edge, each centred above its partition with its pins
facing south, and gave the logic a whole 150 um band between the partitions' north edge and the
SRAMs' pins. The link pins are held to that band's height on the east edge. The global route
demand fell from 830,545 to 280,258 tracks, but 5% of the die still overflowed, now in the
20 um channels between partitions. Those channels held 85 ADC input buffers, 38 hold buffers and
the ADC clock buffers. The 15 um south strip had no row left under the partitions' halo, so the
buffers of the ADC ports were legalized into the channels. The ADC clock buffers also sat at the
partitions' north edge, because the tree builder places a buffer from the centre of a block
sink. This gave the ADC clocks 1.39 ns of latency to the partitions' pins and 84 hold misses on
the ADC inputs.

Three changes followed:

- a 30 um south strip with rows under the partitions
- a clock buffer that drives one block pin alone is moved beside that pin
- no fixed buffer spacing in the tree builder (100 um had given the top's core_clk a chain of
  25 buffers and 4.7 ns of insertion)

========================== ============== ============ ============
Top, global route          first          SRAMs north  south strip
========================== ============== ============ ============
Demand (tracks)            830,545        280,258      179,193
Overflowing gcell edges    217,439        36,984       0
Hold endpoints at the tree --             286          182
========================== ============== ============ ============

The top then routed with no DRC violations (commit ee72ed1).
