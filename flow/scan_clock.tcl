# Scan clock balance: in shift mode scan_clk reaches every register through the clock multiplexers
# and the partitions' scan_clk pins, and the registers behind each of these entries get one window
source [file dirname [info script]]/common.tcl

set ::clock_tree_built 1
set ::env(SDC) [string map {.func.sdc .scan_shift.sdc} $::env(SDC)]
load_stage 8_cts
set block [ord::get_db_block]
estimate_parasitics -placement

source [file dirname [info script]]/scan_balance.tcl

# Balance
# An entry whose latency is short of the longest by more than a step gets one more buffer in front
# of it, beside its pin, until every entry is within a step.
set entries [scan_entries]
set report [open $reports/8_scan_clock.rpt w]
for {set round 0} {$round < $scan_balance_rounds} {incr round} {
    set arrivals [register_arrivals]
    set latency {}
    foreach entry $entries {
        lappend latency [entry_latency $entry $arrivals]
    }
    set longest [tcl::mathfunc::max {*}$latency]
    if {$round == 0} {
        foreach entry $entries value $latency {
            puts $report [format "before %-40s %.3f ns" [iterm_name $entry] $value]
        }
    }
    set short {}
    foreach entry $entries value $latency {
        if {$longest - $value > $scan_balance_step} { lappend short $entry }
    }
    if {![llength $short]} break

    foreach entry $short {
        insert_scan_buffer $entry
    }
    detailed_placement
    estimate_parasitics -placement
}
set arrivals [register_arrivals]
foreach entry $entries {
    puts $report [format "after  %-40s %.3f ns" [iterm_name $entry] [entry_latency $entry $arrivals]]
}
set all [dict values $arrivals]
puts $report [format "registers %d, arrival %.3f to %.3f ns, spread %.3f ns, %d balance buffers in %d rounds" \
    [llength $all] [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] \
    [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}] \
    [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] scan_balance_buffer_*]] $round]
close $report
puts [read [open $reports/8_scan_clock.rpt]]

check_placement -verbose
save_stage 8_scan_clock
