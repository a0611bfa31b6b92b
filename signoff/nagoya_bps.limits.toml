# Nagoya-BPS limits, long-life grade at ss 1.60 V 100 C
kind = "block"
kit = "sky130hd"
cells = 70000

[limits]
ir_drop_pct = 2.5

# corners
[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc = "max"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc = "nom"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc = "min"

[timing]
max_slew_ns = 0.75

# clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.4]

# clock drivers
[[timing.port]]
name = ["core_clk", "ring_clk"]
driver = "sky130_fd_sc_hd__clkbuf_8"

# pixel stream, west edge
[[timing.port]]
name = ["pix_*"]
modes = ["func"]
input_ns = [0.0, 5.3]
output_ns = [0.0, 5.3]

# plane stream, east edge
[[timing.port]]
name = ["pln_*"]
modes = ["func"]
input_ns = [0.0, 6.7]
output_ns = [0.0, 6.7]

# register ring, south edge
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

# drivers and loads
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

# macro power assumed for static IR drop
[power.macro_mw]
sky130_sram_1kbyte_1rw1r_32x256_8 = 4.0
sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0

[routing]
top_layer = "met5"

# two pixels per clock
[[goal]]
figure = "bench_pixels_per_cycle"
min = 1.98

# outline at RTL freeze: the frozen netlist's cells and macros (2.057 mm2)
# at 46% starting utilization give 4.47 mm2 of core; the die adds only a
# narrow margin to it
[[goal]]
figure = "die_area_um2"
max = 4600000
