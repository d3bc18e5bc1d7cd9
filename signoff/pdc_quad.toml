include = "signoff/pdc_quad.common.toml"
design = "designs/pdc_quad.json"

[files]
synth = "build/pdc_quad/1_synth.v"
def = "build/pdc_quad/final.def"
gds = "build/pdc_quad/final.gds"
