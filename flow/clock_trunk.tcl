# Designed trunk of core_clk

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set inverter_master [[ord::get_db] findMaster $trunk_inverter]
set tap_master [[ord::get_db] findMaster $tap_buffer]

proc microns {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

# Nearest legal site to a point, by row
proc nearest_site {master x y} {
    global block
    set width [$master getWidth]
    set best {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box dx] < 4 * $width} {
            continue
        }
        set site [[$row getSite] getWidth]
        set left [$box xMin]
        set column [expr {min(max($x, $left), [$box xMax] - $width)}]
        set column [expr {$left + (($column - $left) / $site) * $site}]
        set distance [expr {abs($column - $x) + abs([$box yMin] - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $column [$box yMin] [$row getOrient]]
        }
    }
    return [lrange $best 1 end]
}

proc place_cell {master name x y} {
    global block
    set inst [odb::dbInst_create $block $master $name]
    lassign [nearest_site $master $x $y] column row orient
    $inst setOrient $orient
    $inst setLocation $column $row
    $inst setPlacementStatus PLACED
    return $inst
}

proc clock_net {name} {
    global block
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    return $net
}

# Pins as {iterm x y}, at the centre of each pin
proc located {iterms} {
    set pins {}
    foreach iterm $iterms {
        set box [$iterm getBBox]
        lappend pins [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return $pins
}

proc centroid {pins} {
    set count [llength $pins]
    set x [expr {round([tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 1}]] / double($count))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 2}]] / double($count))}]
    return [list $x $y]
}

# Splits located pins into at least the given number of groups by halving
# along the longer side, and goes on halving any group whose half perimeter
# is over the spread.
proc split_pins {pins parts spread} {
    set xs [lmap pin $pins {lindex $pin 1}]
    set ys [lmap pin $pins {lindex $pin 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$parts <= 1 && ($width + $height <= $spread || [llength $pins] == 1)} {
        return [list $pins]
    }
    set parts [expr {max($parts, 2)}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $pins]
    set left [expr {$parts / 2}]
    set cut [expr {round([llength $pins] * $left / double($parts))}]
    return [concat [split_pins [lrange $sorted 0 $cut-1] $left $spread] [split_pins [lrange $sorted $cut end] [expr {$parts - $left}] $spread]]
}

# Clones a driver for each group of its loads after the first, placing
# each copy at the centre of its group, with the same inputs.
proc clone_for_groups {inst output groups} {
    global block
    set net [[$inst findITerm $output] getNet]
    if {[llength $groups] < 2} {
        return 0
    }
    lassign [nearest_site [$inst getMaster] {*}[centroid [lindex $groups 0]]] column row orient
    $inst setPlacementStatus PLACED
    $inst setOrient $orient
    $inst setLocation $column $row
    for {set index 1} {$index < [llength $groups]} {incr index} {
        set group [lindex $groups $index]
        set clone [place_cell [$inst getMaster] "[$inst getName]_clone_$index" {*}[centroid $group]]
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                [$clone findITerm [[$pin getMTerm] getName]] connect [$pin getNet]
            }
        }
        set clone_net [odb::dbNet_create $block "[$net getName]_clone_$index"]
        $clone_net setSigType [$net getSigType]
        [$clone findITerm $output] connect $clone_net
        foreach pin $group {
            [lindex $pin 0] disconnect
            [lindex $pin 0] connect $clone_net
        }
    }
    return [expr {[llength $groups] - 1}]
}

# Clock gate splitting
# A clock gate drives its registers directly, and at the typical corner a
# sky130_fd_sc_hd__sdlclkp_4 keeps a 150 ps clock slew only up to about six
# nearby flip-flops. Gates with more, or with registers spread wider, are
# cloned, each clone taking a compact group at its centre, with the same
# enable and test inputs.
set port_net [$block findNet core_clk]
set split 0
foreach iterm [loads $port_net] {
    set gate [$iterm getInst]
    if {[[$gate getMaster] findMTerm GCLK] eq "NULL"} {
        continue
    }
    set registers [located [loads [[$gate findITerm GCLK] getNet]]]
    set parts [expr {int(ceil([llength $registers] / double($gate_fanout)))}]
    incr split [clone_for_groups $gate GCLK [split_pins $registers $parts [expr {round($gate_spread * $dbu)}]]]
}
puts "clock trunk: $split clock gate clones"

# Sinks
# Every load of the clock port: flip-flops, clock gates, which are known by
# their gated clock output, and SRAM clock pins
set sinks {}
set macro_pins {}
foreach pin [located [$port_net getITerms]] {
    set iterm [lindex $pin 0]
    set master [[$iterm getInst] getMaster]
    if {![$iterm isInputSignal]} {
        continue
    } elseif {[$master isBlock]} {
        lappend macro_pins $pin
    } else {
        lappend sinks [linsert $pin end [expr {[$master findMTerm GCLK] ne "NULL" ? "gates" : "registers"}]]
    }
}
puts "clock trunk: [llength $sinks] cells and [llength $macro_pins] SRAM pins on core_clk, [llength [lsearch -all -index 3 $sinks gates]] of them clock gates"

# Band and spine
# The spine takes the centre of the band between the macro rows, as the
# power grid does, and then the middle of the met5 gap that the grid left
# there.
set south_top [$core yMin]
set north_bottom [$core yMax]
set macro_boxes {}
foreach inst [sram_instances] {
    set box [$inst getBBox]
    lappend macro_boxes $box
    if {[macro_row $inst] eq "south"} {
        set south_top [expr {max($south_top, [$box yMax])}]
    }
    if {[macro_row $inst] eq "north"} {
        set north_bottom [expr {min($north_bottom, [$box yMin])}]
    }
}
set spine_y [expr {($south_top + $north_bottom) / 2}]
set met5 [[ord::get_db_tech] findLayer met5]
set gap_low [$core yMin]
set gap_high [$core yMax]
foreach supply {VPWR VGND} {
    foreach swire [[$block findNet $supply] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $met5 || [$box getDX] <= [$box getDY]} {
                continue
            }
            if {[$box yMax] <= $spine_y} {
                set gap_low [expr {max($gap_low, [$box yMax])}]
            } elseif {[$box yMin] >= $spine_y} {
                set gap_high [expr {min($gap_high, [$box yMin])}]
            }
        }
    }
}
set spine_y [expr {($gap_low + $gap_high) / 2}]
puts [format "clock trunk: spine at y = %.2f um in a met5 gap of %.2f um" [microns $spine_y] [microns [expr {$gap_high - $gap_low}]]]

# Rib positions
# Ribs stand at an even pitch across the sinks, each moved sideways out of
# any macro that the spine crosses (the island pair). Ribs that then fall
# closer than half a pitch are merged.
set halo [expr {round($macro_halo * $dbu)}]
set pitch [expr {round($rib_pitch * $dbu)}]
set sink_xs [lmap sink [concat $sinks $macro_pins] {lindex $sink 1}]
set west [tcl::mathfunc::min {*}$sink_xs]
set east [tcl::mathfunc::max {*}$sink_xs]
set count [expr {max(1, round(double($east - $west) / $pitch))}]
set ribs {}
for {set index 0} {$index < $count} {incr index} {
    set x [expr {$west + round(($index + 0.5) * ($east - $west) / double($count))}]
    foreach box $macro_boxes {
        set left [expr {[$box xMin] - $halo}]
        set right [expr {[$box xMax] + $halo}]
        if {$x > $left && $x < $right && $spine_y > [$box yMin] && $spine_y < [$box yMax]} {
            set x [expr {$x - $left < $right - $x ? $left : $right}]
        }
    }
    if {[llength $ribs] && $x - [lindex $ribs end] < $pitch / 2} {
        set ribs [lreplace $ribs end end [expr {([lindex $ribs end] + $x) / 2}]]
    } else {
        lappend ribs $x
    }
}
puts "clock trunk: [llength $ribs] ribs at x = [lmap x $ribs {format %.0f [microns $x]}] um"

# Patches
# Each sink goes to its nearest rib and to the rib's north or south half.
# Along a half rib, clock gates and registers are taken outward from the
# spine, each kind on its own, and cut into patches of one tap pitch or one
# tap's share of loads. A last patch with too few registers for a tree
# joins the one before it.
set limits [dict create gates [list $tap_max_gates 2] registers [list $tap_max_registers $tap_min_registers]]
foreach sink $sinks {
    set x [lindex $sink 1]
    set rib 0
    for {set index 1} {$index < [llength $ribs]} {incr index} {
        if {abs($x - [lindex $ribs $index]) < abs($x - [lindex $ribs $rib])} {
            set rib $index
        }
    }
    set side [expr {[lindex $sink 2] >= $spine_y ? "north" : "south"}]
    lappend half_sinks($rib,$side,[lindex $sink 3]) [linsert $sink end [expr {abs([lindex $sink 2] - $spine_y)}]]
}
set window [expr {round($tap_pitch * $dbu)}]
set patches {}
foreach key [lsort -dictionary [array names half_sinks]] {
    lassign [dict get $limits [lindex [split $key ,] 2]] most least
    set cut {}
    set current {}
    foreach sink [lsort -integer -index 4 $half_sinks($key)] {
        set distance [lindex $sink 4]
        if {[llength $current] >= $least && ($distance - $start > $window || [llength $current] >= $most)} {
            lappend cut $current
            set current {}
        }
        if {![llength $current]} {
            set start $distance
        }
        lappend current $sink
    }
    if {[llength $cut] && [llength $current] < $least} {
        set cut [lreplace $cut end end [concat [lindex $cut end] $current]]
    } else {
        lappend cut $current
    }
    foreach members $cut {
        lappend patches [list $key $members]
    }
}

# A patch still too small, where a half rib has few sinks of its kind,
# goes to the nearest patch of the same kind that is large enough.
for {set index 0} {$index < [llength $patches]} {incr index} {
    lassign [lindex $patches $index] key members
    set kind [lindex [split $key ,] 2]
    set least [lindex [dict get $limits $kind] 1]
    if {[llength $members] >= $least} {
        continue
    }
    lassign [centroid $members] x y
    set nearest {}
    for {set other 0} {$other < [llength $patches]} {incr other} {
        lassign [lindex $patches $other] other_key other_members
        if {[lindex [split $other_key ,] 2] ne $kind || [llength $other_members] < $least} {
            continue
        }
        lassign [centroid $other_members] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$nearest eq "" || $distance < [lindex $nearest 1]} {
            set nearest [list $other $distance]
        }
    }
    if {$nearest ne ""} {
        set other [lindex $nearest 0]
        lset patches $other 1 [concat [lindex $patches $other 1] $members]
        lset patches $index 1 {}
    }
}
set patches [lsearch -all -inline -not -index 1 $patches {}]

# Root, riser and spine drivers
# The root stands at the core corner nearest the clock pin. Its net climbs
# the west side of the core on met4 and runs east in the next met5 gap out
# from the spine to two spine drivers near the spine's midpoint, one for
# each half. One driver for the whole spine left its far taps at 0.540 ns
# (r32), because the routed spine carries about 0.5 pF, and a buffer stage
# in front of the halves took the latest sink to 3.519 ns (r33). Root and
# spine drivers are inverters, so the spine is upright.
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set root [place_cell $inverter_master clock_root [$pin_box xMin] [$pin_box yMin]]
[$root findITerm A] connect $port_net
set riser [clock_net clock_trunk]
[$root findITerm Y] connect $riser
set trunk_cells [list $root]

# The spine drivers stand just east of the rib nearest the spine's
# midpoint, because the island macros leave no rows under the middle of the
# spine. The west driver serves that rib and every rib west of it. The east
# driver serves the rest and stands one offset further east, so that the
# two half spines end well apart on their met5 track.
set middle [expr {([lindex $ribs 0] + [lindex $ribs end]) / 2}]
set boundary [lindex [lsort -integer -index 1 [lmap x $ribs {list $x [expr {abs($x - $middle)}]}]] 0 0]
set driver_offset [expr {round($spine_driver_offset * $dbu)}]
set spine_halves {}
foreach half {west east} step {1 2} row {1 -2} {
    set x [expr {$boundary + $step * $driver_offset}]
    set driver [place_cell $inverter_master clock_spine_driver_$half $x [expr {$spine_y + $row * [$inverter_master getHeight]}]]
    [$driver findITerm A] connect $riser
    set net [clock_net clock_spine_$half]
    [$driver findITerm Y] connect $net
    dict set spine_halves $half $net
    lappend trunk_cells $driver
}

# Spine taps and half ribs
# A half rib with more rib taps than one spine tap should drive is split
# into an inner and an outer rib, each with a spine tap of its own.
set rib_nets {}
set halves {}
foreach patch $patches {
    lassign [split [lindex $patch 0] ,] rib side
    dict lappend halves ${rib}_$side $patch
}
set ordered {}
dict for {half members} $halves {
    lassign [split $half _] rib side
    set members [lsort -integer -index 1 [lmap patch $members {
        list $patch [expr {abs([lindex [centroid [lindex $patch 1]] 1] - $spine_y)}]
    }]]
    set parts [expr {int(ceil([llength $members] / double($rib_max_taps)))}]
    for {set part 0} {$part < $parts} {incr part} {
        set first [expr {$part * [llength $members] / $parts}]
        set last [expr {($part + 1) * [llength $members] / $parts - 1}]
        set name [expr {$parts > 1 ? "${half}_$part" : $half}]
        set offset [expr {[$tap_master getHeight] * ($side eq "north" ? 1 + 2 * $part : -2 - 2 * $part)}]
        set spine_tap [place_cell $tap_master clock_spine_tap_$name [lindex $ribs $rib] [expr {$spine_y + $offset}]]
        [$spine_tap findITerm A] connect [dict get $spine_halves [expr {[lindex $ribs $rib] <= $boundary ? "west" : "east"}]]
        set rib_net [clock_net clock_rib_$name]
        [$spine_tap findITerm X] connect $rib_net
        lappend trunk_cells $spine_tap
        foreach item [lrange $members $first $last] {
            lappend ordered [list [lindex $item 0] $rib_net]
        }
        dict set rib_nets $name $rib_net
    }
}

# Rib taps
# Each rib tap drives one patch. Below a gate tap, the tree builder's leaf
# buffers drive the clock gates. Below a register tap, matching buffers
# added after the tree drive its leaf buffers.
set gate_taps {}
set register_taps {}
set register_patches {}
foreach item $ordered {
    lassign $item patch rib_net
    lassign $patch key members
    lassign [split $key ,] rib side kind
    set name ${rib}_${side}_[string range $kind 0 end-1]_[incr serial($key)]
    set tap [place_cell $tap_master clock_rib_tap_$name {*}[centroid $members]]
    [$tap findITerm A] connect $rib_net
    set tap_net [clock_net clock_tap_$name]
    [$tap findITerm X] connect $tap_net
    foreach sink $members {
        [lindex $sink 0] disconnect
        [lindex $sink 0] connect $tap_net
    }
    lappend trunk_cells $tap
    if {$kind eq "gates"} {
        lappend gate_taps $tap_net
    } else {
        lappend register_taps $tap_net
        lappend register_patches [list $tap_net {*}[centroid $members]]
    }
}
puts "clock trunk: [dict size $rib_nets] spine taps, [llength $gate_taps] gate taps, [llength $register_taps] register taps"

# SRAM clock pins
# Each SRAM clock pin gets a leaf buffer of its own at the nearest row, since
# many of them face the die edge behind the macro. The buffer joins the
# nearest register patch once that patch has its leaf buffers.
set macro_leaves {}
foreach pin $macro_pins {
    lassign $pin iterm x y
    set nearest [lindex [lsort -integer -index 1 [lmap patch $register_patches {
        list [lindex $patch 0] [expr {abs([lindex $patch 1] - $x) + abs([lindex $patch 2] - $y)}]
    }]] 0 0]
    set name [llength $macro_leaves]
    set leaf [place_cell $tap_master clock_sram_leaf_$name $x $y]
    set leaf_net [clock_net clock_sram_$name]
    [$leaf findITerm X] connect $leaf_net
    $iterm disconnect
    $iterm connect $leaf_net
    lappend trunk_cells $leaf
    lappend macro_leaves [list $leaf $nearest]
}
