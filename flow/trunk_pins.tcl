# Trunk cells clear of the met4 straps, shared by the clock and route stages
# (procedures of flow/trunk_route.tcl are used)

# Vertical met4 supply straps, as rects by x bucket
set strap_bucket 5000
proc met4_straps {} {
    global strap_bucket
    set straps {}
    foreach box [supply_boxes met4] {
        if {[$box getDX] >= [$box getDY]} {
            continue
        }
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        for {set key [expr {[$box xMin] / $strap_bucket - 1}]} {$key <= [$box xMax] / $strap_bucket + 1} {incr key} {
            dict lappend straps $key $rect
        }
    }
    return $straps
}

# Distance in x from a point to the nearest strap edge beside it, negative
# inside a strap
proc strap_distance {straps x y} {
    global strap_bucket
    set key [expr {$x / $strap_bucket}]
    if {![dict exists $straps $key]} {
        return 1000000
    }
    set nearest 1000000
    foreach strap [dict get $straps $key] {
        lassign $strap left bottom right top
        if {$y >= $bottom && $y <= $top} {
            set nearest [expr {min($nearest, max($left - $x, $x - $right))}]
        }
    }
    return $nearest
}

# A pin is clear when a via stack can stand somewhere along it with its met4
# pad at the trunk rule's spacing from every strap. The stack's centre must
# then be 1.0 um from a strap edge (half the 0.6 um wire, the 0.6 um
# spacing, and 0.1 um for the via4 pad's overhang). Positions are tried
# every site along the pin.
set pin_clearance 1000
proc pin_clear {straps iterm} {
    global pin_clearance
    set box [$iterm getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    for {set x [expr {[$box xMin] + 85}]} {$x <= [$box xMax] - 85} {incr x 230} {
        if {[strap_distance $straps $x $y] >= $pin_clearance} {
            return 1
        }
    }
    return 0
}

proc cell_clear {straps inst trunk} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [dict exists $trunk [$iterm getNet]] && ![pin_clear $straps $iterm]} {
            return 0
        }
    }
    return 1
}

# Cells moved clear
# A cell on a trunk net with a pin that is not clear moves along its row, or
# up to five rows away, to the nearest free place where every trunk pin of
# it is clear. Other cells stay where they are, and the moved cells keep
# their placement status. Returns the moved cells.
proc place_clear_of_straps {trunk_nets} {
    set block [ord::get_db_block]
    set straps [met4_straps]
    set site [[lindex [$block getRows] 0] getSite]
    set site_width [$site getWidth]
    set trunk {}
    set cells {}
    foreach net $trunk_nets {
        dict set trunk $net 1
        foreach iterm [$net getITerms] {
            dict set cells [$iterm getInst] 1
        }
    }

    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    }
    set occupied {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }

    set moved {}
    foreach inst [dict keys $cells] {
        if {[[$inst getMaster] isBlock] || [cell_clear $straps $inst $trunk]} {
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
            if {![dict exists $rows $y]} {
                continue
            }
            set neighbours [expr {[dict exists $occupied $y] ? [dict get $occupied $y] : {}}]
            for {set step 0} {$step <= 100 && !$placed} {incr step} {
                foreach x [list [expr {$start_x + $step * $site_width}] [expr {$start_x - $step * $site_width}]] {
                    set free 0
                    foreach span [dict get $rows $y] {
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
                    if {[cell_clear $straps $inst $trunk]} {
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
            puts "trunk pins: no place clear of the straps for [$inst getName]"
            continue
        }
        set old [dict get $occupied $start_y]
        set index [lsearch -exact -index 2 $old $inst]
        dict set occupied $start_y [lreplace $old $index $index]
        set box [$inst getBBox]
        dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax] $inst]
        lappend moved $inst
    }
    return $moved
}
