# Reset release trees of the 140 MHz grade: every net that reaches more reset pins than one cell
# may drive is rebuilt as a balanced buffer tree, and the tree is held from repair, so that timing
# repair can't string its loads into chains of buffers.
source [file dirname [info script]]/common.tcl

load_stage 6_spare_cells
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc is_buffer {inst} {
    return [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]
}
proc is_inverter {inst} {
    return [regexp {^sg13g2_inv_} [[$inst getMaster] getName]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} { return $iterm }
    }
    return ""
}

# The loads of a net behind any buffers and inverters on it (placement's repair strings both on
# long nets), each with the count of inversions on its way, and those buffers and inverters
proc gather {net {parity 0}} {
    set loads {}
    set cells {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set buffer [is_buffer $inst]
        if {($buffer || [is_inverter $inst]) && ![$inst isDoNotTouch]} {
            lappend cells $inst
            set out [[$inst findITerm [expr {$buffer ? "X" : "Y"}]] getNet]
            if {$out ne "NULL"} {
                lassign [gather $out [expr {$buffer ? $parity : 1 - $parity}]] more_loads more_cells
                lappend loads {*}$more_loads
                lappend cells {*}$more_cells
            }
        } else {
            lappend loads [list $iterm $parity]
        }
    }
    return [list $loads $cells]
}

proc centre_of {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Splits items {x y payload} into groups of at most fanout, by halving along the longer side of
# their box, with as many groups as their count needs
proc split_groups {items groups} {
    if {$groups <= 1} { return [list $items] }
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set wide [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                    ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    set sorted [lsort -integer -index [expr {$wide ? 0 : 1}] $items]
    set first_groups [expr {$groups / 2}]
    set count [llength $sorted]
    set first [expr {min($::reset_tree_fanout * $first_groups,
                         int(ceil(double($count) * $first_groups / $groups)))}]
    set first [expr {max($first, $count - $::reset_tree_fanout * ($groups - $first_groups))}]
    return [concat [split_groups [lrange $sorted 0 [expr {$first - 1}]] $first_groups] \
                   [split_groups [lrange $sorted $first end] [expr {$groups - $first_groups}]]]
}

proc new_buffer {master_name name x y} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master_name] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend ::tree_cells $inst
    return $inst
}

# Roots: nets driven by anything but a buffer or inverter that reach more than a fanout of reset
# pins, all through an even number of inversions
set roots {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isDoNotTouch]} continue
    set driver [driver_of $net]
    if {$driver eq "" || [is_buffer [$driver getInst]] || [is_inverter [$driver getInst]]} continue
    if {[regexp {^sg13g2_tie} [[[$driver getInst] getMaster] getName]]} continue
    lassign [gather $net] loads buffers
    set inverted [llength [lsearch -all -index 1 $loads 1]]
    set loads [lmap load $loads {lindex $load 0}]
    set resets [llength [lsearch -all [lmap iterm $loads {[$iterm getMTerm] getName}] RESET_B]]
    if {$resets > $reset_tree_fanout && !$inverted} {
        lappend roots [list $net $loads $buffers $resets]
    } elseif {$resets > $reset_tree_fanout} {
        puts "Net [$net getName] reaches $inverted of its [llength $loads] loads inverted and is left as it is"
    }
}
if {![llength $roots]} { error "no reset release net found" }

set report [open $reports/6_reset_tree.trees.rpt w]
set tree 0
set tree_cells {}
set tree_nets {}
foreach root $roots {
    lassign $root net loads buffers resets
    set driver [driver_of $net]
    set driver_name [[$driver getInst] getName]/[[$driver getMTerm] getName]
    # The old buffers and inverters go, with the nets that they drove.
    foreach buffer $buffers {
        set out [[$buffer findITerm [expr {[is_buffer $buffer] ? "X" : "Y"}]] getNet]
        foreach iterm [$buffer getITerms] { $iterm disconnect }
        odb::dbInst_destroy $buffer
        if {$out ne "NULL" && ![llength [$out getITerms]] && ![llength [$out getBTerms]]} { odb::dbNet_destroy $out }
    }
    foreach iterm $loads { $iterm disconnect }

    # Levels from the loads up: clusters of at most a fanout, a buffer at the centre of each
    set items [lmap iterm $loads {concat [centre_of $iterm] [list $iterm]}]
    set level 0
    set counts {}
    while {$level == 0 || [llength $items] > $reset_tree_fanout} {
        set groups [expr {int(ceil(double([llength $items]) / $reset_tree_fanout))}]
        set master [expr {$level == 0 ? $reset_tree_leaf_buffer : $reset_tree_inner_buffer}]
        set next {}
        set index 0
        foreach group [split_groups $items $groups] {
            set x [expr {round([tcl::mathop::+ 0 {*}[lmap item $group {lindex $item 0}]] / double([llength $group]))}]
            set y [expr {round([tcl::mathop::+ 0 {*}[lmap item $group {lindex $item 1}]] / double([llength $group]))}]
            set buffer [new_buffer $master reset_tree${tree}_l${level}_$index $x $y]
            set out [odb::dbNet_create $block reset_tree${tree}_l${level}_${index}_net]
            [$buffer findITerm X] connect $out
            foreach item $group { [lindex $item 2] connect $out }
            lappend tree_nets $out
            lappend next [list $x $y [$buffer findITerm A]]
            incr index
        }
        lappend counts [llength $next]
        set items $next
        incr level
    }
    set x [expr {round([tcl::mathop::+ 0 {*}[lmap item $items {lindex $item 0}]] / double([llength $items]))}]
    set y [expr {round([tcl::mathop::+ 0 {*}[lmap item $items {lindex $item 1}]] / double([llength $items]))}]
    set buffer [new_buffer $reset_tree_root_buffer reset_tree${tree}_root $x $y]
    set out [odb::dbNet_create $block reset_tree${tree}_root_net]
    [$buffer findITerm X] connect $out
    foreach item $items { [lindex $item 2] connect $out }
    lappend tree_nets $out
    [$buffer findITerm A] connect $net
    lappend tree_nets $net
    set line [format "tree %d: net %s from %s, %d loads (%d reset pins), %d old buffers and inverters removed, depth %d (root, then %s buffers a level down to the leaves)" \
        $tree [$net getName] $driver_name [llength $loads] $resets [llength $buffers] [expr {$level + 1}] \
        [join [lreverse $counts] ", "]]
    puts $line
    puts $report $line
    incr tree
}
close $report
# Held from repair once every connection is made
foreach inst $tree_cells { $inst setDoNotTouch 1 }
foreach net $tree_nets { $net setDoNotTouch 1 }

report_stage 6_reset_tree
save_stage 6_reset_tree
