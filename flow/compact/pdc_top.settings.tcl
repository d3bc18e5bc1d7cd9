# pdc_top layout settings of the compact derivative of lp, by stage. They are lp's but for the
# compact partition's views, the logic band's height, the pins' new places along their edges and
# the spare grid, whose row lies on the band's centre line.

# Views of the partition
set block_lefs {build/compact/pdc_quad/views/pdc_quad.lef}
set block_libs {}
foreach corner {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C} {
    dict set block_libs func $corner build/compact/pdc_quad/views/pdc_quad_$corner.lib
    dict set block_libs scan_shift $corner build/compact/pdc_quad/views/pdc_quad_shift_$corner.lib
}
set partition_master pdc_quad

# Floorplan
set site CoreSite
set core_margin 4.0
set south_strip 30.0
set partition_channel 20.0
set edge_margin 20.0
# The band between the partitions and the VC SRAMs (plan, Compact derivative): with 274-row
# partitions the top is 4,251.20 um wide, and 154.2 um makes it 383 rows high, 1,447.74 um, and
# 6.155 mm2
set logic_band 154.2
set outline_rows 383
# lp's geometry, from which the pins move: its partition's side and its band between the partitions
# and the VC SRAMs' keep-outs (30 + 1,183.14 um up to 1,362.69 - 10 um)
set lp_partition_side 1183.14
set lp_band {1213.14 1352.69}
set partition_halo 4.0
# The VC SRAMs' keep-out is 20 um, lp's 10: the band's last overflowing gcell edges lay just
# under the SRAMs' pin edges, where their hold and capture cells crowded the pins' wires (run 28)
set sram_halo 20.0
# The link port's registers on port paths, and the density of the region that holds them
set link_port_cells {u_link_port.link_* u_link_port.ready_reg* u_link_port.valid_reg* u_link_port.credit_strobe* u_link_port.lanes*}
set link_port_density 0.5
set pin_layer_vertical Metal2
set pin_layer_horizontal Metal3
set routing_layers Metal2-TopMetal1
set track_pitch_x 0.48
set track_pitch_y 0.42

# Scan
set scan_chains {core_clk {16 17 18} pclk {19}}

# Power grid
set rail_width 0.44
set supply_strap_width 2.2
# TopMetal1 straps at four times lp's pitch: each strap's via stack down to the rails takes Metal2 to
# Metal5 tracks, and the band's last overflowing gcell edges lay on the strap columns (run 28)
set supply_strap_pitch 302.4
set supply_strap_offset 13.6
set top_strap_width 2.2
set top_strap_pitch 75.6
set top_strap_offset 30.0
set sram_strap_width 2.0
set sram_strap_pitch 20.0
set sram_strap_spacing 2.0

# Placement
set place_density 0.48
set place_routability 1
set setup_margin 0.0

# Spare cells: a point of the grid holds the gates below and, at every other point, a scan flop.
# The flops go to the clocks in turn as listed, so that every clock tree has spare flops.
set spare_flop_clocks {core_clk core_clk pclk}
# A row of the grid lies on the band's centre line (spare_band_row), since the band's free height
# between the macros' clearances is under the row pitch; the others fall in the SRAMs' gaps.
set spare_pitch_x 240.0
set spare_pitch_y 120.0
set spare_band_row 1
set spare_clearance 10.0
set spare_gates {sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_inv_2 2 sg13g2_buf_2 1 sg13g2_mux2_1 1}
set spare_flop sg13g2_sdfrbpq_1
set spare_tie_low sg13g2_tielo
set spare_tie_high sg13g2_tiehi

# Reset release trees: every net that reaches more than one cell's fanout of reset pins through
# buffers is rebuilt as a tree of clusters of at most reset_tree_fanout loads, with leaf buffers,
# inner buffers and one root buffer, each placed at the centre of what it drives, and held from
# repair.
set reset_tree_fanout 8
set reset_tree_leaf_buffer sg13g2_buf_4
set reset_tree_inner_buffer sg13g2_buf_8
set reset_tree_root_buffer sg13g2_buf_16

# Clock tree
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set cts_cluster_size 8
set cts_cluster_diameter 60
# Scan clock balance: a buffer of about 0.1 ns at the slow corner at a time, until every entry of
# scan_clk is within 0.1 ns of the latest
set scan_balance_cell sg13g2_buf_4
set scan_balance_step 0.1
set scan_balance_rounds 30
set partition_scan_latency_file build/compact/pdc_quad/views/pdc_quad_shift_slow_1p08V_125C.latency
# pclk's tree is delayed to core_clk's mean latency, since both carry scan_clk in shift mode
set clock_balance {pclk core_clk}
set clock_balance_cell sg13g2_buf_4
set clock_balance_step 0.15
# Repair works on the slow and fast corners at once; SRAM hold needs a little margin.
set repair_corners {slow_1p08V_125C fast_1p32V_m40C}
set hold_margin 0.1

# Routing
set clock_routing_layers Metal3-Metal5
set antenna_margin 30
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set route_threads 8

# Routed ECO: margins over the Liberty limits and the hold aim. Extraction here matches sign-off's
# RC corners, so they cover the detailed route after the repair and the flat netlist, in which a
# partition's hold reads a few ps worse than alone.
set eco_slew_margin 10
set eco_cap_margin 10
set eco_hold_margin 0.1
