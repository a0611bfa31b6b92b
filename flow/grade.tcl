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
