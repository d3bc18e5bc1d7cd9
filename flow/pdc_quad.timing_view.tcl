# Partition timing view for one corner, in a session of its own
# With several corners loaded, every view would get the slow corner's clock-to-output.
source [file dirname [info script]]/common.tcl

set corner $::env(CORNER)
read_views $corner
read_db $results/7_detail_place.odb
set timing_view 1
read_constraints
estimate_parasitics -placement

file mkdir $results/views
write_timing_model -library_name ${level}_$corner $results/views/${level}_$corner.lib
