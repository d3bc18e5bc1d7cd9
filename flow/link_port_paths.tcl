# Link port of the routed top at one corner: the worst setup and hold slack of each link port,
# and the worst setup paths into and out of the link port's registers
source [file dirname [info script]]/common.tcl

set corner $::env(CORNER)
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$results/final_$corner.spef"}]
read_views $corner
read_db $results/final.odb
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(SDC)
set count 5
set out [open $::env(REPORT) w]
puts $out "# $level at $corner, parasitics $spef"

# Ports
puts $out [format "%-16s %-6s %9s %9s" port dir setup hold]
set ports {}
foreach object [get_ports link_*] {
    lappend ports [list [get_full_name $object] $object]
}
foreach entry [lsort -dictionary -index 0 $ports] {
    lassign $entry name object
    puts $out [format "%-16s %-6s %9.3f %9.3f" $name [get_property $object direction] \
        [get_property $object slack_max] [get_property $object slack_min]]
}

# Register paths
set registers [get_cells u_link_port.*]
set clock_pins [get_pins -of_objects $registers -filter "name == CLK"]
set data_pins [get_pins -of_objects $registers -filter "name == D"]
foreach {label paths} [list \
        "into u_link_port" [find_timing_paths -to $data_pins -path_delay max -group_path_count $count -sort_by_slack] \
        "into u_link_port from registers" [find_timing_paths -from [all_registers -clock_pins] -to $data_pins \
            -path_delay max -group_path_count $count -sort_by_slack] \
        "out of u_link_port" [find_timing_paths -from $clock_pins -path_delay max -group_path_count $count -sort_by_slack]] {
    puts $out "\n$label"
    puts $out [format "%-8s %-5s  %-46s %s" slack cells startpoint endpoint]
    set shown 0
    foreach path $paths {
        if {[incr shown] > $count} break
        set cells {}
        foreach point [get_property $path points] {
            set instance [[get_property $point pin] instance]
            if {$instance ne "NULL"} { lappend cells [get_full_name $instance] }
        }
        set start [get_property $path startpoint]
        set ends [expr {[$start is_top_level_port] ? 1 : 2}]
        set end [get_property $path endpoint]
        puts $out [format "%-8.3f %-5d  %-46s %s" [get_property $path slack] \
            [expr {[llength [lsort -unique $cells]] - $ends + ([$end is_top_level_port] ? 1 : 0)}] \
            [get_full_name $start] [get_full_name $end]]
    }
}
close $out
