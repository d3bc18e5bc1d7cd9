# pdc_top, scan shift mode, 140 MHz grade (g140): no budget of this mode follows the grade
source /opt/signoff/sdc.tcl

# Clock: every root of the top and of the partitions switches to scan_clk in the clock muxes
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Shift mode: the clock muxes pass scan_clk, and the resets drive the reset trees through the bypass.
set_case_analysis 1 [get_ports test_mode]
# Shift mode: every scan flop takes SCD, and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] pdc_common.sdc]

# Every port against scan_clk, half a period each way
set scan [at_mean_arrival scan_clk]
set inputs [get_ports {scan_in* link_ready link_credit* link_lanes* apb_paddr* apb_psel apb_penable
    apb_pwrite apb_pwdata* adc0_* adc1_* adc2_* adc3_*}]
set_input_delay {*}$scan -max 20.0 $inputs
set_input_delay {*}$scan -min 0.0 $inputs
set_output_delay {*}$scan -max 20.0 [all_outputs]
set_output_delay {*}$scan -min 0.0 [all_outputs]

# The functional clock inputs are idle in this mode and reach no register; their delay only keeps
# every input constrained.
set idle_clocks [get_ports {core_clk pclk adc_clk0 adc_clk1 adc_clk2 adc_clk3}]
set_input_delay {*}$scan -max 20.0 $idle_clocks
set_input_delay {*}$scan -min 0.0 $idle_clocks

# Resets
# rst_n and presetn reach every flop through the reset bypass and are held high while shifting.
# Their paths are bound to one scan period.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# The resets assert asynchronously, so they have no hold relation to scan_clk.
set_false_path -hold -from [get_ports {rst_n presetn}]
