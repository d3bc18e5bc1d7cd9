# Gate on the placed and stitched database with its spare cells: constraints, macros and supplies
source [file dirname [info script]]/common.tcl

read_views
read_db $results/6_spare_cells.odb
set block [ord::get_db_block]
set faults {}

# Constraints, read once more so that a name that matches nothing shows in this log
with_output_to_variable sdc_log {read_constraints}
foreach line [split $sdc_log \n] {
    if {[string match {*WARNING STA*} $line] || [string match {*ERROR*} $line]} {
        lappend faults "constraints: $line"
    }
}
set_flow_dont_use
with_output_to_variable unconstrained {check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops}
if {[string trim $unconstrained] ne ""} {
    lappend faults "timing setup: [lindex [split [string trim $unconstrained] \n] 0]"
}

# Macros inside the core, on the grid, fixed and apart
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend faults "macro $name lies outside the die"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend faults "macro $name is off the manufacturing grid"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "macro $name is not fixed"
    }
}
foreach first $macros {
    foreach second $macros {
        if {[$first getId] >= [$second getId]} continue
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend faults "macros [$first getName] and [$second getName] overlap"
        }
    }
}

# Every supply pin on a supply net, and each grid in one piece (the cells are not legal yet)
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
            incr open_supplies
            if {$open_supplies <= 5} { lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected" }
        }
    }
}
foreach net_name {VDD VSS} {
    if {[catch {check_power_grid -net $net_name -floorplanning} message]} {
        lappend faults "grid $net_name: $message"
    }
}

if {[llength $faults]} {
    foreach fault $faults { puts "GATE FAIL $fault" }
    exit 1
}
puts "GATE PASS [llength $macros] macros, supplies connected, every endpoint constrained"
