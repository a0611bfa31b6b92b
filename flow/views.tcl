# Hand-off views: abstract, aged slow-corner model, parasitics, netlist, SDC
source [file join [file dirname [info script]] common.tcl]
set out $build/views
set aging $out/aging
file mkdir $out $aging

# Grade derates
# write_timing_model drops every set_timing_derate before it times the
# block, so the aging goes into the Liberty and parasitics that this session
# reads instead. The factors are taken from the grade's SDC, which stays the
# only place that sets them.
set channel [open $root/constraints/grade.sdc]
set grade_sdc [read $channel]
close $channel
set derates {}
foreach {- side kind factor} [regexp -all -inline -line {^set_timing_derate -(late|early) -(cell|net)_delay ([0-9.]+)$} $grade_sdc] {
    dict set derates $side $kind $factor
}
foreach {- side factor} [regexp -all -inline -line {^\s+set_timing_derate -(late|early) -cell_delay ([0-9.]+) \[get_lib_cells \*/\$sram\]$} $grade_sdc] {
    dict set derates $side sram $factor
}
foreach side {late early} {
    foreach kind {cell net sram} {
        if {![dict exists $derates $side $kind]} {
            error "views: no $side $kind derate found in grade.sdc"
        }
    }
}
puts "views: derates $derates"

# Aged Liberty
# Every cell_rise and cell_fall table is scaled in place of the cell delay
# derate. Transition and constraint tables stay as they are. The delay
# calculator makes this slightly more pessimistic than the derate itself.
proc write_aged_liberty {source target factor suffix} {
    set input [open $source]
    set output [open $target w]
    set table 0
    set values 0
    set scaled 0
    while {[gets $input line] >= 0} {
        if {[regexp {^(\s*library\s*\(\s*"?)([^")\s]+)(.*)$} $line -> head name tail]} {
            set line $head${name}_$suffix$tail
        }
        if {[regexp {^\s*cell_(rise|fall)\s*\(} $line]} {
            set table 1
        }
        if {$table && [regexp {^\s*values\s*\(} $line]} {
            set values 1
            incr scaled
        }
        if {$values} {
            regsub -all {[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?} $line "\[format %.7g \[expr {\\0 * $factor}\]\]" line
            set line [subst -nobackslashes -novariables $line]
            if {[regexp {\)\s*;} $line]} {
                set values 0
                set table 0
            }
        }
        puts $output $line
    }
    close $input
    close $output
    if {$scaled == 0} {
        error "views: no delay table found in $source"
    }
    puts "views: [file tail $target], $scaled delay tables times $factor"
}

# Late copies serve max paths and early copies min paths, as the -late and
# -early derates do in sign-off.
foreach side {late early} minmax {-max -min} {
    set aged_liberty $aging/[file rootname [file tail $slow_liberty]]_$side.lib
    write_aged_liberty $slow_liberty $aged_liberty [dict get $derates $side cell] $side
    read_liberty $minmax $aged_liberty
    foreach sram $srams {
        write_aged_liberty $grade/$sram.lib $aging/${sram}_$side.lib [dict get $derates $side sram] $side
        read_liberty $minmax $aging/${sram}_$side.lib
    }
}

read_db $build/final/$top.odb

# Abstract
write_abstract_lef -bloat_occupied_layers $out/$top.lef

# Antenna values
# The abstract has none, so the parent's router would leave its nets into
# the block unprotected. Each pin gets the gate and diffusion areas of the
# cell pins on its net inside, from the grade's cell LEF (drivers and
# diodes give diffusion, and a diode no gate area).
set channel [open $grade/sky130_fd_sc_hd.lef]
set areas {}
foreach line [split [read $channel] "\n"] {
    if {[regexp {^MACRO (\S+)} $line -> macro]} {
        continue
    }
    if {[regexp {^\s+PIN (\S+)} $line -> pin]} {
        continue
    }
    if {[regexp {^\s+ANTENNA(GATE|DIFF)AREA ([0-9.]+)} $line -> kind value]} {
        dict set areas $macro/$pin $kind $value
    }
}
close $channel

set channel [open $out/$top.lef]
set lef [read $channel]
close $channel
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set totals {GATE 0.0 DIFF 0.0}
    foreach iterm [$net getITerms] {
        set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
        foreach kind {GATE DIFF} {
            if {[dict exists $areas $key $kind]} {
                dict set totals $kind [expr {[dict get $totals $kind] + [dict get $areas $key $kind]}]
            }
        }
    }
    set statements ""
    dict for {kind area} $totals {
        if {$area > 0} {
            append statements [format "    ANTENNA%sAREA %.4f ;\n" $kind $area]
        }
    }
    set start [string first "  PIN [$bterm getName]\n" $lef]
    set port [string first "    PORT\n" $lef $start]
    if {$start < 0 || $port < 0} {
        error "pin [$bterm getName] not found in the abstract"
    }
    set lef [string range $lef 0 $port-1]$statements[string range $lef $port end]
}
set channel [open $out/$top.lef w]
puts -nonewline $channel $lef
close $channel

# Parasitics
# The hand-off SPEF is the plain max-RC extraction. The aged copies scale
# wire resistance by the net derates, for this session's model only. Each
# adjust_rc factor applies to the extracted values, not to the last ones.
define_process_corner -ext_model_index 0 max
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
write_spef $out/$top.spef
foreach side {late early} {
    adjust_rc -res_factor [dict get $derates $side net]
    write_spef $aging/$side.spef
}

# Timing model
# The functional SDC brings the clocks, case analysis and exceptions. Its
# set_driving_cell lines are skipped, because write_timing_model would
# count the drivers into every arc, and the parent gives its own. The clock
# pins then see an ideal edge, so the model's clock latency lacks the
# driver's slew (0.16 ns on ring_clk). Its derates are taken off, since the
# aging is already in the Liberty.
set ::clock_tree_built 1
rename ::set_driving_cell ::sdc_set_driving_cell
proc ::set_driving_cell {args} {}
read_constraints $sdc_func
rename ::set_driving_cell {}
rename ::sdc_set_driving_cell ::set_driving_cell
unset_timing_derate
read_spef -max $aging/late.spef
read_spef -min $aging/early.spef
report_clock_latency
write_timing_model -library_name ${top}_ss_100C_1v60_aged -cell_name $top $out/${top}_ss_100C_1v60_aged.lib

# Netlist and constraints
file copy -force $build/final/$top.v $out/$top.v
foreach sdc [list grade.sdc ${top}_func.sdc ${top}_shift.sdc] {
    file copy -force $root/constraints/$sdc $out
}
