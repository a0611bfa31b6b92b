# ECO on the routed database: timing repair with extracted parasitics, one
# mode a session (MODE=func, then MODE=shift)
#
# A session reads the last database with its extracted parasitics and
# times it at both corners. With no setup or hold miss it writes the
# database unchanged. Otherwise it runs one round: repair, legalization of
# the new and resized cells alone, new wiring for every net whose pins were
# added, resized or moved, detailed routing, antenna repair and extraction.
# A round that leaves router violations is dropped.
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
set out $build/eco
file mkdir $out
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set started [clock seconds]

# Margins: hold is repaired to 50 ps at the fast corner, since the
# extraction here and sign-off's differ by a few tens of picoseconds.
set setup_margin 0.02
set hold_margin 0.05

if {$mode eq "func"} {
    set input $build/route
    set sdc $sdc_func
} else {
    set input $out
    set sdc $root/constraints/${top}_$mode.sdc
}
read_db $input/$top.odb
set ::clock_tree_built 1
read_constraints $sdc
set_corner_rc
set_kit_dont_use
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
foreach corner {slow fast} {
    read_spef -corner $corner $input/$corner.spef
}
write_timing $out eco ${mode}_before

# Misses
proc count_violators {} {
    utl::redirectStringBegin
    report_check_types -max_slew -max_capacitance -violators
    set log [utl::redirectStringEnd]
    return [regexp -all {\(VIOLATED\)} $log]
}
set setup [expr {min([sta::worst_slack_scene [sta::find_scene slow] max], [sta::worst_slack_scene [sta::find_scene fast] max])}]
set hold [expr {min([sta::worst_slack_scene [sta::find_scene slow] min], [sta::worst_slack_scene [sta::find_scene fast] min])}]
set violators [count_violators]
puts [format "eco: %s mode, setup %s ns, hold %s ns, %d slew or capacitance violators" $mode \
    [sta::format_time $setup 3] [sta::format_time $hold 3] $violators]

if {$setup >= 0 && $hold >= 0} {
    puts "eco: $mode mode needs no change"
    if {$input ne $out} {
        foreach file [list $top.odb slow.spef fast.spef] {
            file copy -force $input/$file $out/$file
        }
    }
    exit
}

# Round
file delete $out/drc_$mode.rpt

# Unchanged cells are locked while the new and resized ones are legalized,
# so only those move.
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Slew and capacitance are not repaired here. repair_design rebuffered
# 1,313 nets of the first routed database, and the detailed router then
# stopped on pin access (DRT-1231) with 22,929 markers open.
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin

# Hold left over
# repair_timing can stop short of a few endpoints (RSZ-0064), such as a
# scan input fed by its chain neighbour 0.35 ns earlier on the tree. Each
# gets a delay cell at its pin, where setup has a nanosecond to spare.
set delay_cell sky130_fd_sc_hd__dlygate4sd3_1
utl::redirectStringBegin
report_checks -path_delay min -format end -group_path_count 100 -endpoint_path_count 1 -slack_max 0.0
set log [utl::redirectStringEnd]
set mended 0
foreach {line name slack} [regexp -all -inline -line {^(\S+) \(\S+\)\s+\S+\s+\S+\s+(-\S+) \(VIOLATED\)} $log] {
    set pin [get_pins $name]
    set setup [get_property $pin slack_max]
    if {$setup eq "INF" || $setup > 1.0} {
        insert_buffer -buffer_cell $delay_cell -load_pins $pin -buffer_name hold_mend_$mended -net_name hold_mend_net_$mended
        puts "eco: delay cell at $name, hold $slack ns"
        incr mended
    } else {
        puts "eco: hold at $name left, setup slack $setup ns"
    }
}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
# Repair puts some long-wire buffers over the macros, which a legalization
# within its default reach cannot place. Where the locked cells leave no
# room, every cell may move.
if {[catch {detailed_placement -max_displacement {2000 400}}]} {
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set locked {}
    detailed_placement -max_displacement {2000 400}
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets whose pins were added, resized or moved lose their wires, and the
# global router routes them again.
set touched {}
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
        continue
    }
    incr changed
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched $net 1
        }
    }
}
foreach net [dict keys $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: $changed cells added, resized or moved, [dict size $touched] nets to route again"
# The routed wires count fully against the global grid, so the incremental
# route reports congestion where the detailed router still has room.
global_route -end_incremental -allow_congestion -congestion_report_file $out/congestion_$mode.rpt

# Antenna repair
# A long net into an SRAM input can need more diodes than fit beside the
# pin (DPL-0036 on 11 diodes). The repair then stops, and the diodes that
# it could not place are removed, so that the net stays a listed antenna
# violation rather than an unplaced cell.
proc repair_antennas_placed {iterations} {
    global signal_layers clock_layers
    set_routing_layers -signal $signal_layers -clock $clock_layers
    if {[catch {repair_antennas sky130_fd_sc_hd__diode_2 -diode_only -iterations $iterations -ratio_margin 30 -allow_congestion} message]} {
        set removed 0
        foreach inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL" && ![$inst isPlaced]} {
                odb::dbInst_destroy $inst
                incr removed
            }
        }
        puts "eco: antenna repair stopped ($message), $removed unplaced diodes removed"
    }
    set_routing_layers -signal met1-met5 -clock $clock_layers
}

# Detailed route
# The router can stop on a pin without an access point, on a net that the
# round did not touch (DRT-1231). That net loses its wires too, and the
# route is run again.
proc route_again {} {
    global out mode
    for {set attempt 0} {$attempt < 4} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $out/drc_$mode.rpt -verbose 1 -droute_end_iter 12} message]
        set log [utl::teeStringEnd]
        if {!$failed} {
            return
        }
        if {![regexp {Pin (\S+) does not have access point} $log -> name]} {
            error $message
        }
        set slash [string last / $name]
        set inst_name [string range $name 0 $slash-1]
        set inst [[ord::get_db_block] findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [[ord::get_db_block] findInst [string map {\\ ""} $inst_name]]
        }
        set net [[$inst findITerm [string range $name $slash+1 end]] getNet]
        puts "eco: no access point on $name, rerouting [$net getName]"
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    error "eco: detailed route stopped on pin access four times"
}

# Multi-pin signal nets without wires
proc open_nets {} {
    set open {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
            && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend open [$net getName]
        }
    }
    return $open
}

repair_antennas_placed 3
route_again
puts "eco: [llength [open_nets]] open nets after the first detailed route"
set rounds 0
while {[check_antennas] && $rounds < 3} {
    repair_antennas_placed 1
    puts "eco: [llength [open_nets]] open nets after antenna repair"
    route_again
    incr rounds
    puts "eco: [llength [open_nets]] open nets after antenna round $rounds"
}
check_antennas -report_file $out/antenna_$mode.rpt
connect_supplies

# A round that leaves router violations is dropped, and the mode's input
# database stands. One such round stalled at 336 markers (shorts on met1
# and off-grid wires beside new cells) for 20 iterations.
set markers 0
if {[file exists $out/drc_$mode.rpt]} {
    set channel [open $out/drc_$mode.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}
# The router can also leave a net of the round without wires while it
# reports no violation (five hold-buffer nets in r11), so such a round is
# dropped too.
set open [open_nets]
if {[llength $open]} {
    puts "eco: the $mode round left [llength $open] nets without wires, such as [lrange $open 0 2]"
}
if {$markers > 0 || [llength $open]} {
    puts "eco: the $mode round left $markers router violations and [llength $open] open nets and is dropped"
    if {$input ne $out} {
        foreach file [list $top.odb slow.spef fast.spef] {
            file copy -force $input/$file $out/$file
        }
    }
    exit
}

# The database is written before extraction, which drops the router's
# patches.
write_db $out/$top.odb
extract_corners $out
write_timing $out eco ${mode}_after
puts [format "eco: %s mode round done in %.1f min" $mode [expr {([clock seconds] - $started) / 60.0}]]
