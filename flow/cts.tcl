# Clock trees for core_clk, adc_clk and scan_clk, then setup and hold repair on propagated clocks
source [file dirname [info script]]/common.tcl

set ::clock_tree_built 1
load_stage 7_detail_place $repair_corners

# Tree
# The cells' fanout limit of 8 binds the tree too, so the leaf clusters hold 8 sinks at most.
set_cts_config -buf_list $cts_buffers -root_buf $cts_root_buffer
clock_tree_synthesis -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter {*}[tool_options cts]
set_propagated_clock [all_clocks]

# A clock buffer that drives one block pin alone is put beside that pin. The tree builder places it
# from the block's centre, which at the top left each ADC clock a round trip over its partition.
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    set net [[$inst findITerm X] getNet]
    set loads [lsearch -all -inline -not -exact [$net getITerms] [$inst findITerm X]]
    if {[llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isBlock]} continue
    set pin_box [[lindex $loads 0] getBBox]
    $inst setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [$pin_box yMin]
    puts "Clock buffer [$inst getName] moved beside [[[lindex $loads 0] getInst] getName]/[[[lindex $loads 0] getMTerm] getName]"
}
detailed_placement

estimate_parasitics -placement
report_clock_skew -digits 3 > $reports/8_cts.skew.rpt

# Repair on the tree
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}[tool_options hold_repair]
detailed_placement
check_placement -verbose

report_stage 8_cts
save_stage 8_cts
