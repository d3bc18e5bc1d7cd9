# Synthesis of one level with gatesyn
# Words: top=, files= (a file list), sdc=, netlist=, stages= (a folder), and optionally boxes= and
# resets=, each a list of module or port names.
set boxes {}
set resets {}
foreach word $argv {
    regexp {^([a-z]+)=(.*)$} $word -> key value
    set $key $value
}

# The standard cells come from the flow's platform, as sign-off reads them, and the SRAM from the kit.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set_thread_count 4

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef

# Cells the layout must not get from synthesis
set_dont_use {
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
    sg13g2_sdf* sg13g2_dlygate* sg13g2_antennanp sg13g2_ebufn_* sg13g2_einvn_*
    sg13g2_dl* sg13g2_fill_* sg13g2_decap_*
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# Registers as written, so that equivalence and the register check pair them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set sources {}
foreach line [split [read [open $files]] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} { lappend sources $line }
}
set read_options [list -top $top]
foreach box $boxes { lappend read_options -blackbox $box }
set_reset_inputs $resets
read_rtl {*}$read_options {*}$sources

read_sdc -read_dir /opt/signoff $sdc

# The instantiated clock gates and clock muxes stay as placed.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sg13g2_slgcp_* || ref_name =~ sg13g2_mux2_*" *u_cell*]

file mkdir $stages
synthesize -stages $stages
report_results
report_cell_usage > [file rootname $netlist].cells.rpt
report_checks -path_count 5 > [file rootname $netlist].timing.rpt
write_netlist $netlist
write_reference -findings [file rootname $netlist].ref.findings [file rootname $netlist].ref.v
