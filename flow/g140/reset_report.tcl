# Reset release trees of the 140 MHz grade at one corner: for each tree that the reset tree stage
# built, its depth, the arrival of the release at its reset pins and their spread, and the worst
# recovery and removal slack there. It fails where a tree is missing or a slack is negative.
source [file dirname [info script]]/common.tcl

set corner $::env(CORNER)
set ::clock_tree_built 1
read_views $corner
read_db $results/final.odb
read_constraints
read_spef $results/final_$corner.spef

# The loads behind a tree's net, with the number of tree buffers passed
proc tree_sinks {net depth} {
    set sinks {}
    set deepest $depth
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set instance [get_full_name [get_cells -of_objects $pin]]
        if {[string match reset_tree* $instance]} {
            lassign [tree_sinks [get_nets -of_objects [get_pins $instance/X]] [expr {$depth + 1}]] more level
            lappend sinks {*}$more
            set deepest [expr {max($deepest, $level)}]
        } else {
            lappend sinks $pin
        }
    }
    return [list $sinks $deepest]
}

set report [open $reports/reset_trees_$corner.rpt w]
set faults {}
set roots [get_cells -quiet reset_tree*_root]
if {![llength $roots]} { lappend faults "no reset tree in $results/final.odb" }
foreach root $roots {
    set name [get_full_name $root]
    lassign [tree_sinks [get_nets -of_objects [get_pins $name/X]] 1] sinks depth
    set arrivals {}
    set recovery 1e30
    set removal 1e30
    set resets 0
    foreach pin $sinks {
        if {[get_property $pin lib_pin_name] ne "RESET_B"} continue
        incr resets
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne "" && abs($arrival) < 1e10} { lappend arrivals $arrival }
        set setup [get_property $pin slack_max]
        set hold [get_property $pin slack_min]
        if {$setup ne "" && abs($setup) < 1e10} { set recovery [expr {min($recovery, $setup)}] }
        if {$hold ne "" && abs($hold) < 1e10} { set removal [expr {min($removal, $hold)}] }
    }
    if {!$resets || ![llength $arrivals] || $recovery > 1e29 || $removal > 1e29} {
        lappend faults "$name: no timed reset pin"
        continue
    }
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set failed [expr {$recovery < 0 || $removal < 0}]
    if {$failed} { lappend faults [format "%s: recovery %.3f ns, removal %.3f ns" $name $recovery $removal] }
    set line [format "RESET level=%s corner=%s tree=%s reset_pins=%d depth=%d arrival_min=%.3f arrival_max=%.3f spread=%.3f recovery_wns=%.3f removal_wns=%.3f %s" \
        $level $corner [regsub {_root$} $name {}] $resets $depth $low $high [expr {$high - $low}] $recovery $removal \
        [expr {$failed ? "FAIL" : "PASS"}]]
    puts $line
    puts $report $line
}
foreach fault $faults {
    puts "FAIL: $fault"
    puts $report "FAIL: $fault"
}
close $report
exit [expr {[llength $faults] ? 1 : 0}]
