# Clock insertion delay and skew at the slow corner, with the aging derates
source [file join [file dirname [info script]] .. flow common.tcl]

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/cts/$top.odb"}]
set insertion_limit 3.5
set skew_limit 0.6

read_db $database
read_libraries
set_kit_rc

# Clock nets above the leaf buffers are estimated on the grade's trunk
# layers. The grade script is read in an interpreter of its own, for its
# layer list, because the database already holds the rule that it creates.
set reader [interp create -safe]
$reader eval {proc create_ndr {args} {}}
set channel [open $grade/clock_trunk_ndr.tcl]
$reader eval [read $channel]
close $channel
set_wire_rc -clock -layers [$reader eval {set clock_trunk_layers}]
interp delete $reader

set ::clock_tree_built 1
read_constraints $sdc_func
if {[info exists ::env(CHECK_SPEF)]} {
    read_spef $::env(CHECK_SPEF)
} else {
    estimate_parasitics -placement
}

# Sinks
# Register clock pins, which include the SRAMs, and any macro clock pin
# that the timer does not count as a register. Clock gates are no sinks:
# the registers behind them are.
set sinks {}
foreach pin [all_registers -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
}
foreach inst [sram_instances] {
    foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
        if {[get_property $pin is_clock]} {
            dict set sinks [get_full_name $pin] $pin
        }
    }
}

# Latest rising arrival at each sink, by clock
# Insertion delay is the latest arrival at any sink, counted from the edge
# at the clock port through its driving cell. Skew is the spread of those
# late arrivals over one clock's sinks, so the aging derate weighs on all of
# them alike. A path's tag names its clock after the scene and the edge, as
# in "12 default ^max core_clk ^ (clock prop) ...".
sta::worst_slack_cmd max
set arrivals {}
set clock_pins {}
dict for {name pin} $sinks {
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path eq "NULL"} {
        continue
    }
    if {![regexp {\S+ \S+ \S+ (\S+) [v^]} [$path tag] -> clock]} {
        continue
    }
    set stages 0
    foreach step [$path pins] {
        dict set clock_pins [get_full_name $step] $step
        if {[$step is_driver] && ![$step is_top_level_port]} {
            incr stages
        }
    }
    dict lappend arrivals $clock [list [sta::time_sta_ui [$path arrival]] $stages $name]
}

set failures 0
foreach clock [lsort [dict keys $arrivals]] {
    set sorted [lsort -real -index 0 [dict get $arrivals $clock]]
    lassign [lindex $sorted 0] earliest - first
    lassign [lindex $sorted end] latest - last
    set skew [expr {$latest - $earliest}]
    set deepest [tcl::mathfunc::max {*}[lmap item $sorted {lindex $item 1}]]
    puts [format "%-10s %5d sinks, insertion delay %.3f ns (limit %.1f), skew %.3f ns (limit %.1f), at most %d stages" \
        $clock [llength $sorted] $latest $insertion_limit $skew $skew_limit $deepest]
    puts [format "%-10s earliest %.3f ns at %s" "" $earliest $first]
    puts [format "%-10s latest   %.3f ns at %s" "" $latest $last]
    if {$latest > $insertion_limit} {
        puts "FAIL $clock insertion delay [format %.3f $latest] ns is over $insertion_limit ns"
        incr failures
    }
    if {$skew > $skew_limit} {
        puts "FAIL $clock skew [format %.3f $skew] ns is over $skew_limit ns"
        incr failures
    }
}
# Clock transition
# The grade holds clock pins to 0.5 ns. The timer does not count the pins
# below the trunk's buffers as clock pins, so set_max_transition
# -clock_path leaves them to the 0.75 ns data limit. Every pin on a sink's
# clock path is read here instead.
set transition_limit 0.5
set over {}
set worst {0 none}
dict for {name pin} $clock_pins {
    set transition [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$transition > [lindex $worst 0]} {
        set worst [list $transition $name]
    }
    if {$transition > $transition_limit} {
        lappend over [list $transition $name]
    }
}
puts [format "clock pins %d, worst transition %.3f ns at %s (limit %.1f), %d over" \
    [dict size $clock_pins] {*}$worst $transition_limit [llength $over]]
foreach item [lrange [lsort -real -decreasing -index 0 $over] 0 9] {
    puts [format "FAIL transition %.3f ns at %s" {*}$item]
}
if {[llength $over]} {
    incr failures
}

if {![dict size $arrivals]} {
    puts "FAIL no clock reaches a sink"
    incr failures
}

if {$failures} {
    error "clock latency: $failures failures"
}
puts "clock latency: pass"
