# Read-back of the hand-off views in a fresh session, as the parent reads them
set root [file normalize [file join [file dirname [info script]] ..]]
set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "$root/build"}]
set views [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$build/views"}]
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd

# Views
read_lef $kit/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/lef/sky130_fd_sc_hd.lef
read_lef $views/nagoya_bps.lef
read_liberty $kit/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $views/nagoya_bps_ss_100C_1v60_aged.lib
read_verilog $root/scripts/views_readback.v
link_design bps_parent

# Clocks
create_clock -name core_clk -period 13.333 [get_ports core_clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports {core_clk ring_clk}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs -no_clocks]
set_load 0.020 [concat [all_inputs] [all_outputs]]

# Budgets, counted from the clock at the block's pin
# The block's own SDC counts them from its registers' mean clock arrival,
# which lies one insertion delay later (see doc/integration.rst).
set interfaces {
    pixel_in  core_clk 5.3  input  {pix_valid pix_sof pix_eol pix_data[*]}
    pix_ready core_clk 5.3  output {pix_ready}
    pln_ready core_clk 6.7  input  {pln_ready}
    plane_out core_clk 6.7  output {pln_valid pln_sof pln_eol pln_plane[*] pln_data[*]}
    ring_in   ring_clk 16.0 input  {ring_in_valid ring_in_start ring_in_word[*]}
    ring_out  ring_clk 16.0 output {ring_out_valid ring_out_start ring_out_word[*]}
    scan_in   core_clk 2.7  input  {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}
    scan_out  core_clk 2.7  output {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}
    scan_in8  ring_clk 8.0  input  {scan_in[8]}
    scan_out8 ring_clk 8.0  output {scan_out[8]}
}
foreach {name clock budget direction ports} $interfaces {
    set_${direction}_delay -clock $clock -max $budget [get_ports $ports]
    set_${direction}_delay -clock $clock -min 0.0 [get_ports $ports]
}

# Worst slack of each interface
# A path end lives only until the next search, so each is read at once.
puts [format "%-10s %-9s %10s %10s  %s" interface clock setup hold "worst setup path"]
foreach {name clock budget direction ports} $interfaces {
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set slacks {}
    foreach delay {max min} {
        set end [lindex [find_timing_paths $side [get_ports $ports] -path_delay $delay] 0]
        if {$end eq ""} {
            error "views read-back: $name has no $delay path"
        }
        lappend slacks [get_property $end slack]
        if {$delay eq "max"} {
            set path "[get_full_name [get_property $end startpoint]] -> [get_full_name [get_property $end endpoint]]"
        }
    }
    puts [format "%-10s %-9s %10.4f %10.4f  %s" $name $clock {*}$slacks $path]
}

report_checks -from [get_ports pix_valid] -format full_clock_expanded
report_checks -to [get_ports pln_valid] -format full_clock_expanded
check_setup -verbose
