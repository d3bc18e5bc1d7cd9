source constraints/pdc_top.func.sdc
# Deliberate test fault: core_clk runs at 250 MHz instead of 115 MHz
create_clock -name core_clk -period 4.0 [get_ports core_clk]
