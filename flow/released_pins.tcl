# Released pins: where the level's settings name a pin list (released_pins_file, written by
# flow/lp/pins_from_def.py from a routed DEF of a release), every signal pin moves to its place in
# that list, so that a new layout keeps the pins that chips were built with. Settings that name
# no list leave the pins as placed; lp and the compact derivative place theirs in a floorplan step
# of their own.
if {[info exists released_pins_file]} {
    source $released_pins_file
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    if {[$block getDbUnitsPerMicron] != $lp_pin_units} {
        error "database units [$block getDbUnitsPerMicron] differ from $released_pins_file's $lp_pin_units"
    }
    set die [$block getDieArea]
    set die_now [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    if {$die_now ne $lp_pin_die} {
        error "die area $die_now differs from $released_pins_file's $lp_pin_die"
    }
    set moved 0
    set listed {}
    foreach entry $lp_pins {
        lassign $entry name layer_name x1 y1 x2 y2
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} { error "pin $name of $released_pins_file is no port of this netlist" }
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
        if {[$bterm getName] ni $listed} { error "port [$bterm getName] has no pin in $released_pins_file" }
    }
    puts "Pins: $moved signal pins placed as listed in $released_pins_file"
}
