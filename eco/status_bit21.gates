# STATUS bit 21 in spare gates
# kind   output            inputs, in the cell's pin order (A1 A2 B1 B2, A B or A)

# Lane terms. Each lane reads the nets that the routed top carries on M5 and below with setup slack to spare: joined
# for lanes 0 to 3, its complement for lanes 4, 6 and 7, and for lane 5, whose joined runs on M6 and whose complement
# lies on the top's worst path, its in_step and up registers.
oai22    missing02         tap:lane_en_n[0] tap:joined[0] tap:lane_en_n[2] tap:joined[2]
oai22    missing13         tap:lane_en_n[1] tap:joined[1] tap:lane_en_n[3] tap:joined[3]
inv      up5_n             tap:up[5]
nor2     steady5           tap:in_step_n[5] up5_n
nor2     missing5          tap:lane_en_n[5] steady5
aoi22    steady46          tap:lane_en[4] tap:joined_n[4] tap:lane_en[6] tap:joined_n[6]
nand2    steady7           tap:lane_en[7] tap:joined_n[7]

# every enabled lane joined, one at least, out of reset
nor2     steady0123        missing02 missing13
nand2    missing467        steady46 steady7
nor2     steady4567        missing5 missing467
nand2    missing_any       steady0123 steady4567
nand2    idle              tap:any_joined tap:core_rst_n
nor2     lanes_joined_d    missing_any idle

# the register on core_clk, clear in reset; QN holds the complement
flop     lanes_joined_n    lanes_joined_d u_ahb.lanes_joined

# read data bit 21: the STATUS read term joins the existing next state
nand2    status_read_n     tap:capture tap:is_status
inv      rdata21_d_n       tap:rdata21_d
oai22    rdata21_next      status_read_n lanes_joined_n rdata21_d_n rdata21_d_n
load     u_ahb.resp_rdata[21] rdata21_next
