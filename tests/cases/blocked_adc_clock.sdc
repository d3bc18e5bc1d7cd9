source constraints/pdc_quad.func.sdc
# Deliberate test fault: the cells on the adc_clk pin pass nothing, so adc_clk reaches no register
set_disable_timing [get_cells -of_objects [get_pins -of_objects [get_nets adc_clk] -filter "direction == input"]]
