source constraints/pdc_quad.func.sdc
# Deliberate test fault: the clock buffer in front of the write port of u_ring0 is ten times slow
set clock_pin [get_pins u_rings.u_ring0.u_macro/A_CLK]
set driver [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
set_timing_derate -late -cell_delay 10.0 [get_cells -of_objects $driver]
