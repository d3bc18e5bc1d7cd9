# Routed setup ECO of the 140 MHz grade, after the routed ECO rounds: on the extracted parasitics
# of both repair corners, a hold buffer that lies on a failing setup path and that hold no longer
# needs is taken out; hold is repaired again where that leaves less than the ECO's own margin, and
# setup repair follows. Nets whose pins changed or moved are routed again.
source [file dirname [info script]]/common.tcl

set ::clock_tree_built 1
set input 11_eco_scan_clock
set stage 11_eco_setup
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

# Repair
remove_fillers
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

set report [open $reports/$stage.paths.rpt w]
set hold_buffers {}
foreach path [find_timing_paths -path_delay max -slack_max 0.0 -group_path_count 1000 -sort_by_slack] {
    puts $report [format "setup %.3f %s -> %s" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    foreach point [get_property $path points] {
        set instance [[get_property $point pin] instance]
        if {$instance eq "NULL"} continue
        set name [get_full_name $instance]
        if {[string match hold* $name] && [lsearch -exact $hold_buffers $name] < 0} { lappend hold_buffers $name }
    }
}
puts $report "hold buffers on failing setup paths: [llength $hold_buffers] $hold_buffers"
if {[llength $hold_buffers]} {
    remove_buffers {*}$hold_buffers
}
repair_timing -hold -hold_margin $eco_setup_hold_margin {*}[tool_options hold_repair]
repair_timing -setup -setup_margin $setup_margin
detailed_placement
tee -file $reports/$stage.paths.rpt -append -quiet {report_worst_slack -max -digits 3}
tee -file $reports/$stage.paths.rpt -append -quiet {report_worst_slack -min -digits 3}
close $report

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
