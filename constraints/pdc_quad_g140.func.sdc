# pdc_quad, functional mode, 140 MHz grade (g140): every core_clk budget comes from g140_budgets.sdc
source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] g140_budgets.sdc]

# Clocks
create_clock -name core_clk -period $g140_core_period [get_ports core_clk]
create_clock -name adc_clk -period 25.0 [get_ports adc_clk]
set_clock_uncertainty -setup $g140_setup_uncertainty [get_clocks core_clk]
set_clock_uncertainty -setup 0.75 [get_clocks adc_clk]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Functional mode: the clock muxes pass core_clk and adc_clk, and the reset trees take the synchronizers.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: every scan flop takes D, and clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] pdc_common.sdc]

# ADC bus, against the adc_clk pin
set adc_inputs [get_ports {adc_sample0* adc_sample1* adc_channel* adc_valid}]
set_input_delay -clock adc_clk -max 11.0 $adc_inputs
set_input_delay -clock adc_clk -min 2.0 $adc_inputs

# Packet, configuration and event ports, registered on both sides; the top takes 55% of the period
set core [at_mean_arrival core_clk]
set core_inputs [get_ports {pkt_ready cfg_watermark*}]
set core_outputs [get_ports {pkt_data* pkt_sop pkt_eop pkt_valid evt_packet evt_gap}]
set_input_delay {*}$core -max $g140_partition_budget $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max $g140_partition_budget $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# Scan ports carry no data in this mode but keep the budget of their chain's domain: chains 0 to 2
# are on core_clk and chain 3 on adc_clk.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_input_delay {*}$core -max $g140_core_scan_budget $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max $g140_core_scan_budget $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set adc [at_mean_arrival adc_clk]
set_input_delay {*}$adc -max 12.5 [get_ports {scan_in[3]}]
set_input_delay {*}$adc -min 0.0 [get_ports {scan_in[3]}]
set_output_delay {*}$adc -max 12.5 [get_ports {scan_out[3]}]
set_output_delay {*}$adc -min 0.0 [get_ports {scan_out[3]}]

# scan_clk is idle in this mode and reaches no register; its delay only keeps every input
# constrained.
set_input_delay {*}$core -max $g140_core_scan_budget [get_ports scan_clk]
set_input_delay {*}$core -min 0.0 [get_ports scan_clk]

# Clock crossings
# Gray write pointers cross from adc_clk into two-flop synchronizers on core_clk. Each bit is bound
# to one core period, so that a pointer is never seen torn by more than one count.
set_max_delay $g140_crossing_bound -ignore_clock_latency -from [get_clocks adc_clk] -to [get_clocks core_clk]
# The same crossing has no hold relation.
set_false_path -hold -from [get_clocks adc_clk] -to [get_clocks core_clk]

# Gray read pointers cross from core_clk into synchronizers on adc_clk. A pointer can step at
# consecutive core edges, so each bit is bound to one core period, the shorter of the two, and the
# ADC side never sees it torn by more than one count.
set_max_delay $g140_crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks adc_clk]
# The same crossing has no hold relation.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks adc_clk]

# Reset
# rst_n asserts asynchronously into the reset synchronizers of both domains, so it has no clock.
# Its path is bound to one core period.
set_max_delay $g140_crossing_bound -ignore_clock_latency -from [get_ports rst_n]
# The reset asserts asynchronously, so it has no hold relation to either clock.
set_false_path -hold -from [get_ports rst_n]
