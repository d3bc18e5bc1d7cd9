# pdc_top, functional mode, 140 MHz grade (g140): every core_clk budget comes from g140_budgets.sdc
source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] g140_budgets.sdc]

# Clocks
create_clock -name core_clk -period $g140_core_period [get_ports core_clk]
create_clock -name pclk -period 40.0 [get_ports pclk]
foreach quad {0 1 2 3} {
    create_clock -name adc_clk$quad -period 25.0 [get_ports adc_clk$quad]
}
set_clock_uncertainty -setup $g140_setup_uncertainty [get_clocks core_clk]
set_clock_uncertainty -setup 0.75 [get_clocks adc_clk*]
set_clock_uncertainty -setup 1.2 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Functional mode: the clock muxes pass core_clk and pclk, and the reset trees take the synchronizers.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: every scan flop takes D, and clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] pdc_common.sdc]

# Link, against the link layer's registers at the mean core_clk arrival
set core [at_mean_arrival core_clk]
set link_inputs [get_ports {link_ready link_credit* link_lanes*}]
set link_outputs [get_ports {link_data* link_vc* link_sof link_eof link_valid}]
set_input_delay {*}$core -max $g140_link_budget $link_inputs
set_input_delay {*}$core -min 0.0 $link_inputs
set_output_delay {*}$core -max $g140_link_budget $link_outputs
set_output_delay {*}$core -min 0.0 $link_outputs

# APB, half a pclk period each way
set apb [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 20.0 $apb_inputs
set_input_delay {*}$apb -min 0.0 $apb_inputs
set_output_delay {*}$apb -max 20.0 $apb_outputs
set_output_delay {*}$apb -min 0.0 $apb_outputs

# ADC buses, each against its own adc_clk pin
foreach quad {0 1 2 3} {
    set adc_inputs [get_ports "adc${quad}_sample0* adc${quad}_sample1* adc${quad}_channel* adc${quad}_valid"]
    set_input_delay -clock adc_clk$quad -max 11.0 $adc_inputs
    set_input_delay -clock adc_clk$quad -min 2.0 $adc_inputs
}

# Scan ports carry no data in this mode but keep the budget of their chain's domain: chain 4q + 3
# of each partition is on its adc_clk, chain 19 on pclk and the others on core_clk.
foreach chain {0 1 2 4 5 6 8 9 10 12 13 14 16 17 18} {
    set_input_delay {*}$core -max $g140_core_scan_budget [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$core -min 0.0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$core -max $g140_core_scan_budget [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$core -min 0.0 [get_ports "scan_out\[$chain\]"]
}
foreach quad {0 1 2 3} {
    set chain [expr {4 * $quad + 3}]
    set adc [at_mean_arrival adc_clk$quad]
    set_input_delay {*}$adc -max 12.5 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$adc -min 0.0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$adc -max 12.5 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$adc -min 0.0 [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$apb -max 20.0 [get_ports {scan_in[19]}]
set_input_delay {*}$apb -min 0.0 [get_ports {scan_in[19]}]
set_output_delay {*}$apb -max 20.0 [get_ports {scan_out[19]}]
set_output_delay {*}$apb -min 0.0 [get_ports {scan_out[19]}]

# scan_clk is idle in this mode and reaches no register; its delay only keeps every input
# constrained.
set_input_delay {*}$core -max $g140_core_scan_budget [get_ports scan_clk]
set_input_delay {*}$core -min 0.0 [get_ports scan_clk]

# Clock crossings
# The APB slave's four-phase handshake: the request and its address and write data cross from pclk
# into the core domain. The data are held until the acknowledge returns, and every path is bound
# to one core period.
set_max_delay $g140_crossing_bound -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks core_clk]
# The same crossing has no hold relation.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks core_clk]

# The acknowledge, the core domain's alive flag and the read snapshot cross back. The core domain
# changes them, and its period is the shorter, so every path is bound to one core period.
set_max_delay $g140_crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pclk]
# The same crossing has no hold relation.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pclk]

# Resets
# rst_n asserts asynchronously into the core reset synchronizer, so it has no clock. Its path is
# bound to one core period.
set_max_delay $g140_crossing_bound -ignore_clock_latency -from [get_ports rst_n]
# The reset asserts asynchronously, so it has no hold relation to core_clk.
set_false_path -hold -from [get_ports rst_n]

# Each partition's reset leaves a core register and enters the partition's reset synchronizers on
# core_clk and on its own adc_clk, so it is bound to one core period like rst_n.
set_max_delay $g140_crossing_bound -ignore_clock_latency -to [get_pins {u_quad0/rst_n u_quad1/rst_n u_quad2/rst_n u_quad3/rst_n}]
# On the adc side the partition resets assert asynchronously, so they have no hold relation to
# the ADC clocks. Removal against core_clk stays timed.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks {adc_clk0 adc_clk1 adc_clk2 adc_clk3}]

# presetn asserts asynchronously into the APB reset synchronizer, bound to one pclk period.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports presetn]
# The reset asserts asynchronously, so it has no hold relation to pclk.
set_false_path -hold -from [get_ports presetn]
