# ECO on the routed database, one mode a session (MODE=func, then MODE=shift)

# With ECO_FORCE_HOLD=1 the functional session runs a round whatever the
# slack, with one delay cell at the load pin of the worst fast-corner hold
# path. It shows a round landing, and is never used for the release.
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
set out $build/eco
file mkdir $out
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set force [expr {$mode eq "func" && [info exists ::env(ECO_FORCE_HOLD)] && $::env(ECO_FORCE_HOLD) eq "1"}]
set started [clock seconds]

proc elapsed {step} {
    global started
    puts [format "eco: %s at %.1f min" $step [expr {([clock seconds] - $started) / 60.0}]]
}

# Margins: a round runs whenever setup or hold is below its margin, and
# hold is repaired to 50 ps at the fast corner, since the extraction here
# and sign-off's differ by a few tens of picoseconds.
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

# The mode's input stands as its output.
proc keep_input {} {
    global input out top
    if {$input ne $out} {
        foreach file [list $top.odb slow.spef fast.spef] {
            file copy -force $input/$file $out/$file
        }
    }
}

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

# Antenna limits that grow with diffusion, from the technology LEF, as a
# flat list of diffusion and ratio points by layer and by the report's kind
# of ratio
proc antenna_limits {} {
    global kit
    set channel [open $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef]
    set limits {}
    set layer ""
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^LAYER (\S+)} $line -> layer]} {
        } elseif {[regexp {ANTENNADIFF(SIDE)?AREARATIO PWL \( (.*) \) ;} $line -> side points]} {
            dict set limits $layer [expr {$side eq "SIDE" ? "Side area" : "Gate area"}] \
                [regexp -all -inline {[0-9.]+} $points]
        }
    }
    close $channel
    return $limits
}

# Least diffusion at which a limit reaches a ratio, or none beyond the last
# point
proc diffusion_for {points ratio} {
    foreach {area limit} $points {
        if {$limit >= $ratio} {
            if {![info exists last_area] || $limit == $last_limit} {
                return $area
            }
            return [expr {$last_area + ($ratio - $last_limit) * ($area - $last_area) / ($limit - $last_limit)}]
        }
        set last_area $area
        set last_limit $limit
    }
    return ""
}

# Gate pins over an antenna ratio, as a dictionary of pin to its net and
# the diodes that bring its worst ratio within 90% of the limit, or up to
# the rule's last point (none where no diode can). The diodes already on
# the net are in the report's limit, so the count is taken from the
# diffusion that limit stands for.
proc antenna_pins {report diode_area} {
    set limits [antenna_limits]
    set found {}
    set net ""
    set pin ""
    set layer ""
    set ratio ""
    set channel [open $report]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^Net:\s+(\S+)} $line -> net]} {
            set pin ""
        } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
        } elseif {[regexp {^\s+Layer:\s+(\S+)} $line -> layer]} {
        } elseif {[regexp {^\s+Partial area ratio:\s+([0-9.]+)} $line -> ratio]} {
        } elseif {[string match *VIOLATED* $line]} {
            if {$pin eq ""} {
                error "eco: antenna violation without a pin on net $net in $report"
            }
            if {![regexp {Required ratio:\s+([0-9.]+) \((Side area|Gate area)\)} $line -> limit kind]
                || ![dict exists $limits $layer $kind]} {
                error "eco: no diffusion rule for the violation of $pin on $layer in $report: $line"
            }
            set points [dict get $limits $layer $kind]
            if {[diffusion_for $points $ratio] eq ""} {
                puts "eco: $pin on $layer at a ratio of $ratio is beyond what diodes can protect"
                set count 0
            } else {
                set needed [diffusion_for $points [expr {min($ratio / 0.9, [lindex $points end])}]]
                set count [expr {max(1, int(ceil(($needed - [diffusion_for $points $limit]) / $diode_area)))}]
            }
            if {![dict exists $found $pin] || [lindex [dict get $found $pin] 1] < $count} {
                dict set found $pin [list $net $count]
            }
        }
    }
    close $channel
    return $found
}

# Diffusion of the kit's diode, from the grade's cell LEF
set channel [open $grade/sky130_fd_sc_hd.lef]
if {![regexp {MACRO sky130_fd_sc_hd__diode_2\n.*?ANTENNADIFFAREA ([0-9.]+) ;} [read $channel] -> diode_area]} {
    error "eco: no diffusion area for the diode in $grade/sky130_fd_sc_hd.lef"
}
close $channel
set violations [check_antennas -report_file $out/antenna_${mode}_before.rpt]
set over_ratio [antenna_pins $out/antenna_${mode}_before.rpt $diode_area]
puts "eco: $mode mode, $violations antenna violations, [dict size $over_ratio] gate pins over a ratio"
if {$violations > 0 && ![dict size $over_ratio]} {
    error "eco: no gate pin found in $out/antenna_${mode}_before.rpt"
}
# Slack is in the timer's own unit (seconds) and the margins are in ns.
set timing_met [expr {$setup >= [sta::time_ui_sta $setup_margin] && $hold >= [sta::time_ui_sta $hold_margin]
    && $violators == 0}]

if {$timing_met && ![dict size $over_ratio] && !$force} {
    puts "eco: $mode mode needs no change"
    keep_input
    exit
}

# Round
file delete $out/drc_$mode.rpt

# Cells and the pins of every signal net before the round, and the length
# of each net's wire encoding, to find what the round changed and to show
# that the held nets kept their wires
set block [ord::get_db_block]
proc net_pins {net} {
    set pins {}
    foreach pin [$net getITerms] {
        lappend pins [[$pin getInst] getName]/[[$pin getMTerm] getName]
    }
    foreach pin [$net getBTerms] {
        lappend pins [$pin getName]
    }
    return [lsort $pins]
}
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set pins_before {}
set wires_before {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    dict set pins_before [$net getName] [net_pins $net]
    if {[$net getWire] ne "NULL"} {
        dict set wires_before [$net getName] [[$net getWire] length]
    }
}

set delay_cell sky130_fd_sc_hd__dlygate4sd3_1
if {$force} {
    # Forced edit: the worst hold path at the fast corner, of each path
    # group's worst, gets a delay cell at its load pin.
    set worst ""
    foreach end [find_timing_paths -path_delay min -scenes fast -group_path_count 1 -sort_by_slack] {
        if {[$end check_role] eq "hold" && ($worst eq "" || [$end slack] < [$worst slack])} {
            set worst $end
        }
    }
    if {$worst eq ""} {
        error "eco: no hold path at the fast corner"
    }
    # The path end is read before any other timing query, which frees it.
    set pin [$worst pin]
    set slack [$worst slack]
    set forced_pin [get_full_name $pin]
    puts [format "eco: forced delay cell at %s, hold %s ns at the fast corner, setup %.3f ns" $forced_pin \
        [sta::format_time $slack 3] [get_property $pin slack_max]]
    insert_buffer -buffer_cell $delay_cell -load_pins $pin -buffer_name eco_hold_0 -net_name eco_hold_net_0
} elseif {!$timing_met} {
    # Slew and capacitance are not repaired here. repair_design rebuffered
    # 1,313 nets of the first routed database, and the detailed router then
    # stopped on pin access (DRT-1231) with 22,929 markers open. The
    # incremental global route serves the repair's estimates of new nets
    # only: the round's nets get their routes in the routing session below.
    set_routing_layers -signal $signal_layers -clock $clock_layers
    global_route -start_incremental
    repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin

    # Hold left over
    # repair_timing can stop short of a few endpoints (RSZ-0064), such as a
    # scan input fed by its chain neighbour 0.35 ns earlier on the tree. Each
    # endpoint still below the margin gets a delay cell at its pin, where
    # setup has a nanosecond to spare.
    utl::redirectStringBegin
    report_checks -path_delay min -format end -group_path_count 100 -endpoint_path_count 1 -slack_max $hold_margin
    set log [utl::redirectStringEnd]
    set mended 0
    set done {}
    foreach {line name slack} [regexp -all -inline -line {^(\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+) \((?:VIOLATED|MET)\)} $log] {
        if {$slack >= $hold_margin || [dict exists $done $name]} {
            continue
        }
        dict set done $name 1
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

    # Transition and load left over
    # The driver of each pin still over its limit is sized up one step in
    # its family, since repair_design would rebuffer far too much (above).
    # Sizes that the kit bars are skipped (r31 had chosen buf_16).
    utl::redirectStringBegin
    report_check_types -max_slew -max_capacitance -violators
    set log [utl::redirectStringEnd]
    set drivers {}
    foreach {- name} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $log] {
        set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
        if {$net eq ""} {
            continue
        }
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            dict set drivers [get_full_name [get_cells -of_objects $driver]] $name
        }
    }
    set barred [kit_dont_use]
    dict for {name pin} $drivers {
        set master [get_name [get_property [get_cells $name] liberty_cell]]
        set larger ""
        if {[regexp {^(.*_)(\d+)$} $master -> family size]} {
            foreach step {2 3 4 6 8 12 16} {
                if {$step > $size && [llength [get_lib_cells -quiet */$family$step]] && $family$step ni $barred} {
                    set larger $family$step
                    break
                }
            }
        }
        if {$larger eq ""} {
            puts "eco: $pin over its limit, driver $name ($master) has no larger size"
            continue
        }
        replace_cell $name $larger
        puts "eco: $pin over its limit, driver $name sized from $master to $larger"
    }
}

# Antenna diodes
# The route stage's repair passes over some nets that already have diodes
# (GRT-0243), and r34 ended with one register input at a met2 side-area
# ratio of 500 against 400. Each gate pin still over a ratio gets the
# diodes that it needs on its cell's site, which legalization then moves
# beside it, and its net is routed again in the round.
set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set diodes 0
dict for {pin_name entry} $over_ratio {
    lassign $entry net_name count
    if {![regexp {^(.+)/([^/]+)$} $pin_name -> inst_name term_name]} {
        error "eco: antenna pin $pin_name has no instance"
    }
    set gate [$block findInst $inst_name]
    if {$gate eq "NULL"} {
        set gate [$block findInst [string map {\\ ""} $inst_name]]
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ ""} $net_name]]
    }
    if {$gate eq "NULL" || $net eq "NULL"} {
        error "eco: antenna pin $pin_name or net $net_name not found"
    }
    # The held routing session stops on a trunk net's met5 guides (DRT-0155).
    if {[$net getNonDefaultRule] ne "NULL"} {
        puts "eco: $pin_name on trunk net $net_name is left, since a round cannot route a trunk net"
        continue
    }
    if {$count == 0} {
        puts "eco: $pin_name on $net_name is left, since no diode count protects it"
        continue
    }
    for {set added 0} {$added < $count} {incr added} {
        set diode [odb::dbInst_create $block $diode_master eco_antenna_$diodes]
        $diode setLocation {*}[$gate getLocation]
        $diode setPlacementStatus PLACED
        [$diode findITerm DIODE] connect $net
        incr diodes
    }
    puts "eco: $count diodes on $net_name for $pin_name"
}

# Legalization
# Unchanged cells are locked while the new and resized ones are legalized,
# so only those move. Where the locked cells leave no room within the
# reach below, the round is dropped: with every cell free, the nets of the
# moved neighbours would join the round too.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set failed [catch {detailed_placement -max_displacement {2000 400}} message]
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
if {$failed} {
    puts "eco: legalization with the unchanged cells locked failed ($message), the $mode round is dropped"
    keep_input
    exit
}
check_placement -verbose
connect_supplies
if {!$force && !$timing_met} {
    global_route -end_incremental -allow_congestion -congestion_report_file $out/congestion_$mode.rpt
}

# The round's nets: those on a cell that was added, resized or moved, and
# those whose pins changed
set round {}
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
        continue
    }
    incr changed
    puts "eco: cell $name ([lindex $now 0]) at [lrange $now 1 2] [lindex $now 3]"
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set round [$net getName] 1
        }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] ni {POWER GROUND}
        && (![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net])} {
        dict set round $name 1
    }
}
# A net whose wire the edits removed or changed joins the round too. In
# r24's repair round on r23's database one net kept its pins but lost its
# wire, where repair had put in a hold buffer and taken it out again.
set lost {}
dict for {name length} $wires_before {
    set net [$block findNet $name]
    if {![dict exists $round $name] && $net ne "NULL"
        && ([$net getWire] eq "NULL" || [[$net getWire] length] != $length)} {
        dict set round $name 1
        lappend lost $name
    }
}
if {[llength $lost]} {
    puts "eco: [llength $lost] nets with their pins as before lost or changed their wires in the edits: [join $lost {, }]"
}
set round_nets {}
foreach name [dict keys $round] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend round_nets $net
}
puts "eco: $changed cells added, resized or moved, [llength $round_nets] nets to route again: [join [dict keys $round] {, }]"
elapsed "edits"
if {![llength $round_nets]} {
    puts "eco: the $mode round changed nothing"
    keep_input
    exit
}

# Routing with every other net held
# The detailed router on the whole database also moves neighbours and the
# trunk wires, whatever their wire type or dont_touch, and in r18 a round
# of four cells left 413 markers that way. The round's nets are therefore
# routed in a session of its own (flow/eco_route.tcl), on a DEF of this
# database in which every other net is held as special wiring. Their new
# wires are copied back here, where the held nets have kept their regular
# wires, widths and rules.
set ::env(ECO_DEF) $out/eco_$mode.def
set ::env(ECO_NETS) $out/eco_nets_$mode.txt
set ::env(ECO_ROUTED) $out/eco_routed_$mode.odb
set ::env(ECO_DRC) $out/drc_$mode.rpt
write_def $::env(ECO_DEF)
set channel [open $::env(ECO_NETS) w]
puts $channel [join [dict keys $round] "\n"]
close $channel
file delete $::env(ECO_ROUTED)
set route_log [exec openroad -exit -no_splash -threads $threads -log $out/eco_route_$mode.log \
    [file join [file dirname [info script]] eco_route.tcl] 2>@1]
puts [join [regexp -all -inline -line {^eco_route:.*$|^\[INFO DRT-0199\].*$} $route_log] "\n"]
elapsed "routing session"

# Wire copy
# A wire of the scratch database is decoded and encoded again on this
# database's net, with layers, vias, rules and pins found by name.
proc find_rule {rule layer} {
    set name [[$rule getNonDefaultRule] getName]
    set ndr [[ord::get_db_block] findNonDefaultRule $name]
    if {$ndr eq "NULL"} {
        set ndr [[ord::get_db_tech] findNonDefaultRule $name]
    }
    if {$ndr eq "NULL" || [$ndr getLayerRule $layer] eq "NULL"} {
        error "eco: no rule $name on [$layer getName]"
    }
    return [$ndr getLayerRule $layer]
}

proc copy_wire {from net} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set decoder [odb::dbWireDecoder]
    $decoder begin $from
    set junctions {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        set id [$decoder getJunctionId]
        if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION} {
            set layer [$tech findLayer [[$decoder getLayer] getName]]
            set type [$decoder getWireType]
            set start [expr {$op == $odb::dbWireDecoder_PATH ? $layer : [dict get $junctions [$decoder getJunctionValue]]}]
            if {[$decoder peek] == $odb::dbWireDecoder_RULE} {
                $decoder next
                $encoder newPath $start $type [find_rule [$decoder getRule] $layer]
            } else {
                $encoder newPath $start $type
            }
        } elseif {$op == $odb::dbWireDecoder_POINT} {
            lassign [$decoder getPoint] x y
            dict set junctions $id [$encoder addPoint $x $y]
        } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
            lassign [$decoder getPoint_ext] x y ext
            dict set junctions $id [$encoder addPoint $x $y $ext]
        } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
            set via [$tech findVia [[$decoder getTechVia] getName]]
            dict set junctions $id [$encoder addTechVia $via]
        } elseif {$op == $odb::dbWireDecoder_VIA} {
            set name [[$decoder getVia] getName]
            set via [$block findVia $name]
            if {$via eq "NULL"} {
                error "eco: via $name of [$net getName] is not in the database"
            }
            dict set junctions $id [$encoder addVia $via]
        } elseif {$op == $odb::dbWireDecoder_RECT} {
            set box {}
            for {set i 0} {$i < 4} {incr i} {
                lappend box [$from getData [expr {$id + $i}]]
            }
            $encoder addRect {*}$box
        } elseif {$op == $odb::dbWireDecoder_ITERM} {
            set pin [$decoder getITerm]
            $encoder addITerm [[$block findInst [[$pin getInst] getName]] findITerm [[$pin getMTerm] getName]]
        } elseif {$op == $odb::dbWireDecoder_BTERM} {
            $encoder addBTerm [$block findBTerm [[$decoder getBTerm] getName]]
        } else {
            error "eco: wire of [$net getName] has opcode $op, which the copy does not take"
        }
    }
    $encoder end
    if {[$wire length] != [$from length]} {
        error "eco: the copy of [$net getName]'s wire has [$wire length] entries, not [$from length]"
    }
}

# Wire of a net as text, layer and via names in place of their ids
proc wire_text {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set text {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op == $odb::dbWireDecoder_POINT} {
            lappend text [$decoder getPoint]
        } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
            lappend text [$decoder getPoint_ext]
        } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
            lappend text [[$decoder getTechVia] getName]
        } elseif {$op == $odb::dbWireDecoder_VIA} {
            lappend text [[$decoder getVia] getName]
        } elseif {$op == $odb::dbWireDecoder_PATH} {
            lappend text [[$decoder getLayer] getName]
        } else {
            lappend text $op
        }
    }
    return $text
}

# Layers that a wire reaches
proc wire_layers {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layers {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
            dict set layers [[$decoder getLayer] getName] 1
        }
    }
    return [dict keys $layers]
}

set scratch [odb::dbDatabase_create]
odb::read_db $scratch $::env(ECO_ROUTED)
set scratch_block [[$scratch getChip] getBlock]
foreach net $round_nets {
    set from [$scratch_block findNet [$net getName]]
    if {$from eq "NULL" || [$from getWire] eq "NULL"} {
        continue
    }
    copy_wire [$from getWire] $net
    if {[wire_text [$net getWire]] ne [wire_text [$from getWire]]} {
        error "eco: the copy of [$net getName]'s wire differs from its routed wire"
    }
}
odb::dbDatabase_destroy $scratch

# Signal nets of the round on met5, which is the trunk's
set high {}
foreach net $round_nets {
    if {[$net getWire] ne "NULL" && [$net getNonDefaultRule] eq "NULL" && "met5" in [wire_layers [$net getWire]]} {
        lappend high [$net getName]
    }
}
puts "eco: [llength $high] signal nets of the round on met5"

# Held nets
# Every other net must have the wire that it had before the round, and no
# net may be left special but the supplies.
set altered {}
set held 0
dict for {name length} $wires_before {
    if {[dict exists $round $name]} {
        continue
    }
    incr held
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL" || [[$net getWire] length] != $length} {
        lappend altered $name
    }
}
set special {}
foreach net [$block getNets] {
    if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        lappend special [$net getName]
    }
}
puts "eco: [expr {$held - [llength $altered]}] of $held held nets with their wires as before, [llength $altered] altered, [llength $special] signal nets special"
if {[llength $altered] || [llength $special]} {
    error "eco: held nets changed: [lrange $altered 0 4] [lrange $special 0 4]"
}

# Antenna check
# A net of the round with an antenna violation would need diodes, which
# this round does not place, so the round is dropped.
set antennas 0
foreach net $round_nets {
    incr antennas [check_antennas -net [$net getName]]
}
check_antennas -report_file $out/antenna_$mode.rpt
puts "eco: $antennas antenna violations on the round's nets"
connect_supplies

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
puts "eco: $markers router violations"
if {$markers > 0 || [llength $open] || $antennas > 0 || [llength $high]} {
    puts "eco: the $mode round left $markers router violations, [llength $open] open nets, $antennas antenna violations and [llength $high] signal nets on met5, and is dropped"
    keep_input
    exit
}

# The database is written before extraction, which drops the router's
# patches.
write_db $out/$top.odb
extract_corners $out
write_timing $out eco ${mode}_after
set setup [expr {min([sta::worst_slack_scene [sta::find_scene slow] max], [sta::worst_slack_scene [sta::find_scene fast] max])}]
set hold [expr {min([sta::worst_slack_scene [sta::find_scene slow] min], [sta::worst_slack_scene [sta::find_scene fast] min])}]
puts [format "eco: %s mode after the round, setup %s ns, hold %s ns, %d slew or capacitance violators" $mode \
    [sta::format_time $setup 3] [sta::format_time $hold 3] [count_violators]]
if {$force} {
    set pin [get_pins $forced_pin]
    puts [format "eco: %s after the round, hold %.3f ns, setup %.3f ns" $forced_pin \
        [get_property $pin slack_min] [get_property $pin slack_max]]
}

# Extracted round nets
# Each net of the round must come out of extraction with resistors, since
# a net without them would be timed as ideal. Names are compared without
# their escapes.
proc spef_resistors {file names} {
    set wanted {}
    foreach name $names {
        dict set wanted [string map {\\ ""} $name] 0
    }
    set map {}
    set current ""
    set in_res 0
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {[string index $line 0] ne "*"} {
            if {$in_res && $current ne "" && [string trim $line] ne ""} {
                dict incr wanted $current
            }
            continue
        }
        if {[regexp {^\*(\d+) (\S+)$} $line -> index name]} {
            set name [string map {\\ ""} $name]
            if {[dict exists $wanted $name]} {
                dict set map *$index $name
            }
        } elseif {[regexp {^\*D_NET (\S+)} $line -> key]} {
            set current [expr {[dict exists $map $key] ? [dict get $map $key] : ""}]
            set in_res 0
        } elseif {$line eq "*RES"} {
            set in_res 1
        } elseif {$line eq "*END" || $line eq "*CONN" || $line eq "*CAP"} {
            set in_res 0
        }
    }
    close $channel
    return $wanted
}
foreach corner {slow fast} {
    set counts [spef_resistors $out/$corner.spef [dict keys $round]]
    puts "eco: $corner.spef, resistors of the round's nets: $counts"
    dict for {name count} $counts {
        if {$count == 0} {
            error "eco: $name has no resistor in $corner.spef"
        }
    }
}
puts [format "eco: %s mode round done in %.1f min" $mode [expr {([clock seconds] - $started) / 60.0}]]
