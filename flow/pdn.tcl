# Power grid
source [file join [file dirname [info script]] common.tcl]
set out $build/pdn
file mkdir $out

read_db $build/floorplan/$top.odb
read_libraries

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Supplies
connect_supplies
set_voltage_domain -name CORE -power VPWR -ground VGND

# Clock spine
# The clock trunk will run on met5 along the band's centre line, at double
# width and spacing (9.6 um). The met5 straps alternate between the nets
# every half pitch, leaving 25.6 um between neighbours, room for two trunk
# wires, and the strap offset puts one of those gaps on the centre line. The
# pitch comes from the IR-drop budget (specification, Power).
set south_top [$core yMin]
set north_bottom [$core yMax]
foreach inst [sram_instances] {
    set box [$inst getBBox]
    if {[macro_row $inst] eq "south"} {
        set south_top [expr {max($south_top, [$box yMax])}]
    }
    if {[macro_row $inst] eq "north"} {
        set north_bottom [expr {min($north_bottom, [$box yMin])}]
    }
}
set spine [expr {($south_top + $north_bottom) / 2.0 / $dbu}]

# The gap's centre lies on a met5 track. With the 12 um gaps of the first
# grid the trunk rule left a window of only 2.4 um for the wire's centre,
# and a gap centred on the band missed the nearest tracks by 0.5 um, so the
# detailed router put the trunk's horizontal runs on met3.
set met5_tracks [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer met5]]
lassign [$met5_tracks getGridPatternY 0] track_origin - track_step
set track_origin [expr {$track_origin / double($dbu)}]
set track_step [expr {$track_step / double($dbu)}]
set spine [expr {$track_origin + round(($spine - $track_origin) / $track_step) * $track_step}]
set half_pitch [expr {$met5_pitch / 2.0}]
set met5_offset [expr {fmod($spine - [$core yMin] / double($dbu) - $half_pitch / 2.0, $half_pitch)}]
set met5_offset [expr {$met5_offset < $strap_width ? $met5_offset + $half_pitch : $met5_offset}]
puts [format "pdn: clock spine at y = %.2f um, met5 offset %.2f um" $spine $met5_offset]

# Core grid
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width $strap_width -pitch $met4_pitch -offset [expr {$met4_pitch / 2.0}]
add_pdn_stripe -grid core -layer met5 -width $strap_width -pitch $met5_pitch -offset $met5_offset -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAMs
# Their vccd1 and vssd1 pins run upright on met4 along both sides, and the
# core grid's met5 straps cross them.
define_pdn_grid -name srams -voltage_domains CORE -macro -cells $srams \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_connect -grid srams -layers {met4 met5}

pdngen -dont_add_pins

# Feed points
# The formatter's grid joins the block at both ends of every met5 strap, so
# the supply pins are placed there and nowhere else.
set met5 [[ord::get_db_tech] findLayer met5]
set pin_length [expr {round(2.0 * $strap_width * $dbu)}]
set die [$block getDieArea]
foreach name {VPWR VGND} {
    set net [$block findNet $name]
    set terminal [$block findBTerm $name]
    if {$terminal eq "NULL"} {
        set terminal [odb::dbBTerm_create $net $name]
    }
    $terminal setIoType INOUT
    $terminal setSigType [$net getSigType]
    set ends 0
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $met5 || [$box getDX] <= [$box getDY]} {
                continue
            }
            set spans {}
            if {[$box xMin] == [$die xMin]} {
                lappend spans [$box xMin] [expr {[$box xMin] + $pin_length}]
            }
            if {[$box xMax] == [$die xMax]} {
                lappend spans [expr {[$box xMax] - $pin_length}] [$box xMax]
            }
            foreach {low high} $spans {
                set pin [odb::dbBPin_create $terminal]
                odb::dbBox_create $pin $met5 $low [$box yMin] $high [$box yMax]
                $pin setPlacementStatus FIRM
                incr ends
            }
        }
    }
    if {$ends == 0} {
        error "no met5 strap of $name reaches the die edge"
    }
    puts "pdn: $name has $ends feed points"
}

check_power_grid -net VPWR
check_power_grid -net VGND

write_db $out/$top.odb
