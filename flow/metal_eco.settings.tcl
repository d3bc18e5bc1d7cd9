# Metal-only ECO settings, by level
# The partition's patch routes below Metal5, so that Metal5, Via4 and the TopMetal1 grid stay as
# drawn. The top's routes below Metal4 for the same reason.
dict set metal_eco_settings pdc_quad routing_layers Metal2-Metal4
dict set metal_eco_settings pdc_top routing_layers Metal2-Metal3
set eco_routing_layers [dict get $metal_eco_settings $level routing_layers]
set eco_access_margin 0.3

# The top's revision B is placed around the partition's revision B views.
if {$level eq "pdc_top"} {
    set block_lefs {build/eco/pdc_quad/views/pdc_quad.lef}
    set block_libs {}
    foreach corner {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C} {
        dict set block_libs func $corner build/eco/pdc_quad/views/pdc_quad_$corner.lib
        dict set block_libs scan_shift $corner build/eco/pdc_quad/views/pdc_quad_shift_$corner.lib
    }
}
