# Procedures that every stage of the layout flow shares

set level $::env(LEVEL)
set results $::env(RESULTS)
set reports $results/reports
file mkdir $reports
# The standard cells come from the platform, as sign-off reads them, and the SRAM from the kit.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_master RM_IHPSG13_2P_512x32_c2_bm_bist
set_thread_count 4

# Sign-off's RC corners scale the extracted capacitance, and estimates and extraction here follow
# them, so that repair sees sign-off's parasitics.
set capacitance_scale {slow_1p08V_125C 1.12 typ_1p20V_25C 1.0 fast_1p32V_m40C 0.88}
set session_corners {}

source [file dirname [info script]]/$level.settings.tcl

# Options that only the layout tool in use takes, kept with the other tool files by step
set tool_option_file [file normalize [file dirname [info script]]/../tools/hooks/options.tcl]
set tool_option_table {}
if {[file exists $tool_option_file]} {
    source $tool_option_file
}
proc tool_options {step} {
    if {[dict exists $::tool_option_table $step]} {
        return [dict get $::tool_option_table $step]
    }
    return {}
}

# With more than one corner, each gets its own timing views, and repair works on all of them.
proc read_views {{corners slow_1p08V_125C}} {
    global platform sram_views sram_master
    set ::session_corners $corners
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    read_lef $sram_views/lef/$sram_master.lef
    foreach lef $::block_lefs { read_lef $lef }
    if {[llength $corners] == 1} {
        read_timing_views $corners
    } else {
        define_corners {*}$corners
        foreach corner $corners {
            read_timing_views $corner -corner $corner
        }
    }
}

proc read_timing_views {corner args} {
    global platform sram_views sram_master
    read_liberty {*}$args $platform/lib/sg13g2_stdcell_$corner.lib
    set sram_corner [string map {fast_1p32V_m40C fast_1p32V_m55C} $corner]
    read_liberty {*}$args $sram_views/lib/${sram_master}_$sram_corner.lib
    if {[dict exists $::block_libs [sdc_mode] $corner]} {
        read_liberty {*}$args [dict get $::block_libs [sdc_mode] $corner]
    }
}

# A partition's timing view belongs to one mode, the one whose constraints the stage reads
proc sdc_mode {} {
    return [lindex [split [file tail $::env(SDC)] .] 1]
}

proc find_site {name} {
    foreach lib [[ord::get_db] getLibs] {
        set site [$lib findSite $name]
        if {$site ne "NULL"} { return $site }
    }
    error "no site $name"
}

proc read_constraints {} {
    global platform
    read_sdc $::env(SDC)
    source $platform/setRC.tcl
    scale_wire_capacitance
}

# The platform's wire capacitances again, scaled for each corner of the session
proc scale_wire_capacitance {} {
    set channel [open $::platform/setRC.tcl]
    set lines [split [read $channel] \n]
    close $channel
    foreach corner $::session_corners {
        set scale [dict get $::capacitance_scale $corner]
        set where [expr {[llength $::session_corners] > 1 ? [list -corner $corner] : {}}]
        foreach line $lines {
            if {![regexp {^\s*set_(layer|wire)_rc\s.*-capacitance\s+(\S+)} $line -> kind capacitance]} continue
            regsub -- {-capacitance\s+\S+} $line "-capacitance [expr {$capacitance * $scale}]" scaled
            eval $scaled $where
        }
    }
}

# Ohms a cut of each via layer, as the technology LEF states them
proc kit_cut_resistances {} {
    set channel [open $::platform/lef/sg13g2_tech.lef]
    set lines [split [read $channel] \n]
    close $channel
    set found {}
    set layer ""
    set cut 0
    foreach line $lines {
        if {[regexp {^LAYER\s+(\w+)\s*$} $line -> name]} {
            set layer $name
            set cut 0
        } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
            set cut 1
        } elseif {$cut && ![dict exists $found $layer] && [regexp {^\s*RESISTANCE\s+([\d.eE+-]+)\s*;} $line -> ohms]} {
            dict set found $layer $ohms
        } elseif {[regexp {^END\s+(\w+)} $line -> name] && $name eq $layer} {
            set layer ""
        }
    }
    if {[dict size $found] < 6} {
        error "sg13g2_tech.lef gives the resistance of only [dict size $found] via layers: $found"
    }
    return $found
}

# One extraction, written again for each corner with sign-off's capacitance scale in its header,
# and read at the corners of the session
proc extract_corners {name} {
    if {![info exists ::extraction_corner]} {
        define_process_corner -ext_model_index 0 X
        set ::extraction_corner X
    }
    # The platform's setRC.tcl gives every via a tenth of the kit's resistance, and the extraction
    # reads the cut layers' resistance from the database. The kit's own values go back first, as
    # sign-off extracts with them.
    set tech [ord::get_db_tech]
    dict for {layer ohms} [kit_cut_resistances] {
        [$tech findLayer $layer] setResistance $ohms
    }
    extract_parasitics -ext_model_file $::platform/IHP_rcx_patterns.rules
    write_spef $::results/$name.spef
    set channel [open $::results/$name.spef]
    set text [read $channel]
    close $channel
    dict for {corner scale} $::capacitance_scale {
        if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled] != 1} {
            error "$name.spef has no *C_UNIT 1 PF line"
        }
        set channel [open $::results/${name}_$corner.spef w]
        puts -nonewline $channel $scaled
        close $channel
    }
    if {[llength $::session_corners] > 1} {
        foreach corner $::session_corners {
            read_spef -corner $corner $::results/${name}_$corner.spef
        }
    } else {
        read_spef $::results/${name}_[lindex $::session_corners 0].spef
    }
}

# Cells that repair and buffering must leave alone
proc set_flow_dont_use {} {
    set_dont_use {
        sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfbbp_1
        sg13g2_antennanp sg13g2_ebufn_* sg13g2_einvn_* sg13g2_fill_* sg13g2_decap_*
    }
}

proc load_stage {stage {corners slow_1p08V_125C}} {
    read_views $corners
    read_db $::results/$stage.odb
    read_constraints
    set_flow_dont_use
}

# Cells added by a stage (port, repair and scan buffers) join the supplies before the save
proc save_stage {stage} {
    global_connect
    write_db $::results/$stage.odb
    write_def $::results/$stage.def
    write_verilog $::results/$stage.v
}

# The worst setup paths over all groups: start, end, slack and the cells between the registers
proc report_worst_paths {file count} {
    set out [open $file a]
    puts $out [format "%-8s %-6s  %-50s %s" slack depth startpoint endpoint]
    foreach path [find_timing_paths -path_delay max -group_path_count $count -sort_by_slack] {
        if {[incr shown] > $count} break
        set cells {}
        foreach point [get_property $path points] {
            set instance [[get_property $point pin] instance]
            if {$instance ne "NULL"} { lappend cells [get_full_name $instance] }
        }
        set start [get_property $path startpoint]
        set ends [expr {[$start is_top_level_port] ? 1 : 2}]
        puts $out [format "%-8.3f %-6d  %-50s %s" [get_property $path slack] \
            [expr {[llength [lsort -unique $cells]] - $ends}] [get_full_name $start] \
            [get_full_name [get_property $path endpoint]]]
    }
    close $out
}

# Sizes, cell counts and timing of one stage, into its report; parasitics as the stage left them
# unless it asks for a placement estimate
proc report_stage {stage {parasitics placement}} {
    set file $::reports/$stage.rpt
    if {$parasitics eq "placement"} {
        estimate_parasitics -placement
    }
    tee -file $file -quiet {report_design_area}
    tee -file $file -append -quiet {report_cell_usage}
    tee -file $file -append -quiet {report_tns -digits 3}
    tee -file $file -append -quiet {report_wns -digits 3}
    tee -file $file -append -quiet {report_worst_slack -max -digits 3}
    tee -file $file -append -quiet {report_worst_slack -min -digits 3}
    report_worst_paths $file 5
    tee -file $file -append -quiet {report_checks -path_delay max -group_path_count 5 -fields {fanout} -digits 3}
    tee -file $file -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    tee -file $file -append -quiet {report_logic_depth_histogram -exclude_buffers -exclude_inverters}
}
