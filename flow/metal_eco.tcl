# Metal-only ECO, first step: the patch's connections on revision A's routed database.
# Cells keep their masters and places, and only spare cells get new connections.
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/metal_eco.settings.tcl

set ::clock_tree_built 1
read_views
read_db $::env(ECO_START)
read_constraints
set block [ord::get_db_block]

# Queries by name
proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "no instance $name" }
    return $inst
}

proc find_pin {inst_name pin} {
    set iterm [[find_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} { error "no pin $inst_name/$pin" }
    return $iterm
}

proc net_of {inst_name pin} {
    set net [[find_pin $inst_name $pin] getNet]
    if {$net eq "NULL"} { error "$inst_name/$pin is not connected" }
    return [$net getName]
}

# A net of revision A, or a new one on first use
set new_nets {}
# Names keep the netlist's escaped brackets.
proc patch_net {name} {
    if {[string first "\\\[" $name] < 0} {
        set name [string map {[ \\[ ] \\]} $name]
    }
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $net setSigType SIGNAL
        lappend ::new_nets $name
    }
    return $net
}

# Nets whose pins change, to be routed again
set touched {}
proc touch {args} {
    foreach net $args {
        if {$net ne "NULL"} { dict set ::touched [$net getName] 1 }
    }
}

# Only a spare cell's pins may change, and only from its tie nets, except where move_loads says so.
set patched_pins {}
proc reconnect {iterm net_name} {
    set inst [$iterm getInst]
    set old [$iterm getNet]
    set old_name [expr {$old eq "NULL" ? "" : [$old getName]}]
    if {![string match spare_* [$inst getName]] || ($old_name ne "" && ![regexp {^spare_\d+_\d+_(low\d|high)$} $old_name])} {
        error "[$inst getName]/[[$iterm getMTerm] getName] is on $old_name, not on a spare tie net"
    }
    # Spares and their tie nets are dont_touch, which stays on them once connected.
    $inst setDoNotTouch 0
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch 1
    }
    $iterm connect [patch_net $net_name]
    $inst setDoNotTouch 1
    touch $old [patch_net $net_name]
    lappend ::patched_pins "[$inst getName]/[[$iterm getMTerm] getName] $old_name -> $net_name"
}

# A spare gate: its output pin and net, then input pins and nets
proc gate {inst_name output net_name args} {
    # A gate drives a new net, never one of revision A's
    set existing [$::block findNet [string map {[ \\[ ] \\]} $net_name]]
    if {$existing ne "NULL" && [$existing getName] ni $::new_nets} {
        error "$inst_name/$output: net $net_name belongs to revision A"
    }
    reconnect [find_pin $inst_name $output] $net_name
    foreach {pin net} $args {
        reconnect [find_pin $inst_name $pin] $net
    }
}

# A spare flop with output q and input d. It follows the register neighbour on its scan chain
# and takes its scan enable, and it takes the reset of the register named last.
proc flop {inst_name q d neighbour reset_register} {
    set scan_in [net_of $neighbour Q]
    set successors {}
    foreach iterm [[$::block findNet $scan_in] getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} {
            lappend successors $iterm
        }
    }
    if {[llength $successors] != 1} {
        error "$neighbour drives [llength $successors] scan inputs"
    }
    reconnect [find_pin $inst_name Q] $q
    reconnect [find_pin $inst_name D] $d
    reconnect [find_pin $inst_name RESET_B] [net_of $reset_register RESET_B]
    reconnect [find_pin $inst_name SCE] [net_of $neighbour SCE]
    reconnect [find_pin $inst_name SCD] $scan_in
    set successor [lindex $successors 0]
    set successor_name [[$successor getInst] getName]/SCD
    $successor disconnect
    $successor connect [patch_net $q]
    touch [$::block findNet $scan_in] [patch_net $q]
    lappend ::patched_pins "$successor_name $scan_in -> $q (scan chain)"
}

# Loads of a net of revision A that move to a patch net: the listed pins, or all but them
proc move_loads {from to mode pins} {
    set net [$::block findNet $from]
    if {$net eq "NULL"} { set net [$::block findNet [string map {[ \\[ ] \\]} $from]] }
    if {$net eq "NULL"} { error "no net $from" }
    set moved 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        set listed [expr {[string map {\\ ""} $name] in [string map {\\ ""} $pins]}]
        if {($mode eq "-only") != $listed} continue
        $iterm disconnect
        $iterm connect [patch_net $to]
        touch $net [patch_net $to]
        lappend ::patched_pins "$name $from -> $to"
        incr moved
    }
    if {$mode eq "-only" && $moved != [llength $pins]} {
        error "$from: $moved of the pins $pins moved"
    }
}

source $::env(ECO_PATCH)

# Every new net has one driver and a load, and no spare input is left open
set problems 0
foreach name $new_nets {
    set drivers 0
    set loads 0
    foreach iterm [[$block findNet $name] getITerms] {
        if {[$iterm isOutputSignal]} { incr drivers } elseif {[$iterm isInputSignal]} { incr loads }
    }
    if {$drivers != 1 || $loads == 0} {
        puts "ECO problem: net $name has $drivers drivers and $loads loads"
        incr problems
    }
}
set used {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [string match *tie* [$inst getName]]} continue
    set inputs 0
    set tied 0
    set open 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} continue
        incr inputs
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            incr open
        } elseif {[regexp {^spare_\d+_\d+_(low\d|high)$} [$net getName]]} {
            incr tied
        }
    }
    if {$open || ($tied && $tied < $inputs)} {
        puts "ECO problem: [$inst getName] has $open open and $tied tied of $inputs inputs"
        incr problems
    }
    if {!$tied} { lappend used [$inst getName] }
}
set report [open $reports/eco_connect.rpt w]
puts $report "Spare cells used: [llength $used]"
foreach name [lsort $used] { puts $report "  $name [[[find_inst $name] getMaster] getName]" }
puts $report "New nets: [llength $new_nets]"
puts $report "Pins connected:"
foreach line $patched_pins { puts $report "  $line" }
close $report

# Touched nets with the layers of their revision A wiring
set report [open $reports/eco_nets.txt w]
foreach name [lsort [dict keys $touched]] {
    set layers {}
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        set shapes [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} continue
            dict set layers [[$shape getTechLayer] getName] 1
        }
    }
    puts $report "$name [lsort [dict keys $layers]]"
}
close $report
puts "ECO: [llength $used] spare cells, [llength $new_nets] new nets, [llength $patched_pins] pins"
if {$problems} { error "$problems problems in the patch" }

save_stage 1_connect
