include = "signoff/pdc_top.common.toml"
design = "designs/pdc_top.json"

[files]
synth = "build/pdc_top/1_synth.v"
def = "build/pdc_top/final.def"
gds = "build/pdc_top/final.gds"

[[macro]]
name = "pdc_quad"
lef = "build/pdc_quad/views/pdc_quad.lef"
gds = "build/pdc_quad/final.gds"
lib = { slow = "build/pdc_quad/views/pdc_quad_slow_1p08V_125C.lib", typical = "build/pdc_quad/views/pdc_quad_typ_1p20V_25C.lib", fast = "build/pdc_quad/views/pdc_quad_fast_1p32V_m40C.lib", shift_slow = "build/pdc_quad/views/pdc_quad_shift_slow_1p08V_125C.lib", shift_fast = "build/pdc_quad/views/pdc_quad_shift_fast_1p32V_m40C.lib" }
