# The constraints of one level and mode as the routed layout resolves them (write_sdc), for the
# comparison of the 140 MHz grade's budgets with its limits and of revision A's with release 1.2's
# FLOW_DIR names the folder of common.tcl and the settings: the grade's run folder, or flow/ for
# revision A.
source [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : [file dirname [info script]]}]/common.tcl

set ::clock_tree_built 1
read_views
read_db $results/final.odb
read_constraints
write_sdc -digits 4 $::env(SDC_OUT)
