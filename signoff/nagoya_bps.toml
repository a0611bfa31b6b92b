include = "signoff/nagoya_bps.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/synth/nagoya_bps.v"
odb = "build/final/nagoya_bps.odb"
gds = "build/final/nagoya_bps.gds"

[[mode]]
name = "func"
sdc = ["constraints/nagoya_bps_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nagoya_bps_shift.sdc"]

# SRAM macros: quiet models of our own, and the grade's LEF with antenna area
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/grade/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/grade/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*", "*u_macro/csb0", "*u_macro/csb1", "*u_macro/web0", "*u_macro/din0*"]
reason = "the kit's SRAM Liberty limits input transition to 0.04 ns, which no cell meets; the SDC's 0.75 ns applies"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the flow after synthesis"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
reason = "asynchronous reset pins, released through the reset synchronizers"
modes = ["func"]

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.req", "u_bridge.ack", "u_core_reset.held", "u_ring_reset.held"]
reason = "four-phase request and acknowledge, and each domain's released reset seen in the other domain, each through a two-flop synchronizer"
modes = ["func", "shift"]

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.req_write", "u_ring_node.req_addr", "u_ring_node.req_wdata", "u_bridge.ack_status", "u_bridge.ack_rdata"]
reason = "request and reply words, held stable from before the request or acknowledge rises until the handshake returns to idle, and taken only on the synchronized edge"
modes = ["func", "shift"]

# Scan ports in functional use: the last register of each chain drives
# scan_out, and scan_in reaches the first one's scan input, so they keep the
# shift mode's share of the period
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]
