# Detailed placement of the 140 MHz grade, after the reset release trees, with the SRAM read
# capture registers at the SRAM pins and a setup repair on the placed wires
source [file dirname [info script]]/common.tcl

load_stage 6_reset_tree

# SRAM read capture registers at the SRAM output pins
# The read data leave the SRAM late in the cycle, so each register that takes an output pin's data
# goes to the rows in front of that pin, beyond the SRAM's keep-out, and stays there once legal.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set captured {}
foreach sram [$block getInsts] {
    if {![[$sram getMaster] isBlock]} continue
    set box [$sram getBBox]
    foreach iterm [$sram getITerms] {
        if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} continue
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set south [expr {abs([$pin yMin] - [$box yMin]) < abs([$pin yMax] - [$box yMax])}]
        foreach load [[$iterm getNet] getITerms] {
            set register [$load getInst]
            if {[$load getIoType] ne "INPUT" || [[$load getMTerm] getName] ne "D"
                    || ![string match sg13g2_sdfrbp* [[$register getMaster] getName]]} continue
            set height [[$register getMaster] getHeight]
            set gap [expr {round($capture_keepout * $dbu)}]
            set y [expr {$south ? [$box yMin] - $gap - $height : [$box yMax] + $gap}]
            $register setLocation [expr {$x - [[$register getMaster] getWidth] / 2}] $y
            lappend captured $register
        }
    }
}
puts "Capture registers placed at SRAM output pins: [llength $captured]"
detailed_placement
foreach register $captured { $register setPlacementStatus FIRM }
improve_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

report_stage 7_detail_place
save_stage 7_detail_place
