# Global placement, timing driven, with buffers at the ports: revision A's stage, and with
# place_routability set also asked to be routability driven, so that the placer may spread cells
# where its congestion estimate is over capacity (the compact top's band, run 28); the stage's log
# does not show what that changes
source [file dirname [info script]]/common.tcl

load_stage 4_power_grid

buffer_ports -inputs -outputs
if {[info exists place_routability] && $place_routability} {
    global_placement -timing_driven -routability_driven -density $place_density
} else {
    global_placement -timing_driven -density $place_density
}

report_stage 5_global_place
save_stage 5_global_place
