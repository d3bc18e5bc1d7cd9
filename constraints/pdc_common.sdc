# Constraints common to every level and mode

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Clock gates
set_clock_gating_check -setup 0.1 -hold 0.05

# Port drivers and loads
# The timing views of a partition are written with ::timing_view set, because a driving cell on its
# clock ports would count into every arc of the view and the top adds its own drivers.
if {![info exists ::timing_view] || !$::timing_view} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.01 [all_outputs]
