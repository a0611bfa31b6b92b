# Routing of an ECO round's nets, every other net held as special wiring

# The global router skips special nets and the detailed router takes their
# shapes as fixed, so only the round's nets are routed. flow/eco.tcl copies
# the new wires back into its own database, where the held nets never
# stopped being regular nets. Inputs come from flow/eco.tcl: ECO_DEF,
# ECO_NETS, ECO_ROUTED and ECO_DRC.
source [file join [file dirname [info script]] common.tcl]
set started [clock seconds]

proc elapsed {step} {
    global started
    puts [format "eco_route: %s at %.1f min" $step [expr {([clock seconds] - $started) / 60.0}]]
}

read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $grade/sky130_fd_sc_hd.lef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_ef_sc_hd.lef
foreach sram $srams {
    read_lef $grade/$sram.lef
}
read_def $::env(ECO_DEF)
set block [ord::get_db_block]

set channel [open $::env(ECO_NETS)]
set round {}
foreach name [split [string trim [read $channel]] "\n"] {
    dict set round $name 1
}
close $channel

# Held nets
# Each segment is taken with the database's own shape of it, which gives
# wrong-way segments their width. Patches (RECT), which that shape lookup
# skips, are read from the wire's data: four values relative to the last
# point, on the current layer. Vias are placed at the last point.
proc hold_net {net} {
    set wire [$net getWire]
    set swire [odb::dbSWire_create $net ROUTED]
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set shapes 0
    set points 0
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        set id [$decoder getJunctionId]
        if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_SHORT
            || $op == $odb::dbWireDecoder_VWIRE} {
            set points 0
        } elseif {$op == $odb::dbWireDecoder_JUNCTION} {
            # A branch starts at a point already drawn.
            set points 1
        } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            lassign [expr {$op == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] x y
            if {$points > 0} {
                set shape [$wire getShape $id]
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
                incr shapes
            }
            incr points
        } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
            odb::dbSBox_create $swire [$decoder getTechVia] $x $y NONE
            incr shapes
            set points 1
        } elseif {$op == $odb::dbWireDecoder_VIA} {
            odb::dbSBox_create $swire [$decoder getVia] $x $y NONE
            incr shapes
            set points 1
        } elseif {$op == $odb::dbWireDecoder_RECT} {
            set box {}
            for {set i 0} {$i < 4} {incr i} {
                lappend box [$wire getData [expr {$id + $i}]]
            }
            lassign $box x1 y1 x2 y2
            odb::dbSBox_create $swire [$decoder getLayer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}] NONE
            incr shapes
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    return $shapes
}

set held 0
set shapes 0
set rules 0
foreach net [$block getNets] {
    if {[dict exists $round [$net getName]] || [$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
    }
    incr shapes [hold_net $net]
    incr held
    if {[$net getNonDefaultRule] ne "NULL"} {
        incr rules
    }
}
puts "eco_route: $held nets held, $rules of them with a non-default rule, as $shapes special shapes"

set wired 0
foreach name [dict keys $round] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco_route: net $name is not in the DEF"
    }
    if {[$net getWire] ne "NULL"} {
        incr wired
    }
}
if {$wired} {
    error "eco_route: $wired of the round's nets came with wires"
}
elapsed "held nets"

# Routing
# Signal nets are routed on the signal layers, the clock nets on theirs.
# The detailed router takes its top layer from the clock range, so a round
# net that it takes to met5 is listed here, and flow/eco.tcl drops such a
# round unless the net carries the trunk rule. A round without a trunk net
# keeps the clock range on the signal layers too, since with met5 in that
# range the global router also gives signal nets met5 guides, which the
# detailed router then refuses (DRT-0155).
set trunk 0
foreach name [dict keys $round] {
    if {[[$block findNet $name] getNonDefaultRule] ne "NULL"} {
        incr trunk
    }
}
set_routing_layers -signal $signal_layers -clock [expr {$trunk ? $clock_layers : $signal_layers}]
utl::teeStringBegin
global_route -allow_congestion -verbose
set log [utl::teeStringEnd]
if {![regexp {Routed nets: (\d+)} $log -> routed] || $routed != [dict size $round]} {
    puts "eco_route: global route routed [expr {[info exists routed] ? $routed : "no"}] nets for the [dict size $round] nets of the round"
}
elapsed "global route"

file delete $::env(ECO_DRC)
detailed_route -output_drc $::env(ECO_DRC) -verbose 1
elapsed "detailed route"
write_db $::env(ECO_ROUTED)
