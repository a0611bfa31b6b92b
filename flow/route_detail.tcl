# Detailed routing, antenna rounds and the clock trim
source [file join [file dirname [info script]] common.tcl]
set out $build/route
set started [clock seconds]

proc elapsed {step} {
    global started
    puts [format "route: %s at %.1f min" $step [expr {([clock seconds] - $started) / 60.0}]]
}

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] trunk_route.tcl]
source [file join [file dirname [info script]] trunk_pins.tcl]
read_db $out/${top}_trunk.odb
set ::clock_tree_built 1
read_constraints $sdc_func
set_corner_rc
set_kit_dont_use
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_global_routing_layer_adjustment met1 0.3
set_global_routing_layer_adjustment met2 0.2
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

set block [ord::get_db_block]
set trunk_rules {}
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        dict set trunk_rules $net [$net getNonDefaultRule]
    }
}
set met5 [[ord::get_db_tech] findLayer met5]
set met5_blockages [lmap blockage [$block getObstructions] {
    expr {[[$blockage getBBox] getTechLayer] eq $met5 ? $blockage : [continue]}
}]
puts "route: [dict size $trunk_rules] trunk nets, [llength $met5_blockages] met5 blockages"

# Global routes
# The antenna rounds and the trim below reroute through the global router,
# which a new session starts from the guides in the database. The guides
# are kept over that start.
set kept [save_guides [routed_nets]]
set_routing_layers -signal $signal_layers -clock met4-met5
global_route -start_incremental
global_route -end_incremental -allow_congestion
restore_guides $kept
unset kept

# Detailed route
set route_options [list -output_drc $out/drc.rpt -verbose 1]
set_routing_layers -signal met1-met5 -clock met4-met5
file delete $out/drc.rpt
detailed_route {*}$route_options
write_db $out/${top}_detailed.odb
elapsed "detailed route"

# Detailed route with a guide fallback
# Where the detailed router cannot join a net's guides (DRT-0218), that net
# gets guides over the box of its pins on met1 to met5 and the route is run
# again.
proc route_checked {} {
    global route_options
    for {set attempt 0} {$attempt < 3} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route {*}$route_options} message]
        set log [utl::teeStringEnd]
        if {!$failed} {
            return
        }
        if {![regexp {Guide is not connected to design for net (\S+)} "$log $message" -> name]} {
            error $message
        }
        set net [[ord::get_db_block] findNet $name]
        puts "route: guides of $name not joined, replaced by its pin box"
        replace_guides $net [pin_box_guides $net]
    }
    error "route: detailed route stopped on guides three times"
}

# Antenna rounds
# Each repair after detailed routing costs another detailed route. The
# global grid must reach met5 here, where the trunk wires lie (the router
# aborts on wires above it), and overflow is allowed, which the detailed
# router then clears. Every net keeps its guides, so that the trim below
# holds (see the clock trim), and a new diode is joined to them by a stack.
#
# In an antenna round the router can run a net that has just got a diode
# over met5 (three nets in r11), following a met5 guide from the round's
# global route (two of them again after a reroute in r12). Those guides
# are moved to met3 after each round. Any net still found above met4 loses
# its wires and is routed again in this session, since a new session stops
# on pin access (DRT-1231).
proc antenna_rounds {limit} {
    global signal_layers route_options trunk_rules
    set rounds 0
    while {[check_antennas] && $rounds < $limit} {
        set kept [save_guides [routed_nets]]
        set_routing_layers -signal $signal_layers -clock met4-met5
        repair_antennas sky130_fd_sc_hd__diode_2 -diode_only -iterations 1 -ratio_margin 30 -allow_congestion
        lassign [restore_guides $kept] diodes moved
        puts "route: antenna round, $diodes nets with new diodes, $moved pins moved, [llength [lower_signal_guides $trunk_rules]] signal nets with met5 guides moved to met3"
        set_routing_layers -signal met1-met5 -clock met4-met5
        route_checked
        incr rounds
    }

    for {set pass 0} {$pass < 2} {incr pass} {
        set high [signal_nets_above [lindex [split $signal_layers -] end] $trunk_rules]
        puts "route: [llength $high] signal nets with wires above the signal layers"
        if {![llength $high]} {
            break
        }
        lower_signal_guides $trunk_rules
        foreach net $high {
            odb::dbWire_destroy [$net getWire]
        }
        route_checked
    }
    return $rounds
}

set rounds [antenna_rounds 3]
elapsed "antenna rounds after detailed route: $rounds"

# Clock trim
# On placement estimates the routed tree of r12 came to 3.58 ns insertion
# and 0.93 ns skew, against 3.02 and 0.52 ns at the clock stage, because
# its routed nets carry 1.3 to 2.4 times the estimated wire capacitance.
# The clock buffer sizes are therefore chosen again on extracted wires, in
# a session of its own (flow/route_trim.tcl) on the database just written,
# since extraction in this session would drop the router's patches. The
# same session sizes up the data drivers of nets whose extracted slew is
# near the limit. The new sizes are put in here, where the detailed router
# keeps its pin access, with an incremental global route as in the antenna
# rounds. The trunk nets keep their guides, because with new ones they were
# routed again along other paths and one tap net fell from 0.34 pF to
# 0.11 pF, which left its sinks 0.24 ns early (r14).
# Signal nets keep their guides as well, since the trim sized their
# drivers for the wires that it measured. In r21 a net whose cells had not
# changed came out of the first trim round 1.4 mm long around a macro,
# where it had been 0.8 mm, and its driver ended 0.21 ns over the
# transition limit at the largest size. A net with a new diode keeps its
# guides too, since in r22 a rib that took new guides with its diodes left
# the met5 windows and came out 0.4 ns late.
# The trim comes after the antenna rounds, which reroute the nets that get
# diodes (one tap net fell from 0.35 pF to 0.11 pF after the trim in r15),
# and a second round trims what the first one's routes and antenna rounds
# changed.
set block [ord::get_db_block]
for {set round 1} {$round <= 2} {incr round} {
    write_db $out/$top.odb
    set trim_log [exec openroad -exit -no_splash -threads $threads -log $out/trim_$round.log \
        [file join [file dirname [info script]] route_trim.tcl] 2>@1]
    puts [join [regexp -all -inline -line {^trim:.*$} $trim_log] "\n"]
    set channel [open $out/trim.txt]
    set resized [string trim [read $channel]]
    close $channel
    if {![llength $resized]} {
        break
    }

    set firm {}
    set kept [save_guides [routed_nets]]
    set_routing_layers -signal $signal_layers -clock met4-met5
    global_route -start_incremental
    foreach {name master} $resized {
        set inst [$block findInst $name]
        if {[$inst getPlacementStatus] eq "FIRM"} {
            lappend firm $inst
            $inst setPlacementStatus PLACED
        }
        replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
    }
    detailed_placement

    # A resized trunk cell that legalization left over a strap moves clear
    # of it again.
    set moved [place_clear_of_straps [dict keys $trunk_rules]]
    foreach inst $firm {
        $inst setPlacementStatus FIRM
    }
    check_placement -verbose
    global_route -end_incremental -allow_congestion
    lassign [restore_guides $kept] new_pins pins_moved
    puts "route: trim round $round, [expr {[llength $resized] / 2}] cells resized, [llength $moved] moved clear of the straps, $pins_moved pins moved, [llength [lower_signal_guides $trunk_rules]] signal nets with met5 guides moved to met3"
    set_routing_layers -signal met1-met5 -clock met4-met5
    route_checked
    set rounds [antenna_rounds 2]
    elapsed "trim round $round, antenna rounds after it: $rounds"
}

open_met5 $met5_blockages
check_antennas -report_file $out/antenna.rpt

set markers 0
if {[file exists $out/drc.rpt]} {
    set channel [open $out/drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}
puts "route: $markers router violations"

report_design_area
report_wire_length -net * -detailed_route -summary

# The database is written before extraction, which drops the router's
# patches.
write_db $out/$top.odb

# Extraction
extract_corners $out
write_timing $out route extracted
elapsed "extraction"
