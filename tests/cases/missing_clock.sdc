source constraints/pdc_quad.func.sdc
# Deliberate test fault: the ADC clock is removed, so its registers have no clock
delete_clock [get_clocks adc_clk]
