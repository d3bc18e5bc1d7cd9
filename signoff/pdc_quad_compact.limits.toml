# Rosebud-PDC quadrant partition: the specification's limits for the compact derivative of the
# low-power implementation
kind = "block"
kit = "ihp-sg13g2"
cells = 32000                      # twice the planned 16,000: synthesis settings alone move the count by half

[limits]
ir_drop_pct = 1.5                  # half of the 3% per rail; the top's drop adds to it

[routing]
top_layer = "Metal5"               # partitions route Metal1 to Metal5
top_supply_layer = "TopMetal1"     # with a TopMetal1 grid

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 8.695                  # 115 MHz
uncertainty_ns = [0.05, 0.261]     # hold 50 ps, setup 3% of the period

[[timing.clock]]
name = ["adc_clk"]
modes = ["func"]
period_ns = 25.0                   # 40 MHz
uncertainty_ns = [0.05, 0.75]

[[timing.clock]]
name = ["*"]
modes = ["scan_shift"]
period_ns = 40.0                   # scan_clk, 25 MHz
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = ["adc_sample*", "adc_channel*", "adc_valid"]
modes = ["func"]
input_ns = [2.0, 11.0]             # on adc_clk, at the clock pin
against = "pin"

[[goal]]
figure = "coded_samples_per_lane"  # each lane codes one sample per core cycle
value = "bench_coded_samples_per_kcycle / bench_coder_lanes"
min = 950

# Outline of the compact derivative: a square partition at least 20% smaller than the released
# 1,399,820 um2
[[goal]]
figure = "die_area_um2"
max = 1120000

# Power over the whole workload run, within 3% of the low-power implementation's 6.02 mW
[[goal]]
figure = "power_mw"
max = 6.20
