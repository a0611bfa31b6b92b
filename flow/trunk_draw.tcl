# Clock trunk drawn by script, held as special wiring through signal routing

# Drawing rules, in database units (1 nm)
# Every trunk net runs on met5 in the gaps between the met5 supply straps,
# and on met4 columns clear of the met4 supply straps. A gap of 25.6 um
# holds two 3.2 um tracks, each 3.2 um from its strap, with 12.8 um between
# them. A narrower gap holds one track on its centre line. Each pin is
# reached by a via stack from li1 to met3, a short met3 jog and a via up to
# its column. Columns of one net stand 1.84 um apart, which keeps the trunk
# rule's 0.6 um spacing between the 1.18 um met4 pads of two via4s side by
# side and the 0.8 um via4 spacing. Two nets never have via4s side by side,
# because they never share a met5 span, so their columns need only 1.5 um,
# a via4 pad's half width, the spacing and a wire's half width. A column
# keeps 1.2 um from a strap edge for the same reason.
namespace eval trunk_draw {
    variable column_pitch 1840
    variable net_pitch 1500
    variable column_margin 1000
    variable strap_clearance 1200
    variable jog_reach 4600
    variable jog_step 920
    variable jog_clearance 300
    variable jog_least 700
    variable gap_reach 300000
    variable macro_halo 1000
    variable bucket 5000
    variable rib_columns {}
    variable rib_spacing 9200
    variable drop_per_gate 175
    variable via4_per_gate 6.5
    variable gate_areas {}
}

# Obstacles
# met4 straps as rects by x bucket, macro boxes, and the met5 tracks, which
# go on at the strap pitch into the die margins outside the grid.
proc trunk_obstacles {} {
    variable trunk_draw::bucket
    set block [ord::get_db_block]
    set met4 [[ord::get_db_tech] findLayer met4]
    set trunk_draw::straps {}
    foreach supply {VPWR VGND} {
        foreach swire [[$block findNet $supply] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $met4 || [$box getDX] >= [$box getDY]} {
                    continue
                }
                set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                for {set key [expr {([$box xMin] - 3000) / $bucket}]} {$key <= ([$box xMax] + 3000) / $bucket} {incr key} {
                    dict lappend trunk_draw::straps $key $rect
                }
            }
        }
    }

    set trunk_draw::macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend trunk_draw::macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }

    set met5 [[ord::get_db_tech] findLayer met5]
    set rule [[$block findNonDefaultRule clock_trunk] getLayerRule $met5]
    set half [expr {[$rule getWidth] / 2 + [$rule getSpacing]}]
    set centres [met5_gap_centres]
    set pitch [expr {[lindex $centres 1] - [lindex $centres 0]}]
    set die [$block getDieArea]
    set straps [met5_straps]
    set gaps $centres
    for {set y [expr {[lindex $centres 0] - $pitch}]} {$y - $half >= [$die yMin]} {incr y -$pitch} {
        lappend gaps $y
    }
    for {set y [expr {[lindex $centres end] + $pitch}]} {$y + $half <= [$die yMax]} {incr y $pitch} {
        lappend gaps $y
    }
    set gap_width [expr {$pitch - ([lindex $straps 0 1] - [lindex $straps 0 0])}]
    set offsets 0
    if {$gap_width >= 2 * [$rule getWidth] + 3 * [$rule getSpacing]} {
        set offset [expr {$gap_width / 2 - $half}]
        set offsets [list -$offset $offset]
    }
    set trunk_draw::gaps {}
    foreach centre [lsort -integer $gaps] {
        foreach offset $offsets {
            set y [expr {$centre + $offset}]
            set clear [expr {$y - $half >= [$die yMin] && $y + $half <= [$die yMax]}]
            foreach strap $straps {
                if {[lindex $strap 0] < $y + $half && [lindex $strap 1] > $y - $half} {
                    set clear 0
                    break
                }
            }
            if {$clear} {
                lappend trunk_draw::gaps $y
            }
        }
    }
    set trunk_draw::met3 {}
    set trunk_draw::met4 {}
    set trunk_draw::met5 {}
    puts "trunk draw: [llength $trunk_draw::gaps] met5 tracks in gaps of [expr {$gap_width / 1000.0}] um, [llength $trunk_draw::macros] macros"
}

# Distance in x from a point to the nearest met4 strap edge over a span of
# y, negative inside a strap
proc strap_distance {x1 x2 y1 y2} {
    variable trunk_draw::bucket
    set nearest 1000000
    for {set key [expr {$x1 / $bucket - 1}]} {$key <= $x2 / $bucket + 1} {incr key} {
        if {![dict exists $trunk_draw::straps $key]} {
            continue
        }
        foreach strap [dict get $trunk_draw::straps $key] {
            lassign $strap left bottom right top
            if {$top <= $y1 || $bottom >= $y2} {
                continue
            }
            set distance [expr {max($left - $x2, $x1 - $right)}]
            set nearest [expr {min($nearest, $distance)}]
        }
    }
    return $nearest
}

proc macro_clear {x1 y1 x2 y2} {
    variable trunk_draw::macro_halo
    foreach box $trunk_draw::macros {
        lassign $box left bottom right top
        if {$x1 < $right + $macro_halo && $x2 > $left - $macro_halo && $y1 < $top + $macro_halo && $y2 > $bottom - $macro_halo} {
            return 0
        }
    }
    return 1
}

# Occupancy
# Drawn shapes of every net planned so far: met4 columns by x bucket, met3
# jogs by row, met5 spans by gap. Each entry carries its net, so a failed
# attempt can be taken back.
proc occupy {layer key entry} {
    dict lappend trunk_draw::$layer $key $entry
    lappend trunk_draw::touched [list $layer $key]
}

proc release_attempt {net} {
    foreach item [lsort -unique $trunk_draw::touched] {
        lassign $item layer key
        set kept [lsearch -all -inline -exact -not -index end [dict get [set trunk_draw::$layer] $key] $net]
        dict set trunk_draw::$layer $key $kept
    }
    set trunk_draw::touched {}
}

proc column_free {x y1 y2 net} {
    variable trunk_draw::bucket
    variable trunk_draw::column_pitch
    variable trunk_draw::column_margin
    variable trunk_draw::net_pitch
    for {set key [expr {$x / $bucket - 1}]} {$key <= $x / $bucket + 1} {incr key} {
        if {![dict exists $trunk_draw::met4 $key]} {
            continue
        }
        foreach segment [dict get $trunk_draw::met4 $key] {
            lassign $segment other bottom top owner
            if {abs($other - $x) < $column_pitch && $bottom < $y2 + $column_margin && $top > $y1 - $column_margin} {
                if {$owner eq $net ? $other != $x : abs($other - $x) < $net_pitch} {
                    return 0
                }
            }
        }
    }
    return 1
}

proc occupy_column {x y1 y2 net} {
    variable trunk_draw::bucket
    occupy met4 [expr {$x / $bucket}] [list $x $y1 $y2 $net]
}

proc jog_free {x1 x2 y net} {
    variable trunk_draw::jog_clearance
    set key [expr {$y / 2720}]
    for {set row [expr {$key - 1}]} {$row <= $key + 1} {incr row} {
        if {![dict exists $trunk_draw::met3 $row]} {
            continue
        }
        foreach jog [dict get $trunk_draw::met3 $row] {
            lassign $jog left right other owner
            if {abs($other - $y) < 300 + $jog_clearance + 100 && $left < $x2 + $jog_clearance && $right > $x1 - $jog_clearance} {
                return 0
            }
        }
    }
    return 1
}

proc span_free {gap x1 x2 net} {
    set reach 4800
    if {![dict exists $trunk_draw::met5 $gap]} {
        return 1
    }
    foreach span [dict get $trunk_draw::met5 $gap] {
        lassign $span left right owner
        if {$owner ne $net && $left - 1600 < $x2 + $reach && $right + 1600 > $x1 - $reach} {
            return 0
        }
    }
    return 1
}

# Pin access points
# Points every 0.23 um along a cell pin's li1 where an mcon fits inside the
# pin and the met1 pad of the stack keeps its spacing to both supply rails.
proc access_points {iterm} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set box [$inst getBBox]
    set origin_x [$box xMin]
    set origin_y [$box yMin]
    set width [$master getWidth]
    set height [$master getHeight]
    set orient [$inst getOrient]
    set rects {}
    set layer ""
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
            set layer [[$shape getTechLayer] getName]
            if {$layer ni {li1 met1}} {
                continue
            }
            lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x1 y1 x2 y2
            if {$orient in {MY R180}} {
                lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2
            }
            if {$orient in {MX R180}} {
                lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
            }
            lappend rects [list [expr {$origin_x + $x1}] [expr {$origin_y + $y1}] [expr {$origin_x + $x2}] [expr {$origin_y + $y2}]]
        }
    }
    if {![llength $rects]} {
        return {li1 {}}
    }

    # Pin rects often abut, so the rects under the first cut at each x are
    # merged in y before the cut is fitted. A met1 pin (clkinv_16) takes the
    # via1 at the middle of its height.
    set margin [expr {$layer eq "li1" ? 85 : 160}]
    set left [tcl::mathfunc::min {*}[lmap rect $rects {lindex $rect 0}]]
    set right [tcl::mathfunc::max {*}[lmap rect $rects {lindex $rect 2}]]
    set points {}
    for {set x [expr {($left + $margin + 4) / 5 * 5}]} {$x <= $right - $margin} {incr x 230} {
        set spans {}
        foreach rect $rects {
            lassign $rect x1 y1 x2 y2
            if {$x1 <= $x - $margin && $x2 >= $x + $margin} {
                lappend spans [list $y1 $y2]
            }
        }
        set merged {}
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span y1 y2
            if {[llength $merged] && $y1 <= [lindex $merged end 1]} {
                lset merged end 1 [expr {max([lindex $merged end 1], $y2)}]
            } else {
                lappend merged $span
            }
        }
        foreach span $merged {
            if {$layer eq "met1"} {
                lappend points [list $x [expr {(([lindex $span 0] + [lindex $span 1]) / 2) / 5 * 5}]]
                continue
            }
            set bottom [expr {max([lindex $span 0] + 85, $origin_y + 510)}]
            set top [expr {min([lindex $span 1] - 85, $origin_y + 2210)}]
            if {$bottom <= $top} {
                lappend points [list $x [expr {(($bottom + $top) / 2) / 5 * 5}]]
            }
        }
    }
    return [list $layer $points]
}

# Gate area of an input pin in square microns, from the cell library's
# LEF, read once
proc gate_area {iterm} {
    if {![dict size $trunk_draw::gate_areas]} {
        set channel [open $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef]
        set macro ""
        set pin ""
        foreach line [split [read $channel] "\n"] {
            regexp {^MACRO (\S+)} $line -> macro
            regexp {^\s+PIN (\S+)} $line -> pin
            if {[regexp {ANTENNAGATEAREA ([0-9.]+)} $line -> area]} {
                dict set trunk_draw::gate_areas $macro/$pin $area
            }
        }
        close $channel
    }
    set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
    return [expr {[dict exists $trunk_draw::gate_areas $key] ? [dict get $trunk_draw::gate_areas $key] : 0.2}]
}

# Terminals of a net: {name kind layer points gate}, the driver first, with
# the gate area of a load and none for the driver, whose diffusion protects
# the wires joined to it. A block pin on the die edge is reached 0.3 um
# inside the die, so that the met4 end stays on the die.
proc trunk_terminals {net} {
    set drivers {}
    set loads {}
    foreach iterm [$net getITerms] {
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {[$iterm isOutputSignal]} {
            lappend drivers [list $name iterm {*}[access_points $iterm] {}]
        } else {
            lappend loads [list $name iterm {*}[access_points $iterm] [gate_area $iterm]]
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            set box [lindex [$bpin getBoxes] 0]
            set die [[ord::get_db_block] getDieArea]
            set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$die yMin] + 300), [$die yMax] - 300)}]
            set point [list [expr {([$box xMin] + [$box xMax]) / 2}] $y]
            set terminal [list [$bterm getName] bterm [[$box getTechLayer] getName] [list $point] {}]
            if {[$bterm getIoType] eq "INPUT"} {
                lappend drivers $terminal
            } else {
                lappend loads $terminal
            }
        }
    }
    return [concat $drivers $loads]
}

# Antenna diodes on the trunk nets were placed for the router's wires, and
# they stand beside the pins where the stacks go, so they are taken out.
proc remove_trunk_diodes {trunk_nets} {
    set removed 0
    foreach net $trunk_nets {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
                odb::dbInst_destroy $inst
                incr removed
            }
        }
    }
    return $removed
}

# Placement clear of the straps
# A trunk cell whose pin has no access point at least 0.65 um clear of a
# met4 strap is moved along its row to the nearest free place where every
# trunk pin of the cell has one. Other cells stay where they are.
proc pin_clear {iterm} {
    foreach point [lindex [access_points $iterm] 1] {
        lassign $point x y
        if {[strap_distance [expr {$x - 350}] [expr {$x + 350}] [expr {$y - 1360}] [expr {$y + 1360}]] >= 650} {
            return 1
        }
    }
    return 0
}

proc cell_clear {inst trunk} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [dict exists $trunk [$iterm getNet]] && ![pin_clear $iterm]} {
            return 0
        }
    }
    return 1
}

proc place_clear_of_straps {trunk_nets {keep {}}} {
    set block [ord::get_db_block]
    set trunk {}
    foreach net $trunk_nets {
        dict set trunk $net 1
    }
    set spans {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    }
    set rows {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
    set cells {}
    foreach net $trunk_nets {
        foreach iterm [$net getITerms] {
            dict set cells [$iterm getInst] 1
        }
    }
    set moved {}
    foreach inst [dict keys $cells] {
        if {$inst in $keep || [cell_clear $inst $trunk]} {
            continue
        }
        set box [$inst getBBox]
        set start_x [$box xMin]
        set start_y [$box yMin]
        set orient [$inst getOrient]
        set width [$box getDX]
        set height [$box getDY]
        set status [$inst getPlacementStatus]
        $inst setPlacementStatus PLACED
        set placed 0
        foreach shift {0 1 -1 2 -2 3 -3 4 -4 5 -5} {
            set y [expr {$start_y + $shift * $height}]
            if {![dict exists $spans $y]} {
                continue
            }
            set neighbours [expr {[dict exists $rows $y] ? [dict get $rows $y] : {}}]
            for {set step 0} {$step <= 100 && !$placed} {incr step} {
                foreach x [list [expr {$start_x + $step * 460}] [expr {$start_x - $step * 460}]] {
                    set free 0
                    foreach span [dict get $spans $y] {
                        lassign $span low high row_orient
                        if {$x >= $low && $x + $width <= $high} {
                            set free 1
                            break
                        }
                    }
                    foreach other $neighbours {
                        lassign $other left right cell
                        if {$cell ne $inst && $left < $x + $width && $right > $x} {
                            set free 0
                            break
                        }
                    }
                    if {!$free} {
                        continue
                    }
                    $inst setOrient [expr {$shift ? $row_orient : $orient}]
                    $inst setLocation $x $y
                    if {[cell_clear $inst $trunk]} {
                        set placed 1
                        break
                    }
                    $inst setOrient $orient
                    $inst setLocation $start_x $start_y
                }
            }
            if {$placed} {
                break
            }
        }
        $inst setPlacementStatus $status
        if {!$placed} {
            puts "trunk draw: no place clear of the straps for [$inst getName]"
            continue
        }
        set old [dict get $rows $start_y]
        set index [lsearch -exact -index 2 $old $inst]
        dict set rows $start_y [lreplace $old $index $index]
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
        lappend moved $inst
    }
    return $moved
}

# Placement on the wires
# The spine taps go into the two rows under the spine's met5 wire, and the
# rib taps onto their rib's met4 column, each input pin on its wire. The
# half ribs of one rib get columns at least 9.2 um apart, clear of the straps
# and macros, so that a rib tap's output pin finds a column of its own
# between them. Spine taps alternate between the two rows, so that two of
# them never overlap. Other cells make room in the legalization after.
proc cell_points {inst pin} {
    lindex [access_points [$inst findITerm $pin]] 1
}

proc move_pin_to {inst pin column y orient} {
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setOrient $orient
    $inst setLocation 0 $y
    set offset [lindex [cell_points $inst $pin] 0 0]
    if {$offset eq ""} {
        $inst setPlacementStatus $status
        return 0
    }
    $inst setLocation [expr {(($column - $offset + 230) / 460) * 460}] $y
    $inst setPlacementStatus FIRM
    return 1
}

proc overlaps_any {inst placed} {
    set box [$inst getBBox]
    foreach other $placed {
        set other_box [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$box xMax] > [$other_box xMin] && [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin]} {
            return 1
        }
    }
    set y [$box yMin]
    set inside 0
    foreach span [expr {[dict exists $trunk_draw::row_spans $y] ? [dict get $trunk_draw::row_spans $y] : {}}] {
        if {[$box xMin] >= [lindex $span 0] && [$box xMax] <= [lindex $span 1]} {
            set inside 1
        }
    }
    if {!$inside} {
        return 1
    }
    foreach fixed [expr {[dict exists $trunk_draw::fixed $y] ? [dict get $trunk_draw::fixed $y] : {}}] {
        if {[$box xMin] < [lindex $fixed 1] && [$box xMax] > [lindex $fixed 0]} {
            return 1
        }
    }
    return 0
}

# Rows and the fixed cells in them (taps, end caps), by row bottom
proc row_occupancy {} {
    set block [ord::get_db_block]
    set trunk_draw::row_spans {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend trunk_draw::row_spans [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set trunk_draw::fixed {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} && ![[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            for {set y [$box yMin]} {$y < [$box yMax]} {incr y 2720} {
                dict lappend trunk_draw::fixed $y [list [$box xMin] [$box xMax]]
            }
        }
    }
}

proc pins_clear {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND} && ![pin_clear $iterm]} {
            return 0
        }
    }
    return 1
}

# Places a cell with a pin near a column, within the jog reach, in a free
# place of one of the given rows
proc place_near_column {inst pin column rows placed} {
    foreach row $rows {
        lassign $row y orient
        foreach shift {0 460 -460 920 -920 1380 -1380 1840 -1840 2300 -2300 2760 -2760} {
            if {![move_pin_to $inst $pin [expr {$column + $shift}] $y $orient]} {
                return 0
            }
            if {![overlaps_any $inst $placed] && [pins_clear $inst]} {
                return 1
            }
        }
    }
    return 0
}

proc restore_place {inst start} {
    lassign $start orient x y status
    $inst setPlacementStatus PLACED
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
}

proc place_on_trunk {spine_name} {
    variable trunk_draw::rib_spacing
    variable trunk_draw::strap_clearance
    set block [ord::get_db_block]
    set spine [$block findNet $spine_name]
    set ys {}
    foreach iterm [$spine getITerms] {
        lappend ys [[$iterm getBBox] yCenter]
    }
    set spine_y [lindex [nearest_gaps [median $ys]] 0]
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] <= $spine_y && [$box yMax] > $spine_y} {
            set upper [list [$box yMin] [$row getOrient]]
        }
    }
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] == [lindex $upper 0]} {
            set lower [list [$box yMin] [$row getOrient]]
        }
    }
    set row_orients {}
    foreach row [$block getRows] {
        dict set row_orients [[$row getBBox] yMin] [$row getOrient]
    }

    # Half ribs by rib, from the spine taps' x
    set ribs {}
    foreach iterm [$spine getITerms] {
        set tap [$iterm getInst]
        if {![$iterm isInputSignal] || [$tap findITerm X] eq "NULL"} {
            continue
        }
        set net [[$tap findITerm X] getNet]
        set rib_x [[$tap getBBox] xMin]
        set key [expr {($rib_x + 2500) / 5000}]
        set reach_y {}
        foreach load [$net getITerms] {
            lappend reach_y [[$load getBBox] yCenter]
        }
        lappend reach_y $spine_y
        dict lappend ribs $key [list $net $tap $rib_x [tcl::mathfunc::min {*}$reach_y] [tcl::mathfunc::max {*}$reach_y]]
    }

    row_occupancy
    set repeater [[$spine getFirstOutput] getInst]
    set placed [list $repeater]
    set count 0
    dict for {key halves} $ribs {
        set taken {}
        set halves [lsort -integer -decreasing -index 4 [lmap half $halves {linsert $half end [expr {[lindex $half 4] - [lindex $half 3]}]}]]
        foreach half $halves {
            lassign $half net tap rib_x bottom top
            set best {}
            for {set offset 0} {$offset <= 120000 && $best eq ""} {incr offset 460} {
                foreach x [list [expr {$rib_x + $offset}] [expr {$rib_x - $offset}]] {
                    if {[strap_distance $x $x $bottom $top] < $strap_clearance} {
                        continue
                    }
                    if {![macro_clear [expr {$x - 600}] [expr {$bottom - 600}] [expr {$x + 600}] [expr {$top + 600}]]} {
                        continue
                    }
                    set near 0
                    foreach other $taken {
                        if {abs($other - $x) < $rib_spacing} {
                            set near 1
                        }
                    }
                    if {!$near} {
                        set best $x
                        break
                    }
                }
            }
            if {$best eq ""} {
                puts "trunk draw: no column for [$net getName]"
                continue
            }
            lappend taken $best
            dict set trunk_draw::rib_columns $net $best
        }

        # Spine taps alternate between the rows, by column
        set index 0
        foreach half [lsort -integer -index 1 [lmap half $halves {list [lindex $half 0] [expr {[dict exists $trunk_draw::rib_columns [lindex $half 0]] ? [dict get $trunk_draw::rib_columns [lindex $half 0]] : 0}] [lindex $half 1]}]] {
            lassign $half net column tap
            if {!$column} {
                continue
            }
            set rows [expr {$index % 2 ? [list $lower $upper] : [list $upper $lower]}]
            incr index
            set start [list [$tap getOrient] [[$tap getBBox] xMin] [[$tap getBBox] yMin] [$tap getPlacementStatus]]
            if {[place_near_column $tap X $column $rows [lrange $placed 1 end]]} {
                incr count
                lappend placed $tap
            } else {
                restore_place $tap $start
                puts "trunk draw: [$tap getName] not placed on the spine"
            }

            foreach load [$net getITerms] {
                set inst [$load getInst]
                if {![$load isInputSignal] || $inst in $placed} {
                    continue
                }
                set start_y [[$inst getBBox] yMin]
                set start [list [$inst getOrient] [[$inst getBBox] xMin] $start_y [$inst getPlacementStatus]]
                set rows {}
                foreach shift {0 1 -1 2 -2 3 -3} {
                    set y [expr {$start_y + $shift * 2720}]
                    if {[dict exists $row_orients $y] && ($y < [lindex $lower 0] || $y > [lindex $upper 0])} {
                        lappend rows [list $y [dict get $row_orients $y]]
                    }
                }
                if {[place_near_column $inst A $column $rows $placed]} {
                    lappend placed $inst
                    incr count
                } else {
                    restore_place $inst $start
                    puts "trunk draw: [$inst getName] not placed on its rib"
                }
            }
        }
    }
    # The repeater at the spine's west end steps west out of the spine taps'
    # way.
    set status [$repeater getPlacementStatus]
    $repeater setPlacementStatus PLACED
    while {[overlaps_any $repeater [lrange $placed 1 end]]} {
        $repeater setLocation [expr {[[$repeater getBBox] xMin] - 460}] [[$repeater getBBox] yMin]
    }
    $repeater setPlacementStatus $status

    puts [format "trunk draw: spine at y = %.2f um, %d ribs, %d cells placed on the spine and ribs" [expr {$spine_y / 1000.0}] [dict size $trunk_draw::rib_columns] $count]
    return $placed
}

# Rib columns go with their nets into the database, where the route stage
# finds them again.
proc save_rib_columns {} {
    dict for {net x} $trunk_draw::rib_columns {
        set property [odb::dbIntProperty_find $net trunk_column]
        if {$property eq "NULL"} {
            odb::dbIntProperty_create $net trunk_column $x
        } else {
            $property setValue $x
        }
    }
}

proc load_rib_columns {nets} {
    set trunk_draw::rib_columns {}
    foreach net $nets {
        set property [odb::dbIntProperty_find $net trunk_column]
        if {$property ne "NULL"} {
            dict set trunk_draw::rib_columns $net [$property getValue]
        }
    }
    return [dict size $trunk_draw::rib_columns]
}

# Occupancy of a net that is drawn again
proc forget_trunk_net {net} {
    foreach layer {met3 met4 met5} {
        dict for {key entries} [set trunk_draw::$layer] {
            dict set trunk_draw::$layer $key [lsearch -all -inline -exact -not -index end $entries $net]
        }
    }
}

# Access to a column
# Chooses the access point and column of a terminal for a met4 run from the
# pin's row to y (or none, for an empty y), the shortest jog first, and
# occupies them. Rejected options are counted by cause for the report.
# A load's met4 drop has no diffusion on it until met5 joins it to the
# driver, and the kit allows 400 times the gate area in side area. With the
# 30% margin of the antenna repair and the 0.8 um met4 thickness, a drop may
# run 175 um per square micron of gate (34 um to a clkbuf_1). A longer one
# is refused here, so the net takes a nearer gap or goes to the router,
# whose diodes cover it.
proc reach_column {terminal y net {column {}} {avoid {}}} {
    variable trunk_draw::jog_reach
    variable trunk_draw::jog_step
    variable trunk_draw::jog_least
    variable trunk_draw::strap_clearance
    variable trunk_draw::drop_per_gate
    lassign $terminal name kind layer points gate
    set options {}
    foreach point $points {
        lassign $point px py
        if {$layer eq "met4"} {
            lappend options [list 0 $px $py $px]
            continue
        }
        if {$column ne ""} {
            if {abs($column - $px) <= $jog_reach} {
                lappend options [list [expr {abs($column - $px)}] $px $py $column]
            }
            continue
        }
        for {set offset 0} {$offset <= $jog_reach} {incr offset $jog_step} {
            foreach sign {1 -1} {
                if {$offset || $sign > 0} {
                    lappend options [list $offset $px $py [expr {$px + $sign * $offset}]]
                }
            }
        }
    }
    set trunk_draw::reasons {}
    set target $y
    foreach option [lsort -integer -index 0 $options] {
        lassign $option offset px py x
        if {($column ne "" && $x != $column) || ($avoid ne "" && abs($x - $avoid) < 1840)} {
            continue
        }
        set y [expr {$target eq "" ? $py : $target}]
        set y1 [expr {min($py, $y)}]
        set y2 [expr {max($py, $y)}]
        set half [expr {max(0, ($jog_least - $offset) / 2) + 350}]
        set left [expr {min($px, $x) - $half}]
        set right [expr {max($px, $x) + $half}]
        if {$gate ne "" && $y2 - $y1 > $drop_per_gate * $gate * 1000} {
            dict incr trunk_draw::reasons antenna
            continue
        }
        if {[strap_distance $x $x $y1 $y2] < $strap_clearance} {
            dict incr trunk_draw::reasons strap
            continue
        }
        if {$layer ne "met4" && [strap_distance $left $right [expr {$py - 1360}] [expr {$py + 1360}]] < 300} {
            dict incr trunk_draw::reasons jogstrap
            continue
        }
        if {![macro_clear [expr {$x - 600}] [expr {$y1 - 600}] [expr {$x + 600}] [expr {$y2 + 600}]]} {
            dict incr trunk_draw::reasons macro
            continue
        }
        if {![column_free $x $y1 $y2 $net]} {
            dict incr trunk_draw::reasons column
            continue
        }
        if {$layer ne "met4" && ![jog_free $left $right $py $net]} {
            dict incr trunk_draw::reasons jog
            continue
        }
        occupy_column $x $y1 $y2 $net
        if {$layer ne "met4"} {
            occupy met3 [expr {$py / 2720}] [list $left $right $py $net]
        }
        return [list $name $layer $px $py $x $y]
    }
    return {}
}

proc nearest_gaps {y} {
    variable trunk_draw::gap_reach
    set near {}
    foreach gap $trunk_draw::gaps {
        if {abs($gap - $y) <= $gap_reach} {
            lappend near [list $gap [expr {abs($gap - $y)}]]
        }
    }
    return [lmap item [lsort -integer -index 1 $near] {lindex $item 0}]
}

# Drawn met4 and met5 length of a plan, and the bound on it: one and a half
# times the half perimeter of the net's pins and 60 um. A longer plan takes
# a far gap or column, which loads its driver more than the router's wire
# would.
proc plan_length {plan} {
    set length 0
    foreach drop [dict get $plan drops] {
        lassign $drop - - - py - y
        incr length [expr {abs($py - $y)}]
    }
    foreach span [dict get $plan spans] {
        lassign $span - left right
        incr length [expr {$right - $left}]
    }
    set trunk [dict get $plan trunk]
    if {[llength $trunk]} {
        incr length [expr {[lindex $trunk 2] - [lindex $trunk 1]}]
    }
    return $length
}

proc length_bound {terminals} {
    set xs [lmap terminal $terminals {lindex $terminal 3 0 0}]
    set ys [lmap terminal $terminals {lindex $terminal 3 0 1}]
    set half_perimeter [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    return [expr {$half_perimeter * 3 / 2 + 60000}]
}

proc median {values} {
    set sorted [lsort -integer $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# A net from a block pin has no diffusion anywhere in the block, so all of
# its drawn wire counts against its gates. Met5 is 1.5 times as thick as
# met4, so the drop bound is taken at two thirds.
proc port_net_clear {plan terminals} {
    if {[lindex $terminals 0 1] ne "bterm"} {
        return 1
    }
    set gate 0.0
    foreach terminal [lrange $terminals 1 end] {
        if {[lindex $terminal 4] ne ""} {
            set gate [expr {$gate + [lindex $terminal 4]}]
        }
    }
    expr {[plan_length $plan] <= $trunk_draw::drop_per_gate * $gate * 1000 * 2 / 3}
}

# Comb on one gap: a met5 span with a met4 drop to every pin
proc plan_comb {net terminals} {
    set ys [lmap terminal $terminals {lindex $terminal 3 0 1}]
    foreach gap [nearest_gaps [median $ys]] {
        set drops {}
        foreach terminal $terminals {
            set drop [reach_column $terminal $gap $net]
            if {$drop eq ""} {
                if {$trunk_draw::failure eq ""} {set trunk_draw::failure "[lindex $terminal 0] on a comb $trunk_draw::reasons"}
                break
            }
            lappend drops $drop
        }
        if {[llength $drops] == [llength $terminals]} {
            set xs [lmap drop $drops {lindex $drop 4}]
            set left [tcl::mathfunc::min {*}$xs]
            set right [tcl::mathfunc::max {*}$xs]
            if {$right - $left < 1600} {
                set middle [expr {($left + $right) / 2}]
                set left [expr {$middle - 800}]
                set right [expr {$middle + 800}]
            }
            set plan [list drops $drops spans [list [list $gap $left $right]] trunk {} head 0]
            if {[plan_length $plan] > [length_bound $terminals]} {
                if {$trunk_draw::failure eq ""} {set trunk_draw::failure "a comb too long"}
                release_attempt $net
                break
            }
            if {![port_net_clear $plan $terminals]} {
                if {$trunk_draw::failure eq ""} {set trunk_draw::failure "a port net over the antenna ratio"}
                release_attempt $net
                break
            }
            if {[span_free $gap $left $right $net]} {
                occupy met5 $gap [list $left $right $net]
                return $plan
            }
        }
        release_attempt $net
    }
    return {}
}

# Rib: a met4 column with a met5 branch in the gap nearest each pin and a
# drop from there. The column stands on the driver where it can, and else
# at a pin or beside a macro, the macro edges for nets that reach round an
# SRAM.
proc rib_columns {terminals} {
    set xs [lmap terminal $terminals {lindex $terminal 3 0 0}]
    set low [expr {[tcl::mathfunc::min {*}$xs] - 300000}]
    set high [expr {[tcl::mathfunc::max {*}$xs] + 300000}]
    set candidates $xs
    foreach box $trunk_draw::macros {
        lassign $box left - right
        foreach offset {2000 2920 3840 4760 5680} {
            foreach x [list [expr {$left - $offset}] [expr {$right + $offset}]] {
                if {$x > $low && $x < $high} {
                    lappend candidates $x
                }
            }
        }
    }
    set costs {}
    foreach x [lsort -unique -integer $candidates] {
        set cost 0
        foreach other $xs {
            incr cost [expr {abs($other - $x)}]
        }
        lappend costs [list $x $cost]
    }
    return [lmap item [lrange [lsort -integer -index 1 $costs] 0 23] {lindex $item 0}]
}

# A column off the driver carries the loads stacked on it with no diffusion
# until met5 reaches it, so it is held to the drop bound over their gates,
# and its via4s to the kit's 6 times the gate area (4.2 with the margin, at
# 0.64 um2 a cut).
proc plan_rib {net terminals} {
    set driver [lindex $terminals 0]
    set centre [lindex $driver 3 0 0]
    set columns {}
    foreach point [lindex $driver 3] {
        foreach offset {0 920 -920 1840 -1840 2760 -2760 3680 -3680 4600 -4600} {
            lappend columns [expr {[lindex $point 0] + $offset}]
        }
    }
    set columns [lmap item [lsort -integer -index 1 [lmap x [lsort -unique -integer $columns] {list $x [expr {abs($x - $centre)}]}]] {lindex $item 0}]
    set attempts [lmap column [lrange $columns 0 11] {list $column 1}]
    lappend attempts {*}[lmap column [rib_columns $terminals] {list $column 0}]
    if {[dict exists $trunk_draw::rib_columns $net]} {
        set attempts [linsert $attempts 0 [list [dict get $trunk_draw::rib_columns $net] 1]]
    }
    foreach attempt $attempts {
        lassign $attempt column direct
        set drops {}
        set spans {}
        set failed 0
        set direct_ys {}
        set island_gate [expr {$direct ? "" : 0.0}]
        foreach terminal [expr {$direct ? [lrange $terminals 1 end] : $terminals}] {
            set placed 0
            set drop [reach_column $terminal {} $net $column]
            if {$drop ne ""} {
                lappend drops $drop
                lappend direct_ys [lindex $drop 3]
                set gate [lindex $terminal 4]
                if {$gate eq ""} {
                    set island_gate ""
                } elseif {$island_gate ne ""} {
                    set island_gate [expr {$island_gate + $gate}]
                }
                continue
            }
            foreach gap [nearest_gaps [lindex $terminal 3 0 1]] {
                set drop [reach_column $terminal $gap $net {} $column]
                if {$drop eq ""} {
                    continue
                }
                set x [lindex $drop 4]
                set left [expr {min($x, $column)}]
                set right [expr {max($x, $column)}]
                if {[dict exists $spans $gap]} {
                    lassign [dict get $spans $gap] old_left old_right
                    set left [expr {min($left, $old_left)}]
                    set right [expr {max($right, $old_right)}]
                }
                if {![span_free $gap $left $right $net]} {
                    release_last $net $drop
                    continue
                }
                dict set spans $gap [list $left $right]
                lappend drops $drop
                set placed 1
                break
            }
            if {!$placed} {
                if {$trunk_draw::failure eq ""} {set trunk_draw::failure "[lindex $terminal 0] on a rib $trunk_draw::reasons"}
                set failed 1
                break
            }
        }
        if {!$failed} {
            set ys [concat [dict keys $spans] $direct_ys]
            set head {}
            if {$direct} {
                set head [reach_column $driver {} $net $column]
                if {$head ne ""} {
                    lappend ys [lindex $head 3]
                }
            }
            set bottom [tcl::mathfunc::min {*}$ys]
            set top [tcl::mathfunc::max {*}$ys]
            set span_list [lmap {gap span} $spans {list $gap {*}$span}]
            set plan [list drops [expr {$direct ? [linsert $drops 0 $head] : $drops}] spans $span_list trunk [list $column $bottom $top] head $direct]
            if {!$direct || $head ne ""} {
                if {[plan_length $plan] > [length_bound $terminals]} {
                    if {$trunk_draw::failure eq ""} {set trunk_draw::failure "a rib too long"}
                } elseif {$island_gate ne "" && ($top - $bottom > $trunk_draw::drop_per_gate * $island_gate * 1000 || [dict size $spans] > $trunk_draw::via4_per_gate * $island_gate)} {
                    if {$trunk_draw::failure eq ""} {set trunk_draw::failure "a rib column over the antenna ratio"}
                } elseif {![port_net_clear $plan $terminals]} {
                    if {$trunk_draw::failure eq ""} {set trunk_draw::failure "a port net over the antenna ratio"}
                } elseif {[column_free $column $bottom $top $net] && [trunk_clear $column $bottom $top]} {
                    occupy_column $column $bottom $top $net
                    foreach span $span_list {
                        occupy met5 [lindex $span 0] [list {*}[lrange $span 1 2] $net]
                    }
                    return $plan
                }
            }
            if {$trunk_draw::failure eq ""} {set trunk_draw::failure "column at $column"}
        }
        release_attempt $net
    }
    return {}
}

proc trunk_clear {x y1 y2} {
    variable trunk_draw::strap_clearance
    expr {[strap_distance $x $x $y1 $y2] >= $strap_clearance && [macro_clear [expr {$x - 600}] [expr {$y1 - 600}] [expr {$x + 600}] [expr {$y2 + 600}]]}
}

# Takes back the occupancy of one drop that was not used
proc release_last {net drop} {
    lassign $drop name layer px py x y
    variable trunk_draw::bucket
    set key [expr {$x / $bucket}]
    set entry [list $x [expr {min($py, $y)}] [expr {max($py, $y)}] $net]
    set list [dict get $trunk_draw::met4 $key]
    set index [lsearch -exact $list $entry]
    dict set trunk_draw::met4 $key [lreplace $list $index $index]
    if {$layer ne "met4"} {
        set row [expr {$py / 2720}]
        set list [dict get $trunk_draw::met3 $row]
        set kept {}
        set dropped 0
        foreach jog $list {
            if {!$dropped && [lindex $jog end] eq $net && [lindex $jog 2] == $py} {
                set dropped 1
                continue
            }
            lappend kept $jog
        }
        dict set trunk_draw::met3 $row $kept
    }
}

# Plan of every trunk net, the given nets and the ribs first and then the
# longest nets first. A net that spans further in y than in x is tried as a
# rib first, any other as a comb first. For a net left out, the first
# failure is reported with its rejected options by cause.
proc plan_trunk {trunk_nets {first {}}} {
    set nets_by_size {}
    set failed {}

    # Rib columns
    # A rib's column must meet its spine tap's output pin within a jog, so it
    # is taken from there to its furthest rib tap before the spine and riser,
    # whose drops then step round it.
    set trunk_draw::touched {}
    dict for {net column} $trunk_draw::rib_columns {
        if {$net ni $trunk_nets} {
            continue
        }
        set ys {}
        foreach iterm [$net getITerms] {
            lappend ys {*}[lmap point [lindex [access_points $iterm] 1] {lindex $point 1}]
        }
        if {[llength $ys]} {
            occupy_column $column [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys] $net
        }
    }

    foreach net $trunk_nets {
        set terminals [trunk_terminals $net]
        if {[lsearch -exact -index 3 $terminals {}] >= 0} {
            lappend failed [$net getName]
            continue
        }
        set xs [lmap terminal $terminals {lindex $terminal 3 0 0}]
        set ys [lmap terminal $terminals {lindex $terminal 3 0 1}]
        set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set size [expr {$width + $height}]
        if {[$net getName] in $first || [dict exists $trunk_draw::rib_columns $net]} {
            incr size 100000000
        }
        lappend nets_by_size [list $net $terminals $size [expr {$height > $width}]]
    }
    set plans {}
    foreach item [lsort -integer -decreasing -index 2 $nets_by_size] {
        lassign $item net terminals - upright
        set trunk_draw::touched {}
        set trunk_draw::failure ""
        set methods [expr {$upright ? {plan_rib plan_comb} : {plan_comb plan_rib}}]
        set plan {}
        foreach method $methods {
            set plan [$method $net $terminals]
            if {$plan ne ""} {
                break
            }
        }
        if {$plan eq ""} {
            lappend failed [$net getName]
            puts "trunk draw: [$net getName] not planned, first failed at $trunk_draw::failure"
            continue
        }
        dict set plans $net $plan
    }
    puts "trunk draw: [dict size $plans] nets planned, [llength $failed] not: [lrange $failed 0 9]"
    return $plans
}

# Shapes of a plan, as {path layer width x1 y1 x2 y2}, {via name x y} and
# {patch layer x1 y1 x2 y2}. The via pads at both ends of a met3 jog stand
# 10 to 15 nm out of the 0.3 um jog, which leaves a notch between them that
# breaks the met3 spacing, so a patch covers both pads. A drop shorter
# than 1.95 um leaves less than the met4 spacing between its via3 and
# via4 pads, which the router's checker takes for a spacing error, so a
# patch as wide as the via4 pad joins them.
proc plan_shapes {plan} {
    variable trunk_draw::jog_least
    set ndr [[ord::get_db_block] findNonDefaultRule clock_trunk]
    set tech [ord::get_db_tech]
    set wide4 [[$ndr getLayerRule [$tech findLayer met4]] getWidth]
    set wide5 [[$ndr getLayerRule [$tech findLayer met5]] getWidth]
    set shapes {}
    foreach drop [dict get $plan drops] {
        lassign $drop name layer px py x y
        if {$layer eq "li1"} {
            lappend shapes [list via L1M1_PR $px $py] [list via M1M2_PR $px $py] [list via M2M3_PR $px $py]
        } elseif {$layer eq "met1"} {
            lappend shapes [list via M1M2_PR $px $py] [list via M2M3_PR $px $py]
        } elseif {$layer eq "met2"} {
            lappend shapes [list via M2M3_PR $px $py]
        }
        if {$layer ne "met4"} {
            set half [expr {(max(0, ($jog_least - abs($x - $px)) / 2) + 4) / 5 * 5}]
            lappend shapes [list path met3 300 [expr {min($px, $x) - $half}] $py [expr {max($px, $x) + $half}] $py]
            lappend shapes [list patch met3 [expr {min($px, $x) - 190}] [expr {$py - 165}] [expr {max($px, $x) + 190}] [expr {$py + 165}]]
            lappend shapes [list via M3M4_PR $x $py]
        }
        if {$py != $y} {
            lappend shapes [list path met4 $wide4 $x [expr {min($py, $y)}] $x [expr {max($py, $y)}]]
        }
        set trunk [dict get $plan trunk]
        if {[llength $trunk] && $x == [lindex $trunk 0] && $y == $py} {
            continue
        }
        if {![dict get $plan head] || $drop ne [lindex [dict get $plan drops] 0]} {
            lappend shapes [list via M4M5_PR $x $y]
            if {$layer ne "met4" && abs($py - $y) > 0 && abs($py - $y) < 1945} {
                lappend shapes [list patch met4 [expr {$x - 590}] [expr {min($py, $y)}] [expr {$x + 590}] [expr {max($py, $y)}]]
            }
        }
    }
    set trunk [dict get $plan trunk]
    if {[llength $trunk]} {
        lassign $trunk column bottom top
        if {$top > $bottom} {
            lappend shapes [list path met4 $wide4 $column $bottom $column $top]
        }
    }
    foreach span [dict get $plan spans] {
        lassign $span gap left right
        if {[llength $trunk]} {
            set column [lindex $trunk 0]
            lappend shapes [list via M4M5_PR $column $gap]
            foreach drop [dict get $plan drops] {
                lassign $drop - layer - py x
                if {$x == $column && $layer ne "met4" && abs($py - $gap) > 0 && abs($py - $gap) < 1945} {
                    lappend shapes [list patch met4 [expr {$x - 590}] [expr {min($py, $gap)}] [expr {$x + 590}] [expr {max($py, $gap)}]]
                }
            }
        }
        if {$right > $left} {
            lappend shapes [list path met5 $wide5 $left $gap $right $gap]
        }
    }
    return [lsort -unique $shapes]
}

proc shape_rect {shape} {
    lassign $shape - layer width x1 y1 x2 y2
    set half [expr {$width / 2}]
    return [list [expr {$x1 - $half}] [expr {$y1 - $half}] [expr {$x2 + $half}] [expr {$y2 + $half}]]
}

# Hold and release
# While the signal nets are routed, each trunk net is special, with its
# shapes as special wires and no guides, so the router neither routes nor
# moves it. Afterwards each net is regular again, its special wires turned
# into a routed wire on the trunk rule, so that the extractor sees it. A
# shape off the rule's widths goes back as a patch.
proc hold_trunk {plans} {
    set tech [ord::get_db_tech]
    set shapes 0
    dict for {net plan} $plans {
        foreach guide [$net getGuides] {
            odb::dbGuide_destroy $guide
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        $net setSpecial
        set swire [odb::dbSWire_create $net ROUTED]
        foreach shape [plan_shapes $plan] {
            if {[lindex $shape 0] eq "via"} {
                lassign $shape - name x y
                odb::dbSBox_create $swire [$tech findVia $name] $x $y NONE
            } elseif {[lindex $shape 0] eq "patch"} {
                odb::dbSBox_create $swire [$tech findLayer [lindex $shape 1]] {*}[lrange $shape 2 5] NONE
            } else {
                odb::dbSBox_create $swire [$tech findLayer [lindex $shape 1]] {*}[shape_rect $shape] NONE
            }
            incr shapes
        }
    }
    puts "trunk draw: [dict size $plans] nets held as special wiring, $shapes shapes"
}

proc release_trunk {nets} {
    set ndr [[ord::get_db_block] findNonDefaultRule clock_trunk]
    set shapes 0
    foreach net $nets {
        set boxes {}
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    lappend boxes [list via [$box getTechVia] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
                } else {
                    lappend boxes [list rect [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
            odb::dbSWire_destroy $swire
        }
        $net clearSpecial
        $net setNonDefaultRule $ndr
        set encoder [odb::dbWireEncoder]
        $encoder begin [odb::dbWire_create $net]
        foreach box $boxes {
            if {[lindex $box 0] eq "via"} {
                lassign $box - via x y
                $encoder newPath [$via getBottomLayer] ROUTED [$ndr getLayerRule [$via getBottomLayer]]
                $encoder addPoint $x $y
                $encoder addTechVia $via
            } else {
                lassign $box - layer x1 y1 x2 y2
                set width [expr {min($x2 - $x1, $y2 - $y1)}]
                set half [expr {$width / 2}]
                set rule [$ndr getLayerRule $layer]
                if {$rule eq "NULL" || [$rule getWidth] != $width} {
                    set x [expr {($x1 + $x2) / 2}]
                    set y [expr {($y1 + $y2) / 2}]
                    $encoder newPath $layer ROUTED
                    $encoder addPoint $x $y
                    $encoder addRect [expr {$x1 - $x}] [expr {$y1 - $y}] [expr {$x2 - $x}] [expr {$y2 - $y}]
                    incr shapes
                    continue
                }
                $encoder newPath $layer ROUTED $rule
                if {$x2 - $x1 > $y2 - $y1} {
                    $encoder addPoint [expr {$x1 + $half}] [expr {($y1 + $y2) / 2}]
                    $encoder addPoint [expr {$x2 - $half}] [expr {($y1 + $y2) / 2}]
                } else {
                    $encoder addPoint [expr {($x1 + $x2) / 2}] [expr {$y1 + $half}]
                    $encoder addPoint [expr {($x1 + $x2) / 2}] [expr {$y2 - $half}]
                }
            }
            incr shapes
        }
        $encoder end
    }
    puts "trunk draw: [llength $nets] nets released to routed wiring, $shapes shapes"
}
