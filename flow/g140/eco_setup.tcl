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

# SRAM clocks and capture clocks trimmed on the extracted parasitics
# Routing moves the SRAM clock pins apart again, and the latest capture registers and the earliest
# SRAM clock pin set the tree's spread. Each SRAM whose read clock is more than sram_clock_window
# before the latest one gets a buffer in front of its clock pins; where its capture registers have
# no slack to give, their gated tree gets a buffer too, so that both move together. A capture
# group with more than trim_high of slack loses a delay buffer where it keeps trim_low, and one
# with less than trim_low gains one. The steps are predicted from the delay buffers in place, at
# most trim_rounds a group.
proc gated_registers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
            lappend found {*}[gated_registers [[$inst findITerm X] getNet]]
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
            lappend found [$inst getName]
        }
    }
    return $found
}
proc sram_of {gate} {
    foreach register [gated_registers [[$gate findITerm GCLK] getNet]] {
        set net [[[$::block findInst $register] findITerm D] getNet]
        for {set hop 0} {$hop < 4 && $net ne "NULL"} {incr hop} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] eq "OUTPUT"} { set driver [$iterm getInst] }
            }
            if {$driver eq ""} break
            if {[[$driver getMaster] isBlock]} { return $driver }
            if {![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} break
            set net [[$driver findITerm A] getNet]
        }
    }
    return ""
}
proc group_slack {gate} {
    set slack 1e30
    foreach register [gated_registers [[$gate findITerm GCLK] getNet]] {
        set value [get_property [get_pins $register/D] slack_max]
        if {$value ne "" && abs($value) < 1e10} { set slack [expr {min($slack, $value)}] }
    }
    return $slack
}
proc pin_arrival {inst pin} {
    return [get_property [get_pins [$inst getName]/$pin] arrival_max_rise]
}
# A buffer in front of the loads of net (all of them, or only the pin given)
proc delay_in_front {net name {only ""}} {
    set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $::capture_delay_cell] $name]
    set out [odb::dbNet_create $::block ${name}_net]
    $out setSigType CLOCK
    set location ""
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} { set location [[$iterm getInst] getLocation] }
        if {[$iterm getIoType] ne "INPUT"} continue
        if {$only ne "" && $iterm ne $only} continue
        # A held load (an earlier delay buffer) is let go for the move and held again.
        set held [[$iterm getInst] isDoNotTouch]
        if {$held} { [$iterm getInst] setDoNotTouch 0 }
        $iterm connect $out
        if {$held} { [$iterm getInst] setDoNotTouch 1 }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $out
    if {$location ne ""} { $buffer setLocation {*}$location }
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    return $buffer
}
set trim [open $reports/$stage.trim.rpt w]
set gates {}
foreach pattern $capture_gates {
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} { lappend gates $inst }
    }
}
# Mean delay of the capture delay buffers in place, or the estimate; the step of both kinds
set delays {}
foreach inst [$block getInsts] {
    if {![string match *_capture_delay_* [$inst getName]]} continue
    set in [get_property [get_pins [$inst getName]/A] arrival_max_rise]
    set out [get_property [get_pins [$inst getName]/X] arrival_max_rise]
    if {$in ne "" && $out ne "" && abs($out) < 1e10} { lappend delays [expr {$out - $in}] }
}
set step [expr {[llength $delays] ? [tcl::mathop::+ 0.0 {*}$delays] / [llength $delays] : $capture_step_estimate}]
set pairs {}
set read_clock [lindex $sram_read_clock_pins 0]
foreach gate $gates {
    set sram [sram_of $gate]
    if {$sram eq ""} { error "no SRAM drives the registers behind [$gate getName]" }
    dict set pairs [$gate getName] [list $gate $sram [pin_arrival $sram $read_clock] [group_slack $gate]]
}
set latest_read [tcl::mathfunc::max {*}[lmap {name pair} $pairs {lindex $pair 2}]]
puts $trim [format "step %.3f ns, latest read clock %.3f ns, window %.3f ns" $step $latest_read $sram_clock_window]
dict for {name pair} $pairs {
    lassign $pair gate sram read slack
    puts $trim [format "%s: %s/%s %.3f ns, capture slack %.3f ns" $name [$sram getName] $read_clock $read $slack]
    for {set round 0} {$round < $trim_rounds} {incr round} {
        if {$read < $latest_read - $sram_clock_window - $step / 2} {
            foreach pin [concat $sram_read_clock_pins $sram_late_clock_pins] {
                set iterm [$sram findITerm $pin]
                delay_in_front [$iterm getNet] [$sram getName]_${pin}_trim_$round $iterm
            }
            set read [expr {$read + $step}]
            if {$slack - 1.05 * $step >= $trim_low} {
                set slack [expr {$slack - 1.05 * $step}]
                puts $trim [format "  round %d: SRAM clock pins +%.3f ns, capture slack about %.3f ns" $round $step $slack]
            } else {
                delay_in_front [[$gate findITerm GCLK] getNet] ${name}_capture_trim_$round
                puts $trim [format "  round %d: SRAM clock pins and capture clock +%.3f ns, capture slack about %.3f ns" $round $step $slack]
            }
        } elseif {$slack < $trim_low} {
            delay_in_front [[$gate findITerm GCLK] getNet] ${name}_capture_trim_$round
            set slack [expr {$slack + 0.95 * $step}]
            puts $trim [format "  round %d: capture clock +%.3f ns, capture slack about %.3f ns" $round $step $slack]
        } elseif {$slack > $trim_high && $slack - 0.95 * $step >= $trim_low} {
            set last ""
            foreach inst [$block getInsts] {
                if {[string match ${name}_capture_delay_* [$inst getName]]} { set last $inst }
            }
            if {$last eq ""} break
            $last setDoNotTouch 0
            remove_buffers [$last getName]
            set slack [expr {$slack - 0.95 * $step}]
            puts $trim [format "  round %d: capture delay buffer %s taken out, capture slack about %.3f ns" $round [$last getName] $slack]
        } else {
            break
        }
    }
}
close $trim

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
