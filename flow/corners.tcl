# Two corners for the routed stages, slow with the aged Liberty's derates
# from the SDC and fast, with the kit's max and min RC. The SRAMs have only
# a typical view, which serves both corners under the grade's derates.
define_corners slow fast
read_liberty -corner slow $slow_liberty
read_liberty -corner fast $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
foreach sram $srams {
    read_liberty -corner slow $grade/$sram.lib
    read_liberty -corner fast $grade/$sram.lib
}

# Wire RC for estimates: the fast corner takes the kit's min-corner values.
proc set_corner_rc {} {
    set_kit_rc
    set_layer_rc -corner fast -layer li1 -resistance 2.557e-02 -capacitance 1.037e-04
    set_layer_rc -corner fast -layer met1 -resistance 4.684e-04 -capacitance 1.561e-04
    set_layer_rc -corner fast -layer met2 -resistance 4.684e-04 -capacitance 1.542e-04
    set_layer_rc -corner fast -layer met3 -resistance 6.349e-05 -capacitance 1.550e-04
    set_layer_rc -corner fast -layer met4 -resistance 6.349e-05 -capacitance 1.563e-04
    set_layer_rc -corner fast -layer met5 -resistance 7.179e-06 -capacitance 9.288e-05
}

# Extraction with sky130A's calibre rules, max at the slow corner and min
# at the fast one, written to DIR/CORNER.spef and read back
proc extract_corners {dir} {
    set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
    foreach {corner rc} {slow max fast min} {
        define_process_corner -ext_model_index 0 $rc
        extract_parasitics -ext_model_file $rules.$rc.calibre
        write_spef $dir/$corner.spef
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $dir/$corner.spef
    }
}

# Slack at both corners and the worst paths, to STAGE's timing report
proc write_timing {dir stage label} {
    set report $dir/timing_$label.rpt
    set channel [open $report w]
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        set setup [sta::worst_slack_scene $scene max]
        set line [format "%s: setup wns %s tns %s, hold worst %s" $corner \
            [sta::format_time [expr {min($setup, 0.0)}] 3] \
            [sta::format_time [sta::total_negative_slack_scene_cmd $scene max] 3] \
            [sta::format_time [sta::worst_slack_scene $scene min] 3]]
        puts $channel $line
        puts "$stage: $label, $line"
    }
    close $channel
    report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout} >> $report
    report_checks -path_delay min -scenes fast -group_path_count 5 >> $report
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
}
