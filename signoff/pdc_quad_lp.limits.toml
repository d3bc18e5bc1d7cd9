# Rosebud-PDC quadrant partition: the specification's limits for the low-power implementation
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

# Outline at RTL freeze: a square partition at 52% starting utilization. Starting means the netlist
# that enters global placement (scan flops in, before placement buffering, clock trees and hold
# cells), SRAMs included; the window is about 51% to 53.5%.
[[goal]]
figure = "die_area_um2"
min = 1390000
max = 1460000

# Power over the whole workload run, at least 20% below revision B's 12.35 mW
[[goal]]
figure = "power_mw"
max = 9.88
