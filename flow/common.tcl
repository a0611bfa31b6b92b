# Views, settings and checks shared by the OpenROAD stages

set top nagoya_bps
set root [file normalize [file join [file dirname [info script]] ..]]
set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "$root/build"}]
set grade $build/grade
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set srams {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8}

set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set_thread_count $threads

# Floorplan settings
set utilization 46.0
set aspect 1.5
set die_margin 10.0
set macro_spacing 60.0
set macro_halo 10.0
set edge_strip 69.0
set gcell 6.9
set gcell_window {0.8 1.5}
set tap_distance 14
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set endcap_cell sky130_fd_sc_hd__decap_3

# Power grid settings
set strap_width 1.6
set met4_pitch 27.14
set met5_pitch 54.4

# Placement settings
set place_density 0.55
set signal_layers met1-met4
set clock_layers met4-met5

# Every stage
set slow_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set sdc_func $root/constraints/${top}_func.sdc
set sdc_flow $root/constraints/${top}_flow.sdc

proc read_libraries {} {
    global slow_liberty grade srams
    read_liberty $slow_liberty
    foreach sram $srams {
        read_liberty $grade/$sram.lib
    }
}

# Kit cells that synthesis and repair must not use
proc kit_dont_use {} {
    set channel [open $::env(PDK_ROOT)/sky130A/libs.tech/openlane/sky130_fd_sc_hd/drc_exclude.cells]
    set cells [string trim [read $channel]]
    close $channel
    return [concat $cells sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1]
}

proc set_kit_dont_use {} {
    set_dont_use [kit_dont_use]
}

# Reads an SDC and stops on any name that matches nothing, which OpenSTA
# reports only as a warning.
proc read_constraints {sdc} {
    utl::teeStringBegin
    set failed [catch {read_sdc $sdc} message]
    set log [utl::teeStringEnd]
    if {$failed} {
        error "reading $sdc: $message"
    }
    set misses [regexp -all -line -inline {^.*(?:not found|no match|no valid objects).*$} $log]
    if {[llength $misses]} {
        error "[llength $misses] constraints in [file tail $sdc] match nothing"
    }
}

# Wire RC at the slow corner, per micron of minimum-width wire at twice
# minimum spacing between two neighbours, from the kit's max-corner OpenRCX
# rules. Resistance in kohm, capacitance in pF.
proc set_kit_rc {} {
    set_layer_rc -layer li1 -resistance 4.549e-02 -capacitance 1.223e-04
    set_layer_rc -layer met1 -resistance 8.323e-04 -capacitance 1.903e-04
    set_layer_rc -layer met2 -resistance 8.323e-04 -capacitance 1.884e-04
    set_layer_rc -layer met3 -resistance 1.161e-04 -capacitance 1.768e-04
    set_layer_rc -layer met4 -resistance 1.161e-04 -capacitance 1.771e-04
    set_layer_rc -layer met5 -resistance 1.208e-05 -capacitance 1.084e-04
    set_wire_rc -signal -layer met2
    set_wire_rc -clock -layer met4
}

# Endpoints that the current SDC leaves untimed, as check_setup lists them.
# Scan pins that nothing drives yet wait for the chains to be stitched and
# are only counted.
proc unconstrained_endpoints {} {
    set unstitched {}
    foreach pin [get_pins -quiet */SC?] {
        if {[$pin net] eq "NULL"} {
            dict set unstitched [get_full_name $pin] 1
        }
    }
    utl::redirectStringBegin
    check_setup -verbose -unconstrained_endpoints
    set log [utl::redirectStringEnd]
    set names {}
    set listing 0
    foreach line [split $log "\n"] {
        if {[regexp {unconstrained endpoints} $line]} {
            set listing 1
        } elseif {$listing && [regexp {^\s+(\S+)$} $line -> name]} {
            if {![dict exists $unstitched $name]} {
                lappend names $name
            }
        } else {
            set listing 0
        }
    }
    puts "unconstrained: [llength $names] endpoints, and [dict size $unstitched] scan pins not stitched yet"
    return $names
}

# Connects every supply pin, and stops on any that stays open
proc connect_supplies {} {
    add_global_connection -net VPWR -pin_pattern {^(VPWR|VPB|vccd1)$} -power
    add_global_connection -net VGND -pin_pattern {^(VGND|VNB|vssd1)$} -ground
    global_connect
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach pin [$inst getITerms] {
            if {[[$pin getMTerm] getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
                lappend open [$inst getName]/[[$pin getMTerm] getName]
            }
        }
    }
    if {[llength $open]} {
        error "[llength $open] supply pins are not connected, such as [lrange $open 0 4]"
    }
}

# Macros of the design, by master name
# Macro row of an SRAM: south, north, or the island pair in the band
proc macro_row {inst} {
    global edge_strip
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set inset [expr {round($edge_strip * [$block getDbUnitsPerMicron])}]
    set box [$inst getBBox]
    if {[$box yMin] == [$core yMin] + $inset} {
        return south
    } elseif {[$box yMax] == [$core yMax] - $inset} {
        return north
    }
    return island
}

proc sram_instances {} {
    global srams
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $srams} {
            lappend found $inst
        }
    }
    return $found
}
