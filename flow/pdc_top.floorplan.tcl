# Top floorplan: partitions in a row along the south edge, a VC buffer above each, pins
source [file dirname [info script]]/common.tcl

read_views
read_verilog $::env(NETLIST)
link_design $level
read_constraints
set block [ord::get_db_block]

# Partitions and VC buffers, paired by their index
set partitions {}
set buffers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    regexp {(\d+)} [$inst getName] -> index
    if {[$master getName] eq $partition_master} {
        dict set partitions $index $inst
    } elseif {[$master getName] eq $sram_master} {
        dict set buffers $index $inst
    }
}
set partitions [lsort -integer -stride 2 -index 0 $partitions]
set any_partition [lindex $partitions 1]
set partition_width [expr {[[$any_partition getMaster] getWidth] / 1000.0}]
set partition_height [expr {[[$any_partition getMaster] getHeight] / 1000.0}]
set buffer_height [expr {[[[lindex $buffers 1] getMaster] getHeight] / 1000.0}]

# Outline from the partition row and the band above it
set count [dict size $partitions]
set row_height [expr {[[find_site $site] getHeight] / 1000.0}]
set site_width [expr {[[find_site $site] getWidth] / 1000.0}]
set width [expr {2 * $edge_margin + $count * $partition_width + ($count - 1) * $partition_channel}]
set height [expr {$south_strip + $partition_height + $logic_band + $buffer_height + 2 * $core_margin}]
set width [expr {ceil($width / $site_width) * $site_width + 2 * $core_margin}]
set height [expr {ceil($height / $row_height) * $row_height}]
set rows [expr {int(($height - 2 * $core_margin) / $row_height)}]
set core_bottom [expr {($height - $rows * $row_height) / 2}]
puts [format "Floorplan: %d partitions of %.2f x %.2f um, outline %.2f x %.2f um" \
    $count $partition_width $partition_height $width $height]
initialize_floorplan -site $site -die_area "0 0 $width $height" \
    -core_area "$core_margin $core_bottom [expr {$width - $core_margin}] [expr {$core_bottom + $rows * $row_height}]"

make_tracks Metal1 -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
make_tracks Metal2 -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
make_tracks Metal3 -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
make_tracks Metal4 -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
make_tracks Metal5 -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $routing_layers

# Partitions along the south edge, each above its own ADC pins, and its VC buffer along the north
# edge above it. The top's logic fills the band between the two rows: it takes packets from the
# partitions' north edge and writes the buffers through their pins, which lie on their south edge
# in R0. Buffers on the core edge leave the band whole, so its wires to the link on the east
# edge run straight.
set buffer_width [expr {[[[lindex $buffers 1] getMaster] getWidth] / 1000.0}]
set buffer_y [expr {$core_bottom + floor($rows - $buffer_height / $row_height) * $row_height}]
foreach {index partition} $partitions {
    set x [expr {$edge_margin + $index * ($partition_width + $partition_channel)}]
    place_macro -macro_name [$partition getName] -location "$x $south_strip" -orientation R0 -exact
    $partition setPlacementStatus FIRM
    set buffer [dict get $buffers $index]
    set buffer_x [expr {round(($x + ($partition_width - $buffer_width) / 2) / $site_width) * $site_width}]
    place_macro -macro_name [$buffer getName] -location "$buffer_x $buffer_y" -orientation R0 -exact
    $buffer setPlacementStatus FIRM
}
cut_rows -halo_width_x $partition_halo -halo_width_y $partition_halo

# Keep-outs round the VC buffers, wider than the partitions' halo
foreach {index buffer} $buffers {
    set box [$buffer getBBox]
    set x0 [expr {[$box xMin] / 1000.0 - $sram_halo}]
    set y0 [expr {[$box yMin] / 1000.0 - $sram_halo}]
    set x1 [expr {[$box xMax] / 1000.0 + $sram_halo}]
    set y1 [expr {min([$box yMax] / 1000.0 + $sram_halo, [[$block getCoreArea] yMax] / 1000.0)}]
    create_blockage -region "$x0 $y0 $x1 $y1"
}

# Pins
# The link lies on the east edge beside the logic band, the host side on the north edge, and the ADC buses of each
# quadrant on the south edge under its partition's own ADC pins.
set band_bottom [expr {$south_strip + $partition_height}]
set band_top [expr {$buffer_y - $sram_halo}]
set_io_pin_constraint -pin_names [get_ports {link_*}] -region right:$band_bottom-$band_top
# The host-side pins sit in the middle gap of the SRAM row, so that their buffers stand right below
# them: routed over an SRAM to a buffer in the band, an input's long TopMetal1 wire broke the
# antenna rule at the buffer's gate (ratios near 1,000 on nine APB inputs).
set buffer_edges {}
foreach {index buffer} $buffers {
    lappend buffer_edges [expr {[[$buffer getBBox] xMin] / 1000.0}] [expr {[[$buffer getBBox] xMax] / 1000.0}]
}
set buffer_edges [lsort -real $buffer_edges]
set middle [expr {[llength $buffer_edges] / 2}]
set gap_west [expr {[lindex $buffer_edges [expr {$middle - 1}]] + $sram_halo}]
set gap_east [expr {[lindex $buffer_edges $middle] - $sram_halo}]
set_io_pin_constraint -pin_names [get_ports {core_clk rst_n pclk presetn apb_* scan_* test_mode}] \
    -region top:$gap_west-$gap_east
set partition_adc_pins {}
foreach mterm [[$any_partition getMaster] getMTerms] {
    if {[string match adc_* [$mterm getName]]} {
        lappend partition_adc_pins [expr {[[$mterm getBBox] xMin] / 1000.0}]
    }
}
set adc_start [tcl::mathfunc::min {*}$partition_adc_pins]
set adc_end [tcl::mathfunc::max {*}$partition_adc_pins]
foreach {index partition} $partitions {
    set x [expr {[[$partition getBBox] xMin] / 1000.0}]
    set_io_pin_constraint -pin_names [get_ports "adc_clk$index adc${index}_*"] \
        -region bottom:[expr {$x + $adc_start - 10}]-[expr {$x + $adc_end + 10}]
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
source [file dirname [info script]]/released_pins.tcl

# Link port registers by the link pins
# The link's budgets leave about 3 ns inside the top for launch and capture, so the registers on
# the link's port paths stay in a region at the east end of the band. The region takes their
# area, with each flop at the area of its scan flop, at the given density over the band's height.
# The egress queue is left free: its paths to the frame builder and to the output register have
# a full period for the distance.
set db [ord::get_db]
set link_cells {}
set link_area 0.0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set matched 0
    foreach pattern $link_port_cells {
        if {[string match $pattern $name]} { set matched 1 }
    }
    if {!$matched} continue
    set master [$inst getMaster]
    if {[regexp {^sg13g2_dfrbp(q?)_(\d)$} [$master getName] -> q_only drive]} {
        set master [$db findMaster sg13g2_sdfrbp${q_only}_$drive]
    }
    set link_area [expr {$link_area + [$master getWidth] * [$master getHeight] / 1e6}]
    lappend link_cells $inst
}
if {![llength $link_cells]} {
    error "no instance matches $link_port_cells"
}
set core_east [expr {[[$block getCoreArea] xMax] / 1000.0}]
set region_bottom [expr {$band_bottom + $partition_halo}]
set region_height [expr {$band_top - $region_bottom}]
set region_width [expr {ceil($link_area / $link_port_density / $region_height / $site_width) * $site_width}]
set region_west [expr {$core_east - $region_width}]
set dbu [$block getDbUnitsPerMicron]
set region [odb::dbRegion_create $block link_port]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round($region_west * $dbu)}] [expr {round($region_bottom * $dbu)}] \
    [expr {round($core_east * $dbu)}] [expr {round($band_top * $dbu)}]
set group [odb::dbGroup_create $region link_port]
foreach inst $link_cells {
    $group addInst $inst
}
puts [format "Link port region: %d cells of %.0f um2 in %.2f x %.2f um at x %.2f um" \
    [llength $link_cells] $link_area $region_width $region_height $region_west]

report_stage 2_floorplan
save_stage 2_floorplan
