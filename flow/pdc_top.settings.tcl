# pdc_top layout settings, by stage

# Views of the partition
set block_lefs {build/pdc_quad/views/pdc_quad.lef}
set block_libs {}
foreach corner {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C} {
    dict set block_libs func $corner build/pdc_quad/views/pdc_quad_$corner.lib
    dict set block_libs scan_shift $corner build/pdc_quad/views/pdc_quad_shift_$corner.lib
}
set partition_master pdc_quad

# Floorplan
set site CoreSite
set core_margin 4.0
set south_strip 30.0
set partition_channel 20.0
set edge_margin 20.0
set logic_band 150.0
set partition_halo 4.0
set sram_halo 10.0
# The link port's registers on port paths, and the density of the region that holds them
set link_port_cells {u_link_port.link_* u_link_port.ready_reg* u_link_port.valid_reg* u_link_port.credit_strobe* u_link_port.lanes*}
set link_port_density 0.5
set pin_layer_vertical Metal2
# The signal pins of revisions A and B as released (release 1.1 on), which lp keeps as well
set released_pins_file flow/lp/pdc_top.pins.tcl
set pin_layer_horizontal Metal3
set routing_layers Metal2-TopMetal1
set track_pitch_x 0.48
set track_pitch_y 0.42

# Scan
set scan_chains {core_clk {16 17 18} pclk {19}}

# Power grid
set rail_width 0.44
set supply_strap_width 2.2
set supply_strap_pitch 75.6
set supply_strap_offset 13.6
set top_strap_width 2.2
set top_strap_pitch 75.6
set top_strap_offset 30.0
set sram_strap_width 2.0
set sram_strap_pitch 20.0
set sram_strap_spacing 2.0

# Placement
set place_density 0.60
set setup_margin 0.0

# Spare cells: a point of the grid holds the gates below and, at every other point, a scan flop
set spare_pitch_x 360.0
set spare_pitch_y 120.0
set spare_clearance 10.0
set spare_gates {sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_inv_2 2 sg13g2_buf_2 1 sg13g2_mux2_1 1}
set spare_flop sg13g2_sdfrbpq_1
set spare_tie_low sg13g2_tielo
set spare_tie_high sg13g2_tiehi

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
set partition_scan_latency_file build/pdc_quad/views/pdc_quad_shift_slow_1p08V_125C.latency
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
# In shift mode the flat netlist's mean scan_clk arrival, which its output budgets are set
# against, lay 0.13 ns after this session's at the slow corner (run 30), so the outputs' hold is
# repaired with that much more and some to spare (flow/eco.tcl).
set eco_shift_output_hold_extra 0.15
