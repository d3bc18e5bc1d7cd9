# Flat timing of a level at one corner, with each partition instance linked from its own netlist

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "pdc_top"}]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set partitions [expr {$level eq "pdc_top" ? {u_quad0 u_quad1 u_quad2 u_quad3} : {}}]
if {[info commands set_thread_count] ne ""} { set_thread_count 4 } else { sta::set_thread_count 4 }

# A routed level has its extracted SPEF per corner beside the database. A placed stage gets the
# placement estimate in flat/, written by the ESTIMATE run below, which is the same at every corner.
proc spef_file {name} {
    if {$::stage eq "final"} { return build/$name/final_$::corner.spef }
    return build/$name/flat/$::stage.spef
}

proc need {file} {
    if {![file exists $file]} {
        puts "FAIL: $file is missing"
        exit 1
    }
    return $file
}

# Placement estimate
# openroad, which reads the DEF, writes the estimate of one level and stops. The router's own
# estimate leaves over 2,000 of the partition's nets without parasitics.
if {[info exists ::env(ESTIMATE)] && $::env(ESTIMATE)} {
    set spef [spef_file $level]
    source [file dirname [info script]]/common.tcl
    read_views
    read_def [need $results/$stage.def]
    read_constraints
    file mkdir [file dirname $spef]
    estimate_parasitics -placement -spef_file $spef
    exit
}

# Views and netlists
if {$corner eq ""} {
    puts "FAIL: CORNER is not set"
    exit 1
}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_corner [string map {fast_1p32V_m40C fast_1p32V_m55C} $corner]
read_liberty [need $platform/lib/sg13g2_stdcell_$corner.lib]
read_liberty [need $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_$sram_corner.lib]
if {[llength $partitions]} { read_verilog [need build/pdc_quad/$stage.v] }
read_verilog [need build/$level/$stage.v]
link_design $level

foreach instance $partitions {
    if {![get_property [get_cells $instance] is_hierarchical]} {
        puts "FAIL: $instance is not linked to the partition netlist"
        exit 1
    }
}

# Parasitics
# They are read before the constraints, because at_mean_arrival measures the clock tree.
read_spef [need [spef_file $level]]
foreach instance $partitions { read_spef -path $instance [need [spef_file pdc_quad]] }

# Constraints
set ::clock_tree_built [expr {$stage eq "final"}]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/$level.$mode.sdc"}]
read_sdc [need $sdc]

# The top's constraints see each partition as a macro. In the flat netlist the partitions' own
# clock crossings are bound here as in pdc_quad.func.sdc, and the bound on their rst_n pins, which
# are no endpoints here, is set through the pins.
if {$mode eq "func" && [llength $partitions]} {
    set core_period [get_property [get_clocks core_clk] period]
    foreach instance $partitions {
        set adc [get_clocks adc_clk[string index $instance end]]
        set adc_period [get_property $adc period]
        set_max_delay $core_period -ignore_clock_latency -from $adc -to [get_clocks core_clk]
        set_false_path -hold -from $adc -to [get_clocks core_clk]
        set_max_delay $adc_period -ignore_clock_latency -from [get_clocks core_clk] -to $adc
        set_false_path -hold -from [get_clocks core_clk] -to $adc
        set_max_delay $core_period -ignore_clock_latency -through [get_pins $instance/rst_n]
    }
}

if {[info exists load_only] && $load_only} return

set faults {}
set report build/$level/flat/flat_$corner[expr {$mode eq "func" ? "" : "_$mode"}].rpt
if {[info exists ::env(REPORT)]} { set report $::env(REPORT) }
file mkdir [file dirname $report]
set out [open $report w]
puts $out "Flat timing of $level, stage $stage, mode $mode, corner $corner"
puts $out "Netlists and parasitics of [join [concat $level $partitions] {, }]"

# Annotation
# Tie cells and unloaded nets need no parasitics, nor do ideal clock nets, which the placement
# estimate leaves out.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set drivers [llength [get_pins -hierarchical * -filter "direction == output"]]
incr drivers [llength [all_inputs]]
set unannotated 0
set partial 0
set missing {}
set section ""
foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
        set unannotated $count
        set section whole
        continue
    }
    if {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
        set partial $count
        set section partial
        continue
    }
    set name [string trim $line]
    if {$name eq "" || $section eq ""} continue
    if {$section eq "partial"} {
        lappend missing "$name (partly)"
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set port [get_ports -quiet $name]
        if {$port eq ""} {
            lappend faults "annotation: unknown driver $name"
            continue
        }
        set net [get_nets -quiet $name]
        set clock_source 0
        foreach clock [all_clocks] {
            if {$name in [lmap source [get_property $clock sources] {get_full_name $source}]} { set clock_source 1 }
        }
        if {$clock_source && !$::clock_tree_built} continue
    } else {
        if {[string match sg13g2_tie* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        if {[llength [get_property $pin clocks]] && !$::clock_tree_built} continue
        set net [get_nets -quiet -of_objects $pin]
    }
    if {$net eq "" || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} continue
    lappend missing $name
}
if {$unannotated >= $drivers} {
    lappend faults "annotation: no driver has parasitics"
}
if {[llength $missing]} {
    lappend faults "annotation: [llength $missing] drivers have no or partial parasitics, first [lindex $missing 0]"
}
set annotated [expr {$drivers - $unannotated}]
puts $out "\nParasitics: $annotated of $drivers drivers annotated, $unannotated unannotated, $partial partially"
puts $out "Unannotated drivers that need parasitics: [llength $missing]"
foreach name [lrange $missing 0 19] { puts $out "    $name" }

# Path groups
# Every clock that the limits name for this mode must capture paths. A group of a clock that the
# constraints do not define would silently take all paths, so the clock is looked up first.
proc limit_clocks {level mode} {
    set clocks {}
    set names {}
    set file [need signoff/$level.limits.toml]
    set text [read [set channel [open $file]]]
    close $channel
    foreach block [lrange [split [string map {"\[\[" \x01} $text] \x01] 1 end] {
        if {![string match {timing.clock]]*} $block]} continue
        regexp {\n\s*name\s*=\s*\[([^\]]*)\]} $block -> names
        regexp {\n\s*modes\s*=\s*\[([^\]]*)\]} $block -> modes
        if {$mode ni [string map {\" "" , " "} $modes]} continue
        lappend clocks {*}[string map {\" "" , " "} $names]
    }
    return $clocks
}

set clocks [limit_clocks $level $mode]
if {![llength $clocks]} { lappend faults "path groups: signoff/$level.limits.toml names no clock for mode $mode" }
set clock_names [lmap clock [all_clocks] {get_name $clock}]
if {"*" in $clocks} { set clocks $clock_names }
puts $out "\nPath groups of the clocks"
foreach name $clocks {
    set count 0
    if {$name in $clock_names} {
        foreach path [find_timing_paths -path_delay max -path_group $name -group_path_count 10] {
            if {[get_name [get_property $path endpoint_clock]] eq $name} { incr count }
        }
    }
    puts $out [format "    %-10s %s" $name [expr {$count ? "present" : "MISSING"}]]
    if {!$count} { lappend faults "path groups: no setup path is captured by $name" }
}

# Slack
# Before the clock tree, hold is reported but not judged, because hold repair follows the tree.
proc failing_endpoints {side} {
    set worst {}
    foreach path [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$slack >= 0} continue
        set end [get_full_name [get_property $path endpoint]]
        if {![dict exists $worst $end] || $slack < [dict get $worst $end]} { dict set worst $end $slack }
    }
    return $worst
}

# Unclocked ports (rst_n) launch with no clock
proc describe {path} {
    set clocks {}
    foreach end {startpoint_clock endpoint_clock} {
        set clock [get_property $path $end]
        lappend clocks [expr {$clock in {"" NULL} ? "-" : [get_name $clock]}]
    }
    format "%8.3f  %-9s %-9s %s -> %s" [get_property $path slack] {*}$clocks \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}

# A search frees the paths of the one before, so each list is read out before the next.
set summary {}
foreach side {max min} check {setup hold} {
    set worst_paths [find_timing_paths -path_delay $side -group_path_count 10 -sort_by_slack]
    if {![llength $worst_paths]} {
        lappend faults "$check: no path is timed"
        dict set summary $check [dict create wns n/a tns n/a failing 0]
        continue
    }
    set wns [get_property [lindex $worst_paths 0] slack]
    set lines [lmap path [lrange $worst_paths 0 9] {describe $path}]
    set failing [failing_endpoints $side]
    set tns [tcl::mathop::+ 0.0 {*}[dict values $failing]]
    dict set summary $check [dict create wns [format %.3f $wns] tns [format %.3f $tns] failing [dict size $failing]]
    puts $out [format "\n%s: WNS %.3f ns, TNS %.3f ns, %d failing endpoints" \
        [string totitle $check] $wns $tns [dict size $failing]]
    puts $out "   slack  launch    capture   startpoint -> endpoint"
    puts $out [join $lines \n]
    if {[dict size $failing] && ($check eq "setup" || $::clock_tree_built)} {
        lappend faults "$check: [dict size $failing] endpoints fail, worst [format %.3f $wns] ns"
    }
}
if {!$::clock_tree_built} {
    puts $out "\nClocks are ideal, so hold is not judged before the clock tree."
}

# Partition boundary
# Register to register paths out of each partition into the top and back, which neither level
# times alone. Paths from or to a port (the scan chains pass through the partitions) are left
# out. A partition with no such path was not linked as a netlist.
proc boundary_paths {side through direction} {
    set found {}
    foreach path [find_timing_paths -path_delay $side -through $through -group_path_count 20 -endpoint_path_count 1] {
        set pin [get_property $path [expr {$direction eq "out" ? "endpoint" : "startpoint"}]]
        if {[get_property $pin is_port]} continue
        lappend found [list [get_property $path slack] [describe $path]]
    }
    return [lrange [lsort -real -index 0 $found] 0 2]
}

set first_boundary {}
foreach instance $partitions {
    puts $out "\nBoundary of $instance"
    foreach direction {out in} {
        set through [get_pins $instance/* -filter "direction == [expr {$direction eq "out" ? "output" : "input"}]"]
        foreach side {max min} check {setup hold} {
            set paths [boundary_paths $side $through $direction]
            if {![llength $paths]} {
                lappend faults "boundary: no $check path $direction of $instance"
                continue
            }
            puts $out "  $check, $direction of the partition"
            foreach path $paths { puts $out [lindex $path 1] }
        }
    }
}
close $out

# Worst paths in full
report_checks -path_delay max -group_path_count 1 -digits 3 >> $report
report_checks -path_delay min -group_path_count 1 -digits 3 >> $report

# Summary
set clocks_state [expr {$::clock_tree_built ? "propagated" : "ideal"}]
set verdict [expr {[llength $faults] ? "FAIL" : "PASS"}]
puts [format "FLAT level=%s stage=%s mode=%s corner=%s clocks=%s setup_wns=%s setup_tns=%s hold_wns=%s hold_tns=%s failing=%d failing_setup=%d failing_hold=%d annotated=%d/%d %s" \
    $level $stage $mode $corner $clocks_state \
    [dict get $summary setup wns] [dict get $summary setup tns] \
    [dict get $summary hold wns] [dict get $summary hold tns] \
    [expr {[dict get $summary setup failing] + [dict get $summary hold failing]}] \
    [dict get $summary setup failing] [dict get $summary hold failing] $annotated $drivers $verdict]
foreach fault $faults { puts "FAIL: $fault" }
puts "Report: $report"
exit [expr {[llength $faults] ? 1 : 0}]
