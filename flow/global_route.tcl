# Global routing, timing repair on the routed estimate, and antenna repair
source [file dirname [info script]]/common.tcl

set ::clock_tree_built 1
load_stage 8_shift_hold $repair_corners

# Layers and capacity
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -congestion_report_file $reports/9_congestion.rpt -verbose

# Repair on the routes
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}[tool_options hold_repair]
detailed_placement
global_route -start_incremental
global_route -end_incremental -congestion_report_file $reports/9_congestion_final.rpt

# Antennas
repair_antennas -iterations 5 -ratio_margin $antenna_margin
detailed_placement
check_placement -verbose

estimate_parasitics -global_routing
report_stage 9_global_route
write_guides $results/9_global_route.guide
save_stage 9_global_route
