source constraints/pdc_quad.func.sdc
# Deliberate test fault: a false path from a port that does not exist
set_false_path -from [get_ports adc_sample2*]
