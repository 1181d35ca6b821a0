# Pathankot-ULC lane partition, release 1.2: the patched RTL on release 1.1's unchanged layout
include = "signoff/ulc_lane.limits.toml"
design = "designs/ulc_lane_eco.json"

# The patch changes only an assertion, so the patched synthesis equals release 1.1's and the layout stays release 1.1's
[files]
synth = "build/eco/ulc_lane/synth/synth.v"
def = "build/ulc_lane_eco/final.def"
gds = "build/ulc_lane/final.gds"

# Nothing of release 1.1's routed lane may change: cells, wiring, trees, pins and every layer. The ECO stage writes the
# lane's DEF again from release 1.1's routed database, and the GDS is release 1.1's.
[frozen]
start = "build/ulc_lane/final.def"
keep = ["ports", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["V0", "M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "release 1.2 changes only the lane's occupancy assertion, which synthesizes to no gate, so the lane ships release 1.1's database"

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0

[[mode]]
name = "func"
sdc = ["constraints/ulc_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ulc_lane_shift.sdc"]

# Converter inputs: valid 330 ps either side of each edge of rx_clk at the pins
[[timing.port]]
name = ["rx_data*", "rx_frame"]
modes = ["func"]
input_ns = [0.330, 0.68725]
both_edges = true
against = "pin"

# The error bus and the step size, which the top's shared registers drive at least 26 ps after the lane's mean clock
# arrival at FF, keep 15 ps of that as their least input delay
[[timing.port]]
name = ["err_*", "cfg_*"]
modes = ["func"]
input_ns = [0.015, 0.471]

# Lane interfaces on core_clk: straight from and into flops, half the period each side of the boundary
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.471]
output_ns = [0.0, 0.471]

# Tester ports in shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4f_ASAP7_75t_L"
load_ff = 5.0

# The core reset port enters a reset synchronizer in each domain
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "an outside reset pin with its own synchronizer in both domains"

# The converter reset port enters a reset synchronizer in each domain
[[crossing]]
scheme = "synchroniser"
from = ["rx_rst_n"]
modes = ["func"]
reason = "an outside reset pin with its own synchronizer in both domains"

[[crossing]]
scheme = "synchroniser"
from = ["u_ebuf.wr_gray", "u_ebuf.rd_gray", "u_ebuf.overflow_toggle"]
reason = "Gray pointers of the elastic buffer and its overflow toggle, each bit through two flops"

# The scan outputs carry the chains' last flops and are read only in the shift mode.
# In the functional mode the converter domain's chain ends on a port that the SDC times against core_clk, so this
# entry comes ahead of the buffer entries' own.
[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
modes = ["func"]
reason = "a scan output, which the tester reads only in the shift mode; in the functional mode nothing samples it"

[[crossing]]
scheme = "qualified"
from = ["u_ebuf.g_entry*"]
reason = "buffer entries, read only below the synchronized write pointer"

# The history record fills 61 bits of its 64-bit word, and its three top bits are always zero
[[allow]]
what = "unread_input"
names = ["upd_rec[61]", "upd_rec[62]", "upd_rec[63]"]
reason = "the record's bits 63 to 61 are zero by the interface and the lane reads none of them"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after placement"

# Late block starts, with the lane driven directly: 28 extra cycles is the single hold that the elastic buffer's
# bound allows, 29 the first beyond it, and a lane never started must overflow and go down
[[extra_bench]]
top = "lane_tb"
files = ["build/eco/src/tb/tb_pkg.sv", "build/eco/src/tb/tb_converter.sv", "build/eco/src/tb/lane_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+hold=28", "+hold=29", "+never_start"]
