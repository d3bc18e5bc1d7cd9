include = "signoff/pdc_quad.common.toml"
design = "designs/pdc_quad_eco.json"

[files]
synth = "build/eco/pdc_quad/1_synth.v"
def = "build/eco/pdc_quad/final.def"
gds = "build/eco/pdc_quad/final.gds"

# Revision B is laid out on all layers from its RTL with revision A's stage scripts and settings
# (eco/eco.mk).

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
