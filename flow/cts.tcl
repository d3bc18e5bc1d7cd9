# Clock trees for core_clk, adc_clk and scan_clk, then setup and hold repair on propagated clocks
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

report_clock_skew -digits 3 > $reports/8_cts.skew.rpt

# Repair on the tree
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}[tool_options hold_repair]
detailed_placement
check_placement -verbose

report_stage 8_cts
save_stage 8_cts
