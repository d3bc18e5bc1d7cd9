# Global routing, timing repair on the routed estimate, and antenna repair
source [file dirname [info script]]/common.tcl

set ::clock_tree_built 1
load_stage 8_shift_hold $repair_corners

# Diodes at the partitions' inputs
# The partition's abstract gives the gate area behind each input but no diode, so a long wire of
# the top into it can break the antenna rule; one diode stands beside each input pin.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach inst [$block getInsts] {
    if {![info exists partition_master] || [[$inst getMaster] getName] ne $partition_master} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        set pin [regsub -all {[^A-Za-z0-9]+} [[$iterm getMTerm] getName] _]
        set diode [odb::dbInst_create $block $diode_master [$inst getName]_${pin}_diode]
        [$diode findITerm A] connect $net
        set box [$iterm getBBox]
        $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin]
        $diode setPlacementStatus PLACED
        incr diodes
    }
}

# Diodes at the loads of the level's own inputs
# Placement repair can leave a port's first gate far from the port, and then nothing but that
# gate's input hangs on the long wire. The router's antenna repair could not place a diode on one
# such net of the top (scan_in[3], 850 um), so each load of an input port gets one beforehand.
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set port [regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [[$iterm getInst] getMaster] eq $diode_master} continue
        if {[[[$iterm getInst] getMaster] isBlock]} continue
        set diode [odb::dbInst_create $block $diode_master port_${port}_diode_$count]
        [$diode findITerm A] connect $net
        set box [$iterm getBBox]
        $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin]
        $diode setPlacementStatus PLACED
        incr count
        incr diodes
    }
}

if {$diodes} {
    puts "Antenna diodes at partition inputs and input port loads: $diodes"
    global_connect
    detailed_placement
}

# Layers and capacity
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -congestion_report_file $reports/9_congestion.rpt -verbose

# Repair on the routes
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}[tool_options hold_repair]
detailed_placement
global_route -start_incremental
global_route -end_incremental -congestion_report_file $reports/9_congestion_final.rpt

# Antennas
repair_antennas -iterations 5 -ratio_margin $antenna_margin
detailed_placement
check_placement -verbose

estimate_parasitics -global_routing
report_stage 9_global_route
write_guides $results/9_global_route.guide
save_stage 9_global_route
