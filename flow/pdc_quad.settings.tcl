# pdc_quad layout settings, by stage

# Views of other blocks
set block_lefs {}
set block_libs {}

# Floorplan
# The outline is a square of this side, 313 rows, in which the netlist starts near the
# utilization target below; the floorplan check holds it to its window.
set outline_side 1183.14
set utilization 0.52
set site CoreSite
set core_margin 2.0
set macro_halo_x 10.0
set macro_halo_y 15.0
set pin_layer_vertical Metal2
# The signal pins of revisions A and B as released (release 1.1 on), which lp keeps as well
set released_pins_file flow/lp/pdc_quad.pins.tcl
set pin_layer_horizontal Metal3
set routing_layers Metal2-Metal5
set track_pitch_x 0.48
set track_pitch_y 0.42

# Scan
set scan_chains {core_clk {0 1 2} adc_clk {3}}

# Power grid
set rail_width 0.44
set supply_strap_width 2.2
set supply_strap_pitch 75.6
set supply_strap_offset 13.6
set sram_strap_width 2.0
set sram_strap_pitch 20.0
set sram_strap_spacing 2.0

# Placement
set place_density 0.60
set setup_margin 0.0

# Spare cells: a point of the grid holds the gates below and, at every other point, a scan flop
set spare_pitch_x 180.0
set spare_pitch_y 180.0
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
# Repair works on the slow and fast corners at once; SRAM hold needs a little margin.
set repair_corners {slow_1p08V_125C fast_1p32V_m40C}
set hold_margin 0.1

# Routing
set clock_routing_layers Metal3-Metal5
set antenna_margin 30
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set route_threads 8

# Routed ECO: margins over the Liberty limits and the hold aim. Extraction here matches sign-off's
# RC corners, so they cover the detailed route after the repair and the flat netlist, in which a
# partition's hold reads a few ps worse than alone.
set eco_slew_margin 10
set eco_cap_margin 10
set eco_hold_margin 0.1
