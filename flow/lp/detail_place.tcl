# Detailed placement of the low-power implementation, after the reset release trees, with a setup
# repair on the placed wires
source [file dirname [info script]]/common.tcl

load_stage 6_reset_tree

detailed_placement
improve_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

report_stage 7_detail_place
save_stage 7_detail_place
