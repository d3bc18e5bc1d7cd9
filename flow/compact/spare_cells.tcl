# Spare cells on a regular grid over the core, for late fixes in metal only, with spare flops on
# every clock tree and behind no clock gate: lp's stage (flow/lp/spare_cells.tcl) with one change
# for the compact top. With spare_band_row set, a row of the grid lies on the centre line of the
# band between the partitions and the VC SRAMs (plan, Compact derivative, design review C2): the
# band's free height between the macros' clearances is under the row pitch, so that a grid
# centred on the core, as lp's, can put no row in it. Without it the grid is lp's.
source [file dirname [info script]]/common.tcl

load_stage 6_scan_stitch
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Places that standard cells can't take
# Macros with their halos, placement blockages and regions that belong to other cells.
set taken {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend taken [list [expr {[$box xMin] / double($dbu) - $spare_clearance}] \
        [expr {[$box yMin] / double($dbu) - $spare_clearance}] \
        [expr {[$box xMax] / double($dbu) + $spare_clearance}] \
        [expr {[$box yMax] / double($dbu) + $spare_clearance}]]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend taken [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend taken [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
}

# The lower edge of the row that holds a point, or nothing where the point is taken
proc row_at {x y width} {
    foreach box $::taken {
        lassign $box x0 y0 x1 y1
        if {$x + $width > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return {}
        }
    }
    set dbu [$::block getDbUnitsPerMicron]
    foreach row [$::block getRows] {
        set box [$row getBBox]
        if {$y * $dbu >= [$box yMin] && $y * $dbu < [$box yMax]
                && $x * $dbu >= [$box xMin] && ($x + $width) * $dbu <= [$box xMax]} {
            return [expr {[$box yMin] / double($dbu)}]
        }
    }
    return {}
}

# Clocks of the spare flops
# For each clock port in spare_flop_clocks, the net behind it that reaches the most flops before
# the tree is built, so that a spare flop joins that tree like any other register. The nets are
# found forward from the port through buffers, inverters and clock multiplexers, not through
# clock gates.
proc flop_loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"
                && [string match sg13g2_*dfrbp* [[[$iterm getInst] getMaster] getName]]} {
            incr count
        }
    }
    return $count
}
proc clock_net_of {port} {
    set bterm [$::block findBTerm $port]
    if {$bterm eq "NULL"} { error "no clock port $port" }
    set waiting [list [$bterm getNet]]
    set seen {}
    set best ""
    set best_count 0
    while {[llength $waiting]} {
        set net [lindex $waiting 0]
        set waiting [lrange $waiting 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set count [flop_loads $net]
        if {$count > $best_count} {
            set best $net
            set best_count $count
        }
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![regexp {^sg13g2_(buf|inv|mux2)_} $master]} continue
            foreach out [$inst getITerms] {
                if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} { lappend waiting [$out getNet] }
            }
        }
    }
    if {$best eq ""} { error "no flop is clocked from port $port" }
    puts "Spare flops on $port are clocked by net [$best getName] ($best_count flops)"
    return $best
}
set spare_clock_nets {}
foreach port $spare_flop_clocks {
    if {![dict exists $spare_clock_nets $port]} {
        dict set spare_clock_nets $port [clock_net_of $port]
    }
}
set flop_clock_ports {}

# One point of the grid
# The gates of a point sit side by side along one row, and legalization moves them by a few
# sites at most. Every input is tied low through a tie cell of at most eight loads, the flop's
# reset and scan enable high, and every output stays open.
proc new_cell {master_name name x y} {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} {
        error "no cell $master_name"
    }
    set inst [odb::dbInst_create $::block $master $name]
    set dbu [$::block getDbUnitsPerMicron]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc add_point {prefix x y with_flop clock_net} {
    set dbu [$::block getDbUnitsPerMicron]
    set cells {}
    set low_nets {}
    foreach index {0 1} {
        set tie_cell [new_cell $::spare_tie_low ${prefix}_tielo$index $x $y]
        set net [odb::dbNet_create $::block ${prefix}_low$index]
        [$tie_cell findITerm L_LO] connect $net
        $tie_cell setDoNotTouch 1
        lappend low_nets $net
        set x [expr {$x + [[$tie_cell getMaster] getWidth] / double($dbu)}]
    }
    set next 0
    foreach {master count} $::spare_gates {
        for {set copy 0} {$copy < $count} {incr copy} {
            set kind [string map {sg13g2_ ""} $master]
            set inst [new_cell $master ${prefix}_${kind}_$copy $x $y]
            foreach mterm [[$inst getMaster] getMTerms] {
                if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
                [$inst findITerm [$mterm getName]] connect [lindex $low_nets [expr {$next / 8}]]
                incr next
            }
            $inst setDoNotTouch 1
            lappend cells $inst
            set x [expr {$x + [[$inst getMaster] getWidth] / double($dbu)}]
        }
    }
    if {$with_flop} {
        set tie_cell [new_cell $::spare_tie_high ${prefix}_tiehi $x $y]
        set high [odb::dbNet_create $::block ${prefix}_high]
        [$tie_cell findITerm L_HI] connect $high
        $tie_cell setDoNotTouch 1
        set x [expr {$x + [[$tie_cell getMaster] getWidth] / double($dbu)}]
        set flop [new_cell $::spare_flop ${prefix}_flop $x $y]
        foreach pin {RESET_B SCE} {
            [$flop findITerm $pin] connect $high
        }
        foreach pin {D SCD} {
            [$flop findITerm $pin] connect [lindex $low_nets [expr {$next / 8}]]
            incr next
        }
        [$flop findITerm CLK] connect $clock_net
        $high setDoNotTouch 1
        lappend cells $flop
    }
    if {$next > 16} {
        error "$prefix: $next tied inputs, more than two tie cells drive"
    }
    foreach net $low_nets {
        $net setDoNotTouch 1
    }
    return $cells
}

# Width of one point, for the test against macros and rows
set point_width 0.0
foreach {master count} [concat $spare_gates [list $spare_tie_low 2 $spare_tie_high 1 $spare_flop 1]] {
    set point_width [expr {$point_width + $count * [[$db findMaster $master] getWidth] / double($dbu)}]
}

# The grid
set site_width [expr {[[find_site $site] getWidth] / double($dbu)}]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set columns [expr {int(($core_x1 - $core_x0) / $spare_pitch_x)}]
set margin_x [expr {($core_x1 - $core_x0 - ($columns - 1) * $spare_pitch_x) / 2}]
if {$spare_band_row} {
    # The band: from the partitions' north edge to the lowest SRAM's south edge
    set band_bottom 0.0
    set band_top $core_y1
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        set box [$inst getBBox]
        if {[$master getName] eq $sram_master} {
            set band_top [expr {min($band_top, [$box yMin] / double($dbu))}]
        } else {
            set band_bottom [expr {max($band_bottom, [$box yMax] / double($dbu))}]
        }
    }
    set band_centre [expr {($band_bottom + $band_top) / 2}]
    set first_y [expr {$band_centre - floor(($band_centre - $core_y0) / $spare_pitch_y) * $spare_pitch_y}]
    set rows [expr {int(($core_y1 - $first_y) / $spare_pitch_y) + 1}]
    set margin_y [expr {$first_y - $core_y0}]
    puts [format "Spare grid: a row on the band's centre line at %.2f um (band %.2f-%.2f um)" $band_centre $band_bottom $band_top]
} else {
    set rows [expr {int(($core_y1 - $core_y0) / $spare_pitch_y)}]
    set margin_y [expr {($core_y1 - $core_y0 - ($rows - 1) * $spare_pitch_y) / 2}]
}
set points 0
set spare_count 0
set flop_count 0
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$core_x0 + $margin_x + $column * $spare_pitch_x - $point_width / 2}]
        set y [expr {$core_y0 + $margin_y + $row * $spare_pitch_y}]
        set y [row_at $x $y $point_width]
        if {$y eq ""} continue
        set x [expr {round($x / $site_width) * $site_width}]
        set with_flop [expr {($row + $column) % 2 == 0}]
        set port [lindex $spare_flop_clocks [expr {$flop_count % [llength $spare_flop_clocks]}]]
        set cells [add_point spare_${row}_$column $x $y $with_flop [dict get $spare_clock_nets $port]]
        incr points
        incr spare_count [llength $cells]
        if {$with_flop} { dict incr flop_clock_ports $port }
        incr flop_count $with_flop
    }
}
global_connect

set logic 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ![string match spare_* [$inst getName]]} {
        incr logic
    }
}
puts [format "Spare cells: %d points of a %.0f x %.0f um grid, %d gates and flops (%d flops), %.2f%% of %d cells" \
    $points $spare_pitch_x $spare_pitch_y $spare_count $flop_count [expr {100.0 * $spare_count / $logic}] $logic]
puts "Spare flops by clock: $flop_clock_ports"
foreach port $spare_flop_clocks {
    if {![dict exists $flop_clock_ports $port]} { error "no spare flop on $port" }
}

report_stage 6_spare_cells
save_stage 6_spare_cells
