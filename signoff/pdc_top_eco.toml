include = "signoff/pdc_top.common.toml"
design = "designs/pdc_top_eco.json"

[files]
synth = "build/eco/pdc_top/1_synth.v"
def = "build/eco/pdc_top/final.def"
gds = "build/eco/pdc_top/final.gds"

# Revision B's partition, whose own run is the partition ECO's
[[macro]]
name = "pdc_quad"
lef = "build/eco/pdc_quad/views/pdc_quad.lef"
gds = "build/eco/pdc_quad/final.gds"
lib = { slow = "build/eco/pdc_quad/views/pdc_quad_slow_1p08V_125C.lib", typical = "build/eco/pdc_quad/views/pdc_quad_typ_1p20V_25C.lib", fast = "build/eco/pdc_quad/views/pdc_quad_fast_1p32V_m40C.lib", shift_slow = "build/eco/pdc_quad/views/pdc_quad_shift_slow_1p08V_125C.lib", shift_fast = "build/eco/pdc_quad/views/pdc_quad_shift_fast_1p32V_m40C.lib" }
report = "build/signoff/pdc_quad_eco/report.json"

# Revision B is revision A's routed top with three spare gates connected in metal. The patch's
# nets are routed on Metal2 and Metal3 with every other net held, and the one tapped net that
# reached Metal4 loses that piece, so Via4 and everything above stay as drawn.
[frozen]
start = "build/pdc_top/final.def"
keep = ["ports", "placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "revision B is a metal-only ECO on the release 1.1 layout"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The slow channel end to end, in the bench's slow_channel_link run (interface specification,
# Channel choice)
[[goal]]
figure = "bench_slow_channel_link_wait_cycles"
max = 6000
