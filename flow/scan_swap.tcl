# Scan flops in place of the plain flops, before the power grid
source [file dirname [info script]]/common.tcl

load_stage 2_floorplan
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Each flop is made again under its own name as the scan flop of the same drive, with SCE on
# scan_en, and in the group of the flop it replaces; odb cannot swap masters whose pins differ.
# SCD stays open until the chains are stitched.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^sg13g2_dfrbp(q?)_(\d)$} $master_name -> q_only drive]} continue
    set scan_master [$db findMaster sg13g2_sdfrbp${q_only}_$drive]
    set name [$inst getName]
    set location [$inst getLocation]
    set group [$inst getGroup]
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isSpecial]} {
            lappend pins [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    $scan_flop setLocation {*}$location
    if {$group ne "NULL"} {
        $group addInst $scan_flop
    }
    foreach {pin net} $pins {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    incr swapped
}
puts "Scan flops: $swapped swapped"

report_stage 3_scan_swap
save_stage 3_scan_swap
