# Flat timing of a level at one corner, with each partition instance linked from its own netlist

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "pdc_top"}]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
# The partitions' stage, the level's own where it is not given
set partition_stage [expr {[info exists ::env(PARTITION_STAGE)] ? $::env(PARTITION_STAGE) : $stage}]
# Folder of the levels' builds: revision B's are under build/eco
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set partitions [expr {$level eq "pdc_top" ? {u_quad0 u_quad1 u_quad2 u_quad3} : {}}]
if {[info commands set_thread_count] ne ""} { set_thread_count 4 } else { sta::set_thread_count 4 }

# Stages from 8_cts on have a clock tree
set tree_built [expr {$stage eq "final" || ([regexp {^(\d+)_} $stage -> number] && $number >= 8)}]

# A routed level has its extracted SPEF of each RC corner beside the database. Any other stage
# gets the placement estimate in flat/, written by the ESTIMATE run below.
proc spef_file {name} {
    if {$::stage ne "final"} { return $::build/$name/flat/$::stage.spef }
    return $::build/$name/final_$::corner.spef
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
# estimate leaves over 2,000 of the partition's nets without parasitics. The clocks are propagated
# first, because the estimate leaves out the nets of ideal clocks, and the functional clock pins
# carry data in shift mode.
if {[info exists ::env(ESTIMATE)] && $::env(ESTIMATE)} {
    set spef [spef_file $level]
    source [file dirname [info script]]/common.tcl
    read_views
    read_def [need $results/$stage.def]
    read_constraints
    set_propagated_clock [all_clocks]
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
if {[llength $partitions]} { read_verilog [need $build/pdc_quad/$partition_stage.v] }
read_verilog [need $build/$level/$stage.v]
link_design $level

foreach instance $partitions {
    if {![get_property [get_cells $instance] is_hierarchical]} {
        puts "FAIL: $instance is not linked to the partition netlist"
        exit 1
    }
}

# Parasitics
# They are read before the constraints, because at_mean_arrival measures the clock tree.
set top_spef [expr {[info exists ::env(TOP_SPEF)] ? $::env(TOP_SPEF) : [spef_file $level]}]
set partition_spef [expr {[info exists ::env(PARTITION_SPEF)] ? $::env(PARTITION_SPEF) : [spef_file pdc_quad]}]
proc read_parasitics {file args} {
    if {[catch {read_spef {*}$args [need $file]} message]} {
        puts "FAIL: annotation: $file was not read: $message"
        exit 1
    }
}

read_parasitics $top_spef
foreach instance $partitions { read_parasitics $partition_spef -path $instance }

# Constraints
set ::clock_tree_built $tree_built
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/$level.$mode.sdc"}]
read_sdc [need $sdc]
set propagated [llength [all_clocks]]
foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} { set propagated 0 }
}

# The top's constraints see each partition as a macro. In the flat netlist the partitions' own
# clock crossings are bound here as in pdc_quad.func.sdc, and the bound on their rst_n pins, which
# are no endpoints here, is set through the pins.
# A clock that the constraints miss is left to the path group check below.
set core [get_clocks -quiet core_clk]
if {$mode eq "func" && [llength $partitions] && $core ne ""} {
    set core_period [get_property $core period]
    foreach instance $partitions {
        set adc [get_clocks -quiet adc_clk[string index $instance end]]
        if {$adc eq ""} continue
        set_max_delay $core_period -ignore_clock_latency -from $adc -to $core
        set_false_path -hold -from $adc -to $core
        set_max_delay [expr {min($core_period, [get_property $adc period])}] -ignore_clock_latency -from $core -to $adc
        set_false_path -hold -from $core -to $adc
        set_max_delay $core_period -ignore_clock_latency -through [get_pins $instance/rst_n]
    }
}

# Clocks that the limits name for this mode, every defined clock where they name "*"
proc limit_clocks {level mode} {
    set file [need signoff/$level.limits.toml]
    set channel [open $file]
    set text [read $channel]
    close $channel
    set clocks {}
    foreach block [lrange [split [string map {"\[\[" \x01} $text] \x01] 1 end] {
        if {![string match {timing.clock]]*} $block]} continue
        set names {}
        set modes {}
        regexp {\n\s*name\s*=\s*\[([^\]]*)\]} $block -> names
        regexp {\n\s*modes\s*=\s*\[([^\]]*)\]} $block -> modes
        if {$mode ni [string map {\" "" , " "} $modes]} continue
        lappend clocks {*}[string map {\" "" , " "} $names]
    }
    if {"*" in $clocks} { return [lmap clock [all_clocks] {get_name $clock}] }
    return $clocks
}

if {[info exists load_only] && $load_only} return

set faults {}
if {$tree_built && !$propagated} {
    lappend faults "clocks: $stage has a clock tree, but the constraints leave some clocks ideal"
}
set report $build/$level/flat/flat_$corner[expr {$mode eq "func" ? "" : "_$mode"}].rpt
if {[info exists ::env(REPORT)]} { set report $::env(REPORT) }
file mkdir [file dirname $report]
set out [open $report w]
puts $out "Flat timing of $level, stage $stage, mode $mode, corner $corner"
puts $out "Netlists of [join [concat $level $partitions] {, }], parasitics from $top_spef and $partition_spef"

# Annotation
# Tie cells and unloaded nets need no parasitics.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set drivers [llength [get_pins -hierarchical * -filter "direction == output && is_hierarchical == 0"]]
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
        if {[get_ports -quiet $name] eq ""} {
            lappend faults "annotation: unknown driver $name"
            continue
        }
        set net [get_nets -quiet $name]
    } else {
        if {[string match sg13g2_tie* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        set net [get_nets -quiet -of_objects $pin]
    }
    if {$net eq "" || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} continue
    lappend missing $name
}
if {$section eq ""} {
    lappend faults "annotation: report_parasitic_annotation gave no count"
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
# A clock that the constraints do not define would silently take all paths as its group, so the
# clock is looked up first.
set clocks [limit_clocks $level $mode]
if {![llength $clocks]} { lappend faults "path groups: signoff/$level.limits.toml names no clock for mode $mode" }
set clock_names [lmap clock [all_clocks] {get_name $clock}]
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
    if {[dict size $failing] && ($check eq "setup" || $propagated)} {
        lappend faults "$check: [dict size $failing] endpoints fail, worst [format %.3f $wns] ns"
    }
}
if {!$propagated} {
    puts $out "\nClocks are ideal before the tree, so hold is reported but not judged."
}

# Reset release
# Recovery and removal of each clock's registers from its own release registers, with the arrival
# at the worst reset pin and the cells between the release register and that pin. Paths from the
# reset of another domain are its asynchronous assertion, which the crossings bound.
if {$mode eq "func"} {
    puts $out "\nReset release by clock: slack, arrival at the reset pin and cells on the path"
    puts $out "   clock      check     slack  arrival  cells  startpoint -> endpoint"
    foreach clock [all_clocks] {
        set pins [all_registers -clock $clock -async_pins]
        if {![llength $pins]} continue
        foreach side {max min} check {recovery removal} {
            set paths [find_timing_paths -path_delay $side -from $clock -to $pins -group_path_count 1 -sort_by_slack]
            if {![llength $paths]} {
                puts $out [format "   %-10s %-8s  none" [get_name $clock] $check]
                continue
            }
            set path [lindex $paths 0]
            set points [get_property $path points]
            set cells {}
            foreach point $points {
                set instance [[get_property $point pin] instance]
                if {$instance ne "NULL"} { lappend cells [get_full_name $instance] }
            }
            set cells [lsort -unique $cells]
            set ends [expr {[get_property [get_property $path startpoint] is_port] ? 1 : 2}]
            puts $out [format "   %-10s %-8s %7.3f %8.3f %6d  %s -> %s" [get_name $clock] $check \
                [get_property $path slack] [get_property [lindex $points end] arrival] \
                [expr {[llength $cells] - $ends}] [get_full_name [get_property $path startpoint]] \
                [get_full_name [get_property $path endpoint]]]
        }
    }
}

# Partition boundary
# Register to register paths out of each partition into the top and back, which neither level
# times alone: the packet, event and configuration pins and the reset. The clock, scan, test and
# ADC pins lead to the top's ports or hold constants, and with propagated clocks a search through
# them was seen to run for many minutes. A partition with no such path was not linked.
proc boundary_paths {side through direction} {
    set found {}
    foreach path [find_timing_paths -path_delay $side -through $through -group_path_count 10 -endpoint_path_count 1] {
        set pin [get_property $path [expr {$direction eq "out" ? "endpoint" : "startpoint"}]]
        if {[get_property $pin is_port]} continue
        lappend found [list [get_property $path slack] [describe $path]]
    }
    return [lrange [lsort -real -index 0 $found] 0 2]
}

if {$mode ne "func" && [llength $partitions]} {
    puts $out "\nIn $mode mode only the scan chains cross the partitions, from and to the top's ports."
}
foreach instance [expr {$mode eq "func" ? $partitions : {}}] {
    puts $out "\nBoundary of $instance"
    foreach direction {out in} {
        set pins [get_pins [lmap name {pkt_* evt_* cfg_* rst_n} { string cat $instance/ $name }] \
            -filter "direction == [expr {$direction eq "out" ? "output" : "input"}]"]
        foreach side {max min} check {setup hold} {
            set paths [boundary_paths $side $pins $direction]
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
set verdict [expr {[llength $faults] ? "FAIL" : "PASS"}]
puts [format "FLAT level=%s stage=%s mode=%s corner=%s clocks=%s spef=%s setup_wns=%s setup_tns=%s hold_wns=%s hold_tns=%s failing=%d failing_setup=%d failing_hold=%d hold_judged=%s annotated=%d/%d %s" \
    $level $stage $mode $corner [expr {$propagated ? "propagated" : "ideal"}] [file tail $top_spef] \
    [dict get $summary setup wns] [dict get $summary setup tns] \
    [dict get $summary hold wns] [dict get $summary hold tns] \
    [expr {[dict get $summary setup failing] + [dict get $summary hold failing]}] \
    [dict get $summary setup failing] [dict get $summary hold failing] [expr {$propagated ? "yes" : "no"}] \
    $annotated $drivers $verdict]
foreach fault $faults { puts "FAIL: $fault" }
puts "Report: $report"
exit [expr {[llength $faults] ? 1 : 0}]
