# Boundary paths of the partition instances at one corner and mode, timed through the partition's
# views (VIEW=model) or flat from both netlists (VIEW=flat)

set view $::env(VIEW)
set mode $::env(MODE)
set top_spef $::env(TOP_SPEF)
set table $::env(PATHS)
set partitions {u_quad0 u_quad1 u_quad2 u_quad3}
set ::env(SDC) constraints/pdc_top.$mode.sdc

# Design
# Both sessions read the top's parasitics ahead of its constraints, as the flat run does, because
# at_mean_arrival measures the clock tree.
if {$view eq "flat"} {
    set load_only 1
    source [file dirname [info script]]/flat_timing.tcl
} elseif {$view eq "model"} {
    source [file dirname [info script]]/common.tcl
    # The top's settings loop over the corners in a variable of the same name, so the corner is
    # read after them.
    set corner $::env(CORNER)
    foreach file [list $top_spef [dict get $::block_libs $mode $corner]] {
        if {![file exists $file]} {
            puts "FAIL: $file is missing"
            exit 1
        }
    }
    read_views $corner
    read_db $results/final.odb
    read_spef $top_spef
    set ::clock_tree_built 1
    read_constraints
} else {
    puts "FAIL: VIEW must be model or flat, is $view"
    exit 1
}

# Boundary pins
# Clock pins carry no data path, and test_mode and scan_en are held by case analysis.
set skipped {core_clk adc_clk scan_clk test_mode scan_en}

# The top's end of the path: a register pin or a port of the chip
proc top_side {path direction} {
    set pin [get_property $path [expr {$direction eq "in" ? "startpoint" : "endpoint"}]]
    list [get_full_name $pin] [expr {[get_property $pin is_port] ? "port" : "register"}]
}

proc clock_name {path which} {
    set clock [get_property $path $which]
    expr {$clock in {"" NULL} ? "-" : [get_name $clock]}
}

# An input pin of the partition's view is an endpoint of the top, so the model's paths end there.
# In the flat netlist the same paths go on to the partition's registers.
set rows {}
foreach instance $partitions {
    foreach pin [get_pins $instance/*] {
        set name [string range [get_full_name $pin] [string length $instance/] end]
        if {[regsub {\[.*} $name {}] in $skipped} continue
        set direction [expr {[get_property $pin direction] eq "input" ? "in" : "out"}]
        foreach side {max min} check {setup hold} {
            if {$view eq "model" && $direction eq "in"} {
                set paths [find_timing_paths -to $pin -path_delay $side -group_path_count 1 -sort_by_slack]
            } else {
                set paths [find_timing_paths -through $pin -path_delay $side -group_path_count 1 -sort_by_slack]
            }
            if {![llength $paths]} continue
            set path [lindex $paths 0]
            set start [lindex [get_property $path points] 0]
            lappend rows [join [list $check $direction [get_full_name $pin] \
                [format %.4f [get_property $path slack]] {*}[top_side $path $direction] \
                [clock_name $path startpoint_clock] [clock_name $path endpoint_clock] \
                [format %.4f [get_property $start arrival]] [format %.4f [get_property $path required]] \
                [get_full_name [get_property $path startpoint]] \
                [get_full_name [get_property $path endpoint]]] \t]
        }
    }
}

file mkdir [file dirname $table]
set channel [open $table w]
puts $channel [join {check direction pin slack top_side top_kind launch capture start_arrival required \
    startpoint endpoint} \t]
foreach row $rows { puts $channel $row }
close $channel
puts "PATHS view=$view mode=$mode corner=$corner rows=[llength $rows] table=$table"
