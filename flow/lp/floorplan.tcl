# Floorplan of the low-power implementation: the level's floorplan (revision A's for the top, the
# grade's fixed outline for the partition), then every signal pin moved to where revision B has it
# (flow/lp/LEVEL.pins.tcl, generated from revision B's routed DEF), so that a chip built with
# revision B takes lp without rerouting.
set lp_dir [file dirname [info script]]
source $lp_dir/$::env(LEVEL).floorplan.tcl
source $lp_dir/$::env(LEVEL).pins.tcl

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
if {[$block getDbUnitsPerMicron] != $lp_pin_units} {
    error "database units [$block getDbUnitsPerMicron] differ from the pin list's $lp_pin_units"
}
set die [$block getDieArea]
set die_now [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
if {$die_now ne $lp_pin_die} {
    error "die area $die_now differs from revision B's $lp_pin_die"
}
set moved 0
set listed {}
foreach entry $lp_pins {
    lassign $entry name layer_name x1 y1 x2 y2
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "revision B's pin $name is no port of this netlist" }
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} { error "no layer $layer_name for pin $name" }
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
    $bpin setPlacementStatus PLACED
    lappend listed $name
    incr moved
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $listed} { error "port [$bterm getName] has no pin in revision B's list" }
}
puts "Pins: $moved signal pins placed as revision B's"

report_stage 2_floorplan
save_stage 2_floorplan
