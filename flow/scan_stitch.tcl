# Scan chains stitched by location after the first global placement, one clock domain a chain
source [file dirname [info script]]/common.tcl

load_stage 5_global_place
set db [ord::get_db]
set block [ord::get_db_block]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} { return $iterm }
    }
    return NULL
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} { lappend loads $iterm }
    }
    return $loads
}

# The clock port behind a register's clock pin, through clock gates, buffers and the functional
# input (A0) of the clock muxes
proc clock_root {net} {
    while 1 {
        set ports [$net getBTerms]
        if {[llength $ports]} { return [[lindex $ports 0] getName] }
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return "" }
        set cell [$driver getInst]
        switch -glob [[$cell getMaster] getName] {
            sg13g2_slgcp_* - sg13g2_lgcp_* { set pin CLK }
            sg13g2_mux2_* { set pin A0 }
            sg13g2_buf_* - sg13g2_inv_* { set pin A }
            default { return "" }
        }
        set net [[$cell findITerm $pin] getNet]
    }
}

# Scan flops by clock domain
set domain_flops [dict create]
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} continue
    set root [clock_root [[$inst findITerm CLK] getNet]]
    dict lappend domain_flops $root $inst
    set domain($inst) $root
}
foreach root [dict keys $domain_flops] {
    if {![dict exists $scan_chains $root]} {
        error "[llength [dict get $domain_flops $root]] scan flops on clock '$root', which has no chain"
    }
}

# The cell or port that drives a net, behind buffers and inverters
proc source_of {net} {
    while 1 {
        set ports [$net getBTerms]
        if {[llength $ports]} { return [lindex $ports 0] }
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return NULL }
        set cell [$driver getInst]
        if {![string match sg13g2_buf_* [[$cell getMaster] getName]] && ![string match sg13g2_inv_* [[$cell getMaster] getName]]} {
            return $cell
        }
        set net [[$cell findITerm A] getNet]
    }
}

# A first synchronizer stage takes its D from a register of another domain, or, in a reset
# synchronizer, from a tie cell while its reset comes straight from a port.
proc is_first_stage {inst} {
    set source [source_of [[$inst findITerm D] getNet]]
    if {$source eq "NULL" || [$source getTypeName] ne "dbInst"} { return 0 }
    if {[info exists ::domain($source)]} {
        return [expr {$::domain($source) ne $::domain($inst)}]
    }
    set reset [source_of [[$inst findITerm RESET_B] getNet]]
    return [expr {[string match sg13g2_tie* [[$source getMaster] getName]] && $reset ne "NULL"
        && [$reset getTypeName] eq "dbBTerm"}]
}

# Order along a serpentine over horizontal bands
set band [expr {10 * [[find_site $site] getHeight]}]
proc serpentine_key {inst} {
    lassign [$inst getLocation] x y
    set row [expr {$y / $::band}]
    return [list $row [expr {$row % 2 ? -$x : $x}]]
}

# Names of the port buffers carry no brackets, which parasitics files would misread.
proc buffer_name {port} {
    return "[string map {\[ _ \] {}} $port]_buffer"
}

# The scan input is unused in the RTL, so the port buffering left it bare: it gets its buffer here.
proc port_input_net {name} {
    set port [$::block findBTerm $name]
    set net [$port getNet]
    set loads [loads_of $net]
    if {[llength $loads] == 1} {
        set cell [[lindex $loads 0] getInst]
        if {[string match sg13g2_buf_* [[$cell getMaster] getName]]} {
            return [[$cell findITerm X] getNet]
        }
    }
    set buffer [odb::dbInst_create $::block [$::db findMaster sg13g2_buf_2] [buffer_name $name]]
    set buffered [odb::dbNet_create $::block "[buffer_name $name]_out"]
    foreach iterm $loads {
        $iterm connect $buffered
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffered
    set box [$port getBBox]
    set core [$::block getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 10000)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 10000)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    # Repair would take the buffer out again, since no path needs it for timing.
    $buffer setDoNotTouch 1
    return $buffered
}

# The scan output is tied low in the RTL: its tie cell gives way to the chain's last flop.
proc connect_port_output {name net} {
    set port_net [[$::block findBTerm $name] getNet]
    set driver [driver_of $port_net]
    set driver_cell [$driver getInst]
    if {[string match sg13g2_buf_* [[$driver_cell getMaster] getName]]} {
        set input [$driver_cell findITerm A]
        set tie_net [$input getNet]
        $input connect $net
    } else {
        set tie_net $port_net
        set buffer [odb::dbInst_create $::block [$::db findMaster sg13g2_buf_2] [buffer_name $name]]
        $driver disconnect
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $port_net
        $buffer setLocation {*}[[$driver getInst] getLocation]
        $buffer setPlacementStatus PLACED
        $buffer setDoNotTouch 1
    }
    if {$tie_net ne "NULL" && [llength [loads_of $tie_net]] == 0 && [llength [$tie_net getBTerms]] == 0} {
        set tie [[driver_of $tie_net] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
    }
}

set report [open $reports/6_scan_chains.rpt w]
foreach {clock chains} $scan_chains {
    set flops [lsort -command {apply {{a b} {
        lassign [serpentine_key $a] row_a x_a
        lassign [serpentine_key $b] row_b x_b
        expr {$row_a != $row_b ? $row_a - $row_b : $x_a - $x_b}
    }}} [dict get $domain_flops $clock]]
    set count [llength $chains]
    set total [llength $flops]
    for {set index 0} {$index < $count} {incr index} {
        set chain [lindex $chains $index]
        set first [expr {$index * $total / $count}]
        set last [expr {($index + 1) * $total / $count - 1}]
        set members [lrange $flops $first $last]

        # A chain must not end on a first synchronizer stage, so its last plain flop moves to the end.
        for {set at [expr {[llength $members] - 1}]} {$at > 0 && [is_first_stage [lindex $members $at]]} {incr at -1} {}
        set members [concat [lreplace $members $at $at] [list [lindex $members $at]]]

        set net [port_input_net "scan_in\[$chain\]"]
        foreach inst $members {
            [$inst findITerm SCD] connect $net
            set output [$inst findITerm Q]
            set net [$output getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "[$inst getName]_scan"]
                $output connect $net
            }
        }
        connect_port_output "scan_out\[$chain\]" $net
        puts $report "chain $chain $clock [llength $members] flops: [[lindex $members 0] getName] .. [[lindex $members end] getName]"
    }
}
close $report

# scan_en is held by case analysis, which repair leaves alone unless told, so its tree is built here.
repair_design -case_ports

report_stage 6_scan_stitch
save_stage 6_scan_stitch
