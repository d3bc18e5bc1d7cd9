include = "signoff/pdc_top.common.toml"
design = "designs/pdc_top_eco.json"

[files]
synth = "build/eco/pdc_top/1_synth.v"
def = "build/eco/pdc_top/final.def"
gds = "build/eco/pdc_top/final.gds"

# Revision B's partition, whose own run is pdc_quad_eco's
[[macro]]
name = "pdc_quad"
lef = "build/eco/pdc_quad/views/pdc_quad.lef"
gds = "build/eco/pdc_quad/final.gds"
lib = { slow = "build/eco/pdc_quad/views/pdc_quad_slow_1p08V_125C.lib", typical = "build/eco/pdc_quad/views/pdc_quad_typ_1p20V_25C.lib", fast = "build/eco/pdc_quad/views/pdc_quad_fast_1p32V_m40C.lib", shift_slow = "build/eco/pdc_quad/views/pdc_quad_shift_slow_1p08V_125C.lib", shift_fast = "build/eco/pdc_quad/views/pdc_quad_shift_fast_1p32V_m40C.lib" }
report = "build/signoff/pdc_quad_eco/report.json"

# Revision B is laid out on all layers from its RTL with revision A's stage scripts and settings
# (eco/eco.mk).

# The slow channel end to end, in the bench's slow_channel_link run (interface specification,
# Channel choice)
[[goal]]
figure = "bench_slow_channel_link_wait_cycles"
max = 6000
