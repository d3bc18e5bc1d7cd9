# Partition abstract for the top: LEF with every routing layer closed over the block
source [file dirname [info script]]/common.tcl

load_stage 7_detail_place
file mkdir $results/views
write_abstract_lef -bloat_occupied_layers $results/views/$level.lef
