# Partition abstract for the top: LEF with every routing layer closed over the block
source [file dirname [info script]]/common.tcl

set ::clock_tree_built [expr {$::env(VIEW_STAGE) eq "final"}]
load_stage $::env(VIEW_STAGE)
file mkdir $results/views
write_abstract_lef -bloat_occupied_layers $results/views/$level.lef
