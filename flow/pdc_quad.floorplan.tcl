# Partition floorplan: outline, SRAMs and pins
source [file dirname [info script]]/common.tcl

read_views
read_verilog $::env(NETLIST)
link_design $level
read_constraints
set block [ord::get_db_block]

# Outline
# The outline is fixed (outline_side in the settings), so that the top's row of partitions stays
# as it is; the starting utilization is only reported here, and the floorplan check holds it to
# its window.
# Placement starts from the scan netlist, so each flop counts at the area of the scan flop that
# will replace it (3_scan_swap), not at its own.
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
set macros {}
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^sg13g2_dfrbp(q?)_(\d)$} [$master getName] -> q_only drive]} {
        set master [$db findMaster sg13g2_sdfrbp${q_only}_$drive]
        incr flops
    }
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set side $outline_side
set row_height [expr {[[find_site $site] getHeight] / 1000.0}]
set site_width [expr {[[find_site $site] getWidth] / 1000.0}]
set margin_rows [expr {int(ceil($core_margin / $row_height))}]
set margin_sites [expr {int(ceil($core_margin / $site_width))}]
set width [expr {round($side / $row_height) * $row_height}]
if {abs($width - $outline_side) > 0.001} { error "outline side $outline_side is not a whole number of rows" }
set height $width
set core_left [expr {$margin_sites * $site_width}]
set core_right [expr {floor(($width - $core_margin) / $site_width) * $site_width}]
puts [format "Floorplan: cells %.0f um2 with %d scan flops, macros %.0f um2, outline %.2f x %.2f um, starting utilization %.1f%%" \
    $cell_area $flops $macro_area $width $height [expr {100 * ($cell_area + $macro_area) / ($width * $height)}]]

# The margin keeps the edge rails, their via stacks and the cells' wells inside the die on every
# side, so that the layout stays within the outline that the abstract gives.
initialize_floorplan -site $site -die_area "0 0 $width $height" \
    -core_area "$core_left [expr {$margin_rows * $row_height}] $core_right [expr {$height - $margin_rows * $row_height}]"
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / 1000.0}]
set core_top [expr {[$core yMax] / 1000.0}]
set core_bottom [expr {[$core yMin] / 1000.0}]

make_tracks Metal1 -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
make_tracks Metal2 -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
make_tracks Metal3 -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
make_tracks Metal4 -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
make_tracks Metal5 -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $routing_layers

# Ring SRAMs, flush with the core's west edge
# The pins lie on the south edge of the macro in R0: the north SRAM keeps R0 and the south one is
# mirrored (MX), so that both face the logic band between them.
foreach inst $macros {
    set master [$inst getMaster]
    set macro_height [expr {[$master getHeight] / 1000.0}]
    set name [$inst getName]
    if {[string match *u_ring0* $name]} {
        place_macro -macro_name $name -location "$core_left [expr {$core_top - $macro_height}]" -orientation R0 -exact
    } elseif {[string match *u_ring1* $name]} {
        place_macro -macro_name $name -location "$core_left $core_bottom" -orientation MX -exact
    } else {
        error "no place planned for macro $name"
    }
    $inst setPlacementStatus FIRM
}
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# Pins
# Everything that the top drives or reads lies on the east part of the edges, beside the logic.
set macro_east 0.0
foreach inst $macros {
    set macro_east [expr {max($macro_east, [[$inst getBBox] xMax] / 1000.0)}]
}
set pin_start [expr {$macro_east + $macro_halo_x}]
set north [get_ports {core_clk rst_n pkt_* cfg_* evt_* scan_* test_mode}]
set south [get_ports {adc_clk adc_sample0* adc_sample1* adc_channel* adc_valid}]
set_io_pin_constraint -pin_names $north -region top:$pin_start-$width
set_io_pin_constraint -pin_names $south -region bottom:$pin_start-$width
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
source [file dirname [info script]]/released_pins.tcl

report_stage 2_floorplan
save_stage 2_floorplan
