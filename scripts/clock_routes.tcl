# Clock route report and check of the clock trunk rule
source [file join [file dirname [info script]] .. flow common.tcl]

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/route/$top.odb"}]
set report [expr {[info exists ::env(CHECK_REPORT)] ? $::env(CHECK_REPORT) : "$build/route/clock_routes.rpt"}]

# Layers and widths
# Trunk segments must lie on the grade's trunk layers, at twice the layer's
# minimum width or more. A segment on another layer, or a narrower one,
# counts as pin access only while it stays within two global routing cells
# of a pin of its own net, the span over which the router drops from the
# trunk to a cell pin. The grade script is read in an interpreter of its
# own, for its layer list, because the database already holds the rule that
# it creates.
read_db $database
read_libraries
read_constraints $sdc_func
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reader [interp create -safe]
$reader eval {proc create_ndr {args} {}}
set channel [open $grade/clock_trunk_ndr.tcl]
$reader eval [read $channel]
close $channel
set least {}
foreach name [$reader eval {set clock_trunk_layers}] {
    dict set least $name [expr {2 * [[[ord::get_db_tech] findLayer $name] getWidth]}]
}
interp delete $reader
set reach [expr {round(2 * $gcell * $dbu)}]

source $root/flow/clock_nets.tcl
set trunk [clock_trunk_nets]

# Pin boxes of a net, grown by the reach
proc pin_boxes {net} {
    global reach
    set boxes {}
    foreach box [concat [lmap pin [$net getITerms] {$pin getBBox}] [lmap pin [$net getBTerms] {$pin getBBox}]] {
        lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
            [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
    return $boxes
}

proc near_pin {boxes x1 y1 x2 y2} {
    foreach box $boxes {
        lassign $box left bottom right top
        if {min($x1, $x2) >= $left && max($x1, $x2) <= $right && min($y1, $y2) >= $bottom && max($y1, $y2) <= $top} {
            return 1
        }
    }
    return 0
}

proc microns {value} {
    global dbu
    return [format %.3f [expr {$value / double($dbu)}]]
}

# Segments
# Each wire is decoded path by path. A path point ends a segment on the
# path's layer, at the width of the path's rule on that layer or else the
# layer's default.
set opcodes {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE}
set channel [open $report w]
puts $channel [format "%-34s %-5s %8s %9s  %-44s %s" net layer width length from/to status]
set failed {}
set segments 0
set unrouted {}
foreach net $trunk {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        lappend unrouted [$net getName]
        continue
    }
    set boxes [pin_boxes $net]
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set width 0
    set last {}
    while {1} {
        set opcode [lindex $opcodes [$decoder next]]
        switch $opcode {
            PATH - JUNCTION - SHORT - VWIRE {
                set layer [$decoder getLayer]
                set width [$layer getWidth]
                set rule NULL
                set last {}
            }
            RULE {
                set rule [[$decoder getRule] getNonDefaultRule]
                set width [[$decoder getRule] getWidth]
            }
            VIA - TECH_VIA {
                set layer [$decoder getLayer]
                set width [$layer getWidth]
                if {$rule ne "NULL" && [$rule getLayerRule $layer] ne "NULL"} {
                    set width [[$rule getLayerRule $layer] getWidth]
                }
            }
            POINT - POINT_EXT {
                set point [lrange [$decoder getPoint] 0 1]
                if {[llength $last] && $point ne $last} {
                    lassign $last x1 y1
                    lassign $point x2 y2
                    set name [$layer getName]
                    if {[dict exists $least $name]} {
                        set status [expr {$width >= [dict get $least $name] ? "ok" : "narrow"}]
                    } else {
                        set status "off trunk layers"
                    }
                    if {$status ne "ok" && [near_pin $boxes $x1 $y1 $x2 $y2]} {
                        set status "pin access"
                    }
                    set line [format "%-34s %-5s %8s %9s  %-44s %s" [$net getName] $name [microns $width] \
                        [microns [expr {abs($x2 - $x1) + abs($y2 - $y1)}]] \
                        "([microns $x1] [microns $y1]) ([microns $x2] [microns $y2])" $status]
                    puts $channel $line
                    if {$status ni {ok "pin access"}} {
                        lappend failed $line
                    }
                    incr segments
                }
                set last $point
            }
            END_DECODE {
                break
            }
        }
    }
}
close $channel

puts "clock routes: [llength $trunk] nets above the leaf buffers, $segments segments, report in $report"
foreach line [lrange $failed 0 19] {
    puts "FAIL $line"
}
if {[llength $unrouted]} {
    puts "FAIL [llength $unrouted] nets have no route, such as [lrange $unrouted 0 4]"
}
if {[llength $failed] || [llength $unrouted]} {
    error "clock routes: [llength $failed] segments off the rule, [llength $unrouted] nets unrouted"
}
puts "clock routes: pass"
