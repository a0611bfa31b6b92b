# Long-life grade: run-time SRAM views and the clock trunk rule

set out [lindex $argv 0]
file mkdir $out

set sram_views $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set macros {
    sky130_sram_1kbyte_1rw1r_32x256_8
    sky130_sram_2kbyte_1rw1r_32x512_8
}

proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

foreach macro $macros {
    # Liberty: the kit gives only the typical view. Its 0.04 ns limit on the
    # address and mask pins is met by no cell and stops repair_design, so it
    # is removed here and the SDC's limit applies instead.
    set liberty [read_text $sram_views/lib/${macro}_TT_1p8V_25C.lib]
    set removed [regsub -all -line {^\s*max_transition\s*:\s*0\.04\s*;[ \t]*\n} $liberty {} liberty]
    if {$removed == 0} {
        error "grade: no 0.04 ns pin limit found in the $macro Liberty"
    }

    # The read data pins may drive 27.56 fF. Their routed wires leave the
    # macro's pin side and turn along the edge channel, and in r28 one came
    # out at 28.49 fF where repair had left it under 80% of the limit on
    # global routes. The flow's view therefore holds them to 60%, so that
    # repair buffers a long read net at the macro. Sign-off keeps the kit's
    # limit.
    set output_limit [format %.6f [expr {0.6 * 0.02756}]]
    set tightened [regsub -all -line {^(\s*max_capacitance\s*:\s*)0\.02755\d*\s*;} $liberty "\\1$output_limit;" liberty]
    if {$tightened == 0} {
        error "grade: no 27.56 fF output limit found in the $macro Liberty"
    }
    write_text $out/$macro.lib $liberty
    puts "grade: $macro.lib, $removed pin limits removed, $tightened output limits at $output_limit pF"

    # LEF: the kit's view has no antenna data, so the router would not
    # protect nets into the macro. Give every input pin a gate area.
    set lef [read_text $sram_views/lef/$macro.lef]
    set inputs [regsub -all -line {^(\s*)DIRECTION INPUT ;[ \t]*$} $lef "\\0\n\\1ANTENNAGATEAREA 0.06 ;" lef]
    if {$inputs == 0} {
        error "grade: no input pins found in the $macro LEF"
    }
    write_text $out/$macro.lef $lef
    puts "grade: $macro.lef, gate area on $inputs input pins"
}

# Cell LEF
# The kit gives the antenna diode's pin a gate area as large as its
# diffusion, although a diode has no gate. check_antennas and
# repair_antennas would add it to the gates of every net that carries a
# diode and so understate the net's ratio, and the run-time copy drops it.
# An input pin of any other cell without a gate area would get 0.06, as the
# SRAM inputs do.
set lines {}
set pin {}
set antenna_cell 0
set diodes 0
set inputs 0
foreach line [split [read_text $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef] "\n"] {
    if {[regexp {^MACRO } $line]} {
        set antenna_cell 0
    } elseif {[regexp {^\s+CLASS CORE ANTENNACELL ;} $line]} {
        set antenna_cell 1
    } elseif {[regexp {^  PIN } $line]} {
        set pin [list $line]
        continue
    } elseif {[llength $pin] && ![regexp {^  END } $line]} {
        if {$antenna_cell && [regexp {^\s+ANTENNAGATEAREA } $line]} {
            incr diodes
        } else {
            lappend pin $line
        }
        continue
    } elseif {[llength $pin]} {
        set text [join $pin "\n"]
        if {!$antenna_cell && [string match "*DIRECTION INPUT ;*" $text] && [string match "*USE SIGNAL ;*" $text]
                && ![string match "*ANTENNAGATEAREA*" $text]} {
            set at [lsearch -regexp $pin {DIRECTION INPUT ;}]
            set pin [linsert $pin [expr {$at + 1}] "    ANTENNAGATEAREA 0.06 ;"]
            incr inputs
        }
        lappend lines {*}$pin
        set pin {}
    }
    lappend lines $line
}
if {$diodes == 0} {
    error "grade: no gate area found on an antenna cell in the cell LEF"
}
write_text $out/sky130_fd_sc_hd.lef [join $lines "\n"]
puts "grade: sky130_fd_sc_hd.lef, gate area taken off $diodes antenna cell pins and given to $inputs input pins"

# Clock trunk rule
# Twice the minimum width and spacing of met4 and met5. The clock stage
# assigns it to every net above the leaf buffers and limits those nets to
# met4 and met5.
write_text $out/clock_trunk_ndr.tcl [join {
    "create_ndr -name clock_trunk -width {met4 0.60 met5 3.20} -spacing {met4 0.60 met5 3.20}"
    "set clock_trunk_layers {met4 met5}"
    ""
} "\n"]
puts "grade: clock_trunk_ndr.tcl"
