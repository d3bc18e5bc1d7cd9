# pdc_quad layout settings, by stage

# Views of other blocks
set block_lefs {}
set block_libs {slow_1p08V_125C {} typ_1p20V_25C {} fast_1p32V_m40C {}}

# Floorplan
set utilization 0.52
set site CoreSite
set core_margin 2.0
set macro_halo_x 10.0
set macro_halo_y 15.0
set pin_layer_vertical Metal2
set pin_layer_horizontal Metal3
set routing_layers Metal2-Metal5
set track_pitch_x 0.48
set track_pitch_y 0.42

# Scan
set scan_chains {core_clk {0 1 2} adc_clk {3}}

# Power grid
set rail_width 0.44
set supply_strap_width 2.2
set supply_strap_pitch 75.6
set supply_strap_offset 13.6
set sram_strap_width 2.0
set sram_strap_pitch 20.0
set sram_strap_spacing 2.0

# Placement
set place_density 0.60
set setup_margin 0.0
