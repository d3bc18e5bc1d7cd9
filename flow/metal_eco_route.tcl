# Metal-only ECO, second step: the patch's nets routed in a scratch session while every other
# net stays exactly as drawn. Each held net becomes special wiring with its shapes, which the
# router only avoids, and the touched nets are routed anew up to the ECO's top layer. The splice
# into the patched DEF follows in metal_eco_splice.py.
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/metal_eco.settings.tcl

set ::clock_tree_built 1
read_views
read_def $::env(ECO_DEF)
set block [ord::get_db_block]
set_thread_count $route_threads

# Nets to route
set touched {}
set channel [open $::env(ECO_NETS)]
foreach line [split [read $channel] \n] {
    # Names keep their escaped brackets, so the line is not read as a list.
    set name [lindex [split [string trim $line] " "] 0]
    if {$name ne ""} { dict set touched $name 1 }
}
close $channel

# Pin access
# Around each pin of a touched net, the held wiring on Via1 and Metal2 leaves the router no
# access point (DRT-0073). Signal nets with such shapes within the margin below are routed again
# too, unless they reach Metal5 or are clock nets.
proc wire_shapes {net} {
    set found {}
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            set name [expr {$via eq "NULL" ? [[$shape getVia] getName] : [$via getName]}]
            lappend found [list $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        } else {
            lappend found [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return $found
}
set margin [expr {round($eco_access_margin * [$block getDbUnitsPerMicron])}]
set windows {}
dict for {name flag} $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "no net $name" }
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend windows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set freed {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isSpecial] || [dict exists $touched [$net getName]]} continue
    set shapes [wire_shapes $net]
    if {[lsearch -glob $shapes {Metal5 *}] >= 0 || [lsearch -glob $shapes {Via4*}] >= 0} continue
    set near 0
    foreach shape $shapes {
        lassign $shape layer x0 y0 x1 y1
        if {![string match Via1* $layer] && $layer ne "Metal2"} continue
        foreach window $windows {
            lassign $window wx0 wy0 wx1 wy1
            if {$x1 > $wx0 - $margin && $x0 < $wx1 + $margin && $y1 > $wy0 - $margin && $y0 < $wy1 + $margin} {
                set near 1
                break
            }
        }
        if {$near} break
    }
    if {$near} { dict set freed [$net getName] 1 }
}
puts "ECO: [dict size $freed] neighbour nets routed again for pin access"
set touched [dict merge $touched $freed]
set channel [open $reports/eco_route.nets.txt w]
puts $channel [join [lsort [dict keys $touched]] \n]
close $channel

# Held nets as special wiring
set held 0
set held_nets {}
set shape_count 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    set wire [$net getWire]
    if {[dict exists $touched [$net getName]]} {
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        continue
    }
    if {$wire eq "NULL"} continue
    set special [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                [$shape xMax] [$shape yMax] NONE
        }
        incr shape_count
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    lappend held_nets $net
    incr held
}
puts "ECO: $held nets held with $shape_count shapes, [dict size $touched] nets to route"

# Routing of the touched nets, below the layers that the ECO keeps
set_routing_layers -signal $eco_routing_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/eco_route.congestion.rpt -verbose
detailed_route -output_drc $reports/eco_route.drc.rpt \
    -bottom_routing_layer [lindex [split $eco_routing_layers -] 0] \
    -top_routing_layer [lindex [split $eco_routing_layers -] 1] -verbose 1
check_antennas -report_file $reports/eco_route.antenna.rpt

# Only the routed nets keep wiring in the scratch DEF, from which the splice takes them.
foreach net $held_nets {
    $net destroySWires
}
write_def $::env(ECO_ROUTED_DEF)
