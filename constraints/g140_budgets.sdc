# Budgets of the 140 MHz grade (g140) on core_clk, all derived here from the grade's period. Each
# is rounded to the picosecond toward its limit, that is up: a larger uncertainty, a larger
# external delay and a larger crossing bound are each the stricter side of the limit that the
# grade's sign-off configuration states. Budgets on the other clocks (adc_clk, pclk, scan_clk)
# don't follow the grade and stay in the mode files.

set g140_core_period 7.143

proc g140_share {fraction} {
    # The small offset keeps a product that is a whole number of picoseconds from rounding up
    return [expr {ceil($fraction * $::g140_core_period * 1000.0 - 1e-6) / 1000.0}]
}

# Setup uncertainty, 3% of the period: 0.215 ns
set g140_setup_uncertainty [g140_share 0.03]
# Link inputs and outputs at the top, 65% to the link layer: 4.643 ns
set g140_link_budget [g140_share 0.65]
# Partition ports, registered on both sides: 55% to the other side: 3.929 ns
set g140_partition_budget [g140_share 0.55]
# Scan ports of the core_clk chains, and the idle scan_clk input in functional mode: 3.572 ns
set g140_core_scan_budget [g140_share 0.50]
# Clock-domain crossings and reset release paths into the core domain: one core period
set g140_crossing_bound $g140_core_period
