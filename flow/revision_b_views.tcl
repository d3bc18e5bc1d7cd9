# Revision B's top is timed and placed with the partition's revision B views.
if {$level eq "pdc_top"} {
    set block_lefs {build/eco/pdc_quad/views/pdc_quad.lef}
    set block_libs {}
    foreach corner {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C} {
        dict set block_libs func $corner build/eco/pdc_quad/views/pdc_quad_$corner.lib
        dict set block_libs scan_shift $corner build/eco/pdc_quad/views/pdc_quad_shift_$corner.lib
    }
}
