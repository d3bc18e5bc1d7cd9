source constraints/pdc_top.func.sdc
# Deliberate test fault: the core clock multiplexer of u_quad1 and the tree builder's copies of it
# are five times slow, so that partition's whole tree comes late against the top and the others
set_timing_derate -late -cell_delay 5.0 [get_cells -quiet {u_quad1/u_clock.u_core_mux.u_cell u_quad1/clone_*_u_clock_u_core_mux_u_cell}]
