# Deliberate test fault: the second ring SRAM is moved onto the first, off the grid
source [file dirname [info script]]/../../flow/common.tcl
read_views
read_db build/pdc_quad/6_spare_cells.odb
set first [[ord::get_db_block] findInst u_rings.u_ring0.u_macro]
set second [[ord::get_db_block] findInst u_rings.u_ring1.u_macro]
$second setPlacementStatus PLACED
$second setLocation [expr {[lindex [$first getLocation] 0] + 3}] [lindex [$first getLocation] 1]
write_db $results/6_spare_cells.odb
