# Scan clock trim of the grade's top, second session: the ECO
# The plan of scan_trim_plan.tcl gives some balance buffers in front of the scan_clk entries a new
# size, none wider than before. Here those sizes are set on the routed database of the setup ECO,
# the nets of the changed cells (and of any cell that legalization moves) are routed again, and the
# level is extracted once more. The balance buffers carry scan_clk alone, which only shift mode
# selects, so no functional path runs through a changed cell.
source [file dirname [info script]]/common.tcl

set ::clock_tree_built 1
set input 11_eco_setup
set stage 11_eco_scan_trim
set ::env(SDC) [string map {.func.sdc .scan_shift.sdc} $::env(SDC)]
load_stage $input $repair_corners
set_thread_count $route_threads
set block [ord::get_db_block]
source $::env(PLAN)
if {![info exists scan_trim_swaps]} { error "$::env(PLAN) gives no scan_trim_swaps" }

extract_corners $stage.before
tee -file $reports/$stage.before.rpt -quiet {report_worst_slack -min -digits 3}
tee -file $reports/$stage.before.rpt -append -quiet {report_worst_slack -max -digits 3}

foreach inst [$block getInsts] {
    set place_before([$inst getName]) [$inst getLocation]
}

remove_fillers
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# New sizes
set touched {}
proc touch_nets {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set ::touched [$net getName] $net }
    }
}
set report [open $reports/$stage.rpt w]
foreach swap $scan_trim_swaps {
    lassign $swap name from to
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "the plan names $name, which the database lacks" }
    set master [$inst getMaster]
    if {[$master getName] ne $from} { error "$name is [$master getName], and the plan has $from" }
    set new [[ord::get_db] findMaster $to]
    if {$new eq "NULL"} { error "no cell $to" }
    if {[$new getWidth] > [$master getWidth]} { error "$to is wider than $from" }
    $inst setDoNotTouch 0
    if {![$inst swapMaster $new]} { error "$name could not become $to" }
    $inst setDoNotTouch 1
    touch_nets $inst
    puts $report "$name $from -> $to"
}
detailed_placement
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists place_before($name)] && $place_before($name) ne [$inst getLocation]} {
        incr moved
        touch_nets $inst
    }
}
puts $report "[llength $scan_trim_swaps] cells resized, $moved cells moved, [dict size $touched] nets routed again"
close $report
puts "ECO: [llength $scan_trim_swaps] cells resized, $moved cells moved, [dict size $touched] nets to route again"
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
