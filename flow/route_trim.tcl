# Clock buffer and data driver sizes on the extracted wires of the routed block
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock_nets.tcl]
set out $build/route

read_db $out/$top.odb
read_libraries
set ::clock_tree_built 1
read_constraints $sdc_func

# Slow corner extraction
define_process_corner -ext_model_index 0 max
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
write_spef $out/trim.spef
read_spef $out/trim.spef

# Window
# Every sink of core_clk should see the edge between 2.9 and 3.4 ns. That
# leaves 0.1 ns under the 3.5 ns insertion limit and 0.1 ns under the
# 0.6 ns skew limit for the routes that change when the new sizes go in.
set window_low 2.9e-9
set window_high 3.4e-9
set sizes {
    sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4
    sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_1
    sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s50_2
}
set leaf_slew 0.22e-9
set branch_slew 0.4e-9

# Tree
# Buffers in order from the root down, and the sinks below each: register
# and SRAM clock pins, through buffers and clock gates. The root and trunk
# inverters keep their size.
set block [ord::get_db_block]

proc clock_cell {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match *__clkbuf_* $master] || [string match *__clkdlybuf* $master] || [string match *__clkinv_* $master] || [string match *dlclkp* $master]}]
}

proc output_net {inst} {
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} {
            return [$pin getNet]
        }
    }
    return NULL
}

set sinks {}
set leaves {}
proc collect {inst} {
    global sinks leaves
    if {[dict exists $sinks $inst]} {
        return [dict get $sinks $inst]
    }
    set found {}
    foreach pin [loads [output_net $inst]] {
        set load [$pin getInst]
        if {[clock_cell $load]} {
            lappend found {*}[collect $load]
        } else {
            lappend found [lindex [[get_pins [$load getName]/[[$pin getMTerm] getName]] vertices] 0]
            dict set leaves $inst 1
        }
    }
    dict set sinks $inst $found
    return $found
}

set root [[lindex [loads [$block findNet core_clk]] 0] getInst]
set all_sinks [collect $root]
set buffers {}
set queue [list $root]
while {[llength $queue]} {
    set queue [lassign $queue inst]
    foreach pin [loads [output_net $inst]] {
        set load [$pin getInst]
        if {[clock_cell $load]} {
            lappend queue $load
            if {[string match *__clkbuf_* [[$load getMaster] getName]]} {
                lappend buffers $load
            }
        }
    }
}

proc arrival_range {vertices} {
    set arrivals [lmap vertex $vertices {[sta::vertex_worst_arrival_path_rf $vertex rise max] arrival}]
    return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# An arrival report at the deepest sink brings the arrivals up to its level
# up to date, which is much quicker than a full update.
proc refresh {vertices} {
    set deepest [lindex [lsort -integer -decreasing -index 1 [lmap vertex $vertices {list $vertex [$vertex level]}]] 0 0]
    utl::redirectStringBegin
    sta::report_arrival_wrt_clks [$deepest pin] [sta::cmd_scene] 0 3
    utl::redirectStringEnd
}

proc report_range {label} {
    global all_sinks
    sta::find_timing
    lassign [arrival_range $all_sinks] early late
    puts [format "trim: %s, sinks at %.3f to %.3f ns, skew %.3f ns" $label [expr {$early * 1e9}] [expr {$late * 1e9}] [expr {($late - $early) * 1e9}]]
}

# Sizes
# Each buffer, from the root down, takes the size that brings the earliest
# and the latest sink below it nearest the window, keeping its own size on
# a tie. Its output slew stays under 0.22 ns where it drives registers,
# which holds 150 ps at the typical corner, and under 0.4 ns elsewhere.
# A second pass starts from the sizes of the first.
report_range "extracted"
set initial {}
foreach inst $buffers {
    dict set initial [$inst getName] [[$inst getMaster] getName]
}
foreach pass {1 2} {
    foreach inst $buffers {
        set name [$inst getName]
        set vertices [dict get $sinks $inst]
        set output [lindex [[get_pins $name/X] vertices] 0]
        set original [[$inst getMaster] getName]
        set limit [expr {[dict exists $leaves $inst] ? $leaf_slew : $branch_slew}]
        set best {}
        foreach size $sizes {
            replace_cell [get_cells $name] [lindex [get_lib_cells */$size] 0]
            refresh $vertices
            if {$size ne [lindex $sizes 0] && [$output slew rise max] > $limit} {
                continue
            }
            lassign [arrival_range $vertices] early late
            set miss [expr {max($late - $window_high, $window_low - $early, 0.0)}]
            if {$size eq $original} {
                set miss [expr {$miss - 1e-12}]
            }
            if {$best eq "" || $miss < [lindex $best 1]} {
                set best [list $size $miss]
            }
        }
        replace_cell [get_cells $name] [lindex [get_lib_cells */[lindex $best 0]] 0]
        refresh $vertices
    }
    set changed [dict filter $initial script {name size} {
        expr {[[[$block findInst $name] getMaster] getName] ne $size}
    }]
    report_range "pass $pass, [dict size $changed] buffers resized"
}

# Data drivers
# The second repair in the route stage keeps a 25% slew margin on global
# routes, but some long nets come out of extraction with twice their
# estimated capacitance, and r15 signed off with 8 pins up to 0.870 ns
# against the 0.75 ns limit, all on nets driven by placement buffers. Each
# buffer or inverter that drives a net with a pin over 0.6 ns takes the
# smallest size that brings the net to 0.55 ns without its own input net
# going over 0.6 ns, or its largest size where none does. The 0.15 ns left
# covers the diodes and the reroutes of the last antenna round. Repair also
# puts clkbuf cells on long data nets (two were left over 0.6 ns in r16).
# The kit bars buf_16, so buffers take clkbuf_16 as their last step. In r31
# a buf_12 left an SRAM address pin at 0.755 ns.
set data_slew_high 0.6e-9
set data_slew_target 0.55e-9
set families {
    sky130_fd_sc_hd__buf {buf_2 buf_4 buf_6 buf_8 buf_12 clkbuf_16}
    sky130_fd_sc_hd__inv {inv_2 inv_4 inv_6 inv_8 inv_12 inv_16}
    sky130_fd_sc_hd__clkbuf {clkbuf_2 clkbuf_4 clkbuf_8 clkbuf_16}
}

proc net_vertices {net} {
    set vertices {}
    foreach pin [get_pins -quiet -of_objects $net] {
        lappend vertices {*}[$pin vertices]
    }
    return $vertices
}

proc worst_slew {vertices} {
    set worst 0.0
    foreach vertex $vertices {
        foreach edge {rise fall} {
            set worst [expr {max($worst, [$vertex slew $edge max])}]
        }
    }
    return $worst
}

sta::find_timing
set_max_transition [expr {$data_slew_high * 1e9}] [current_design]
report_check_types -max_slew -violators
utl::redirectStringBegin
report_check_types -max_slew -violators
set text [utl::redirectStringEnd]
set drivers {}
set other {}
foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text] {
    set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
    if {$net eq "" || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
        continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
        set inst [sta::sta_to_db_inst [$driver instance]]
        set master [[$inst getMaster] getName]
        if {[regexp {^(.*)_(\d+)$} $master -> family size] && [dict exists $families $family]} {
            dict set drivers [$inst getName] [list $family $net]
        } else {
            dict set other [$inst getName] $master
        }
    }
}

set data_changed {}
foreach {name entry} $drivers {
    lassign $entry family net
    set inst [$block findInst $name]
    set original [[$inst getMaster] getName]
    set input_net [get_nets -quiet -of_objects [get_pins -quiet $name/A]]
    set output_vertices [net_vertices $net]
    set input_vertices [expr {$input_net eq "" ? {} : [net_vertices $input_net]}]
    set all [concat $output_vertices $input_vertices]
    refresh $all
    set input_before [worst_slew $input_vertices]
    set input_limit [expr {max($data_slew_high, $input_before)}]
    set chosen {}
    set fallback {}
    foreach size [dict get $families $family] {
        replace_cell [get_cells $name] [lindex [get_lib_cells */sky130_fd_sc_hd__$size] 0]
        refresh $all
        set output_slew [worst_slew $output_vertices]
        set input_slew [worst_slew $input_vertices]
        if {$input_slew <= $input_limit} {
            set fallback sky130_fd_sc_hd__$size
            if {$output_slew <= $data_slew_target} {
                set chosen sky130_fd_sc_hd__$size
                break
            }
        }
    }
    if {$chosen eq ""} {
        set chosen [expr {$fallback eq "" ? $original : $fallback}]
    }
    replace_cell [get_cells $name] [lindex [get_lib_cells */$chosen] 0]
    refresh $all
    if {$chosen ne $original} {
        dict set data_changed $name $chosen
    }
    puts [format "trim: driver %s %s to %s, net slew %.3f ns" $name $original $chosen [expr {[worst_slew $output_vertices] * 1e9}]]
}
puts "trim: [dict size $data_changed] data drivers resized, [dict size $other] other drivers over [expr {$data_slew_high * 1e9}] ns left as they are"
dict for {name master} $other {
    puts "trim: left $name $master"
}

# Sizes to put in
set channel [open $out/trim.txt w]
foreach name [dict keys $changed] {
    puts $channel "$name [[[$block findInst $name] getMaster] getName]"
}
dict for {name master} $data_changed {
    puts $channel "$name $master"
}
close $channel
