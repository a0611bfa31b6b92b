# Check that signal nets are routed on met1 to met4 only
#
# Every net that is neither a supply nor a clock net above the leaf buffers
# (flow/clock_nets.tcl) must have no wire on a routing layer above met4.
# Clock nets below the leaf buffers count as signals. The trunk nets are
# judged by scripts/clock_routes.tcl.
source [file join [file dirname [info script]] .. flow common.tcl]
source $root/flow/clock_nets.tcl

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/final/$top.odb"}]
set report [expr {[info exists ::env(CHECK_REPORT)] ? $::env(CHECK_REPORT) : "$build/final/signal_layers.rpt"}]
set highest met4

read_db $database
read_libraries
set ::clock_tree_built 1
read_constraints $sdc_func
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set limit [[$tech findLayer $highest] getRoutingLevel]

set trunk {}
foreach net [clock_trunk_nets] {
    dict set trunk [$net getName] 1
}

set opcodes {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE}
set channel [open $report w]
puts $channel "signal nets with wires above $highest"
set offending {}
set checked 0
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [dict exists $trunk [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            incr unrouted
        }
        continue
    }
    incr checked
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layers {}
    while {1} {
        set opcode [lindex $opcodes [$decoder next]]
        if {$opcode eq "END_DECODE"} {
            break
        }
        if {$opcode in {PATH JUNCTION SHORT VWIRE VIA TECH_VIA}} {
            set layer [$decoder getLayer]
            if {[$layer getRoutingLevel] > $limit} {
                dict set layers [$layer getName] 1
            }
        }
    }
    if {[dict size $layers]} {
        lappend offending [$net getName]
        puts $channel "[$net getName] [dict keys $layers]"
    }
}
close $channel

puts "signal layers: $checked routed signal nets, [dict size $trunk] trunk nets left to the clock-route check, report in $report"
if {$checked == 0} {
    error "signal layers: no routed signal net in $database"
}
if {$unrouted} {
    error "signal layers: $unrouted signal nets have no wire"
}
if {[llength $offending]} {
    error "signal layers: [llength $offending] signal nets have wires above $highest, such as [lrange $offending 0 4]"
}
puts "signal layers: pass"
