# Hold repair in scan shift mode, where both domains run on scan_clk through their own trees
source [file dirname [info script]]/common.tcl

set ::clock_tree_built 1
set ::env(SDC) [string map {.func.sdc .scan_shift.sdc} $::env(SDC)]
load_stage 8_scan_clock $repair_corners

repair_timing -hold -hold_margin $hold_margin {*}[tool_options hold_repair]
detailed_placement
check_placement -verbose

report_stage 8_shift_hold
save_stage 8_shift_hold
