# Scan clock entries and their latencies, for the scan clock balance after the tree and in the
# shift-mode ECO

# Register clock pins and their shift-mode arrivals, by name as the database writes it
proc database_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}
proc register_arrivals {} {
    set arrivals {}
    foreach pin [all_registers -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival > 1e10} continue
        dict set arrivals [database_name [get_full_name $pin]] $arrival
    }
    return $arrivals
}
proc iterm_name {iterm} {
    return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# Entries: each scan multiplexer input and partition pin behind the scan_clk port, through buffers
# and the inverter pairs that repair may have put there
proc scan_entries {} {
    set entries {}
    set nets [list [[[ord::get_db_block] findBTerm scan_clk] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set master [[$iterm getInst] getMaster]
            if {[$master getName] eq "sg13g2_antennanp"} {
                continue
            } elseif {[$master isBlock]} {
                lappend entries $iterm
            } elseif {[string match sg13g2_mux2* [$master getName]] && [[$iterm getMTerm] getName] eq "A1"} {
                lappend entries $iterm
            } elseif {[string match sg13g2_buf* [$master getName]]} {
                lappend nets [[[$iterm getInst] findITerm X] getNet]
            } elseif {[string match sg13g2_inv* [$master getName]]} {
                lappend nets [[[$iterm getInst] findITerm Y] getNet]
            } else {
                error "scan_clk reaches [iterm_name $iterm], which is no buffer, inverter, clock multiplexer or partition"
            }
        }
    }
    if {![llength $entries]} { error "scan_clk reaches no clock multiplexer or partition" }
    return $entries
}

# Register clock pins behind a multiplexer, through the tree's buffers, inverters and clock gates
proc tree_sinks {mux} {
    set sinks {}
    set nets [list [[$mux findITerm X] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_inv* $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[string match sg13g2_buf* $master] || [string match sg13g2_mux2* $master]} {
                lappend nets [[$inst findITerm X] getNet]
            } elseif {[string match sg13g2_*lgcp* $master]} {
                lappend nets [[$inst findITerm GCLK] getNet]
            } else {
                lappend sinks [iterm_name $iterm]
            }
        }
    }
    return $sinks
}

# Register latency behind each entry, as the midpoint of the earliest and latest arrival, so that
# entries whose trees differ in skew still share one window. A partition adds the midpoint inside
# it, which its shift-mode view session measured.
proc entry_latency {entry arrivals} {
    set inst [$entry getInst]
    if {[[$inst getMaster] isBlock]} {
        set pin [get_pins [$inst getName]/[[$entry getMTerm] getName]]
        return [expr {[get_property $pin arrival_max_rise] + $::partition_scan_latency}]
    }
    set times {}
    foreach sink [tree_sinks $inst] {
        if {[dict exists $arrivals $sink]} { lappend times [dict get $arrivals $sink] }
    }
    if {![llength $times]} { error "no register behind [iterm_name $entry]" }
    return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
}

# One more buffer in front of an entry, beside its pin
proc insert_scan_buffer {entry} {
    set block [ord::get_db_block]
    set index [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] scan_balance_buffer_*]]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_balance_cell] scan_balance_buffer_$index]
    set net [odb::dbNet_create $block scan_balance_net_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$entry getNet]
    $entry connect $net
    [$buffer findITerm X] connect $net
    set pin_box [$entry getBBox]
    $buffer setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [$pin_box yMin]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
}

if {[info exists partition_scan_latency_file]} {
    source $partition_scan_latency_file
}
