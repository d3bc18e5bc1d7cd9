# Deliberate test fault: insertion bounds far below any tree
set insertion_limits {core_clk 0.5 adc_clk* 0.5 * none}
