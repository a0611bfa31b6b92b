# Floorplan and scan targets, held against the placed database
source [file join [file dirname [info script]] .. flow common.tcl]

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/place/$top.odb"}]
set netlist [expr {[info exists ::env(CHECK_NETLIST)] ? $::env(CHECK_NETLIST) : "$build/synth/$top.v"}]
read_db $database

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures 0

proc item {name passed detail} {
    global failures
    puts [format "%-4s %-22s %s" [expr {$passed ? "ok" : "FAIL"}] $name $detail]
    if {!$passed} {
        incr failures
    }
}

proc microns {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

# Starting utilization
# Counted as initialize_floorplan counts it, from the synthesized netlist's
# cells and the macros over the core.
set db [ord::get_db]
set cell_area 0.0
set channel [open $netlist]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(sky130_\w+)\s+\S+\s*\($} $line -> name]} {
        set master [$db findMaster $name]
        set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
close $channel
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set starting [expr {100.0 * $cell_area / $core_area}]
item utilization [expr {abs($starting - $utilization) <= 1.0}] \
    [format "%.2f%% (target %.0f%% within 1 point)" $starting $utilization]

# Outline
foreach {name box} [list core $core die $die] {
    set ratio [expr {[$box dx] / double([$box dy])}]
    item "aspect, $name" [expr {abs($ratio / $aspect - 1.0) <= 0.02}] \
        [format "%.3f (target %.1f within 2%%), %.2f x %.2f um" $ratio $aspect [microns [$box dx]] [microns [$box dy]]]
}

# Pins
# Each interface on its own edge, the clock at the southwest corner and the
# core reset at the south end of the west edge
proc edge {pin} {
    global die
    set box [$pin getBBox]
    if {[$box xMin] == [$die xMin]} {
        return west
    } elseif {[$box xMax] == [$die xMax]} {
        return east
    } elseif {[$box yMin] == [$die yMin]} {
        return south
    } elseif {[$box yMax] == [$die yMax]} {
        return north
    }
    return inside
}

set sides {
    {^pix_} west
    {^pln_} east
    {^ring_} south
    {^(scan_|test_mode)} north
    {^core_rst_n$} west
    {^core_clk$} south
    {^(VPWR|VGND)$} {west east}
}
foreach terminal [$block getBTerms] {
    set name [$terminal getName]
    set wanted {}
    foreach {pattern side} $sides {
        if {[regexp $pattern $name]} {
            set wanted $side
            break
        }
    }
    set misplaced {}
    foreach pin [$terminal getBPins] {
        if {[edge $pin] ni $wanted} {
            lappend misplaced [edge $pin]
        }
    }
    if {$wanted eq "" || [llength $misplaced] || [llength [$terminal getBPins]] == 0} {
        lappend wrong "$name ([lsort -unique $misplaced], wants $wanted)"
    }
}
if {![info exists wrong]} {
    set wrong {}
}
item "pin edges" [expr {[llength $wrong] == 0}] \
    "[llength [$block getBTerms]] ports, [llength $wrong] off their edge [lrange $wrong 0 4]"

set clock_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
item "clock pin" [expr {[$clock_box xMax] <= [$core xMin] && [$clock_box yMin] == [$die yMin]}] \
    [format "core_clk at (%.2f, %.2f) um, west of the core on the south edge" \
        [microns [$clock_box xMin]] [microns [$clock_box yMin]]]
set reset_box [[lindex [[$block findBTerm core_rst_n] getBPins] 0] getBBox]
set lowest [$die yMax]
foreach terminal [$block getBTerms] {
    foreach pin [$terminal getBPins] {
        if {[edge $pin] eq "west" && [$terminal getSigType] eq "SIGNAL"} {
            set lowest [expr {min($lowest, [[$pin getBBox] yMin])}]
        }
    }
}
item "reset pin" [expr {[$reset_box yMin] == $lowest}] \
    [format "core_rst_n at y = %.2f um, the southmost signal pin of the west edge" [microns [$reset_box yMin]]]

# Macros
set north {}
set south {}
set island {}
foreach inst [sram_instances] {
    set name [$inst getName]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    if {[regexp {u_plane[01]|gen_map\\?\[1\\?\]|u_map1} $name]} {
        set row north
        set placed [expr {[macro_row $inst] eq "north" && $orient eq "R0"}]
        lappend north $inst
    } elseif {[regexp {u_plane[23]|gen_map\\?\[[23]\\?\]|u_map[23]} $name]} {
        set row south
        set placed [expr {[macro_row $inst] eq "south" && $orient eq "MX"}]
        lappend south $inst
    } elseif {[regexp {u_level_table|u_map0} $name]} {
        set row island
        set placed [expr {[macro_row $inst] eq "island" && $orient eq "MX"
                          && [$box xMin] < ([$core xMin] + [$core xMax]) / 2}]
        lappend island $inst
    } else {
        set row none
        set placed 0
    }
    set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax]
                      && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
    item "macro, $row" [expr {$placed && $inside && [$inst isFixed]}] \
        [format "%s %s at (%.2f, %.2f) um, %s" $name $orient [microns [$box xMin]] [microns [$box yMin]] [$inst getPlacementStatus]]
}
# The map copies beyond the two in the north row and the band stand in the
# south row with plane bank 1.
set copies -1
foreach inst [sram_instances] {
    if {[[$inst getMaster] getName] eq [lindex $srams 0]} {
        incr copies
    }
}
item "macro rows" [expr {[llength $north] == 3 && [llength $south] == $copies && [llength $island] == 2}] \
    "[llength $north] north, [llength $south] south, [llength $island] in the band, with $copies map copies"

set closest {}
set macros [sram_instances]
foreach first $macros {
    foreach second $macros {
        if {[$first getId] >= [$second getId]} {
            continue
        }
        set a [$first getBBox]
        set b [$second getBBox]
        set dx [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
        set dy [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
        set gap [microns [expr {max($dx, $dy)}]]
        if {$closest eq "" || $gap < [lindex $closest 0]} {
            set closest [list $gap [$first getName] [$second getName]]
        }
    }
}
item "macro spacing" [expr {[lindex $closest 0] >= $macro_spacing - 0.001}] \
    [format "closest pair %.2f um apart (at least %.0f)" {*}[lrange $closest 0 0] $macro_spacing]

# Keep-outs
# No row within the halo of a macro, and a soft blockage over every channel
# between neighbouring macros
set intrusions 0
foreach inst $macros {
    set box [$inst getBBox]
    set halo [expr {round($macro_halo * $dbu) - 1}]
    foreach row [$block getRows] {
        set area [$row getBBox]
        if {[$area xMax] > [$box xMin] - $halo && [$area xMin] < [$box xMax] + $halo
            && [$area yMax] > [$box yMin] - $halo && [$area yMin] < [$box yMax] + $halo} {
            incr intrusions
        }
    }
}
item "halos" [expr {$intrusions == 0}] "$intrusions rows within $macro_halo um of a macro"

set channels 0
set covered 0
foreach first $macros {
    foreach second $macros {
        set a [$first getBBox]
        set b [$second getBBox]
        set gap [expr {[$b xMin] - [$a xMax]}]
        set low [expr {max([$a yMin], [$b yMin])}]
        set high [expr {min([$a yMax], [$b yMax])}]
        if {$gap <= 0 || [microns $gap] > $macro_spacing + 1.0 || $high <= $low} {
            continue
        }
        incr channels
        foreach blockage [$block getBlockages] {
            set area [$blockage getBBox]
            if {[$blockage isSoft] && [$area xMin] <= [$a xMax] && [$area xMax] >= [$b xMin]
                && [$area yMin] <= $low && [$area yMax] >= $high} {
                incr covered
                break
            }
        }
    }
}
item "channel blockages" [expr {$channels > 0 && $covered == $channels}] "$covered of $channels channels covered"

# Scan
# Every flop is a scan flop, and every clock gate has a test enable.
set plain {}
set scan 0
set gates 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^sky130_fd_sc_hd__(df|edf|dl[xr]|dlclkp)} $master]} {
        lappend plain "[$inst getName] ($master)"
    } elseif {[regexp {^sky130_fd_sc_hd__s(e)?df} $master]} {
        incr scan
    } elseif {[regexp {^sky130_fd_sc_hd__sdlclkp} $master]} {
        incr gates
    }
}
item "scan flops" [expr {[llength $plain] == 0 && $scan > 0}] \
    "$scan scan flops, $gates sdlclkp clock gates, [llength $plain] others [lrange $plain 0 2]"

# Routing layers
# Signals stay on met1 to met4, and met5 is left to power and clock trunks.
set tech [ord::get_db_tech]
set highest [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
set_routing_layers -signal $signal_layers
set planned [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
set high_pins {}
foreach terminal [$block getBTerms] {
    if {[$terminal getSigType] ne "SIGNAL"} {
        continue
    }
    foreach pin [$terminal getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > [$block getMaxRoutingLayer]} {
                lappend high_pins [$terminal getName]
            }
        }
    }
}
item "signal layers" [expr {$highest eq "met4" && $planned eq "met4" && [llength $high_pins] == 0}] \
    "database top layer $highest, flow setting $signal_layers, [llength $high_pins] signal pins above it"

puts "check_floorplan: $failures failed"
if {$failures} {
    exit 1
}
