# Constraints for chip integration: one mode and corner of a routed level, with the port budgets
# resolved to this layout's register clock pins, and the port slacks under the project's own SDC
source [file dirname [info script]]/common.tcl
# Revision B's top is timed with the partition's revision B views.
if {[info exists ::env(REVISION)] && $::env(REVISION) eq "B"} {
    source [file dirname [info script]]/revision_b_views.tcl
}

set corner $::env(CORNER)
set mode $::env(VIEW_MODE)
set source_sdc constraints/$level.$mode.sdc
set ::env(SDC) $source_sdc
read_views $corner
read_db $results/final.odb
read_spef $results/final_$corner.spef
set ::clock_tree_built 1
read_sdc $source_sdc

# Register clock pin of each clock's port budgets
# The project's SDC counts each budget from the register nearest the mean clock arrival, which
# at_mean_arrival finds in the loaded layout. The same call here names that register, and the
# delivered file states it.
set references {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set words [at_mean_arrival $name]
    if {[llength $words] == 4} {
        set pin [get_full_name [lindex $words 3]]
        set escaped [string map {[ \\[ ] \\]} $pin]
        lappend references "set reference($name) \[list -clock $name -reference_pin \[get_pins {$escaped}\]\]"
    } else {
        lappend references "set reference($name) \[list -clock $name\]"
    }
}

# Delivered SDC
# The project's file, with the source line of sign-off's sdc.tcl and its calls replaced and the
# clocks propagated.
set channel [open $source_sdc]
set text [read $channel]
close $channel
set head "# $level, $mode mode, corner $corner: $source_sdc as the routed layout resolves it.\n"
append head "# Written by make handoff (flow/handoff_constraints.tcl). Each port budget counts from the named\n"
append head "# register clock pin, the one nearest the mean arrival of its clock in this layout.\n"
set source_line {source /opt/signoff/sdc.tcl}
set propagation "if {\[info exists ::clock_tree_built\] && \$::clock_tree_built} {\n    set_propagated_clock \[all_clocks\]\n}"
foreach {pattern replacement} [list $source_line "# Clock pins of the port budgets\n[join $references \n]" \
        $propagation "set_propagated_clock \[all_clocks\]"] {
    if {[string first $pattern $text] < 0} {
        error "$source_sdc has no line '[lindex [split $pattern \n] 0]'"
    }
    set text [string map [list $pattern $replacement] $text]
}
set text [regsub -all {\[at_mean_arrival ([^\]]+)\]} $text {$reference(\1)}]
foreach left {at_mean_arrival mean_clock_arrival clock_tree_built /opt/} {
    if {[string first $left $text] >= 0} {
        error "the delivered SDC of $level $mode still holds '$left'"
    }
}
set out $::env(HANDOFF)/constraints
file mkdir $out
set channel [open $out/$level.$mode.$corner.sdc w]
puts -nonewline $channel [string trimleft [regsub {^#[^\n]*\n} $text $head]]
close $channel

# Port slacks under the project's SDC, for the check of the delivered one
set channel [open $::env(SLACKS) w]
foreach port [concat [all_inputs] [all_outputs]] {
    puts $channel [join [list [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]] \t]
}
close $channel
