# Global placement, timing driven, with buffers at the ports
source [file dirname [info script]]/common.tcl

load_stage 4_power_grid

buffer_ports -inputs -outputs
global_placement -timing_driven -density $place_density

report_stage 5_global_place
save_stage 5_global_place
