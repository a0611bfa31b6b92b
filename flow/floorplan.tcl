# Floorplan: outline, scan flops, macros, pins and taps
source [file join [file dirname [info script]] common.tcl]
set out $build/floorplan
file mkdir $out

# Views and netlist
read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $grade/sky130_fd_sc_hd.lef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_ef_sc_hd.lef
foreach sram $srams {
    read_lef $grade/$sram.lef
}
read_libraries
read_verilog $build/synth/$top.v
link_design $top
read_constraints $sdc_func

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Outline
# The core holds the synthesized cells and the macros at the starting
# utilization, counted as initialize_floorplan counts it. Its bottom edge and
# height are chosen within a few rows so that the tops of the macros end 0.8
# to 1.5 um above a global routing cell boundary (6.9 um). Tops at those
# offsets have routed cleanly, and tops at 2.5 and 3.6 um overflowed.
set row_height 2.72
set site_width 0.46
set instance_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set instance_area [expr {$instance_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set core_area [expr {$instance_area / ($utilization / 100.0)}]

proc gcell_miss {y} {
    global gcell gcell_window
    set offset [expr {fmod($y, $gcell)}]
    lassign $gcell_window low high
    return [expr {$offset < $low ? $low - $offset : ($offset > $high ? $offset - $high : 0.0)}]
}

# The first row from the margin that puts the south planes' tops in the
# window, then the row count nearest the aspect that does the same for the
# core's top edge. The margin holds only the pins and the met5 strap ends.
set plane_height [expr {[[[ord::get_db] findMaster sky130_sram_2kbyte_1rw1r_32x512_8] getHeight] / double($dbu)}]
set best {}
for {set row [expr {int(ceil($die_margin / $row_height))}]} {$row * $row_height < 2 * $die_margin} {incr row} {
    set y [expr {$row * $row_height}]
    set miss [gcell_miss [expr {$y + $plane_height}]]
    if {$best eq "" || $miss < [lindex $best 1] - 1e-6} {
        set best [list $y $miss]
    }
}
set core_ly [lindex $best 0]

set rows [expr {round(sqrt($core_area / $aspect) / $row_height)}]
set best {}
foreach extra {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8 9 -9 10 -10} {
    set miss [gcell_miss [expr {$core_ly + ($rows + $extra) * $row_height}]]
    if {$best eq "" || $miss < [lindex $best 1] - 1e-6} {
        set best [list [expr {$rows + $extra}] $miss]
    }
}
set rows [lindex $best 0]
set core_height [expr {$rows * $row_height}]
set core_width [expr {round($core_area / $core_height / $site_width) * $site_width}]
# The sides get the aspect times the bottom margin, so that the die keeps
# the core's aspect.
set core_lx [expr {round($core_ly * $aspect / $site_width) * $site_width}]
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
set die_ux [expr {$core_ux + $core_lx}]
set die_uy [expr {$core_uy + $core_ly}]

initialize_floorplan -site unithd \
    -die_area [list 0 0 $die_ux $die_uy] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy]

make_tracks li1 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.17 -y_pitch 0.34
make_tracks met1 -x_offset 0.17 -x_pitch 0.34 -y_offset 0.17 -y_pitch 0.34
make_tracks met2 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.23 -y_pitch 0.46
make_tracks met3 -x_offset 0.34 -x_pitch 0.68 -y_offset 0.34 -y_pitch 0.68
make_tracks met4 -x_offset 0.46 -x_pitch 0.92 -y_offset 0.46 -y_pitch 0.92
make_tracks met5 -x_offset 1.70 -x_pitch 3.40 -y_offset 1.70 -y_pitch 3.40

set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
puts [format "outline: die %.2f x %.2f um, core %.2f x %.2f um at (%.2f, %.2f)" \
    $die_ux $die_uy [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $core_lx $core_ly]
puts [format "outline: aspect %.3f, starting utilization %.2f%%" \
    [expr {[$core dx] / double([$core dy])}] [expr {100.0 * $instance_area / $core_area}]]

# Scan flops
# Every flop becomes its scan twin here, before the power grid. The chains
# are stitched after global placement, by location.
set_dft_config -max_chains 9 -clock_mixing no_mix
scan_replace

# Macros
# The logic runs west to east in a band between two macro rows on the north
# and south edges. Port 0 of every macro faces the band: upright (R0) in
# the north row, mirrored (MX) in the south row. The level table and the
# premodulator map copy stand as a pair in the west of the band, mirrored so
# that port 0 faces lane 0 to the north and port 1 lane 1 to the south.
set level_table {}
set maps {}
set planes {}
foreach inst [sram_instances] {
    set name [$inst getName]
    if {[regexp {u_level_table} $name]} {
        set level_table $inst
    } elseif {[regexp {u_map(\d)|gen_map\\?\[(\d)\\?\]} $name -> first second]} {
        dict set maps "$first$second" $inst
    } elseif {[regexp {u_plane(\d)} $name -> index]} {
        dict set planes $index $inst
    } else {
        error "macro $name has no place in the floorplan"
    }
}
if {$level_table eq "" || ![dict exists $maps 0] || ![dict exists $maps 1] || [dict size $planes] != 4} {
    error "expected the level table, map copies 0 and 1 and four plane buffers"
}

proc place_sram {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}

proc width {inst} {
    return [expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc height {inst} {
    return [expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Edge strips
# The macro rows stand one strip of rows in from the core's north and south
# edges. Read port 1 of the plane buffers and map copies faces the die edge,
# and with the rows flush to the core edge the nearest row for a buffer was
# 143 to 530 um from those pins, so 148 read-data outputs drove more than
# their 27.56 fF. Outside the 10 um halo a strip must hold a whole met5 strap
# of each supply (one strap pitch plus a strap, 54.4 + 1.6 um), so that both
# reach its met4 straps, and it is a whole number of global routing cells
# (6.9 um), so that the macro edges keep their offsets from the global grid:
# 69.0 um, 21 rows outside the halo. The strips also carry the wires that
# run along the die edge, since the die margin is only wide enough for pins.

# North row: map copy 1 beside plane bank 0, flush with the east edge
set x $core_ux
foreach inst [list [dict get $planes 1] [dict get $planes 0] [dict get $maps 1]] {
    set x [expr {$x - [width $inst]}]
    place_sram $inst $x [expr {$core_uy - $edge_strip - [height $inst]}] R0
    set x [expr {$x - $macro_spacing}]
}
set north_end $x

# South row: the other candidate copies beside plane bank 1
set x $core_ux
set south [list [dict get $planes 3] [dict get $planes 2]]
foreach copy [lsort -integer [dict keys $maps]] {
    if {$copy >= 2} {
        lappend south [dict get $maps $copy]
    }
}
foreach inst $south {
    set x [expr {$x - [width $inst]}]
    if {$x < $core_lx} {
        error "the south row does not fit the core"
    }
    place_sram $inst $x [expr {$core_ly + $edge_strip}] MX
    set x [expr {$x - $macro_spacing}]
}
set south_end $x

# Island pair, centred in the band, at an eighth of the core width
set band_ly [expr {$core_ly + $edge_strip + $plane_height}]
set band_uy [expr {$core_uy - $edge_strip - $plane_height}]
set island_height [height $level_table]
set island_top [expr {($band_ly + $band_uy + $island_height) / 2.0}]
set island_top [expr {$gcell * floor($island_top / $gcell) + [lindex $gcell_window 0]}]
set x [expr {$core_lx + round($core_width / 8.0 / $site_width) * $site_width}]
foreach inst [list $level_table [dict get $maps 0]] {
    place_sram $inst $x [expr {$island_top - $island_height}] MX
    set x [expr {$x + [width $inst] + $macro_spacing}]
}

# Legality
set core [$block getCoreArea]
foreach inst [sram_instances] {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        error "macro [$inst getName] lies outside the core"
    }
    foreach other [sram_instances] {
        set next [$other getBBox]
        if {$other ne $inst && [$box xMax] > [$next xMin] && [$box xMin] < [$next xMax]
            && [$box yMax] > [$next yMin] && [$box yMin] < [$next yMax]} {
            error "macros [$inst getName] and [$other getName] overlap"
        }
    }
}

# Channels between macros
# The placer would fill the 60 um channels between neighbouring macros,
# and global routing then overflows at their mouths. Soft blockages keep
# global placement out while repair can still use them.
set channels 0
set macros [sram_instances]
foreach first $macros {
    set a [$first getBBox]
    foreach second $macros {
        set b [$second getBBox]
        if {[$a xMax] > [$b xMin] || $first eq $second} {
            continue
        }
        set gap [expr {([$b xMin] - [$a xMax]) / double($dbu)}]
        set low [expr {max([$a yMin], [$b yMin]) / double($dbu)}]
        set high [expr {min([$a yMax], [$b yMax]) / double($dbu)}]
        if {$gap <= $macro_spacing + 1.0 && $high > $low} {
            create_blockage -soft -region [list [expr {[$a xMax] / double($dbu)}] $low [expr {[$b xMin] / double($dbu)}] $high]
            incr channels
        }
    }
}
puts "floorplan: $channels soft blockages between macros"

# Taps and end caps
# Rows are cut around every macro with a halo, which keeps cells clear of
# the macro pins.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $endcap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins
# The clock enters at the southwest corner on met4, where its trunk starts
# north through the west channel, and the core reset sits beside it. The
# ring and test ports stand west of the macro rows on the south and north
# edges.
place_pin -pin_name core_clk -layer met4 -location [list [expr {$core_lx / 2.0}] 0] \
    -pin_size {0.6 2.0} -force_to_die_boundary
place_pin -pin_name core_rst_n -layer met3 -location [list 0 [expr {$core_ly + 20.0}]] \
    -pin_size {2.0 0.3} -force_to_die_boundary

set pixel [get_ports {pix_valid pix_sof pix_eol pix_data[*] pix_ready}]
set plane [get_ports {pln_valid pln_sof pln_eol pln_plane[*] pln_data[*] pln_ready}]
set ring [get_ports {ring_clk ring_rst_n ring_in_* ring_out_*}]
set test [get_ports {scan_en test_mode scan_in[*] scan_out[*]}]
set_io_pin_constraint -pin_names $pixel -region [format "left:%.0f-%.0f" [expr {$core_ly + 60.0}] [expr {$core_uy - 20.0}]]
set_io_pin_constraint -pin_names $plane -region [format "right:%.0f-%.0f" [expr {$core_ly + 20.0}] [expr {$core_uy - 20.0}]]
set_io_pin_constraint -pin_names $ring -region [format "bottom:%.0f-%.0f" [expr {$core_lx + 20.0}] $south_end]
set_io_pin_constraint -pin_names $test -region [format "top:%.0f-%.0f" [expr {$core_lx + 20.0}] $north_end]
place_pins -hor_layers met3 -ver_layers met2 -min_distance 4 -min_distance_in_tracks

write_db $out/$top.odb
