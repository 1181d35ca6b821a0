# Pathankot-ULC top level: implementation
include = "signoff/ulc_top.limits.toml"
design = "design.json"

[files]
synth = "build/ulc_top/synth/synth.v"
def = "build/ulc_top/final.def"
gds = "build/ulc_top/final.gds"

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
model = ["tb/models/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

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
from = ["u_ahb.request", "u_ahb.acknowledge", "u_ahb.armed"]
reason = "register handshake between hclk and core_clk, each way through two flops; armed tells hclk that the core side has not been reset since it last armed, and the stretched core reset holds it low for at least 16 core cycles, so hclk sees every legal core reset"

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

# The runs of the repairs of releases 1.6 and 1.7, beside the twelve of design.json's bench, for the coverage and
# mutants checks
[[extra_bench]]
top = "ulc_tb"
files = ["tb/models/fakeram7_2048x39.sv", "tb/models/fakeram_256x128.sv", "tb/models/fakeram7_128x64.sv", "tb/tb_pkg.sv", "tb/tb_reference_pkg.sv", "tb/tb_converter.sv", "tb/tb_upstream.sv", "tb/tb_error_source.sv", "tb/tb_sum_checker.sv", "tb/tb_error_checker.sv", "tb/tb_syn_checker.sv", "tb/tb_ahb_master.sv", "tb/ulc_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=reset_read", "+test=early_errors", "+test=idle_lap", "+test=short_reset_read", "+test=late_errors"]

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
