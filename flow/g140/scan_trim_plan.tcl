# Scan clock trim of the grade's top, first session: the plan
# In shift mode scan_clk reaches every register through six entries, the top's two clock
# multiplexers and the four partition pins, and the spread over all registers follows from each
# entry's window (its earliest to its latest register) and from how the windows lie against each
# other. The balance of the flow aims each entry's midpoint at the others' in steps of a whole
# buffer, and the setup ECO then moves the top's own window; the windows can end up further apart
# than the limit allows.
# This session reads the routed top of the setup ECO flat, each partition linked from its routed
# netlist, both with their extracted parasitics, in shift mode at the slow corner. It measures each
# entry's window, then tries each balance buffer in front of an entry at each size of
# scan_trim_sizes, one at a time, and measures how far that moves the entry's registers. It chooses
# one size for each buffer so that the spread over all registers is smallest, with the fewest
# changes, applies the chosen sizes together, and measures every register again. The plan is
# written as Tcl for the ECO session (scan_trim.tcl), with a report beside it.

set load_only 1
source [file dirname [info script]]/flat_timing.tcl

# Sizes tried in place of a balance buffer. None is wider than the balance cell, so no cell has to
# move, and a size is kept only where the slew at its output stays within scan_trim_slew (ns).
set scan_trim_sizes {sg13g2_buf_1 sg13g2_buf_2}
set scan_trim_slew 0.08
# The first buffers of several entries share a driver, so a change there moves the others too. A
# change that moves another entry's registers by more than scan_trim_cross (ns) is not used.
set scan_trim_cross 0.002
set plan_file $::env(PLAN)
set report_file $::env(PLAN_REPORT)

proc fail {message} {
    puts "FAIL: $message"
    exit 1
}
set clock [get_clocks -quiet scan_clk]
if {$clock eq ""} { fail "no scan_clk in the shift-mode constraints" }
if {$partitions eq ""} { fail "$level has no partitions" }

# Sinks: every register and SRAM clock pin on scan_clk, by name
proc sink_arrivals {} {
    set arrivals {}
    foreach pin [all_registers -clock $::clock -edge_triggered -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || abs($arrival) > 1e10} continue
        dict set arrivals [get_full_name $pin] $arrival
    }
    return $arrivals
}
set arrivals [sink_arrivals]
if {[dict size $arrivals] == 0} { fail "no register has a scan_clk arrival" }

# Entries and the sinks behind each. A partition's sinks are its registers; the top's clock
# multiplexers reach theirs through buffers, inverters, further multiplexers and clock gates.
set multiplexers {u_clock.u_core_mux.u_cell u_clock.u_pclk_mux.u_cell}
proc tree_sinks {output} {
    set found {}
    set queue [list $output]
    while {[llength $queue]} {
        set pin [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
            set name [get_full_name $load]
            if {[dict exists $::arrivals $name]} {
                lappend found $name
                continue
            }
            set cell [get_cells -of_objects $load]
            set master [get_property $cell ref_name]
            if {[regexp {^sg13g2_(buf|inv|mux2|lgcp|slgcp)_} $master]} {
                lappend queue {*}[get_pins -of_objects $cell -filter "direction == output"]
            }
        }
    }
    return $found
}
set entries {}
foreach mux $multiplexers {
    dict set entries $mux/A1 [tree_sinks [get_pins $mux/X]]
}
foreach instance $partitions {
    dict set entries $instance/scan_clk [lsearch -all -inline -glob [dict keys $arrivals] $instance/*]
}
set assigned {}
dict for {entry names} $entries {
    if {![llength $names]} { fail "no register behind $entry" }
    foreach name $names {
        if {[dict exists $assigned $name]} { fail "$name lies behind both [dict get $assigned $name] and $entry" }
        dict set assigned $name $entry
    }
}
if {[dict size $assigned] != [dict size $arrivals]} {
    fail "[expr {[dict size $arrivals] - [dict size $assigned]}] registers lie behind no entry"
}

# Window of each entry: earliest and latest sink, and their names
proc window {entry arrivals} {
    set low 1e30
    set high -1e30
    foreach name [dict get $::entries $entry] {
        set time [dict get $arrivals $name]
        if {$time < $low} { set low $time; set first $name }
        if {$time > $high} { set high $time; set last $name }
    }
    return [list $low $high $first $last]
}
proc spread {windows} {
    set low [tcl::mathfunc::min {*}[lmap {entry w} $windows {lindex $w 0}]]
    set high [tcl::mathfunc::max {*}[lmap {entry w} $windows {lindex $w 1}]]
    return [expr {$high - $low}]
}
set before {}
dict for {entry names} $entries {
    dict set before $entry [window $entry $arrivals]
}

# Balance buffers in front of each entry, from the entry back to the first that is no balance buffer
proc driver_cell {pin} {
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output && is_hierarchical == 0"]
    if {[llength $driver] != 1} { return "" }
    return [get_cells -of_objects $driver]
}
set chains {}
dict for {entry names} $entries {
    set chain {}
    set cell [driver_cell [get_pins $entry]]
    while {$cell ne "" && [string match scan_balance_buffer_* [get_full_name $cell]]} {
        lappend chain [get_full_name $cell]
        set cell [driver_cell [get_pins [get_full_name $cell]/A]]
    }
    dict set chains $entry $chain
}

# Each size of each balance buffer, alone: the shift of each entry's earliest and latest sink
set probes {}
dict for {entry w} $before { lappend probes [lindex $w 2] [lindex $w 3] }
proc probe_times {} {
    lmap name $::probes { get_property [get_pins $name] arrival_max_rise }
}
set base [probe_times]
set options {}
set report [open $report_file w]
puts $report "Scan clock trim plan of $level: flat, mode $mode, corner $corner, top $top_spef"
puts $report [format "Registers %d, spread %.3f ns before the trim" [dict size $arrivals] [spread $before]]
dict for {entry w} $before {
    puts $report [format "before %-32s %5d registers %.3f to %.3f ns (%.3f), %d balance buffers" $entry \
        [llength [dict get $entries $entry]] [lindex $w 0] [lindex $w 1] [expr {[lindex $w 1] - [lindex $w 0]}] \
        [llength [dict get $chains $entry]]]
}
set index 0
dict for {entry chain} $chains {
    set own [lsearch [dict keys $entries] $entry]
    dict set options $entry {}
    foreach name $chain {
        set cell [get_cells $name]
        set original [get_property $cell ref_name]
        set choices [list [list 0.0 $name $original $original]]
        foreach size $scan_trim_sizes {
            if {$size eq $original} continue
            replace_cell $cell $size
            set times [probe_times]
            set slew [get_property [get_pins $name/X] slew_max_rise]
            replace_cell $cell $original
            set shifts [lmap now $times was $base {expr {$now - $was}}]
            set shift [expr {([lindex $shifts [expr {2 * $own}]] + [lindex $shifts [expr {2 * $own + 1}]]) / 2.0}]
            set cross 0.0
            foreach {early late} $shifts position [lsearch -all [dict keys $entries] *] {
                if {$position != $own} { set cross [expr {max($cross, abs($early), abs($late))}] }
            }
            set used [expr {$slew <= $scan_trim_slew && $cross <= $scan_trim_cross}]
            puts $report [format "try    %-24s %-13s -> %-13s shift %+.3f ns, slew %.3f ns, others %.3f ns%s" $name \
                $original $size $shift $slew $cross [expr {$used ? "" : ", not used"}]]
            if {$used} { lappend choices [list $shift $name $original $size] }
        }
        dict lappend options $entry $choices
    }
}

# Shifts that each entry can reach: one choice a buffer, the shifts added, the fewest changes kept
# for each shift to the picosecond
proc reachable {entry} {
    set sums [dict create 0 {0.0 {}}]
    foreach choices [dict get $::options $entry] {
        set next {}
        dict for {key value} $sums {
            lassign $value total changes
            foreach choice $choices {
                lassign $choice shift name original size
                set sum [expr {$total + $shift}]
                set swaps [expr {$original eq $size ? $changes : [concat $changes [list [list $name $original $size]]]}]
                set key [expr {round($sum * 1000)}]
                if {![dict exists $next $key] || [llength [lindex [dict get $next $key] 1]] > [llength $swaps]} {
                    dict set next $key [list $sum $swaps]
                }
            }
        }
        set sums $next
    }
    return [lsort -real -index 0 [dict values $sums]]
}
set reach {}
foreach entry [dict keys $entries] { dict set reach $entry [reachable $entry] }

# Choice: every entry's midpoint aimed at one common midpoint, taken over a grid of one ps; the aim
# with the smallest spread wins, then the one with the fewest changes
proc evaluate {aim} {
    set choice {}
    dict for {entry w} $::before {
        lassign $w low high
        set want [expr {$aim - ($low + $high) / 2.0}]
        set best ""
        foreach option [dict get $::reach $entry] {
            set distance [expr {abs([lindex $option 0] - $want)}]
            if {$best eq "" || $distance < $best_distance - 1e-9 ||
                    (abs($distance - $best_distance) < 1e-9 && [llength [lindex $option 1]] < [llength [lindex $best 1]])} {
                set best $option
                set best_distance $distance
            }
        }
        dict set choice $entry $best
    }
    set moved {}
    set changes 0
    dict for {entry option} $choice {
        lassign [dict get $::before $entry] low high
        dict set moved $entry [list [expr {$low + [lindex $option 0]}] [expr {$high + [lindex $option 0]}]]
        incr changes [llength [lindex $option 1]]
    }
    return [list [spread $moved] $changes $choice]
}
set mids [lmap {entry w} $before {expr {([lindex $w 0] + [lindex $w 1]) / 2.0}}]
set from [expr {round(([tcl::mathfunc::min {*}$mids] - 0.3) * 1000)}]
set to [expr {round(([tcl::mathfunc::max {*}$mids] + 0.05) * 1000)}]
set best ""
for {set ps $from} {$ps <= $to} {incr ps} {
    set result [evaluate [expr {$ps / 1000.0}]]
    lassign $result value changes
    if {$best eq "" || round($value * 1000) < round([lindex $best 0] * 1000) ||
            (round($value * 1000) == round([lindex $best 0] * 1000) && $changes < [lindex $best 1])} {
        set best [concat $result [expr {$ps / 1000.0}]]
    }
}
lassign $best predicted changes choice aim
puts $report [format "aim %.3f ns: predicted spread %.3f ns with %d size changes" $aim $predicted $changes]

# An entry that fits within the chosen spread with fewer changes, scan_trim_inside (ns) from both
# ends, takes the fewer changes.
set scan_trim_inside 0.01
set ends [lmap {entry option} $choice {
    lassign [dict get $before $entry] low high
    list [expr {$low + [lindex $option 0]}] [expr {$high + [lindex $option 0]}]
}]
set lowest [tcl::mathfunc::min {*}[lmap pair $ends {lindex $pair 0}]]
set highest [tcl::mathfunc::max {*}[lmap pair $ends {lindex $pair 1}]]
dict for {entry option} $choice {
    lassign [dict get $before $entry] low high
    # Fewest changes first, and of those the shift nearest the middle of the room
    set centre [expr {(($lowest - $low) + ($highest - $high)) / 2.0}]
    set ranked [lsort -real -index 0 [lmap other [dict get $reach $entry] {
        list [expr {[llength [lindex $other 1]] + abs([lindex $other 0] - $centre) / 10.0}] $other
    }]]
    foreach pair $ranked {
        set other [lindex $pair 1]
        if {[llength [lindex $other 1]] >= [llength [lindex $option 1]]} continue
        set shift [lindex $other 0]
        if {$low + $shift >= $lowest + $scan_trim_inside && $high + $shift <= $highest - $scan_trim_inside} {
            puts $report [format "fewer  %-32s %d changes for %d, shift %+.3f ns for %+.3f ns" $entry \
                [llength [lindex $other 1]] [llength [lindex $option 1]] $shift [lindex $option 0]]
            dict set choice $entry $other
            break
        }
    }
}

# The chosen sizes together, and every register measured again
set swaps {}
dict for {entry option} $choice {
    foreach swap [lindex $option 1] {
        lassign $swap name original size
        replace_cell [get_cells $name] $size
        lappend swaps $swap
        puts $report [format "change %-24s %-13s -> %-13s for %s" $name $original $size $entry]
    }
}
set after_arrivals [sink_arrivals]
if {[dict size $after_arrivals] != [dict size $arrivals]} { fail "the changed sizes lost registers' arrivals" }
set after {}
dict for {entry names} $entries {
    dict set after $entry [window $entry $after_arrivals]
}
dict for {entry w} $after {
    puts $report [format "after  %-32s %.3f to %.3f ns, midpoint %.3f ns" $entry [lindex $w 0] [lindex $w 1] \
        [expr {([lindex $w 0] + [lindex $w 1]) / 2.0}]]
}
set measured [spread $after]
foreach swap $swaps {
    set slew [get_property [get_pins [lindex $swap 0]/X] slew_max_rise]
    if {$slew > $scan_trim_slew} { fail [format "%s slews %.3f ns with all changes made" [lindex $swap 0] $slew] }
}
puts $report [format "Registers %d, spread %.3f ns with the changes (predicted %.3f ns)" [dict size $after_arrivals] $measured $predicted]
close $report

set channel [open $plan_file w]
puts $channel "# Scan clock trim of $level, written by scan_trim_plan.tcl: balance buffer, its cell, its new cell"
puts $channel [format "# spread on the flat netlist %.3f ns before, %.3f ns with these changes" [spread $before] $measured]
puts $channel "set scan_trim_swaps {"
foreach swap $swaps { puts $channel "    {$swap}" }
puts $channel "}"
close $channel
puts [format "SCAN_TRIM_PLAN registers=%d spread_before=%.3f spread_after=%.3f changes=%d" \
    [dict size $arrivals] [spread $before] $measured [llength $swaps]]
