# Filler cells, detailed routing and the routed checks
source [file dirname [info script]]/common.tcl

set ::clock_tree_built 1
load_stage 9_global_route
set_thread_count $route_threads

# Fillers go in ahead of the router, so that their rails are routed clean; no decap cells, whose
# Metal1 breaks the kit's spacing rule.
filler_placement $filler_cells
check_placement -verbose

# Routing
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
detailed_route -output_drc $reports/10_detail_route.drc.rpt -output_maze $reports/10_maze.log \
    -bottom_routing_layer [lindex [split $routing_layers -] 0] \
    -top_routing_layer [lindex [split $routing_layers -] 1] -verbose 1

# Antennas left by the router get diodes and one more pass
if {[check_antennas -report_file $reports/10_antenna.rpt] > 0} {
    repair_antennas -ratio_margin $antenna_margin
    check_placement -verbose
    detailed_route -output_drc $reports/10_detail_route.drc.rpt \
        -bottom_routing_layer [lindex [split $routing_layers -] 0] \
        -top_routing_layer [lindex [split $routing_layers -] 1] -verbose 1
    check_antennas -report_file $reports/10_antenna.rpt
}

report_stage 10_detail_route
save_stage 10_detail_route
