# pdc_quad, scan shift mode, 140 MHz grade (g140): no budget of this mode follows the grade
source /opt/signoff/sdc.tcl

# Clock: both roots switch to scan_clk in the clock muxes
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Shift mode: the clock muxes pass scan_clk, and rst_n drives the reset trees through the bypass.
set_case_analysis 1 [get_ports test_mode]
# Shift mode: every scan flop takes SCD, and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] pdc_common.sdc]

# Every port against scan_clk, half a period each way
set scan [at_mean_arrival scan_clk]
set inputs [get_ports {scan_in* adc_sample0* adc_sample1* adc_channel* adc_valid pkt_ready cfg_watermark*}]
set_input_delay {*}$scan -max 20.0 $inputs
set_input_delay {*}$scan -min 0.0 $inputs
set_output_delay {*}$scan -max 20.0 [all_outputs]
set_output_delay {*}$scan -min 0.0 [all_outputs]

# The functional clock inputs are idle in this mode and reach no register; their delay only keeps
# every input constrained.
set_input_delay {*}$scan -max 20.0 [get_ports {core_clk adc_clk}]
set_input_delay {*}$scan -min 0.0 [get_ports {core_clk adc_clk}]

# Reset
# rst_n reaches every flop through the reset bypass and is held high while shifting. Its path is
# bound to one scan period.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports rst_n]
# The reset asserts asynchronously, so it has no hold relation to scan_clk.
set_false_path -hold -from [get_ports rst_n]
