# Pathankot-ULC top level, release 1.4: the metal-only change on release 1.3's routed top
include = "signoff/ulc_top.limits.toml"
design = "designs/ulc_top_eco.json"

[files]
synth = "build/eco/ulc_top/synth/synth.v"
def = "build/ulc_top_metal/final.def"
gds = "build/ulc_top_metal/final.gds"

# Release 1.3's routed top. The change rewires spare cells that release 1.3 placed, so every cell, filler and tap
# stays where it was, and only M1 to M5 and the vias between them may change: the masks of V5 and above are kept.
[frozen]
start = "build/ulc_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "a metal-only change: spare gates and a spare flop of release 1.3 take the new logic, and only their nets and the nets they tap are routed again, on M5 and below"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"

[[mode]]
name = "func"
sdc = ["constraints/ulc_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ulc_top_shift.sdc"]

# Scan ports carry the core budget in the functional mode, against the clock of their own chain
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.471]
output_ns = [0.0, 0.471]

# Tester ports in shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[macro]]
name = "ulc_lane"
lef = "build/ulc_lane/abstract/ulc_lane.lef"
gds = "build/ulc_lane/final.gds"
lib = { SS = "build/ulc_lane/abstract/ulc_lane_SS.lib", TT = "build/ulc_lane/abstract/ulc_lane_TT.lib", FF = "build/ulc_lane/abstract/ulc_lane_FF.lib" }

[[macro]]
name = "fakeram7_2048x39"
model = ["build/eco/src/tb/models/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["build/eco/src/tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["build/eco/src/tb/models/fakeram7_128x64.sv"]

# The core reset port is synchronized in core_clk, and its stretched copy passes to hclk and the lanes
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "an outside reset pin with a synchronizer in each domain that it resets"

[[crossing]]
scheme = "synchroniser"
from = ["hresetn"]
modes = ["func"]
reason = "an outside reset pin with a synchronizer in hclk and in core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_out.stage3"]
to = ["u_core_reset_hclk.stage1"]
modes = ["func"]
reason = "the stretched core reset into the reset synchronizer of hclk"

# The lanes synchronize their reset pins in both of their domains, which their own configuration checks
[[crossing]]
scheme = "other"
from = ["u_core_reset_out.stage3", "rx*_rst_n"]
to = ["u_lane*"]
modes = ["func"]
reason = "reset pins of the hardened lanes, each synchronized inside the lane in both of its domains"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.request", "u_ahb.acknowledge"]
reason = "register handshake between hclk and core_clk, each way through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.req_addr", "u_ahb.req_wdata", "u_ahb.req_write", "u_ahb.resp_rdata"]
reason = "request and response words, held while the handshake crosses and read only after its synchronized edge"

# The bus serves word transfers only, at word addresses, and starts one on NONSEQ and SEQ alike
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "the interface ignores the byte address bits of word transfers, and htrans[1] alone tells NONSEQ and SEQ from IDLE and BUSY"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after placement"

# Coverage points that no input reaches

[[coverage.exclude]]
module = "ulc_proto_pkg"
text = ["else if (taps == 4 && idx >= 0 && idx < 64)", "else if (taps == 5 && idx >= 0 && idx < 80)", "else if (taps == 6 && idx >= 0 && idx < 96)"]
reason = "coefficient tables of the other TAPS settings; the design is built with the one TAPS that ulc_pkg sets"

[[coverage.exclude]]
module = "lane_ctrl"
text = ["2'b11: begin", "if (queue_count == 2'd2) begin", "if (queue_count != '0) begin"]
reason = "the first record word of a pass comes 24 cycles after its start, and the next start comes at least 25 cycles after it, since blk_ready rises no sooner than 24 cycles after a start and the scheduler starts a lane only after seeing it; so a start never meets a first record word, and every first record word finds its own pass queued"

[[coverage.exclude]]
module = "lane_ctrl"
text = ["if (rounded < -8192) begin"]
reason = "in the record check of the assertions: rnd(x, 2) of a 16-bit x is never below -8192"

[[coverage.exclude]]
module = "lane_nlms"
text = ["assign access_wreq = access_held", "assign access_rreq = access_held", "assign access_sub = access_held", "assign access_idx = access_held", "assign access_wi = access_held", "assign access_wq = access_held", "end else if (!access_held) begin", "if (scaled_update && !access_held && access_new) begin"]
reason = "the lane holds a tap access that meets an update write, but the top inserts an access into the error word pipeline only after 11 cycles without an error word, and later error words follow it in that pipeline, so in this design an access never meets an update write in the lane"
