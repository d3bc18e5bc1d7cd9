# Timing view of a routed level for one mode and corner, in a session of its own
# With several corners loaded, the fast view would get the slow corner's clock-to-output.
source [file dirname [info script]]/common.tcl
# Revision B's top is timed with the partition's revision B views.
if {[info exists ::env(REVISION)] && $::env(REVISION) eq "B"} {
    source [file dirname [info script]]/revision_b_views.tcl
}

set corner $::env(CORNER)
set mode $::env(VIEW_MODE)
set ::env(SDC) [string map [list .func.sdc .$mode.sdc] $::env(SDC)]
read_views $corner
read_db $results/final.odb
set timing_view 1
set ::clock_tree_built 1
read_constraints
read_spef $results/final_$corner.spef

set out $::env(HANDOFF)
file mkdir $out
set name [expr {$mode eq "func" ? "${level}_$corner" : "${level}_shift_$corner"}]
write_timing_model -library_name $name $out/$name.lib
