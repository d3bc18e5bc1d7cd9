# Port slacks of a delivered level under its delivered SDC, in a session that reads only the
# hand-off's netlist, Liberty and SPEF besides the kit's cell and SRAM views
set level $::env(LEVEL)
set corner $::env(CORNER)
set mode $::env(VIEW_MODE)
set folder $::env(HANDOFF)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_master RM_IHPSG13_2P_512x32_c2_bm_bist

read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
read_liberty $sram_views/lib/${sram_master}_[string map {fast_1p32V_m40C fast_1p32V_m55C} $corner].lib
foreach view [split $::env(BLOCK_VIEWS)] {
    if {$view ne ""} { read_liberty $view }
}
read_verilog $folder/$level.v
link_design $level
read_spef $folder/${level}_$corner.spef
read_sdc $::env(DELIVERED_SDC)

set channel [open $::env(SLACKS) w]
foreach port [concat [all_inputs] [all_outputs]] {
    puts $channel [join [list [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]] \t]
}
close $channel
