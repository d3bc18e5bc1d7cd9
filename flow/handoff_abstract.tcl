# Abstract and netlists of a routed level for chip integration
source [file dirname [info script]]/common.tcl
# Revision B's top is timed with the partition's revision B views.
if {[info exists ::env(REVISION)] && $::env(REVISION) eq "B"} {
    source [file dirname [info script]]/revision_b_views.tcl
}

set ::clock_tree_built 1
load_stage final
set out $::env(HANDOFF)
file mkdir $out
write_abstract_lef -bloat_occupied_layers $out/$level.lef

# Integration takes the netlist without fillers, LVS the one with them and the supplies. The
# antenna diodes stay in both, because their pins load the nets that the SPEF gives, and timing
# of the integration netlist would otherwise read up to 12 ps of slack that the layout lacks. The
# kit has no tap cells and the flow places no decap, but their patterns stay in the list, so that
# a new fill list never brings them into the integration netlist.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set name [$master getName]
        foreach pattern {sg13g2_fill_* sg13g2_decap_* *tap*} {
            if {[string match $pattern $name]} { lappend physical_only $name }
        }
    }
}
write_verilog -remove_cells [lsort -unique $physical_only] $out/$level.v
write_verilog -include_pwr_gnd $out/$level.lvs.v
