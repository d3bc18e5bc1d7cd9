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
set block [ord::get_db_block]
foreach net_name {VDD VSS} {
    foreach bpin [[$block findBTerm $net_name] getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne "TopMetal2"} {
                odb::dbBox_destroy $box
            }
        }
    }
}

# Straps to die edges
# The straps that feed the south strip's rails under the partitions end at the core's edges, where
# the chip can't reach them. They are drawn again from edge to edge and get pin shapes at both
# ends, as the others have.
set die [$block getDieArea]
set pin_layer [[ord::get_db_tech] findLayer TopMetal2]
set pin_depth [expr {2 * [$block getDbUnitsPerMicron]}]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $pin_layer} continue
            if {[$box getDX] <= [$box getDY]} continue
            if {[$box xMin] == [$die xMin] && [$box xMax] == [$die xMax]} continue
            set y0 [$box yMin]
            set y1 [$box yMax]
            set shape [$box getWireShapeType]
            puts [format "Strap %s at y %.2f um: x %.2f to %.2f um, drawn to the die edges" $net_name \
                [expr {($y0 + $y1) / 2000.0}] [expr {[$box xMin] / 1000.0}] [expr {[$box xMax] / 1000.0}]]
            set x0 [$box xMin]
            set x1 [$box xMax]
            odb::dbSBox_destroy $box
            odb::dbSBox_create $swire $pin_layer [$die xMin] $y0 [$die xMax] $y1 $shape
            foreach bpin [$bterm getBPins] {
                foreach pin_box [$bpin getBoxes] {
                    if {[$pin_box xMin] == $x0 && [$pin_box xMax] == $x1 && [$pin_box yMin] == $y0} {
                        odb::dbBox_destroy $pin_box
                    }
                }
                if {![llength [$bpin getBoxes]]} {
                    odb::dbBPin_destroy $bpin
                }
            }
            foreach {pin_x0 pin_x1} [list [$die xMin] [$die xMax] [$die xMin] [expr {[$die xMin] + $pin_depth}] \
                    [expr {[$die xMax] - $pin_depth}] [$die xMax]] {
                set bpin [odb::dbBPin_create $bterm]
                odb::dbBox_create $bpin $pin_layer $pin_x0 $y0 $pin_x1 $y1
                $bpin setPlacementStatus FIRM
            }
        }
    }
}

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

report_stage 4_power_grid
save_stage 4_power_grid
