# Global routing, repair, antenna repair and the trunk's own routes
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
source [file join [file dirname [info script]] trunk_pins.tcl]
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
#
# The antenna repair's diodes on trunk nets are moved clear of the met4
# straps here, as the clock stage did for the trunk cells (see Trunk first
# below).
set moved [place_clear_of_straps [dict keys $trunk_rules]]
puts "route: [llength $moved] cells on trunk nets moved clear of the met4 straps"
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

# Met5 closed to signal nets
# The detailed router takes one layer range for all nets, so it gets met5,
# and met5 is closed to signal nets by blockages around the trunk's guides
# (flow/trunk_route.tcl). The blockages stay for every detailed route of
# the stage, in which the trunk nets keep their guides, and the detail
# session takes them off at its end.
set met5_blockages [close_met5 $trunk_rules]
puts "route: met5 closed to signal nets by [llength $met5_blockages] blockages"

# Trunk first
# The detailed router's search leaves the guides at no cost, so with every
# layer open it joins trunk pins to the trunk by met1 to met3 runs, even
# with the trunk alone on the block (r19). The trunk nets are therefore
# routed first, alone, with met4 and met5 as the only routing layers, so
# that every pin reaches its wire by a via stack straight up. The clock
# stage moved their cells clear of the met4 straps for that. Every other
# net is special and without guides for this pass and gets its guides back
# after it. The detailed router reads which nets are special only in its
# first run of a session, so the main pass runs in a session of its own
# (flow/route_detail.tcl), which routes the signal nets round the trunk and
# clears what this pass left.
set held {}
foreach net [[ord::get_db_block] getNets] {
    if {![dict exists $trunk_rules $net] && ![$net isSpecial]} {
        dict set held $net [guide_lines $net]
        $net setSpecial
        $net clearGuides
    }
}
# Alone on the block, the trunk came to 47 router violations after seven
# iterations and 20 after ten, and the eighth took six times as long as
# the seventh, so the pass stops after eight.
set trunk_route_iterations 8
set_routing_layers -signal met4-met5 -clock met4-met5
detailed_route -output_drc $out/drc_trunk.rpt -verbose 1 -droute_end_iter $trunk_route_iterations
dict for {net lines} $held {
    $net clearSpecial
    replace_guides $net $lines
}
unset held
write_db $out/${top}_trunk.odb
elapsed "trunk detailed route"
