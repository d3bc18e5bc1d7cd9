# Rosebud-PDC top: the specification's limits for the compact derivative of the low-power
# implementation
kind = "block"
kit = "ihp-sg13g2"
cells = 28000                      # twice the planned 14,000 of the top's own logic

[limits]
ir_drop_pct = 1.5                  # half of the 3% per rail; each partition's drop adds to it

[routing]
top_layer = "TopMetal1"            # the top routes to TopMetal1
top_supply_layer = "TopMetal2"     # with TopMetal2 for power

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 8.695                  # 115 MHz
uncertainty_ns = [0.05, 0.261]     # hold 50 ps, setup 3% of the period

[[timing.clock]]
name = ["adc_clk0", "adc_clk1", "adc_clk2", "adc_clk3"]
modes = ["func"]
period_ns = 25.0                   # 40 MHz
uncertainty_ns = [0.05, 0.75]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 40.0                   # 25 MHz
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = ["*"]
modes = ["scan_shift"]
period_ns = 40.0                   # scan_clk, 25 MHz
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = ["link_data*", "link_vc*", "link_sof", "link_eof", "link_valid"]
modes = ["func"]
output_ns = [0.0, 5.65]            # 65% of the period, at the link layer's flops
against = "mean"

[[timing.port]]
name = ["link_ready", "link_credit*", "link_lanes*"]
modes = ["func"]
input_ns = [0.0, 5.65]
against = "mean"

[[timing.port]]
name = ["adc0_*", "adc1_*", "adc2_*", "adc3_*"]
modes = ["func"]
input_ns = [2.0, 11.0]             # on adc_clkN, at the clock pin
against = "pin"

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 20.0]             # 50% of pclk
output_ns = [0.0, 20.0]
against = "mean"

[[goal]]
figure = "bench_link_words_per_kcycle"   # one word per core cycle on the link
min = 980

# Outline of the compact derivative: four compact partitions in a row along the south side with
# channels of at most 30 um, and the top's band and VC SRAMs above them, at least 20% smaller
# than the released 7,703,300 um2
[[goal]]
figure = "die_area_um2"
max = 6160000

# Power over the whole workload run with the four partitions, within 3% of the low-power
# implementation's 30.19 mW
[[goal]]
figure = "power_mw"
max = 31.1
