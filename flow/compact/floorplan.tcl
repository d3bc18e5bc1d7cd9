# Floorplan of the compact derivative: the level's floorplan at the compact outline (the grade's
# fixed-outline partition floorplan at outline_side, revision A's top floorplan with the compact
# partition and band), then every signal pin placed on lp's edge in lp's order along it, at a
# place that moves with the outline (plan, Compact derivative, Pins). lp's pins are revision B's,
# listed in flow/lp/LEVEL.pins.tcl. Along each edge a group of pins is mapped linearly from its
# span in lp onto its span in the compact outline, put on the pin layer's track grid, and pushed
# apart to at least two tracks where the mapping brought neighbours closer.
set compact_dir [file dirname [info script]]
source $compact_dir/$::env(LEVEL).floorplan.tcl
source $compact_dir/$::env(LEVEL).pins.tcl

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
if {$dbu != $lp_pin_units} {
    error "database units $dbu differ from the pin list's $lp_pin_units"
}
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]
lassign $lp_pin_die - - lp_width lp_height
set lp_width [expr {$lp_width / double($dbu)}]
set lp_height [expr {$lp_height / double($dbu)}]
if {[expr {$outline_rows * [[find_site $site] getHeight]}] != [$die yMax]} {
    error "die height $height is not the $outline_rows rows of the settings"
}

# lp's pins by edge: name, layer, centre along the edge, width along it and depth into the die
set edges {}
foreach entry $lp_pins {
    lassign $entry name layer_name x1 y1 x2 y2
    set x1 [expr {$x1 / double($dbu)}]
    set y1 [expr {$y1 / double($dbu)}]
    set x2 [expr {$x2 / double($dbu)}]
    set y2 [expr {$y2 / double($dbu)}]
    if {$y1 == 0} {
        dict lappend edges south [list $name $layer_name [expr {($x1 + $x2) / 2}] [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
    } elseif {abs($y2 - $lp_height) < 1e-6} {
        dict lappend edges north [list $name $layer_name [expr {($x1 + $x2) / 2}] [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
    } elseif {$x1 == 0} {
        dict lappend edges west [list $name $layer_name [expr {($y1 + $y2) / 2}] [expr {$y2 - $y1}] [expr {$x2 - $x1}]]
    } elseif {abs($x2 - $lp_width) < 1e-6} {
        dict lappend edges east [list $name $layer_name [expr {($y1 + $y2) / 2}] [expr {$y2 - $y1}] [expr {$x2 - $x1}]]
    } else {
        error "lp's pin $name lies on no edge"
    }
}

# The track pitch and offset of a pin layer across the edge's direction: the floorplan makes the
# tracks of Metal1 to Metal5 from the origin at track_pitch_x and track_pitch_y
proc track_grid {layer_name along} {
    if {$layer_name ni {Metal2 Metal3 Metal4 Metal5}} { error "no track pitch for pin layer $layer_name" }
    return [list 0.0 [expr {$along eq "x" ? $::track_pitch_x : $::track_pitch_y}]]
}

# Place the pins of one group: from lp's span [from0, from1] onto [to0, to1], in lp's order
set placed {}
proc place_group {edge pins from0 from1 to0 to1} {
    global block tech dbu width height placed
    set pins [lsort -real -index 2 $pins]
    set scale [expr {$from1 > $from0 ? ($to1 - $to0) / double($from1 - $from0) : 1.0}]
    set along [expr {$edge in {north south} ? "x" : "y"}]
    lassign [track_grid [lindex $pins 0 1] $along] origin step
    set gap [expr {2 * $step}]
    # Linear map onto the track grid, then neighbours pushed apart forward to two tracks, and back
    # again from the span's last track where the push ran past it
    set at {}
    foreach pin $pins {
        set position [expr {$to0 + ([lindex $pin 2] - $from0) * $scale}]
        lappend at [expr {$origin + round(($position - $origin) / $step) * $step}]
    }
    for {set i 1} {$i < [llength $at]} {incr i} {
        if {[lindex $at $i] < [lindex $at [expr {$i - 1}]] + $gap - 1e-6} {
            lset at $i [expr {[lindex $at [expr {$i - 1}]] + $gap}]
        }
    }
    set last [expr {$origin + floor(($to1 - $origin) / $step + 1e-6) * $step}]
    if {[lindex $at end] > $last} { lset at end $last }
    for {set i [expr {[llength $at] - 2}]} {$i >= 0} {incr i -1} {
        if {[lindex $at $i] > [lindex $at [expr {$i + 1}]] - $gap + 1e-6} {
            lset at $i [expr {[lindex $at [expr {$i + 1}]] - $gap}]
        }
    }
    if {[lindex $at 0] < $to0 - $step} {
        error "the $edge group of [llength $pins] pins does not fit into $to0-$to1 um"
    }
    foreach pin $pins position $at {
        lassign $pin name layer_name centre span depth
        set half [expr {$span / 2}]
        switch $edge {
            south { set box [list [expr {$position - $half}] 0 [expr {$position + $half}] $depth] }
            north { set box [list [expr {$position - $half}] [expr {$height - $depth}] [expr {$position + $half}] $height] }
            west { set box [list 0 [expr {$position - $half}] $depth [expr {$position + $half}]] }
            east { set box [list [expr {$width - $depth}] [expr {$position - $half}] $width [expr {$position + $half}]] }
        }
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} { error "lp's pin $name is no port of this netlist" }
        foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
        set bpin [odb::dbBPin_create $bterm]
        lassign $box x1 y1 x2 y2
        odb::dbBox_create $bpin [$tech findLayer $layer_name] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
            [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
        $bpin setPlacementStatus PLACED
        lappend placed $name
    }
    puts [format "Pins: %d on the %s edge, lp's %.2f-%.2f um to %.2f-%.2f um, placed %.2f-%.2f um" \
        [llength $pins] $edge $from0 $from1 $to0 $to1 [lindex $at 0] [lindex $at end]]
}

proc span_of {pins} {
    set centres [lmap pin $pins { lindex $pin 2 }]
    return [list [tcl::mathfunc::min {*}$centres] [tcl::mathfunc::max {*}$centres]]
}

if {$level eq "pdc_quad"} {
    # The ADC pins keep their places east of the south ring, beside the capture logic. The north
    # pins keep their start east of the north ring and end as far from the outline's east end as
    # lp's last one did.
    foreach edge {south north} {
        if {![dict exists $edges $edge]} { error "lp has no pin on the $edge edge" }
    }
    lassign [span_of [dict get $edges south]] from0 from1
    place_group south [dict get $edges south] $from0 $from1 $from0 $from1
    lassign [span_of [dict get $edges north]] from0 from1
    place_group north [dict get $edges north] $from0 $from1 $from0 [expr {$from1 - ($lp_width - $width)}]
} else {
    # South: each quadrant's ADC pins move with its partition, so that they stay under the
    # partition's own ADC pins.
    set partition_x {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $partition_master} continue
        regexp {(\d+)} [$inst getName] -> index
        dict set partition_x $index [expr {[[$inst getBBox] xMin] / double($dbu)}]
    }
    set by_quad {}
    foreach pin [dict get $edges south] {
        if {![regexp {^adc_?clk(\d)$|^adc(\d)_} [lindex $pin 0] -> a b]} { error "south pin [lindex $pin 0] of no quadrant" }
        dict lappend by_quad "$a$b" $pin
    }
    foreach index [lsort [dict keys $by_quad]] {
        lassign [span_of [dict get $by_quad $index]] from0 from1
        # lp's partition stood at the same margin, one lp partition and channel apart
        set lp_x [expr {$edge_margin + $index * ($lp_partition_side + $partition_channel)}]
        set shift [expr {[dict get $partition_x $index] - $lp_x}]
        place_group south [dict get $by_quad $index] $from0 $from1 [expr {$from0 + $shift}] [expr {$from1 + $shift}]
    }
    # North: the host-side pins in the middle gap of the VC SRAM row, as in lp
    set edges_x {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $sram_master} continue
        lappend edges_x [expr {[[$inst getBBox] xMin] / double($dbu)}] [expr {[[$inst getBBox] xMax] / double($dbu)}]
    }
    set edges_x [lsort -real $edges_x]
    set middle [expr {[llength $edges_x] / 2}]
    set gap_west [expr {[lindex $edges_x [expr {$middle - 1}]] + $sram_halo}]
    set gap_east [expr {[lindex $edges_x $middle] - $sram_halo}]
    lassign [span_of [dict get $edges north]] from0 from1
    set span [expr {min($from1 - $from0, $gap_east - $gap_west - 4)}]
    set to0 [expr {($gap_west + $gap_east - $span) / 2}]
    place_group north [dict get $edges north] $from0 $from1 $to0 [expr {$to0 + $span}]
    # East: the link pins in the band, at the same share of its height as in lp
    set band_bottom [expr {$south_strip + $partition_height}]
    set band_top [expr {$buffer_y - $sram_halo}]
    lassign $lp_band lp_band_bottom lp_band_top
    lassign [span_of [dict get $edges east]] from0 from1
    set to0 [expr {$band_bottom + ($from0 - $lp_band_bottom) * ($band_top - $band_bottom) / ($lp_band_top - $lp_band_bottom)}]
    set to1 [expr {$band_bottom + ($from1 - $lp_band_bottom) * ($band_top - $band_bottom) / ($lp_band_top - $lp_band_bottom)}]
    place_group east [dict get $edges east] $from0 $from1 $to0 $to1
}

# Channels and margins beside the partitions
# At the top, the channels between the partitions and the margins beside the row of partitions take
# no cell: the channels lose their rows (so that they carry no rail that no strap reaches), and the
# margins, whose rails join the south strip's to the band's, get placement blockages. The first compact global route (run 28) overflowed most at the
# mouth of the channel between partitions 1 and 2, where the placer had put 70 cells into the
# channel's rows, whose wires then climbed its 20 um to the band. Both hold from the south strip
# up to the partitions' north edge; the strip and the band keep their rows.
if {$level eq "pdc_top"} {
    set spans {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $partition_master} continue
        set box [$inst getBBox]
        lappend spans [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
            [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
    set spans [lsort -real -index 0 $spans]
    set core [$block getCoreArea]
    set edges_x [list [expr {[$core xMin] / double($dbu)}]]
    foreach span $spans { lappend edges_x [lindex $span 0] [lindex $span 1] }
    lappend edges_x [expr {[$core xMax] / double($dbu)}]
    set free_bottom [expr {[lindex $spans 0 2] - $partition_halo}]
    set free_top [lindex $spans 0 3]
    set blocked 0
    set removed 0
    set index 0
    foreach {x0 x1} $edges_x {
        incr index
        if {$x1 - $x0 < 0.01} continue
        if {$index == 1 || $index == [llength $edges_x] / 2} {
            # A margin: its rows carry the rails that join the strip's to the band's, so they stay
            # and take a placement blockage
            create_blockage -region [list $x0 $free_bottom $x1 $free_top]
            incr blocked
            continue
        }
        # A channel: its rows go, since no strap of the grid need fall on them
        foreach row [$block getRows] {
            set box [$row getBBox]
            if {[$box xMin] >= round($x0 * $dbu) - 1 && [$box xMax] <= round($x1 * $dbu) + 1
                    && [$box yMin] >= round($free_bottom * $dbu) - 1 && [$box yMin] < round($free_top * $dbu)} {
                odb::dbRow_destroy $row
                incr removed
            }
        }
    }
    puts [format "Channels and margins: %d channel rows removed, %d margins blocked, from %.2f to %.2f um" $removed $blocked $free_bottom $free_top]
}

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $placed} { error "port [$bterm getName] has no pin in lp's list" }
}
puts "Pins: [llength $placed] signal pins placed on lp's edges in lp's order"

report_stage 2_floorplan
save_stage 2_floorplan
