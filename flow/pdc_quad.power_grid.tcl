# Partition power grid: Metal1 rails, Metal5 over the SRAMs, TopMetal1 straps as supply pins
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

# Standard cells
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $supply_strap_width -pitch $supply_strap_pitch \
    -offset $supply_strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAMs
# The stock grid stops at the SRAMs' Metal4 supply pins, so Metal5 straps cross each SRAM and
# take its supply up to the TopMetal1 straps.
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
    -spacing $sram_strap_spacing -offset [expr {$sram_strap_pitch / 2}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# pdngen makes a pin of every grid shape that meets the die edge. The partition's supply pins are
# its TopMetal1 straps alone, so the rail and SRAM strap ends are taken off again.
foreach net_name {VDD VSS} {
    foreach bpin [[[ord::get_db_block] findBTerm $net_name] getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne "TopMetal1"} {
                odb::dbBox_destroy $box
            }
        }
    }
}

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

report_stage 4_power_grid
save_stage 4_power_grid
