# Clock trees of the 140 MHz grade for core_clk, adc_clk and scan_clk, with the SRAM read capture
# registers' clock delayed behind their gates, then setup and hold repair on propagated clocks
source [file dirname [info script]]/common.tcl

set ::clock_tree_built 1
load_stage 7_detail_place $repair_corners

# Tree
# The cells' fanout limit of 8 binds the tree too, so the leaf clusters hold 8 sinks at most.
set_cts_config -buf_list $cts_buffers -root_buf $cts_root_buffer
clock_tree_synthesis -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter {*}[tool_options cts]
set_propagated_clock [all_clocks]

# A clock buffer that drives one block pin alone is put beside that pin. The tree builder places it
# from the block's centre, which at the top left each ADC clock a round trip over its partition.
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    set net [[$inst findITerm X] getNet]
    set loads [lsearch -all -inline -not -exact [$net getITerms] [$inst findITerm X]]
    if {[llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isBlock]} continue
    set pin_box [[lindex $loads 0] getBBox]
    $inst setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [$pin_box yMin]
    puts "Clock buffer [$inst getName] moved beside [[[lindex $loads 0] getInst] getName]/[[[lindex $loads 0] getMTerm] getName]"
}
detailed_placement

estimate_parasitics -placement

# Clocks that shift mode joins on scan_clk get the same mean latency. Each pair in clock_balance
# names a clock whose tree is delayed at its root, behind its scan multiplexer, until its mean
# register latency is within a buffer of the other's; sign-off holds all port registers of one
# clock to 3% of its period around their mean.
proc mean_latency {clock} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival > 1e10} continue
        set total [expr {$total + $arrival}]
        incr count
    }
    return [expr {$count ? $total / $count : 0.0}]
}
if {![info exists clock_balance]} { set clock_balance {} }
foreach {clock reference} $clock_balance {
    # Every scan multiplexer behind the port, through its buffer, the tree builder's copies too
    set nets [list [[[ord::get_db_block] findBTerm $clock] getNet]]
    set roots {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set master [[[$iterm getInst] getMaster] getName]
            if {[string match sg13g2_mux2* $master]} {
                lappend roots [[[$iterm getInst] findITerm X] getNet]
            } elseif {[string match sg13g2_buf* $master]} {
                lappend nets [[[$iterm getInst] findITerm X] getNet]
            }
        }
    }
    if {![llength $roots]} { error "no scan multiplexer behind the $clock port" }

    for {set step 0} {$step < 40} {incr step} {
        set gap [expr {[mean_latency $reference] - [mean_latency $clock]}]
        if {$gap < $clock_balance_step} break
        set next {}
        foreach root $roots {
            set index [llength [lsearch -all -glob [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] ${clock}_balance_buffer_*]]
            set location [[[lindex [$root getITerms] 0] getInst] getLocation]
            set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $clock_balance_cell] ${clock}_balance_buffer_$index]
            set net [odb::dbNet_create [ord::get_db_block] ${clock}_balance_net_$index]
            $net setSigType CLOCK
            foreach iterm [$root getITerms] {
                if {[$iterm getIoType] eq "INPUT"} { $iterm connect $net }
            }
            [$buffer findITerm A] connect $root
            [$buffer findITerm X] connect $net
            $buffer setLocation {*}$location
            $buffer setPlacementStatus PLACED
            $buffer setDoNotTouch 1
            lappend next $net
        }
        set roots $next
        detailed_placement
        estimate_parasitics -placement
    }
    puts [format "Clock balance: %s %.3f ns against %s %.3f ns after %d buffers on %d roots" $clock \
        [mean_latency $clock] $reference [mean_latency $reference] $step [llength $roots]]
}

# SRAM read capture offset
# An SRAM's access and the capture flop's setup add up to more than the period, so the registers
# that take the read data need their clock later than the SRAM's. Behind each capture gate a
# buffer at a time delays its whole gated tree, until the worst setup slack of its registers
# reaches capture_margin. The clock's other registers and the SRAM clock pins stay as the tree
# builder made them, and a step that would spread the clock's sinks over more than
# capture_skew_budget is not taken.
set block [ord::get_db_block]
proc gated_registers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
            lappend found {*}[gated_registers [[$inst findITerm X] getNet]]
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
            lappend found [$inst getName]
        }
    }
    return $found
}
proc clock_sink_range {clock} {
    set arrivals {}
    # A partition's clock pin is no sink of this tree: its registers lie behind its own tree.
    foreach pin [all_registers -clock $clock -clock_pins] {
        set inst [$::block findInst [regsub {/[^/]+$} [get_full_name $pin] {}]]
        if {$inst ne "NULL" && [[$inst getMaster] isBlock]} continue
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne "" && abs($arrival) < 1e10} { lappend arrivals $arrival }
    }
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {![string match *CLK [[$iterm getMTerm] getName]]} continue
            set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
            if {$pin eq ""} continue
            set arrival [get_property $pin arrival_max_rise]
            if {$arrival ne "" && abs($arrival) < 1e10} { lappend arrivals $arrival }
        }
    }
    return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
proc capture_state {gate} {
    set registers [gated_registers [[$gate findITerm GCLK] getNet]]
    set slack 1e30
    set latest 0.0
    foreach register $registers {
        set path [find_timing_paths -to [get_pins $register/D] -path_delay max]
        if {[llength $path]} { set slack [expr {min($slack, [get_property [lindex $path 0] slack])}] }
        set latest [expr {max($latest, [get_property [get_pins $register/CLK] arrival_max_rise])}]
    }
    return [list [llength $registers] $slack $latest]
}
set capture_report [open $reports/8_cts.capture.rpt w]
set delay_buffers {}

# SRAM clock pins
# The tree builder gives each SRAM clock pin a branch of its own near the root, and the SRAMs'
# pins came out at different times, the write pins earliest. Each read and write clock pin is
# delayed by a chain of buffers in front of the pin until it is within sram_clock_window of the
# latest read clock, so that the read clocks form one early end of the tree, and the capture
# offset that each SRAM needs reaches the same latest sink.
proc pin_arrival {inst pin} {
    return [get_property [get_pins [$inst getName]/$pin] arrival_max_rise]
}
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst findITerm [lindex $sram_read_clock_pins 0]] ne "NULL"} { lappend srams $inst }
}
estimate_parasitics -placement
set read_floor -1e30
foreach sram $srams {
    foreach pin $sram_read_clock_pins { set read_floor [expr {max($read_floor, [pin_arrival $sram $pin])}] }
}
set read_floor [expr {$read_floor - $sram_clock_window}]
foreach sram $srams {
    foreach pin [concat $sram_read_clock_pins $sram_late_clock_pins] {
        set iterm [$sram findITerm $pin]
        set before [pin_arrival $sram $pin]
        set count 0
        while {[pin_arrival $sram $pin] < $read_floor && $count < $capture_steps} {
            set leaf [$iterm getNet]
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $capture_delay_cell] [$sram getName]_${pin}_delay_$count]
            set net [odb::dbNet_create $block [$sram getName]_${pin}_delay_net_$count]
            $net setSigType CLOCK
            $iterm connect $net
            [$buffer findITerm A] connect $leaf
            [$buffer findITerm X] connect $net
            # Beside the cell that drives the pin's branch
            foreach driver [$leaf getITerms] {
                if {[$driver getIoType] eq "OUTPUT"} { $buffer setLocation {*}[[$driver getInst] getLocation] }
            }
            $buffer setPlacementStatus PLACED
            lappend delay_buffers $buffer
            incr count
            detailed_placement
            estimate_parasitics -placement
        }
        puts $capture_report [format "%s/%s: %.3f ns, %d buffers, then %.3f ns, against the floor %.3f ns" \
            [$sram getName] $pin $before $count [pin_arrival $sram $pin] $read_floor]
    }
}

set gates {}
foreach pattern $capture_gates {
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} { lappend gates $inst }
    }
}
if {![llength $gates]} { error "no capture gate matches $capture_gates" }

# Capture gates on their SRAM's clock branch
# Setup counts the on-chip variation of the capture clock from where it parts from the SRAM's
# clock. Where the tree builder parted them near the root (the SRAMs on a branch of their own),
# the gate moves onto the SRAM's branch: onto the deepest net of the branch from which the gate
# and its tree still reach the registers no later than the SRAM's read clock plus
# capture_rehang_offset, and which has room under the fanout limit.
proc net_arrival {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
        }
    }
    return ""
}
proc sram_of {gate} {
    foreach register [gated_registers [[$gate findITerm GCLK] getNet]] {
        set net [[$::block findInst $register] findITerm D]
        set net [$net getNet]
        for {set hop 0} {$hop < 4 && $net ne "NULL"} {incr hop} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] eq "OUTPUT"} { set driver [$iterm getInst] }
            }
            if {$driver eq ""} break
            if {[[$driver getMaster] isBlock]} { return $driver }
            if {![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} break
            set net [[$driver findITerm A] getNet]
        }
    }
    return ""
}
if {$capture_rehang} {
    estimate_parasitics -placement
    foreach gate $gates {
        set sram [sram_of $gate]
        if {$sram eq ""} { error "no SRAM drives the registers behind [$gate getName]" }
        set read_clock [lindex $sram_read_clock_pins 0]
        set clock_pin [$gate findITerm CLK]
        lassign [capture_state $gate] count slack latest
        set branch [expr {$latest - [get_property [get_pins [$gate getName]/CLK] arrival_max_rise]}]
        # The latest arrival at which the registers would just reach capture_margin (their
        # capture clock counts at the early derate), and no later than capture_rehang_offset
        # after the read clock
        set limit [expr {min($latest + ($capture_margin - $slack) / 0.95,
                             [pin_arrival $sram $read_clock] + $capture_rehang_offset)}]
        set net [[$sram findITerm $read_clock] getNet]
        set chosen ""
        while {$net ne "NULL" && $chosen eq ""} {
            set loads [llength [lsearch -all [lmap iterm [$net getITerms] {$iterm getIoType}] INPUT]]
            set arrival [net_arrival $net]
            if {$arrival ne "" && $arrival + $branch <= $limit && $loads < $cts_cluster_size} {
                set chosen $net
                break
            }
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] eq "OUTPUT"} { set driver [$iterm getInst] }
            }
            if {$driver eq "" || ![regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} break
            set net [[$driver findITerm A] getNet]
        }
        if {$chosen ne "" && $chosen ne [$clock_pin getNet]} {
            puts $capture_report [format "%s: onto net %s of %s/%s (%.3f ns, gate tree %.3f ns, read clock %.3f ns, registers by %.3f ns)" \
                [$gate getName] [$chosen getName] [$sram getName] $read_clock [net_arrival $chosen] $branch \
                [pin_arrival $sram $read_clock] $limit]
            $clock_pin connect $chosen
        } else {
            puts $capture_report "[$gate getName]: stays on [[$clock_pin getNet] getName]"
        }
    }
    detailed_placement
}

set capture_buffers {}
set held {}
for {set step 0} {$step <= $capture_steps} {incr step} {
    estimate_parasitics -placement
    lassign [clock_sink_range core_clk] earliest latest_sink
    set moved 0
    foreach gate $gates {
        lassign [capture_state $gate] count slack latest
        set name [$gate getName]
        puts $capture_report [format "step %d %-40s %3d registers, slack %.3f ns, latest clock %.3f ns, core_clk sinks %.3f to %.3f ns" \
            $step $name $count $slack $latest $earliest $latest_sink]
        if {$step == $capture_steps || $slack >= $capture_margin || [dict exists $held $name]} continue
        # The step's delay, from the buffers already taken, or about one buffer
        set delay [expr {[dict exists $capture_buffers $name] ? ($latest - [dict get $capture_buffers $name first]) / [dict get $capture_buffers $name count] : $capture_step_estimate}]
        if {$latest + $delay - $earliest > $capture_skew_budget} {
            dict set held $name 1
            puts $capture_report "  $name held: a step would spread core_clk to [format %.3f [expr {$latest + $delay - $earliest}]] ns"
            continue
        }
        set out [[$gate findITerm GCLK] getNet]
        set index [expr {[dict exists $capture_buffers $name] ? [dict get $capture_buffers $name count] : 0}]
        if {!$index} { dict set capture_buffers $name first $latest }
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $capture_delay_cell] ${name}_capture_delay_$index]
        set net [odb::dbNet_create $block ${name}_capture_delay_net_$index]
        $net setSigType CLOCK
        foreach iterm [$out getITerms] {
            if {[$iterm getIoType] eq "INPUT"} { $iterm connect $net }
        }
        [$buffer findITerm A] connect $out
        [$buffer findITerm X] connect $net
        $buffer setLocation {*}[$gate getLocation]
        $buffer setPlacementStatus PLACED
        lappend delay_buffers $buffer
        dict set capture_buffers $name count [expr {$index + 1}]
        incr moved
    }
    if {!$moved} break
    detailed_placement
}
close $capture_report
# The delay buffers are held from repair once every connection is made.
foreach buffer $delay_buffers { $buffer setDoNotTouch 1 }

# Port registers at the tree's mean
# The link's port budgets count from the mean core_clk arrival of the level's registers. Each leaf
# net that clocks a register of port_register_cells, and arrives earlier than that mean less
# port_register_window, gets a buffer in front of its loads, a round at a time.
if {[info exists port_register_cells] && [llength $port_register_cells]} {
    set port_report [open $reports/8_cts.port_registers.rpt w]
    for {set round 0} {$round < 4} {incr round} {
        estimate_parasitics -placement
        set arrivals {}
        foreach pin [all_registers -clock core_clk -clock_pins] {
            set inst [$block findInst [regsub {/[^/]+$} [get_full_name $pin] {}]]
            if {$inst ne "NULL" && [[$inst getMaster] isBlock]} continue
            set arrival [get_property $pin arrival_max_rise]
            if {$arrival ne "" && abs($arrival) < 1e10} { lappend arrivals $arrival }
        }
        set mean [expr {[tcl::mathop::+ 0.0 {*}$arrivals] / [llength $arrivals]}]
        set early {}
        foreach inst [$block getInsts] {
            set matched 0
            foreach pattern $port_register_cells {
                if {[string match $pattern [$inst getName]]} { set matched 1 }
            }
            if {!$matched || [$inst findITerm CLK] eq "NULL"} continue
            set net [[$inst findITerm CLK] getNet]
            set arrival [get_property [get_pins [get_full_name [get_cells -quiet [$inst getName]]]/CLK] arrival_max_rise]
            if {$arrival < $mean - $port_register_window} { dict set early [$net getName] $net }
        }
        puts $port_report [format "round %d: mean %.3f ns, %d leaf nets earlier than %.3f ns" $round $mean [dict size $early] [expr {$mean - $port_register_window}]]
        if {![dict size $early]} break
        set index 0
        dict for {name net} $early {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] eq "OUTPUT"} { set driver [$iterm getInst] }
            }
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $capture_delay_cell] port_register_delay_${round}_$index]
            set out [odb::dbNet_create $block port_register_delay_net_${round}_$index]
            $out setSigType CLOCK
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] eq "INPUT"} { $iterm connect $out }
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $out
            if {$driver ne ""} { $buffer setLocation {*}[$driver getLocation] }
            $buffer setPlacementStatus PLACED
            lappend delay_buffers $buffer
            incr index
        }
        detailed_placement
    }
    close $port_report
    foreach buffer $delay_buffers { $buffer setDoNotTouch 1 }
}

report_clock_skew -digits 3 > $reports/8_cts.skew.rpt

# Repair on the tree
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}[tool_options hold_repair]
detailed_placement
check_placement -verbose

report_stage 8_cts
save_stage 8_cts
