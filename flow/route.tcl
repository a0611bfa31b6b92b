# Global and detailed routing, with antenna repair
source [file join [file dirname [info script]] common.tcl]
set out $build/route
file mkdir $out
set started [clock seconds]

proc elapsed {step} {
    global started
    puts [format "route: %s at %.1f min" $step [expr {([clock seconds] - $started) / 60.0}]]
}

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] trunk_route.tcl]
read_db $build/cts/$top.odb
set ::clock_tree_built 1
read_constraints $sdc_func
set_corner_rc
set_kit_dont_use
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Guide files, as {net lines} by net
proc read_guides_by_net {file} {
    set channel [open $file]
    set guides {}
    set net ""
    foreach line [split [read $channel] "\n"] {
        if {$line eq "(" || $line eq ""} {
            continue
        } elseif {$line eq ")"} {
            set net ""
        } elseif {$net eq ""} {
            set net $line
        } else {
            dict lappend guides $net $line
        }
    }
    close $channel
    return $guides
}

# Layers
set_global_routing_layer_adjustment met1 0.3
set_global_routing_layer_adjustment met2 0.2
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

# Trunk nets
# The trunk rule is taken off until the trunk nets' own pass, because with
# met5 out of reach their double-width met4 overflows the global routes.
set trunk_rules {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        dict set trunk_rules $net [$net getNonDefaultRule]
        $net setNonDefaultRule NULL
    }
}
set trunk_nets [lmap net [dict keys $trunk_rules] {$net getName}]

# Global route
# Once a clock range reaches met5, this global router lets some signal nets
# onto met5 as well, whatever their own range. Every net is therefore routed
# with met5 out of reach here, and the trunk nets get their own pass before
# detailed routing. The router stops on any overflow left after the
# congestion iterations.
# The router keeps a pointer to the last report name that it was given and
# writes later incremental reports through it, after Tcl has freed the
# string. In r35 that name held a folder separator and the stage stopped
# (ODB-0269). The names of the two full routes are therefore held in
# variables that live for the whole session, and the incremental routes,
# which write through the last of them, are given none.
set congestion_report $out/congestion.rpt
set_routing_layers -signal $signal_layers -clock met3-met4
utl::teeStringBegin
global_route -congestion_iterations 100 -congestion_report_file $congestion_report -verbose
set log [utl::teeStringEnd]
set channel [open $out/overflow.rpt w]
puts $channel [string trim [lindex [regexp -inline {Final congestion report:.*?\nTotal[^\n]*\n} $log] 0]]
close $channel
elapsed "global route"

estimate_parasitics -global_routing
write_timing $out route global

# Repair
# Global routes run longer than placement estimated, where they go around
# the macros, so slew, setup and hold are repaired again at both corners.
# The margins cover the step from global routes to extracted wires, which
# in the first full pass left 999 pins over the transition limit, setup at
# -0.013 ns and hold at -0.074 ns. Slew and load are first repaired with
# margin on placement estimates, since with global-route parasitics every
# repaired net is routed again at once, and that pass had not finished
# after 13 minutes. A second pass then works on the global routes, once
# the new nets have global routes (it crashed in getPinGridPositions on a
# new net before). It keeps a margin as well, since in r12 the extracted
# wires and the diodes of the antenna rounds left 94 pins up to 22% over
# the transition limit and one SRAM output 10% over its load limit, all
# within limits on the global routes.
# The test nets are freed from case analysis while design rules are
# repaired, as in the scan stage. The flow SDC would free them for timing
# repair too, which then chases test_mode paths that no mode has.
#
# Repair places some long-wire buffers over macros. The incremental global
# route would then legalize them within 500 sites and stop, so congestion is
# allowed while repair runs (each global_route call clears that), and they
# are moved out by a wider legalization. The last incremental route is held
# to no overflow again.
set test_ports [get_ports {scan_en test_mode}]
grt::set_allow_congestion 1
unset_case_analysis $test_ports
estimate_parasitics -placement
global_route -start_incremental
repair_design -slew_margin 40 -cap_margin 20
detailed_placement -max_displacement {2000 400}
global_route -end_incremental -allow_congestion

estimate_parasitics -global_routing
grt::set_allow_congestion 1
repair_design -slew_margin 25 -cap_margin 20
set_case_analysis 0 $test_ports
global_route -start_incremental
detailed_placement -max_displacement {2000 400}
global_route -end_incremental -allow_congestion

estimate_parasitics -global_routing
grt::set_allow_congestion 1
repair_timing -setup -hold -setup_margin 0.1 -hold_margin 0.15
global_route -start_incremental
detailed_placement -max_displacement {2000 400}
global_route -end_incremental
check_placement -verbose

estimate_parasitics -global_routing
write_timing $out route repaired
elapsed "repair"

# Antennas
# The grade's SRAM LEF gives their inputs a gate area, so nets into the
# macros are repaired too. Diodes only, because a jumper is made one layer
# up and would put signal wires on met5.
repair_antennas sky130_fd_sc_hd__diode_2 -diode_only -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $out/antenna_global.rpt
elapsed "antenna repair"

# Trunk routes
# The trunk nets, which carry the trunk rule, are routed on met4 and met5 in
# a second pass over the final placement, diodes included. Only their guides
# are kept. The global router gives the clock range to every clock net
# without a register pin, which includes the nets into the clock gates, and
# with all of those on met4 and met5 this pass overflowed for 14 minutes and
# relaxed the rule on the spine. Every other net is therefore marked special
# for this pass, which the global router skips, and unmarked after it. The
# signal pass above leaves met4 at 6% and met5 empty, so the detailed router
# has room for both. Where the rule does not fit, the router relaxes it
# (GRT-0273) and the detailed router must then find room, so those nets are
# listed.
write_guides $out/signal.guide
dict for {net rule} $trunk_rules {
    $net setNonDefaultRule $rule
}
set skipped {}
foreach net [[ord::get_db_block] getNets] {
    if {![dict exists $trunk_rules $net] && ![$net isSpecial]} {
        $net setSpecial
        lappend skipped $net
    }
}
set trunk_congestion_report $out/congestion_trunk.rpt
set_routing_layers -signal $signal_layers -clock met4-met5
utl::teeStringBegin
global_route -congestion_iterations 100 -congestion_report_file $trunk_congestion_report -verbose
set log [utl::teeStringEnd]
foreach net $skipped {
    $net clearSpecial
}
if {![regexp {Routed nets: (\d+)} $log -> routed] || $routed != [dict size $trunk_rules]} {
    error "trunk pass routed [expr {[info exists routed] ? $routed : "no"}] nets, not the [dict size $trunk_rules] trunk nets"
}
set relaxed [regexp -all -inline -line {GRT-0273.*for net: (\S+)} $log]
set channel [open $out/trunk_relaxed.rpt w]
foreach {line net} $relaxed {
    puts $channel $net
}
close $channel
puts "route: trunk rule relaxed on [expr {[llength $relaxed] / 2}] nets"
write_guides $out/trunk.guide

set trunk_guides [align_trunk_guides [read_guides_by_net $out/trunk.guide] $trunk_nets [spine_gap clock_spine_west]]
dict set trunk_guides clock_spine_west [spine_guides clock_spine_west]
dict set trunk_guides clock_spine_east [spine_guides clock_spine_east]
dict set trunk_guides clock_trunk [spine_guides clock_trunk 1]
set channel [open $out/route.guide w]
dict for {net lines} [read_guides_by_net $out/signal.guide] {
    if {[dict exists $trunk_guides $net] && $net in $trunk_nets} {
        set lines [dict get $trunk_guides $net]
    }
    puts $channel "$net\n(\n[join $lines "\n"]\n)"
}
close $channel
read_guides $out/route.guide
write_db $out/${top}_global.odb
elapsed "trunk route"

# Detailed route
# The detailed router takes one layer range for all nets, so it gets met5,
# and met5 is closed to signal nets by blockages around the trunk's guides
# (flow/trunk_route.tcl). The blockages are made once and stay for every
# later round of this session, in which the trunk nets keep their guides.
set route_options [list -output_drc $out/drc.rpt -verbose 1]
set_routing_layers -signal met1-met5 -clock met4-met5
file delete $out/drc.rpt
set met5_blockages [close_met5 $trunk_rules]
puts "route: met5 closed to signal nets by [llength $met5_blockages] blockages"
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
    foreach inst $firm {
        $inst setPlacementStatus FIRM
    }
    check_placement -verbose
    global_route -end_incremental -allow_congestion
    lassign [restore_guides $kept] new_pins moved
    puts "route: trim round $round, [expr {[llength $resized] / 2}] cells resized, $moved pins moved, [llength [lower_signal_guides $trunk_rules]] signal nets with met5 guides moved to met3"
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
