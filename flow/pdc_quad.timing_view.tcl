# Partition timing view for one mode and corner, in a session of its own
# With several corners loaded, every view would get the slow corner's clock-to-output.
source [file dirname [info script]]/common.tcl

set corner $::env(CORNER)
set stage $::env(VIEW_STAGE)
set view $::env(VIEW)
set ::env(SDC) [string map [list .func.sdc .$::env(VIEW_MODE).sdc] $::env(SDC)]
read_views $corner
read_db $results/$stage.odb
set timing_view 1
set ::clock_tree_built [expr {$stage eq "final"}]
read_constraints
if {$stage eq "final"} {
    read_spef $results/final_$corner.spef
} else {
    estimate_parasitics -placement
}

file mkdir $results/views
write_timing_model -library_name $view $results/views/$view.lib

# Midpoint of the partition's scan_clk register latencies, for the top's scan clock balance
if {$::env(VIEW_MODE) eq "scan_shift"} {
    set arrivals {}
    foreach pin [all_registers -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne "" && $arrival < 1e10} { lappend arrivals $arrival }
    }
    set midpoint 0.0
    if {[llength $arrivals]} {
        set midpoint [expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2.0}]
    }
    set channel [open $results/views/$view.latency w]
    puts $channel [format "set partition_scan_latency %.4f" $midpoint]
    close $channel
}
