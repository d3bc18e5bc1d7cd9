# Clock insertion and skew of every domain, flat across the partitions, at one corner

set load_only 1
source [file dirname [info script]]/flat_timing.tcl

# Tree targets in ns
# scan_clk reaches every tree through the clock multiplexers and is held to the same 0.6 ns over all
# of them, which the scan clock balance of the flow provides.
set skew_limits {* 0.6}
set partition_skew_limit 0.8
set insertion_limits {core_clk 5.1 adc_clk* 4.6 * none}
if {[info exists ::env(CLOCK_LIMITS)]} { source [need $::env(CLOCK_LIMITS)] }

proc limit_of {table name} {
    foreach {pattern limit} $table {
        if {[string match $pattern $name]} { return $limit }
    }
    return none
}

proc shown {limit} {
    if {$limit eq "none"} { return none }
    format %.3f $limit
}

proc statistics {times} {
    set count [llength $times]
    if {!$count} { return {0 0 0 0 0} }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    list $count $low $high [expr {[tcl::mathop::+ {*}$times] / $count}] [expr {$high - $low}]
}

set faults {}
set report $build/$level/flat/clocks_$corner[expr {$mode eq "func" ? "" : "_$mode"}].rpt
if {[info exists ::env(REPORT)]} { set report $::env(REPORT) }
file mkdir [file dirname $report]
set out [open $report w]
puts $out "Clock insertion and skew of $level, stage $stage, mode $mode, corner $corner"
puts $out "Rise arrival at each register and SRAM clock pin, latest, with source latency (ns)"
puts $out "Limits: skew $skew_limits, insertion $insertion_limits, core_clk across the partitions $partition_skew_limit"

# Sinks and arrivals
# A two-port SRAM counts as a register of both its clocks, so each clock pin is kept only where
# its own clock arrives. An ideal clock reads 0 everywhere, because the pin arrivals of an ideal
# clock hold the untreed wire delays, which no tree will keep.
# At the top, core_clk has a tree in each partition and one of its own. The skew bound holds for
# each of these trees, and the spread of their mean arrivals has the looser bound across the
# partitions, since every signal between them is registered on both sides.
proc verdict {ideal failed} {
    if {$failed} { return FAIL }
    if {$ideal} {
        set ::any_ideal 1
        return IDEAL
    }
    return PASS
}

set lines {}
set any_ideal 0
foreach name [limit_clocks $level $mode] {
    set clock [get_clocks -quiet $name]
    set sinks {}
    if {$clock ne ""} {
        foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
            if {$name in [lmap arriving [get_property $pin clocks] {get_name $arriving}]} { lappend sinks $pin }
        }
    }
    set ideal [expr {$clock ne "" && ![get_property $clock is_propagated]}]
    if {$ideal && $tree_built} {
        lappend faults "$name is ideal on $stage, which has a clock tree"
    }
    set trees {}
    set times {}
    foreach pin $sinks {
        set time [expr {$ideal ? 0.0 : [get_property $pin arrival_max_rise]}]
        set tree top
        regexp {^(u_quad\d)/} [get_full_name $pin] -> tree
        dict lappend trees $tree $time
        lappend times $time
    }
    set per_tree [expr {$name eq "core_clk" && [llength $partitions]}]

    lassign [statistics $times] count low high mean skew
    set skew_limit [limit_of $skew_limits $name]
    set limit [limit_of $insertion_limits $name]
    set failed [expr {$ideal && $tree_built}]
    if {!$count} {
        set failed 1
        lappend faults "$name reaches no register"
    }
    if {!$per_tree && $skew_limit ne "none" && $skew > $skew_limit} {
        set failed 1
        lappend faults [format "%s skew %.3f ns is over %.3f ns" $name $skew $skew_limit]
    }
    if {$limit ne "none" && $high > $limit} {
        set failed 1
        lappend faults [format "%s insertion %.3f ns is over %.3f ns" $name $high $limit]
    }
    lappend lines [format "CLOCK domain=%s sinks=%d insertion_min=%.3f insertion_max=%.3f insertion_mean=%.3f skew=%.3f limit=%s insertion_limit=%s %s" \
        $name $count $low $high $mean $skew [if {$per_tree} {string cat per_tree} else {shown $skew_limit}] \
        [shown $limit] [verdict $ideal $failed]]
    if {!$per_tree} continue

    # Trees of the top and the partitions
    set means {}
    foreach tree [concat top $partitions] {
        lassign [statistics [expr {[dict exists $trees $tree] ? [dict get $trees $tree] : {}}]] count low high mean skew
        set over [expr {$skew_limit ne "none" && $skew > $skew_limit}]
        set failed [expr {!$count || $over}]
        if {!$count} {
            lappend faults "core_clk reaches no register of $tree"
        } else {
            lappend means $mean
        }
        if {$over} {
            lappend faults [format "core_clk skew %.3f ns in %s is over %.3f ns" $skew $tree $skew_limit]
        }
        lappend lines [format "CLOCK domain=core_clk tree=%s sinks=%d insertion_min=%.3f insertion_max=%.3f insertion_mean=%.3f skew=%.3f limit=%s %s" \
            $tree $count $low $high $mean $skew [shown $skew_limit] [verdict $ideal $failed]]
    }
    lassign [statistics $means] count low high mean spread
    if {$spread > $partition_skew_limit} {
        lappend faults [format "core_clk mean arrivals of the trees spread by %.3f ns, over %.3f ns" $spread $partition_skew_limit]
    }
    lappend lines [format "CLOCK domain=core_clk across=partitions trees=%d mean_min=%.3f mean_max=%.3f skew=%.3f limit=%.3f %s" \
        $count $low $high $spread $partition_skew_limit [verdict $ideal [expr {$spread > $partition_skew_limit}]]]
}
if {![llength $lines]} {
    lappend faults "signoff/$level.limits.toml names no clock for mode $mode"
}

foreach line $lines {
    puts $line
    puts $out $line
}
if {$any_ideal} {
    set note "NOTE: the clocks are ideal before the tree, so insertion and skew read 0."
    puts $note
    puts $out $note
}
foreach fault $faults {
    puts "FAIL: $fault"
    puts $out "FAIL: $fault"
}
close $out
puts "Report: $report"
exit [expr {[llength $faults] ? 1 : 0}]
