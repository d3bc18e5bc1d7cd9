include = "signoff/pdc_quad.common.toml"
design = "designs/pdc_quad_eco.json"

[files]
synth = "build/eco/pdc_quad/1_synth.v"
def = "build/eco/pdc_quad/final.def"
gds = "build/eco/pdc_quad/final.gds"

# Revision B is revision A's routed partition with spare cells connected in metal. The patch's
# nets are routed on Metal2 to Metal4 with every other net held, so Via4, Metal5 and the
# TopMetal1 grid stay as drawn.
[frozen]
start = "build/pdc_quad/final.def"
keep = ["ports", "placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1"]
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

# The partition port check holds every block to the ageing bound, and fails without ageing.
[[fault]]
name = "ageing_disabled"
build = "python3 tests/cases/disable_ageing.py build/eco/src/rtl/quad/quad_channel_arbiter.sv"
command = "make partition-ports-eco-slow"
says = "headers of other channels"
