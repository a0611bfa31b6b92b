# Trunk routing helpers, shared by the route and ECO stages

# Horizontal met5 supply straps, as sorted {bottom top} spans
proc met5_straps {} {
    set block [ord::get_db_block]
    set met5 [[ord::get_db_tech] findLayer met5]
    set straps {}
    foreach supply {VPWR VGND} {
        foreach swire [[$block findNet $supply] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [$box getTechLayer] eq $met5 && [$box getDX] > [$box getDY]} {
                    dict set straps [list [$box yMin] [$box yMax]] 1
                }
            }
        }
    }
    return [lsort -integer -index 0 [dict keys $straps]]
}

# Centres of the met5 gaps between supply straps that are wide enough for
# a trunk wire and its spacing on both sides
proc met5_gap_centres {} {
    set block [ord::get_db_block]
    set met5 [[ord::get_db_tech] findLayer met5]
    set ndr [$block findNonDefaultRule clock_trunk]
    set rule [$ndr getLayerRule $met5]
    set needed [expr {[$rule getWidth] + 2 * [$rule getSpacing]}]
    set straps [met5_straps]
    set centres {}
    foreach lower [lrange $straps 0 end-1] upper [lrange $straps 1 end] {
        set bottom [lindex $lower 1]
        set top [lindex $upper 0]
        if {$top - $bottom >= $needed} {
            lappend centres [expr {($bottom + $top) / 2}]
        }
    }
    return $centres
}

# Global cell edges along one axis, as a sorted list
proc gcell_edges {axis} {
    set grid [[ord::get_db_block] getGCellGrid]
    set edges [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
    set die [[ord::get_db_block] getDieArea]
    lappend edges [expr {$axis eq "x" ? [$die xMax] : [$die yMax]}]
    return [lsort -integer -unique $edges]
}

# Widens a span to the global cell edges around it
proc snap_span {low high edges} {
    set from [lindex $edges 0]
    set to [lindex $edges end]
    foreach edge $edges {
        if {$edge <= $low} {
            set from $edge
        }
        if {$edge >= $high} {
            set to $edge
            break
        }
    }
    return [list $from $to]
}

# Trunk guides on the gaps
# The global router works in rows of one global cell, which do not line up
# with the met5 gaps, and where a row's met5 guide holds no gap centre the
# trunk rule cannot fit and the detailed router leaves the guide for met3.
# Each horizontal met5 guide is therefore stretched over the nearest gap
# centre, with met4 under the added part for the vias down.
#
# The spine's gap is kept for the spine. In r34 two gate tap nets took it
# over 60 um and the spine ran round them on met3, so a met5 guide of any
# other net that holds the spine's gap centre becomes met4, and met5 goes
# to the nearest other gap, with met4 between.
proc align_trunk_guides {guides trunk_nets spine_y} {
    set rows [gcell_edges y]
    set reach [expr {[[[ord::get_db_tech] findLayer met5] getPitch]}]
    set all_centres [met5_gap_centres]
    set spine_centre [lindex [lsort -integer -index 1 [lmap centre $all_centres {list $centre [expr {abs($centre - $spine_y)}]}]] 0 0]
    set centres [lsearch -all -inline -not -exact $all_centres $spine_centre]
    set stretched 0
    set moved 0
    dict for {net lines} $guides {
        if {$net ni $trunk_nets} {
            continue
        }
        set kept {}
        set added {}
        foreach line $lines {
            lassign $line xl yl xh yh layer
            if {$layer ne "met5"} {
                lappend kept $line
                continue
            }
            set holds_spine [expr {$spine_centre - $reach / 2 < $yh && $spine_centre + $reach / 2 > $yl}]
            if {$holds_spine} {
                lappend kept "$xl $yl $xh $yh met4"
                incr moved
            } else {
                lappend kept $line
            }
            set nearest [lindex [lsort -integer -index 1 [lmap centre $centres {
                list $centre [expr {abs($centre - ($yl + $yh) / 2)}]
            }]] 0 0]
            if {!$holds_spine && $nearest - $reach / 2 >= $yl && $nearest + $reach / 2 <= $yh} {
                continue
            }
            if {$holds_spine} {
                lassign [snap_span [expr {$nearest - $reach / 2}] [expr {$nearest + $reach / 2}] $rows] low high
                lappend added "$xl $low $xh $high met5"
            } else {
                incr stretched
            }
            lassign [snap_span [expr {min($yl, $nearest - $reach / 2)}] [expr {max($yh, $nearest + $reach / 2)}] $rows] low high
            if {!$holds_spine} {
                lappend added "$xl $low $xh $high met5"
            }
            lappend added "$xl $low $xh $high met4"
        }
        dict set guides $net [concat $kept $added]
    }
    puts "route: $stretched trunk met5 guides stretched over a gap centre, $moved moved out of the spine's gap"
    return $guides
}

# Spine guide
# The spine runs on met5 along the gap centre that the power grid left on
# the band's centre line. Its guide is drawn straight along that gap from
# the westmost to the eastmost pin, with a stack from each pin up to it,
# since the global router took it around rows where the gap lies on a
# global cell edge. Each stack is met4 up to the gap, with the lower
# layers only within a global cell of the pin, because with met1 to met3
# over the whole climb the root's net ran 111 um of its riser on met2
# (r34). The root's net takes the next gap out (rank 1) from
# the root to the spine drivers, because the west half spine holds the
# spine's gap over the same span. The gap is ranked from the pins' median
# height, which for the root's net is that of a spine driver.
proc pin_centres_xy {net_name} {
    set xs {}
    set ys {}
    foreach pin [[[ord::get_db_block] findNet $net_name] getITerms] {
        set box [$pin getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $xs $ys]
}

proc spine_gap {net_name {rank 0}} {
    lassign [pin_centres_xy $net_name] xs ys
    set median [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
    set centres [met5_gap_centres]
    return [lindex [lsort -integer -index 1 [lmap centre $centres {list $centre [expr {abs($centre - $median)}]}]] $rank 0]
}

proc spine_guides {net_name {rank 0}} {
    set columns [gcell_edges x]
    set rows [gcell_edges y]
    lassign [pin_centres_xy $net_name] xs ys
    set spine_y [spine_gap $net_name $rank]
    set reach [[[ord::get_db_tech] findLayer met5] getPitch]
    lassign [snap_span [expr {$spine_y - $reach / 2}] [expr {$spine_y + $reach / 2}] $rows] low high
    lassign [snap_span [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] $columns] west east
    set lines [list "$west $low $east $high met5"]
    set gcell [expr {[lindex $rows 1] - [lindex $rows 0]}]
    foreach x $xs y $ys {
        lassign [snap_span $x $x $columns] left right
        if {$right == $left} {
            lassign [snap_span [expr {$x - 1}] [expr {$x + 1}] $columns] left right
        }
        lassign [snap_span [expr {min($y, $low)}] [expr {max($y, $high)}] $rows] bottom top
        lappend lines "$left $bottom $right $top met4"
        lassign [snap_span [expr {$y - $gcell}] [expr {$y + $gcell}] $rows] bottom top
        foreach layer {met1 met2 met3} {
            lappend lines "$left $bottom $right $top $layer"
        }
    }
    return $lines
}

# Signal nets with wires above a layer, the trunk nets left out
proc signal_nets_above {highest trunk} {
    set limit [[[ord::get_db_tech] findLayer $highest] getRoutingLevel]
    set opcodes {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE}
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [dict exists $trunk $net] || [$net getWire] eq "NULL"} {
            continue
        }
        set decoder [odb::dbWireDecoder]
        $decoder begin [$net getWire]
        while {[set opcode [lindex $opcodes [$decoder next]]] ne "END_DECODE"} {
            if {$opcode in {PATH JUNCTION SHORT VWIRE VIA TECH_VIA} && [[$decoder getLayer] getRoutingLevel] > $limit} {
                lappend found $net
                break
            }
        }
    }
    return $found
}

# Signal guides above the signal layers
# An incremental global route with the trunk layers in reach can give a
# signal net a met5 guide, and the detailed router then follows it. Each
# such guide, with the met4 guides that lead up to it, is moved to met3,
# which runs the same way as met5, so the detailed router keeps the net
# below met5.
proc lower_signal_guides {trunk} {
    set tech [ord::get_db_tech]
    set met3 [$tech findLayer met3]
    set met4 [$tech findLayer met4]
    set met5 [$tech findLayer met5]
    set lowered {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [dict exists $trunk $net]} {
            continue
        }
        set high {}
        foreach guide [$net getGuides] {
            if {[$guide getLayer] eq $met5 || ([$guide getLayer] eq $met4 && [$guide getViaLayer] eq $met5)} {
                lappend high $guide
            }
        }
        if {![llength $high]} {
            continue
        }
        foreach guide $high {
            set box [$guide getBox]
            set congested [$guide isCongested]
            odb::dbGuide_destroy $guide
            odb::dbGuide_create $net $met3 $met3 $box $congested
        }
        lappend lowered $net
    }
    return $lowered
}

# Guides of a net, as lines of the guide file
proc guide_lines {net} {
    lmap guide [$net getGuides] {
        set box [$guide getBox]
        list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$guide getLayer] getName]
    }
}

proc replace_guides {net lines} {
    set tech [ord::get_db_tech]
    foreach guide [$net getGuides] {
        odb::dbGuide_destroy $guide
    }
    foreach line $lines {
        lassign $line xl yl xh yh name
        set layer [$tech findLayer $name]
        odb::dbGuide_create $net $layer $layer [odb::new_Rect $xl $yl $xh $yh] 0
    }
}

# Pin centres of a net, by instance and pin name
proc pin_centres {net} {
    set centres {}
    foreach pin [$net getITerms] {
        set box [$pin getBBox]
        dict set centres "[[$pin getInst] getName]/[[$pin getMTerm] getName]" \
            [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return $centres
}

# Stack from met1 to met5 over the global cells of a box
proc stack_lines {xl yl xh yh} {
    lassign [snap_span $xl $xh [gcell_edges x]] left right
    if {$right == $left} {
        lassign [snap_span [expr {$xl - 1}] [expr {$xh + 1}] [gcell_edges x]] left right
    }
    lassign [snap_span $yl $yh [gcell_edges y]] bottom top
    if {$top == $bottom} {
        lassign [snap_span [expr {$yl - 1}] [expr {$yh + 1}] [gcell_edges y]] bottom top
    }
    lmap layer {met1 met2 met3 met4 met5} {list $left $bottom $right $top $layer}
}

# Guides kept over a reroute
# A net keeps the guides that it had before an incremental global
# route, so the detailed router keeps the corridors whose loads the trim
# measured. The global router can give a net whose cells did not change new
# guides that the detailed router cannot join (DRT-0218 on clock_spine in
# r16), so every net is put back, not only those on changed cells. Where
# legalization moved a pin, a stack over the global cells between its old
# and new place joins it to the kept guides, and a new pin (a diode) is
# joined by a stack to the nearest old pin. Nets whose guides and pins did
# not change are left alone.
proc save_guides {nets} {
    set saved {}
    foreach net $nets {
        dict set saved $net [list [pin_centres $net] [guide_lines $net]]
    }
    return $saved
}

proc restore_guides {saved} {
    set new_pins 0
    set moved 0
    dict for {net entry} $saved {
        lassign $entry before lines
        set shifted 0
        set added 0
        dict for {name centre} [pin_centres $net] {
            lassign $centre x1 y1
            if {[dict exists $before $name]} {
                lassign [dict get $before $name] x0 y0
                if {$x0 == $x1 && $y0 == $y1} {
                    continue
                }
                incr shifted
            } else {
                set nearest {}
                dict for {other place} $before {
                    lassign $place x0 y0
                    set distance [expr {abs($x0 - $x1) + abs($y0 - $y1)}]
                    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
                        set nearest [list $distance $x0 $y0]
                    }
                }
                if {$nearest eq ""} {
                    continue
                }
                lassign $nearest - x0 y0
                incr added
            }
            lappend lines {*}[stack_lines [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
        }
        incr new_pins [expr {$added > 0}]
        incr moved $shifted
        if {!$shifted && !$added && [guide_lines $net] eq $lines} {
            continue
        }
        replace_guides $net $lines
    }
    return [list $new_pins $moved]
}

# Guides over the box of a net's pins, on met1 to met5, for a net whose
# guides the detailed router could not join
proc pin_box_guides {net} {
    set xs {}
    set ys {}
    dict for {name centre} [pin_centres $net] {
        lappend xs [lindex $centre 0]
        lappend ys [lindex $centre 1]
    }
    stack_lines [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]
}

# Met5 closed to signal nets
# The detailed router takes one layer range for every net, and where met3
# and met4 are full it lays a signal net on met5 (two nets in r17, whatever
# the reroute passes below did). Every met5 gap between supply straps is
# therefore blocked while the router runs, except over the trunk nets' own
# met5 guides, widened by two global cells at each end for the rule's
# spacing at a wire end. The blockages are taken off before the database
# is written for the next stage.
proc close_met5 {trunk} {
    set block [ord::get_db_block]
    set met5 [[ord::get_db_tech] findLayer met5]
    set die [$block getDieArea]
    set reach [expr {2 * [lindex [gcell_edges x] 1] - 2 * [lindex [gcell_edges x] 0]}]

    set straps [met5_straps]
    set edges [list [list [$die yMin] [$die yMin]] {*}$straps [list [$die yMax] [$die yMax]]]
    set gaps {}
    foreach lower [lrange $edges 0 end-1] upper [lrange $edges 1 end] {
        if {[lindex $upper 0] > [lindex $lower 1]} {
            lappend gaps [list [lindex $lower 1] [lindex $upper 0]]
        }
    }

    set open {}
    foreach net [dict keys $trunk] {
        foreach guide [$net getGuides] {
            if {[$guide getLayer] ne $met5} {
                continue
            }
            set box [$guide getBox]
            foreach gap $gaps {
                lassign $gap bottom top
                if {$top > [$box yMin] && $bottom < [$box yMax]} {
                    dict lappend open $gap [list [expr {[$box xMin] - $reach}] [expr {[$box xMax] + $reach}]]
                }
            }
        }
    }

    set blockages {}
    foreach gap $gaps {
        lassign $gap bottom top
        set at [$die xMin]
        set spans [expr {[dict exists $open $gap] ? [lsort -integer -index 0 [dict get $open $gap]] : {}}]
        foreach span $spans {
            lassign $span left right
            if {$left > $at} {
                lappend blockages [odb::dbObstruction_create $block $met5 $at $bottom $left $top]
            }
            set at [expr {max($at, $right)}]
        }
        if {$at < [$die xMax]} {
            lappend blockages [odb::dbObstruction_create $block $met5 $at $bottom [$die xMax] $top]
        }
    }
    return $blockages
}

proc open_met5 {blockages} {
    foreach blockage $blockages {
        odb::dbObstruction_destroy $blockage
    }
}

# Nets that the detailed router wires
proc routed_nets {} {
    lmap net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set net
    }
}
