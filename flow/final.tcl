# Final database: fill, supplies, checks, netlist and picture
source [file join [file dirname [info script]] common.tcl]
set out $build/final
file mkdir $out

read_db $build/eco/$top.odb
set block [ord::get_db_block]

# Fill
# Plain fill cells only. Decap cells placed after routing can break
# spacing to the wires.
set fill_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
filler_placement $fill_cells
connect_supplies

# Checks
check_placement -verbose
check_antennas -report_file $out/antenna.rpt
check_power_grid -net VPWR
check_power_grid -net VGND

set open {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend open [$net getName]
    }
}
if {[llength $open]} {
    error "[llength $open] nets have no wires, such as [lrange $open 0 4]"
}

write_db $out/$top.odb
write_def $out/$top.def
write_verilog -remove_cells $fill_cells $out/$top.v

# Picture
# Wiring on met2 to met5 over the macro outlines, drawn by KLayout from
# the DEF, since OpenROAD cannot save images without a display here
set lef_files [list $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef]
foreach sram $srams {
    lappend lef_files $grade/$sram.lef
}
set picture {
import pya
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [LEF_FILES]
options.lefdef_config.dbu = 0.001
layout = pya.Layout()
layout.read('DEF_FILE', options)
shown = {'OUTLINE', 'met4.OBS', 'met2', 'met3', 'met4', 'met5'}
view = pya.LayoutView()
view.show_layout(layout, True)
view.max_hier()
node = view.begin_layers()
while not node.at_end():
    node.current().visible = layout.get_info(node.current().layer_index()).name in shown
    node.next()
view.zoom_fit()
view.save_image('PNG_FILE', 1500, 1000)
}
set channel [open $out/picture.py w]
puts $channel [string map [list LEF_FILES '[join $lef_files "', '"]' DEF_FILE $out/$top.def PNG_FILE $out/$top.png] $picture]
close $channel
exec klayout -zz -r $out/picture.py
puts "final: picture in $out/$top.png"
