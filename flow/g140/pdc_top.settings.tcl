# pdc_top layout settings of the 140 MHz grade (g140), by stage. They start from revision A's
# and differ where the grade's own stages read them: the grade's partition views, spare flops on
# every clock, the reset release trees and the SRAM capture clock offset.

# Views of the partition
set block_lefs {build/g140/pdc_quad/views/pdc_quad.lef}
set block_libs {}
foreach corner {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C} {
    dict set block_libs func $corner build/g140/pdc_quad/views/pdc_quad_$corner.lib
    dict set block_libs scan_shift $corner build/g140/pdc_quad/views/pdc_quad_shift_$corner.lib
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
# The grade's signal pins as released (release 1.3 on)
set released_pins_file flow/g140/pdc_top.pins.tcl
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

# Spare cells: a point of the grid holds the gates below and, at every other point, a scan flop.
# The flops go to the clocks in turn as listed, so that every clock tree has spare flops.
set spare_flop_clocks {core_clk core_clk pclk}
set spare_pitch_x 360.0
set spare_pitch_y 120.0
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
set partition_scan_latency_file build/g140/pdc_quad/views/pdc_quad_shift_slow_1p08V_125C.latency
# pclk's tree is delayed to core_clk's mean latency, since both carry scan_clk in shift mode
set clock_balance {pclk core_clk}
set clock_balance_cell sg13g2_buf_4
set clock_balance_step 0.15
# SRAM read capture: the registers behind the clock gates below take the VC buffers' read data.
# Their gated clock is delayed by buffers behind the gate, one step at a time, until their worst
# setup slack after the tree reaches capture_margin, while the clock's register and SRAM pins
# stay within capture_skew_budget (the 0.6 ns limit less what routing and repair move).
set capture_gates {u_vc_fetch*.u_capture_gate.u_cell}
set capture_delay_cell sg13g2_buf_1
# The delay of one step before the first is measured, about that of a buf_1 on the gated tree's root
set capture_step_estimate 0.06
set capture_margin 0.06
set capture_skew_budget 0.5
set capture_steps 14
# Whether each capture gate moves onto its SRAM's clock branch first, and how late its registers
# may then come after the SRAM's read clock before the delay steps
set capture_rehang 1
set capture_rehang_offset 0.6
# The link port's registers come no earlier than the mean core_clk arrival less this window
set port_register_cells $link_port_cells
set port_register_window 0.1
# The capture registers stand in the first rows beyond the SRAM keep-out in front of the pins.
set capture_keepout [expr {$sram_halo + 0.5}]
# The SRAMs' read and write clock pins are delayed to within sram_clock_window of the latest read
# clock, so that the read clocks form one early end of the tree
set sram_clock_window 0.04
set sram_read_clock_pins {B_CLK}
set sram_late_clock_pins {A_CLK}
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
# The setup ECO after the rounds takes out hold buffers that lie on failing setup paths, and
# repairs hold again below this margin. Repair puts no buffer where setup would fail, so the
# link inputs' short paths get theirs at their own registers. The margin covers the flat netlist,
# where the link budgets count from a mean arrival that the partitions' registers bring about
# 0.16 ns earlier.
set eco_setup_hold_margin 0.2
# Capture trim of the setup ECO: capture slack kept at trim_low at least, and trimmed from above
# trim_high, in at most trim_rounds steps a group
set trim_low 0.04
set trim_high 0.11
set trim_rounds 3
