# Routed ECO: slew, capacitance and hold repaired on the extracted parasitics of the routed design,
# under one mode's constraints at both repair corners, then routed again where anything changed
source [file dirname [info script]]/common.tcl

set ::clock_tree_built 1
set mode $::env(ECO_MODE)
set input $::env(ECO_INPUT)
set stage $::env(ECO_STAGE)
set ::env(SDC) [string map [list .func.sdc .$mode.sdc] $::env(SDC)]
load_stage $input $repair_corners
set_thread_count $route_threads
set block [ord::get_db_block]

# Extracted parasitics at each repair corner
extract_corners $stage.before
tee -file $reports/$stage.before.rpt -quiet {report_worst_slack -min -digits 3}
tee -file $reports/$stage.before.rpt -append -quiet {report_check_types -max_slew -max_capacitance -violators}

# Pins of every net and place of every cell, to find what the repair touches
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    return [lsort $pins]
}
foreach net [$block getNets] {
    set pins_before([$net getName]) [net_pins $net]
}
foreach inst [$block getInsts] {
    set place_before([$inst getName]) [$inst getLocation]
}

# Output hold in shift mode against the flat netlist's reference
# The shift-mode port budgets are set against the register nearest the mean scan_clk arrival. Here
# the partitions are views, so that register is one of the top's own; in the flat netlist the
# partitions' registers join the mean, which lies later, and the outputs' hold has that much less
# slack there. Where the settings give eco_shift_output_hold_extra, the outputs' minimum delay is
# lowered by it in this session alone, so that repair leaves room for the difference.
if {$mode eq "scan_shift" && [info exists eco_shift_output_hold_extra]} {
    set reference [at_mean_arrival scan_clk]
    set_output_delay {*}$reference -min [expr {-$eco_shift_output_hold_extra}] [all_outputs]
    puts [format "Shift-mode output hold: minimum output delay -%.3f ns against %s" \
        $eco_shift_output_hold_extra [get_full_name [lindex $reference end]]]
}

# Repair
remove_fillers
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Scan clock balance on the extracted parasitics
# The tree's estimate misjudges the long scan_clk wires of the top by up to 0.6 ns, so the shift-mode
# ECO measures each entry again and adds the buffers that its shortfall needs at once, counted
# from the mean delay of the balance buffers already in place. A long new chain comes out slower
# than that mean (7 buffers at a partition pin gave 0.2 ns more), so a second shift-mode round
# (11_eco_scan_clock) measures once more and evens out what the first left.
if {$mode eq "scan_shift"} {
    source [file dirname [info script]]/scan_balance.tcl
    set delays {}
    foreach inst [$block getInsts] {
        if {![string match scan_balance_buffer_* [$inst getName]]} continue
        set in [get_property [get_pins [$inst getName]/A] arrival_max_rise]
        set out [get_property [get_pins [$inst getName]/X] arrival_max_rise]
        if {$in ne "" && $out ne "" && $out < 1e10} { lappend delays [expr {$out - $in}] }
    }
    set buffer_delay [expr {[llength $delays] ? [tcl::mathop::+ 0.0 {*}$delays] / [llength $delays] : $scan_balance_step}]
    set entries [scan_entries]
    set arrivals [register_arrivals]
    set latency [lmap entry $entries {entry_latency $entry $arrivals}]
    set longest [tcl::mathfunc::max {*}$latency]
    set report [open $reports/$stage.scan_clock.rpt w]
    foreach entry $entries value $latency {
        set count [expr {round(($longest - $value) / $buffer_delay)}]
        puts $report [format "%-40s %.3f ns, %d buffers of %.3f ns" [iterm_name $entry] $value $count $buffer_delay]
        for {set index 0} {$index < $count} {incr index} {
            insert_scan_buffer $entry
        }
    }
    close $report
}

repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
repair_timing -hold -hold_margin $eco_hold_margin {*}[tool_options hold_repair]
detailed_placement

# Wires of every net whose pins changed or moved are taken off, so that the router draws them anew.
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists place_before($name)] || $place_before($name) ne [$inst getLocation]} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
        }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} continue
    if {![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net]} {
        dict set touched $name $net
    }
}
puts "ECO: [dict size $touched] nets to route again"
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $reports/$stage.congestion.rpt

# Routing and fillers
filler_placement $filler_cells
detailed_route -output_drc $reports/$stage.drc.rpt \
    -bottom_routing_layer [lindex [split $routing_layers -] 0] \
    -top_routing_layer [lindex [split $routing_layers -] 1] -verbose 1
check_antennas -report_file $reports/$stage.antenna.rpt

extract_corners $stage.after
tee -file $reports/$stage.after.rpt -quiet {report_worst_slack -min -digits 3}
tee -file $reports/$stage.after.rpt -append -quiet {report_worst_slack -max -digits 3}
tee -file $reports/$stage.after.rpt -append -quiet {report_check_types -max_slew -max_capacitance -violators}
save_stage $stage
