# Clock tree on the designed trunk, with timing repair at two corners
source [file join [file dirname [info script]] common.tcl]
set out $build/cts
file mkdir $out

read_db $build/scan/$top.odb

# Corners
# Repair sees the slow and the fast corner together.
source [file join [file dirname [info script]] corners.tcl]
read_constraints $sdc_func
set_corner_rc

# Clock nets above the leaf buffers run on met4 and met5 only, vertical on
# met4 and horizontal on met5, so they are estimated that way. The grade's
# trunk rule must give twice the minimum width on those layers.
source $grade/clock_trunk_ndr.tcl
set ndr [[ord::get_db_block] findNonDefaultRule clock_trunk]
foreach name $clock_trunk_layers {
    set layer [[ord::get_db_tech] findLayer $name]
    set rule [$ndr getLayerRule $layer]
    if {$rule eq "NULL" || [$rule getWidth] < 2 * [$layer getWidth]} {
        error "the clock_trunk rule in $grade/clock_trunk_ndr.tcl gives $name less than twice its minimum width"
    }
}
set_wire_rc -clock -layers $clock_trunk_layers
set_routing_layers -signal $signal_layers -clock [join $clock_trunk_layers -]
set_kit_dont_use
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Trunk
set trunk_inverter sky130_fd_sc_hd__clkinv_16
set tap_buffer sky130_fd_sc_hd__clkbuf_16
set spine_driver_offset 20
set gate_fanout 6
set gate_spread 80
set rib_pitch 350
set rib_max_taps 8
set tap_pitch 200
set tap_max_gates 32
set tap_max_registers 50
set tap_min_registers 25
source [file join [file dirname [info script]] clock_nets.tcl]
source [file join [file dirname [info script]] clock_trunk.tcl]

detailed_placement
foreach inst $trunk_cells {
    $inst setPlacementStatus FIRM
}

# Leaf levels
# The tree builder puts a level of leaf buffers over the clock gates of each
# gate patch and over the registers of each register patch. Its root and
# branch buffers are taken out, so only the leaf buffers stay below the rib
# taps. Dummy loads would serve no function.
set leaf_buffer sky130_fd_sc_hd__clkbuf_16
set tap_nets [concat $gate_taps $register_taps]
clock_tree_synthesis -clk_nets [join [concat [lmap net $tap_nets {$net getName}] ring_clk] " "] \
    -buf_list $leaf_buffer -root_buf $leaf_buffer \
    -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 80 \
    -apply_ndr none -no_insertion_delay -dont_use_dummy_load

set removed 0
foreach net $tap_nets {
    set changed 1
    while {$changed} {
        set changed 0
        foreach pin [loads $net] {
            set inst [$pin getInst]
            if {[[$inst getMaster] getName] ne $leaf_buffer} {
                continue
            }
            set below [[$inst findITerm X] getNet]
            set sinks 0
            foreach load [loads $below] {
                incr sinks [expr {[[[$load getInst] getMaster] getName] ne $leaf_buffer}]
            }
            if {$sinks} {
                continue
            }
            foreach load [loads $below] {
                $load disconnect
                $load connect $net
            }
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $below
            incr removed
            set changed 1
        }
    }
}

# A register leaf buffer whose loads lie wide apart is cloned for compact
# groups, to keep the 150 ps clock slew at the typical corner. A leaf that
# keeps one group is moved to its centre as well, because the tree builder
# can leave it across a macro from its registers (500 um in r12, with 285 ps
# at the typical corner).
set leaf_spread 150
set leaf_clones 0
set leaf_moves 0
foreach net $register_taps {
    foreach pin [loads $net] {
        set inst [$pin getInst]
        if {[[$inst getMaster] getName] ne $leaf_buffer} {
            continue
        }
        set groups [split_pins [located [loads [[$inst findITerm X] getNet]]] 1 [expr {round($leaf_spread * $dbu)}]]
        if {[llength $groups] > 1} {
            incr leaf_clones [clone_for_groups $inst X $groups]
            continue
        }
        lassign [nearest_site [$inst getMaster] {*}[centroid [lindex $groups 0]]] column row orient
        $inst setPlacementStatus PLACED
        $inst setOrient $orient
        $inst setLocation $column $row
        incr leaf_moves
    }
}
puts "cts: $removed root and branch buffers taken out, $leaf_clones leaf buffer clones, $leaf_moves leaf buffers centred"

foreach item $macro_leaves {
    lassign $item leaf net
    [$leaf findITerm A] connect $net
}

# Matching buffers
# Below a register tap, compact groups of leaf buffers each get a matching
# buffer, which stands in for the clock gate of a gate patch. Every sink so
# sits three cells below its spine tap.
set match_buffer sky130_fd_sc_hd__clkbuf_8
set match_fanout 6
set match_spread 150
set match_master [[ord::get_db] findMaster $match_buffer]
set matches 0
foreach net $register_taps {
    set leaves [located [loads $net]]
    set groups [split_pins $leaves [expr {int(ceil([llength $leaves] / double($match_fanout)))}] [expr {round($match_spread * $dbu)}]]
    foreach group $groups {
        set match [place_cell $match_master "clock_match_$matches" {*}[centroid $group]]
        set match_net [clock_net "clock_match_out_$matches"]
        [$match findITerm A] connect $net
        [$match findITerm X] connect $match_net
        foreach pin $group {
            [lindex $pin 0] disconnect
            [lindex $pin 0] connect $match_net
        }
        incr matches
    }
}
puts "cts: $matches matching buffers"

detailed_placement

# Propagated clocks and port budgets
# The SDC is read again with the tree built, so that port budgets count from
# the built clock. OpenSTA crashes when set_load reaches the supply ports
# while a timing graph exists, so the graph is dropped first.
estimate_parasitics -placement
sta::network_changed_non_sdc
set ::clock_tree_built 1
read_constraints $sdc_func
estimate_parasitics -placement

# Skew trim
# Level by level from the spine taps down, each clock buffer takes the size
# that delays its earliest sink most while its latest sink stays within the
# latest arrival of the whole tree, and its own slew under a limit. This
# lifts the early branches without moving the latest sink. Leaf buffers keep
# 0.22 ns at the slow corner, which holds 150 ps at the typical corner.
proc sink_vertices {net} {
    set found {}
    foreach load [loads $net] {
        set inst [$load getInst]
        set pin [get_pins [$inst getName]/[[$load getMTerm] getName]]
        set output [$inst findITerm X]
        if {$output eq "NULL"} {
            set output [$inst findITerm GCLK]
        }
        if {$output ne "NULL" && ![get_property $pin is_register_clock]} {
            lappend found {*}[sink_vertices [$output getNet]]
        } else {
            lappend found [lindex [$pin vertices] 0]
        }
    }
    return $found
}

proc arrival_range {vertices} {
    set arrivals [lmap vertex $vertices {[sta::vertex_worst_arrival_path_rf $vertex rise max] arrival}]
    return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# Puts a cell of another size in and brings its nets' parasitics and the
# arrivals up to the given vertex up to date. replace_cell drops the
# parasitics of the nets on the cell, and an arrival report updates only as
# far as the vertex's level, which is much quicker than a full update.
proc resize {name size vertex} {
    replace_cell [get_cells $name] [lindex [get_lib_cells */$size] 0]
    foreach pin [get_pins -of_objects [get_cells $name]] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} {
            est::estimate_parasitic_net $net
        }
    }
    utl::redirectStringBegin
    sta::report_arrival_wrt_clks [$vertex pin] [sta::cmd_scene] 0 3
    utl::redirectStringEnd
}

proc trim_level {label cells sizes slew} {
    global clock_sinks
    sta::find_timing
    set latest [lindex [arrival_range $clock_sinks] 1]
    set resized 0
    foreach cell $cells {
        set name [$cell getName]
        set vertices [sink_vertices [[$cell findITerm X] getNet]]
        set deepest [lindex [lsort -integer -decreasing -index 1 [lmap vertex $vertices {list $vertex [$vertex level]}]] 0 0]
        set output [lindex [[get_pins $name/X] vertices] 0]
        set original [get_property [get_cells $name] ref_name]
        set best [list $original -1]
        foreach size $sizes {
            resize $name $size $deepest
            lassign [arrival_range $vertices] early late
            if {$late > $latest + 1e-12 || ($size ne [lindex $sizes 0] && [$output slew rise max] > $slew * 1e-9)} {
                continue
            }
            if {$early > [lindex $best 1]} {
                set best [list $size $early]
            }
        }
        resize $name [lindex $best 0] $deepest
        incr resized [expr {[lindex $best 0] ne $original}]
    }
    sta::find_timing
    lassign [arrival_range $clock_sinks] early late
    puts [format "cts: %s trim, %d of %d resized, sinks at %.3f to %.3f ns" $label $resized [llength $cells] [expr {$early * 1e9}] [expr {$late * 1e9}]]
}

set clock_sinks [lmap pin [all_registers -clock core_clk -clock_pins] {lindex [$pin vertices] 0}]
set spine_taps {}
foreach net [dict values $rib_nets] {
    lappend spine_taps [[$net getFirstOutput] getInst]
}
set rib_taps [lmap net $tap_nets {[$net getFirstOutput] getInst}]
set branch_drivers {}
foreach net $tap_nets {
    foreach pin [loads $net] {
        lappend branch_drivers [$pin getInst]
    }
}
set buffer_sizes {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2}
set register_leaves {}
foreach driver $branch_drivers {
    foreach pin [loads [[$driver findITerm X] getNet]] {
        if {[[[$pin getInst] getMaster] getName] eq $leaf_buffer} {
            lappend register_leaves [$pin getInst]
        }
    }
}
trim_level spine $spine_taps [lrange $buffer_sizes 0 2] 0.4
trim_level rib $rib_taps [lrange $buffer_sizes 0 2] 0.4
trim_level branch $branch_drivers $buffer_sizes 0.4
trim_level leaf $register_leaves $buffer_sizes 0.22

# Timing repair
# The clock gate clones load the enable and test inputs of the gates, and
# repair_design buffers those nets only. Other nets keep the placement's
# buffering, since new wire buffers on the SRAM read nets along the die edge
# find no row nearby. repair_design leaves nets under case analysis alone,
# so the functional mode's hold on scan_en and test_mode is lifted while it
# runs and then put back.
set setup_margin 0.0
set hold_margin 0.1
set gate_inputs [get_nets -of_objects [get_pins -of_objects [get_cells -filter is_clock_gate] -filter "direction == input"]]
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
set_dont_touch [get_nets *]
unset_dont_touch $gate_inputs
repair_design
unset_dont_touch [get_nets *]
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose
connect_supplies

# Non-default rule
# Every clock net above the leaf buffers takes the trunk rule. Those are
# found from each clock port down through the nets whose loads are all
# buffers or inverters (flow/clock_nets.tcl).
set ndr_nets [clock_trunk_nets]

# Verilog has one name space for a module's nets and instances, so a net
# named as an instance makes the written netlist unreadable.
set instance_names {}
foreach inst [[ord::get_db_block] getInsts] {
    dict set instance_names [$inst getName] 1
}
set clashes [lmap net [[ord::get_db_block] getNets] {
    expr {[dict exists $instance_names [$net getName]] ? [$net getName] : [continue]}
}]
if {[llength $clashes]} {
    error "[llength $clashes] nets are named as instances, such as [lrange $clashes 0 4]"
}
foreach net $ndr_nets {
    $net setNonDefaultRule $ndr
}
puts "cts: clock_trunk rule on [llength $ndr_nets] nets"

write_db $out/$top.odb

# Reports
estimate_parasitics -placement
report_design_area
set report $out/timing.rpt
foreach scene {slow fast} {
    puts [format "cts: %s corner, setup WNS %.3f ns, TNS %.3f ns, hold worst %.3f ns" $scene \
        [expr {min(0.0, [sta::worst_slack_scene [sta::find_scene $scene] max]) * 1e9}] \
        [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene $scene] max] * 1e9}] \
        [expr {[sta::worst_slack_scene [sta::find_scene $scene] min] * 1e9}]]
}
report_tns > $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_clock_skew >> $report
report_clock_latency >> $report
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -format full_clock_expanded >> $report
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts "cts: [llength [unconstrained_endpoints]] endpoints unconstrained"
