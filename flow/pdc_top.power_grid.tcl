# Top power grid: Metal1 rails, TopMetal1 and TopMetal2 straps, joined to the partitions' pins
source [file dirname [info script]]/common.tcl

load_stage 3_scan_swap

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells, with the TopMetal2 straps as the top's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $supply_strap_width -pitch $supply_strap_pitch \
    -offset $supply_strap_offset
add_pdn_stripe -grid core -layer TopMetal2 -width $top_strap_width -pitch $top_strap_pitch \
    -offset $top_strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# VC buffers
# The stock grid stops at the SRAMs' Metal4 supply pins, so Metal5 straps cross each SRAM and
# take its supply up to the TopMetal1 straps.
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
    -spacing $sram_strap_spacing -offset [expr {$sram_strap_pitch / 2}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# Partitions: their TopMetal1 straps are their supply pins, which the TopMetal2 straps cross.
define_pdn_grid -name partition -macro -cells $partition_master -voltage_domains CORE
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

pdngen

# pdngen makes a pin of every grid shape that meets the die edge. The top's supply pins are its
# TopMetal2 straps alone.
foreach net_name {VDD VSS} {
    foreach bpin [[[ord::get_db_block] findBTerm $net_name] getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne "TopMetal2"} {
                odb::dbBox_destroy $box
            }
        }
    }
}

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

report_stage 4_power_grid
save_stage 4_power_grid
