# Layout picture of one DEF, drawn by OpenROAD's viewer
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
foreach lef [split [string trim [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : ""}]]] {
    read_lef $lef
}
read_def $::env(DEF)

save_image -width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 1600}] $::env(PNG)
