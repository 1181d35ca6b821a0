STATUS bit 21 in the testbench: checked in every STATUS read against the bench's own view of the joined lanes, the run lanes_joined, the boot bench's pulse and two-read rule beyond the tolerance, and the boot bench's check of the bit at every core_clk edge through a core reset with the lanes joined (release 1.4)
diff -ru a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -135,6 +135,14 @@
   sampled on the edge.
 - A core register access answers within 16 wait states, an ERROR takes two
   cycles, and during ``hresetn`` the slave answers OKAY with hrdata 0.
+- Every STATUS read on the bus has bits 31:22 at 0 and bit 21 (lanes joined)
+  as the bench expects it. The bench takes ``lane_en`` from the CTRL writes and
+  core resets that it drives, and the joined lanes from its own spans. A lane
+  joins at the start of its block 0, no sooner than 7 cycles after the last
+  sample of that block at the earliest lane and within 30 ns of it at the
+  latest lane, and it has left within 30 ns of the event that takes it down. A
+  read that may be captured inside one of these windows, or while a CTRL write
+  takes effect, accepts either value.
 
 The elastic buffer occupancy, the twelve-cycle error bound inside the lane and
 the Gray pointer steps are asserted in the RTL, not here.
@@ -250,6 +258,17 @@
        the next frame mark, which lies beyond the end of the run
      - 2,700
      - 1.2
+   * - lanes_joined
+     - STATUS bit 21 from the boot on, polled back to back across the join at
+       block 0 and across a converter reset of lane 2 in mid-traffic. Lane 2's
+       bit cleared while it is down (1 again) and set again (0), lane 5's bit
+       cleared while it is joined (still 1), lane 2's rejoin at block 256, the
+       first read served after a core reset with every enabled lane joined
+       (0), every lane enabled while down (0), the join at block 512, and
+       ``lane_en`` cleared three lanes at a time, so that bit 21 stays 1 until
+       the last step and then reads 0
+     - 19,600
+     - 3.8
 
 Lane testbench
 --------------
diff -ru a/tb/tb_ahb_master.sv b/tb/tb_ahb_master.sv
--- a/tb/tb_ahb_master.sv
+++ b/tb/tb_ahb_master.sv
@@ -26,6 +26,8 @@
   int waits;
   real started_at;
   real ended_at;
+  real write_ended_at;
+  real read_started_at;
   int accesses = 0;
   bit busy = 0;
 
@@ -131,6 +133,65 @@
     ended_at = $realtime;
     accesses += 2;
     busy = 0;
+  endtask
+
+  // A write with a read behind it, the read's address phase held in the write's data phase as a pipelining master
+  // issues it, so that the read starts in the cycle in which the write ends. Either transfer may wait.
+  task automatic write_then_read_pipelined(input logic [11:0] write_address, input logic [31:0] data,
+                                      input logic [11:0] read_address, output logic [31:0] read_value);
+    busy = 1;
+    @(posedge hclk);
+    started_at = $realtime;
+
+    // write address phase
+    ahb_hsel <= #(DRIVE_DELAY) 1'b1;
+    ahb_haddr <= #(DRIVE_DELAY) write_address;
+    ahb_htrans <= #(DRIVE_DELAY) NONSEQ;
+    ahb_hwrite <= #(DRIVE_DELAY) 1'b1;
+    ahb_hsize <= #(DRIVE_DELAY) 3'd2;
+    @(posedge hclk);
+    while (!ahb_hreadyout)
+      @(posedge hclk);
+
+    // write data phase, read address phase
+    read_started_at = $realtime;
+    ahb_haddr <= #(DRIVE_DELAY) read_address;
+    ahb_hwrite <= #(DRIVE_DELAY) 1'b0;
+    ahb_hwdata <= #(DRIVE_DELAY) data;
+    waits = 0;
+    forever begin
+      @(posedge hclk);
+      if (ahb_hreadyout)
+        break;
+      waits++;
+      if (waits > wait_limit(write_address) + 1 && !ahb_hresp)
+        fail($sformatf("AHB write of 0x%03h ahead of a read: %0d wait states", write_address, waits));
+    end
+    if (ahb_hresp)
+      fail($sformatf("AHB write of 0x%08h to 0x%03h ahead of a read got ERROR", data, write_address));
+    write_ended_at = $realtime;
+
+    // read data phase
+    ahb_hsel <= #(DRIVE_DELAY) 1'b0;
+    ahb_htrans <= #(DRIVE_DELAY) IDLE;
+    ahb_hwdata <= #(DRIVE_DELAY) 32'hdead_beef;
+    waits = 0;
+    forever begin
+      @(posedge hclk);
+      if (ahb_hreadyout)
+        break;
+      waits++;
+      if (waits > wait_limit(read_address) + 1 && !ahb_hresp)
+        fail($sformatf("AHB read of 0x%03h behind a write: %0d wait states", read_address, waits));
+    end
+    if (ahb_hresp)
+      fail($sformatf("AHB read of 0x%03h behind a write got ERROR", read_address));
+    read_data = ahb_hrdata;
+    read_value = ahb_hrdata;
+    error = 0;
+    ended_at = $realtime;
+    accesses += 2;
+    busy = 0;
   endtask
 
   task automatic write_ok(input logic [11:0] address, input logic [31:0] data);
diff -ru a/tb/ulc_tb.sv b/tb/ulc_tb.sv
--- a/tb/ulc_tb.sv
+++ b/tb/ulc_tb.sv
@@ -311,7 +311,7 @@
     u_ahb.write_ok(ulc_pkg::REG_TAP_SEL, 32'hffff_ffff);
     u_ahb.expect_read(ulc_pkg::REG_TAP_SEL, 32'h0000_017f);
     u_ahb.write_ok(ulc_pkg::REG_STATUS, 32'hffff_ffff);
-    expect_status(32'h0000_03ff, 32'hffe0_0fff, "STATUS after a write to it");
+    expect_status(32'h0020_03ff, 32'hffe0_0fff, "STATUS after a write to it, with every lane joined and bit 21 set");
 
     // STICKY clears the bits written with 1 and keeps the others
     u_ahb.read_ok(ulc_pkg::REG_STICKY, value);
@@ -497,6 +497,189 @@
     note($sformatf("lane %0d converter clock stopped for %0.1f ns", lane, restart - from));
   endtask
 
+  // ---------------------------------------------------------------- lanes joined
+
+  // STATUS bit 21 is 1 while lane_en is not zero and every enabled lane is joined. The bench takes lane_en from the
+  // CTRL writes and core resets that it drives, and the joined lanes from its own spans. A join comes at the start of
+  // block 0, no sooner than the scheduler's 7 cycles after the last sample of that block at the earliest lane and
+  // within JOIN_NS of it at the latest lane. A lane that goes down has left within LEAVE_NS, and a core reset clears
+  // lane_en within RESET_NS. A read whose capture may fall in one of these windows accepts either value.
+  localparam real JOIN_NS = 30.0;
+  localparam real LEAVE_NS = 30.0;
+  localparam real RESET_NS = 10.0;
+
+  // lane_en changes in order, each with the window in which it takes effect
+  real enable_from [$];
+  real enable_until [$];
+  logic [7:0] enable_value [$];
+  int status_reads = 0;
+  int status_either = 0;
+
+  function automatic void lanes_joined_init();
+    enable_from = '{0.0};
+    enable_until = '{0.0};
+    enable_value = '{8'h00};
+    status_reads = 0;
+    status_either = 0;
+  endfunction
+
+  // A write that meets a core reset and still ends with OKAY took effect before the reset, so it goes in ahead of it.
+  function automatic void enable_change(real earliest, real latest, logic [7:0] value);
+    int position = enable_from.size();
+    while (position > 1 && enable_from[position - 1] > earliest)
+      position--;
+    if (position < enable_from.size() && latest > enable_until[position])
+      latest = enable_until[position];
+    enable_from.insert(position, earliest);
+    enable_until.insert(position, latest);
+    enable_value.insert(position, value);
+  endfunction
+
+  // lane_en over [low, high]; returns 0 when a change to another value may take effect inside it
+  function automatic bit enable_over(real low, real high, output logic [7:0] value);
+    value = enable_value[0];
+    for (int index = 1; index < enable_from.size(); index++) begin
+      if (enable_from[index] >= high)
+        break;
+      if (enable_until[index] > low && enable_value[index] != value)
+        return 0;
+      value = enable_value[index];
+    end
+    return 1;
+  endfunction
+
+  // one lane's joined state over [low, high] from its spans
+  function automatic member_t lane_over(int lane, real low, real high);
+    member_t state = MEMBER_OUT;
+    for (int index = 0; index < span_count[lane]; index++) begin
+      real join_low = sample_end(0, 8 * span_first[lane][index] + 7) + 7 * core_period;
+      real join_high = block_end(span_first[lane][index]) + JOIN_NS;
+      real leave_low = span_leave_time[lane][index];
+      real leave_high = leave_low + LEAVE_NS;
+      if (leave_high <= join_low || high <= join_low || low >= leave_high)
+        continue;
+      if (low >= join_high && high <= leave_low)
+        return MEMBER_IN;
+      state = MEMBER_EITHER;
+    end
+    return state;
+  endfunction
+
+  // bit 21 over [low, high]: an enabled lane that is out throughout decides it even when another lane is changing
+  function automatic member_t lanes_joined_over(real low, real high, output logic [7:0] enabled,
+                                                output logic [7:0] joined_lanes);
+    bit unsure = 0;
+    joined_lanes = '0;
+    if (!enable_over(low, high, enabled))
+      return MEMBER_EITHER;
+    for (int lane = 0; lane < LANES; lane++)
+      if (lane_over(lane, low, high) == MEMBER_IN)
+        joined_lanes[lane] = 1'b1;
+    if (enabled == '0)
+      return MEMBER_OUT;
+    for (int lane = 0; lane < LANES; lane++)
+      if (enabled[lane])
+        case (lane_over(lane, low, high))
+          MEMBER_OUT: return MEMBER_OUT;
+          MEMBER_EITHER: unsure = 1;
+          default: ;
+        endcase
+    return unsure ? MEMBER_EITHER : MEMBER_IN;
+  endfunction
+
+  // Check bits 31:21 of a STATUS read. The core side captures it between the address phase and the end of the
+  // transfer, from a register one cycle behind the join state.
+  function automatic void check_lanes_joined(logic [31:0] value, real taken, real ended);
+    logic [7:0] enabled;
+    logic [7:0] joined_lanes;
+    member_t expected = lanes_joined_over(taken - 2 * core_period, ended, enabled, joined_lanes);
+    if (value[31:22] != '0)
+      fail($sformatf("STATUS is 0x%08h, with bits 31:22 not 0", value));
+    status_reads++;
+    if (expected == MEMBER_EITHER) begin
+      status_either++;
+      return;
+    end
+    if (value[21] != (expected == MEMBER_IN))
+      fail($sformatf("STATUS bit 21 is %0b in a read from %0.1f to %0.1f ns, with lane_en 0x%02h and lanes 0x%02h joined",
+                     value[21], taken, ended, enabled, joined_lanes));
+  endfunction
+
+  // Watch the bus for STATUS reads and CTRL writes. The slave ignores transfers on the first three edges after
+  // hresetn, and a CTRL write cut by hresetn leaves lane_en unknown.
+  bit status_pending = 0;
+  bit ctrl_pending = 0;
+  real address_taken = 0.0;
+  int bus_edges = 0;
+
+  function automatic bit bus_transfer(logic [11:0] address, bit write);
+    return ahb_hsel && ahb_htrans[1] && ahb_hwrite == write && ahb_haddr == address && bus_edges > 3;
+  endfunction
+
+  always @(posedge hclk) begin
+    bus_edges = hresetn ? bus_edges + 1 : 0;
+    if (ctrl_pending && !hresetn)
+      fail("bench scenario: hresetn came during a CTRL write");
+    if (ahb_hreadyout) begin
+      if (status_pending && !ahb_hresp && hresetn)
+        check_lanes_joined(ahb_hrdata, address_taken, $realtime);
+      if (ctrl_pending && !ahb_hresp)
+        enable_change(address_taken, $realtime, ahb_hwdata[15:8]);
+      status_pending = bus_transfer(ulc_pkg::REG_STATUS, 1'b0);
+      ctrl_pending = bus_transfer(ulc_pkg::REG_CTRL, 1'b1);
+      address_taken = $realtime;
+    end
+  end
+
+  // the core reset returns lane_en to 0x00
+  always @(negedge core_rst_n)
+    enable_change($realtime, $realtime + RESET_NS, 8'h00);
+
+  // Read STATUS back to back until the given time. Bit 21 starts at first_value and must change exactly changes times.
+  task automatic poll_lanes_joined(input real end_at, input bit first_value, input int changes, input string why);
+    logic [31:0] value;
+    string seen = "";
+    int changed = 0;
+    bit last = first_value;
+    while ($realtime < end_at) begin
+      u_ahb.read_ok(ulc_pkg::REG_STATUS, value);
+      seen = {seen, value[21] ? "1" : "0"};
+      if (value[21] != last)
+        changed++;
+      last = value[21];
+    end
+    if (changed != changes)
+      fail($sformatf("STATUS bit 21 read %s %s, %0d changes from %0b where %0d are due", seen, why, changed,
+                     first_value, changes));
+    note($sformatf("STATUS bit 21 %s: %s", why, seen));
+  endtask
+
+  // Read STATUS from the first hclk cycle after a core reset until a read is served; bit 21 must be 0.
+  task automatic expect_lanes_joined_after_reset();
+    int refused = 0;
+    @(posedge hclk);
+    u_ahb.access(0, ulc_pkg::REG_STATUS, '0, 1);
+    while (u_ahb.error) begin
+      refused++;
+      u_ahb.access(0, ulc_pkg::REG_STATUS, '0, 1);
+      if (u_ahb.error && u_ahb.started_at >= core_released + 40.0)
+        fail($sformatf("a STATUS read %0.1f ns after the core reset got ERROR", u_ahb.started_at - core_released));
+    end
+    if (u_ahb.read_data[21] != 1'b0)
+      fail($sformatf("STATUS is 0x%08h in the first read served after the core reset, with bit 21 set", u_ahb.read_data));
+    note($sformatf("STATUS 0x%08h in the first read served, which started %0.1f ns after the core reset, after %0d ERROR responses",
+                   u_ahb.read_data, u_ahb.started_at - core_released, refused));
+  endtask
+
+  // Release a converter reset just before the edge that carries transfer 0 of a sample; the lane joins at its next mark.
+  task automatic rx_release(input int lane);
+    real release_at = mark_time(lane, 0) - RX_PERIOD / 2.0
+                    + $ceil(($realtime - mark_time(lane, 0) + RX_PERIOD / 2.0) / SAMPLE_PERIOD) * SAMPLE_PERIOD - 0.2;
+    wait_until(release_at);
+    rx_rst_n[lane] = 1'b1;
+    lane_join(lane, frame_after(lane, $realtime, 5 * RX_PERIOD, 2 * RX_PERIOD));
+  endtask
+
   // ---------------------------------------------------------------- runs
 
   // Sustained middle-node traffic with errors 232 blocks late (about 8 us), for throughput and power.
@@ -1177,6 +1360,104 @@
       fail("no chain sum saturated");
   endtask
 
+  // STATUS bit 21 from the boot on. Frame 0: the lanes join at block 0, lane 2's converter is reset in mid-traffic,
+  // and its lane_en bit is cleared and set again while it is down. Lane 5's bit is cleared while it is joined, so it
+  // comes up at the next mark without its bit. Frame 1: lane 2 rejoins at block 256, then a core reset with every
+  // enabled lane joined, and every lane enabled again while down. Frame 2: the lanes join at block 512, and lane_en is
+  // cleared in three steps.
+  task automatic run_lanes_joined();
+    bring_up(0, 0, 1, 0.0, 16);
+    poll_lanes_joined(block_end(0) + 120.0, 0, 1, "from the enable through the join at block 0");
+    wait_block(8);
+    expect_status(32'h0020_00ff, 32'h0020_00ff, "every lane joined");
+
+    // converter reset of lane 2 alone, polled across its start
+    wait_block(46, 0.3);
+    fork
+      poll_lanes_joined($realtime + 160.0, 1, 1, "across the converter reset of lane 2");
+      begin
+        #(40.0);
+        rx_rst_n[2] = 1'b0;
+        lane_leave(2, $realtime);
+      end
+    join
+    wait_block(60);
+    expect_status(32'h0, 32'h0020_0004, "lane 2 in its converter reset");
+    rx_release(2);
+    wait_block(80);
+    expect_status(32'h0, 32'h0020_0004, "lane 2 out of reset, waiting for its next mark");
+
+    // lane_en of the down lane cleared, then set again
+    wait_block(100);
+    write_ctrl(0, 0, 1, 8'hfb);
+    expect_status(32'h0020_00fb, 32'h0020_00ff, "lane 2 down with its bit clear, the others joined");
+    wait_block(120);
+    write_ctrl(0, 0, 1, 8'hff);
+    expect_status(32'h0000_00fb, 32'h0020_00ff, "lane 2 down with its bit set again");
+
+    // lane 5's bit cleared while it is joined: it holds its block and goes down, and bit 21 stays 0 for lane 2
+    wait_block(148, 0.5);
+    write_ctrl(0, 0, 1, 8'hdf);
+    lane_leave(5, u_ahb.started_at);
+    wait_block(152);
+    expect_status(32'h0000_00db, 32'h0020_00ff, "lane 5 disabled and down, lane 2 still down");
+
+    // lane 2 rejoins at block 256, while lane 5 holds its block 0 without its bit
+    wait_until(block_end(FRAME_BLOCKS) - 80.0);
+    poll_lanes_joined(block_end(FRAME_BLOCKS) + 160.0, 0, 1, "across lane 2's join at block 256");
+    expect_status(32'h0020_00df, 32'h0020_00ff, "lane 2 joined, lane 5 down without its bit");
+
+    // core reset with every enabled lane joined; the first read served after it shows 0
+    wait_block(FRAME_BLOCKS + 12, 0.4);
+    expect_status(32'h0020_0000, 32'h0020_0000, "every enabled lane joined before the core reset");
+    @(posedge core_clk);
+    #(0.4 * core_period);
+    core_rst_n = 1'b0;
+    core_reset_assert();
+    #(20.0);
+    @(posedge core_clk);
+    #(0.6 * core_period);
+    core_reset_release(8'h00);
+    lanes_enabled = 8'h00;
+    expect_lanes_joined_after_reset();
+    wait_until(core_released + 45.0);
+    u_ahb.expect_read(ulc_pkg::REG_CTRL, CTRL_RESET);
+    expect_status(32'h0, 32'h0020_00ff, "lane_en at its reset value after the core reset");
+
+    // every lane enabled while down; they join at the next mark
+    wait_block(FRAME_BLOCKS + 40, 0.5);
+    write_ctrl(0, 0, 1);
+    for (int lane = 0; lane < LANES; lane++)
+      lane_join(lane, 2);
+    expect_status(32'h0, 32'h0020_00ff, "every lane enabled and down");
+
+    wait_until(block_end(2 * FRAME_BLOCKS) - 80.0);
+    poll_lanes_joined(block_end(2 * FRAME_BLOCKS) + 160.0, 0, 1, "across the join at block 512");
+    expect_status(32'h0020_00ff, 32'h0020_00ff, "every lane joined in frame 2");
+
+    // clear lane_en three lanes at a time, which keeps every change within the sum search
+    wait_block(2 * FRAME_BLOCKS + 21, 0.5);
+    write_ctrl(0, 0, 1, 8'hf8);
+    for (int lane = 0; lane < 3; lane++)
+      lane_leave(lane, u_ahb.started_at);
+    poll_lanes_joined($realtime + 120.0, 1, 0, "with lanes 0 to 2 disabled");
+    wait_block(2 * FRAME_BLOCKS + 29, 0.5);
+    write_ctrl(0, 0, 1, 8'hc0);
+    for (int lane = 3; lane < 6; lane++)
+      lane_leave(lane, u_ahb.started_at);
+    poll_lanes_joined($realtime + 120.0, 1, 0, "with lanes 0 to 5 disabled");
+    wait_block(2 * FRAME_BLOCKS + 37, 0.5);
+    write_ctrl(0, 0, 1, 8'h00);
+    for (int lane = 6; lane < LANES; lane++)
+      lane_leave(lane, u_ahb.started_at);
+    expect_status(32'h0, 32'h0020_0000, "lane_en all clear");
+    wait_block(2 * FRAME_BLOCKS + 42);
+    expect_status(32'h0, 32'h0020_00ff, "lane_en all clear, every lane down");
+
+    if (status_either == 0)
+      fail("bench scenario: no STATUS read fell in the window of a join, a leave or a lane_en change");
+  endtask
+
   // ---------------------------------------------------------------- main
 
   real limit_ns = 0.0;
@@ -1191,6 +1472,7 @@
   initial begin
     string name;
     reference_init();
+    lanes_joined_init();
     if (!$value$plusargs("test=%s", name))
       name = "workload";
     test_name = name;
@@ -1209,6 +1491,7 @@
       "chain_end": limit_ns = block_end(FRAME_BLOCKS + 40);
       "lane_enable": limit_ns = block_end(90);
       "lane_reset": limit_ns = block_end(2 * FRAME_BLOCKS + 50);
+      "lanes_joined": limit_ns = block_end(2 * FRAME_BLOCKS + 60);
       default: fail($sformatf("unknown test %s", name));
     endcase
 
@@ -1224,10 +1507,13 @@
       "chain_end": run_chain_end();
       "lane_enable": run_lane_enable();
       "lane_reset": run_lane_reset();
+      "lanes_joined": run_lanes_joined();
       default: ;
     endcase
 
     close_search();
+    note($sformatf("STATUS bit 21 checked in %0d reads, %0d of them near a change, where either value passes", status_reads,
+                   status_either));
     note($sformatf("%0d forwarded and %0d own sums, %0d err_out words, %0d syn_out samples, %0d tap events checked",
                    u_sums.forwarded_words, u_sums.own_words, u_err_out.words, u_syn.checked, event_count));
     if (u_sums.bursts < 32)
diff -ru a/tests/boot/boot_tb.sv b/tests/boot/boot_tb.sv
--- a/tests/boot/boot_tb.sv
+++ b/tests/boot/boot_tb.sv
@@ -10,6 +10,7 @@
   localparam int FIRST_OVERFLOW = TOLERANCE + 2;
   localparam int STAY_BLOCKS = 40;
   localparam logic [31:0] LANE_STICKY = 32'h0000_ffff;
+  localparam real TWO_READS_NS = 50.0;
 
   logic core_clk = 1'b0;
   logic hclk = 1'b0;
@@ -142,8 +143,10 @@
     end
   end
 
+  // hclk phase from +hclk_offset_ns, which moves the CTRL write against the lanes' block 0
   initial begin
     real edge_time = 0.37;
+    void'($value$plusargs("hclk_offset_ns=%f", edge_time));
     forever begin
       #(edge_time - $realtime);
       hclk = ~hclk;
@@ -154,15 +157,18 @@
   always @(posedge core_clk)
     cycle <= cycle + 1;
 
-  // Block starts as the lanes see them. The second start after the count is cleared is the join after a late boot.
+  // Block starts as the lanes see them. The first start after a lane has overflowed, gone down and come up again is
+  // its join after a late boot.
   logic [LANES-1:0] ready_seen = '0;
   longint ready_rise [LANES];
   int late_by [LANES];
   int starts [LANES] = '{default: 0};
   int last_block [LANES] = '{default: -1};
-  int join_block [LANES];
+  int join_block [LANES] = '{default: -1};
   int join_sample [LANES];
   logic [LANES-1:0] overflowed = '0;
+  logic [LANES-1:0] down_again = '0;
+  logic [LANES-1:0] up_again = '0;
   bit measuring = 0;
   int measured = 0;
 
@@ -178,20 +184,183 @@
         end
         starts[lane]++;
         last_block[lane] = int'(dut.u_sched.start_block);
-        if (starts[lane] == 2) begin
+        if (up_again[lane] && join_block[lane] < 0) begin
           join_block[lane] = last_block[lane];
           join_sample[lane] = sample_at($realtime);
         end
       end
       if (dut.sts_overflow[lane])
         overflowed[lane] = 1'b1;
+      if (overflowed[lane] && !dut.blk_up[lane])
+        down_again[lane] = 1'b1;
+      if (down_again[lane] && dut.blk_up[lane])
+        up_again[lane] = 1'b1;
     end
   end
 
+  // The bench's own view of the join state for STATUS bit 21: a lane is in step from a block start that includes it
+  // until a start leaves it out or it goes down, and lane_en is what the bench writes, taken from the address phase
+  // of the write. Bit 21 is 1 while lane_en is not zero and every enabled lane is in step and up.
+  localparam real VIEW_NS = 4.0;
+  logic [LANES-1:0] in_step = '0;
+  logic [LANES-1:0] enabled = '0;
+  bit joined_view = 0;
+  real view_changes [$];
+  real write_from = -1.0e18;
+  real write_until = -1.0e18;
+  int status_reads = 0;
+  int status_either = 0;
+
+  always @(posedge core_clk) begin
+    bit view;
+    if (dut.blk_start != '0)
+      in_step = dut.blk_start;
+    in_step &= dut.blk_up;
+    if (!core_rst_n)
+      in_step = '0;
+    view = (in_step & enabled) == enabled && enabled != '0;
+    if (view != joined_view)
+      view_changes.push_back($realtime);
+    joined_view = view;
+  end
+
+  // Check bits 31:21 of a STATUS read against the view. A view change or a CTRL write within VIEW_NS of the read
+  // makes either value pass, since the design sees the lanes one boundary register later and the bit a cycle after.
+  function automatic void check_lanes_joined(logic [31:0] value, real taken, real ended);
+    bit near = write_until > taken - VIEW_NS && write_from < ended;
+    foreach (view_changes[index])
+      if (view_changes[index] > taken - VIEW_NS && view_changes[index] < ended + VIEW_NS)
+        near = 1;
+    if (value[31:22] != '0)
+      fail($sformatf("STATUS is 0x%08h, with bits 31:22 not 0", value));
+    status_reads++;
+    if (near) begin
+      status_either++;
+      return;
+    end
+    if (value[21] != joined_view)
+      fail($sformatf("STATUS bit 21 is %0b in a read from %0.1f to %0.1f ns, while the lanes in step are 0x%02h and lane_en 0x%02h",
+                     value[21], taken, ended, in_step, enabled));
+  endfunction
+
+  // watch the bus for STATUS reads
+  bit status_pending = 0;
+  real address_taken = 0.0;
+
+  always @(posedge hclk) begin
+    if (ahb_hreadyout) begin
+      if (status_pending && !ahb_hresp)
+        check_lanes_joined(ahb_hrdata, address_taken, $realtime);
+      status_pending = ahb_hsel && ahb_htrans[1] && !ahb_hwrite && ahb_haddr == ulc_pkg::REG_STATUS;
+      address_taken = $realtime;
+    end
+  end
+
+  // STATUS bit 21 at every core_clk edge, as STATUS presents it (dut.u_ahb.status[21]). After an edge at which
+  // top_ahb's core reset (dut.u_ahb.core_rst_n) is asserted it must be 0, and after any other edge it must equal
+  // (joined == lane_en) && lane_en != 0 as that edge saw it, with the scheduler's joined (dut.u_sched.joined) and
+  // CTRL's lane_en (dut.u_ahb.ctrl_lane_en). The bus can't aim a read at the cycle of a join or leave, nor read a core
+  // register during a core reset, so the bit's timing and its clear are checked here and not in the reads.
+  logic bit21_expected = 1'bx;
+  logic bit21_reset_n;
+  logic [LANES-1:0] bit21_joined;
+  logic [LANES-1:0] bit21_lane_en;
+  int bit21_edges = 0;
+  int bit21_rises = 0;
+  int bit21_falls = 0;
+  int bit21_cleared = 0;
+
+  always @(posedge core_clk) begin
+    logic next_value;
+    if (!$isunknown(bit21_expected) && dut.u_ahb.status[21] !== bit21_expected)
+      fail($sformatf("STATUS bit 21 is %b, expected %b from the edge before (core_rst_n %b, joined 0x%02h, lane_en 0x%02h)",
+                     dut.u_ahb.status[21], bit21_expected, bit21_reset_n, bit21_joined, bit21_lane_en));
+
+    // sample the register's inputs before the edge updates them
+    bit21_reset_n = dut.u_ahb.core_rst_n;
+    bit21_joined = dut.u_sched.joined;
+    bit21_lane_en = dut.u_ahb.ctrl_lane_en;
+    if (bit21_reset_n === 1'b0)
+      next_value = 1'b0;
+    else if (bit21_reset_n === 1'b1)
+      next_value = bit21_joined == bit21_lane_en && bit21_lane_en != '0;
+    else
+      next_value = 1'bx;
+
+    // count the changes once the first reset has made the bit known
+    if (!$isunknown(bit21_expected)) begin
+      if ($isunknown(next_value))
+        fail($sformatf("STATUS bit 21's next value is unknown (core_rst_n %b, joined 0x%02h, lane_en 0x%02h)",
+                       bit21_reset_n, bit21_joined, bit21_lane_en));
+      bit21_edges++;
+      if (bit21_expected && !bit21_reset_n)
+        bit21_cleared++;
+      else if (bit21_expected && !next_value)
+        bit21_falls++;
+      else if (!bit21_expected && next_value)
+        bit21_rises++;
+    end
+    bit21_expected = next_value;
+  end
+
   function automatic logic [31:0] ctrl_value(logic [7:0] lanes);
     return {16'h0, lanes, 4'(STEP), 1'b0, 1'b0, 1'b0, 1'b1};
   endfunction
 
+  // Write lane_en; with read_after set, STATUS is read in the cycle in which the write ends, as a pipelining master
+  // does, into status_after.
+  logic [31:0] status_after;
+
+  task automatic write_lanes(input logic [7:0] lanes, input bit read_after = 0);
+    write_from = $realtime;
+    write_until = 1.0e18;
+    fork
+      if (read_after)
+        u_ahb.write_then_read_pipelined(ulc_pkg::REG_CTRL, ctrl_value(lanes), ulc_pkg::REG_STATUS, status_after);
+      else
+        u_ahb.write_ok(ulc_pkg::REG_CTRL, ctrl_value(lanes));
+      begin
+        @(posedge hclk);
+        enabled = lanes;
+      end
+    join
+    write_until = read_after ? u_ahb.write_ended_at : $realtime;
+  endtask
+
+  // Poll STATUS as software does after it enables lanes: bit 21 counts only when two reads that start at least 50 ns
+  // apart both return 1. The first read may be one already made, which started at first_started. Sets reader_joined
+  // when the reader took the lanes as joined before end_at, with the values read in reader_seen.
+  bit reader_joined;
+  bit reader_done;
+  string reader_seen;
+
+  task automatic two_reads(input real end_at, input bit first_made = 0, input logic [31:0] first_value = '0,
+                           input real first_started = 0.0);
+    logic [31:0] value;
+    real started;
+    reader_joined = 0;
+    reader_done = 0;
+    reader_seen = "";
+    while (!reader_joined && $realtime < end_at) begin
+      if (first_made) begin
+        value = first_value;
+        started = first_started;
+      end else begin
+        u_ahb.read_ok(ulc_pkg::REG_STATUS, value);
+        started = u_ahb.started_at;
+      end
+      first_made = 0;
+      reader_seen = {reader_seen, value[21] ? "1" : "0"};
+      if (value[21]) begin
+        wait_until(started + TWO_READS_NS);
+        u_ahb.read_ok(ulc_pkg::REG_STATUS, value);
+        reader_seen = {reader_seen, value[21] ? "-1" : "-0"};
+        reader_joined = value[21];
+      end
+    end
+    reader_done = 1;
+  endtask
+
   task automatic wait_until(input real at);
     if (at > $realtime)
       #(at - $realtime);
@@ -207,7 +376,8 @@
   endtask
 
   // Wait until every lane holds block 0 with no lane enabled, then enable all eight delay cycles after the last
-  // of them became ready. Returns with each lane's start measured beyond the scheduler's 7.
+  // of them became ready, with a STATUS read behind the write and a reader that goes on from it. Returns with each
+  // lane's start measured beyond the scheduler's 7.
   task automatic boot(input int frame, input int delay);
     wait (dut.blk_ready == '1);
     if (dut.joined != '0)
@@ -217,7 +387,11 @@
     measured = 0;
     measuring = 1;
     repeat (delay) @(posedge core_clk);
-    u_ahb.write_ok(ulc_pkg::REG_CTRL, ctrl_value(8'hff));
+    boot_changes = view_changes.size();
+    write_lanes(8'hff, 1);
+    fork
+      two_reads($realtime + 300.0, 1, status_after, u_ahb.read_started_at);
+    join_none
     wait (measured > 0);
     @(posedge core_clk);
     measuring = 0;
@@ -231,15 +405,23 @@
 
   // watchdog
   initial begin
-    #(sample_end(LANES - 1, 8 * (2 * FRAME_BLOCKS + STAY_BLOCKS + 8)));
+    #(sample_end(LANES - 1, 8 * (2 * FRAME_BLOCKS + STAY_BLOCKS + 16)));
     fail("watchdog: the run did not reach its last block");
   end
 
   // Frame 0 is booted within the tolerance and every lane joins at once. The lanes are then disabled, go down
   // without a sticky bit and come up at the mark of frame 1 with no lane joined. Frame 1 is booted beyond the
-  // tolerance, so every lane overflows, goes down with its sticky bits, and joins at the mark of frame 2.
+  // tolerance, so the lanes started 44 cycles late or more overflow, go down with their sticky bits, and join at the
+  // mark of frame 2. A lane started 43 cycles late overflows only at the worst phase of its converter clock, and the
+  // others stay joined. STATUS bit 21 rises at the late boot and falls when the first lane overflows, and a reader
+  // that takes it only from two reads of 1 at least 50 ns apart must not take the lanes as joined. The run ends with a
+  // core reset while every lane is joined.
   int delay_within = 34;
   int delay_beyond = 38;
+  logic [LANES-1:0] beyond;
+  int boot_changes;
+  int frame_starts [LANES];
+  real pulse_ns;
 
   initial begin
     void'($value$plusargs("delay_within=%d", delay_within));
@@ -255,13 +437,18 @@
     hresetn = 1'b1;
     #(25.0);
     rx_rst_n = '1;
-    u_ahb.write_ok(ulc_pkg::REG_CTRL, ctrl_value(8'h00));
+    write_lanes(8'h00);
 
     // boot within the tolerance
     boot(0, delay_within);
     foreach (late_by[lane])
       if (late_by[lane] > TOLERANCE)
         fail($sformatf("bench scenario: lane %0d started %0d cycles late, beyond the tolerance", lane, late_by[lane]));
+    wait (reader_done);
+    if (!reader_joined)
+      fail($sformatf("a reader of two STATUS reads 50 ns apart did not take the lanes as joined after the boot: %s",
+                     reader_seen));
+    note($sformatf("frame 0: STATUS bit 21 read %s, taken as joined", reader_seen));
     wait (last_block[0] == STAY_BLOCKS && last_block[LANES - 1] == STAY_BLOCKS);
     for (int lane = 0; lane < LANES; lane++)
       if (starts[lane] != STAY_BLOCKS + 1 || overflowed[lane] || !dut.blk_up[lane])
@@ -272,44 +459,99 @@
     expect_register(ulc_pkg::REG_STICKY, "STICKY", 32'h0, LANE_STICKY, "no lane event after the boot");
 
     // disable every lane; they go down without a sticky bit
-    u_ahb.write_ok(ulc_pkg::REG_CTRL, ctrl_value(8'h00));
+    write_lanes(8'h00);
     wait_until(sample_end(LANES - 1, 8 * (STAY_BLOCKS + 8)));
     expect_register(ulc_pkg::REG_STATUS, "STATUS", 32'h0, 32'h0000_00ff, "every lane down after it was disabled");
     expect_register(ulc_pkg::REG_STICKY, "STICKY", 32'h0, LANE_STICKY, "no sticky bit for a disabled lane");
 
-    // boot beyond the tolerance at the mark of frame 1
+    // boot beyond the tolerance at the mark of frame 1, and read STATUS from the start as software does
     overflowed = '0;
+    down_again = '0;
+    up_again = '0;
     foreach (starts[lane])
       starts[lane] = 0;
     boot(1, delay_beyond);
+    wait (reader_done);
     foreach (late_by[lane])
-      if (late_by[lane] < FIRST_OVERFLOW)
-        fail($sformatf("bench scenario: lane %0d started only %0d cycles late", lane, late_by[lane]));
+      beyond[lane] = late_by[lane] > TOLERANCE;
+    if (beyond == '0)
+      fail("bench scenario: no lane was started beyond the tolerance");
+
+    // The lanes beyond the tolerance overflow, which ends the join state of the boot within 50 ns
     wait_until(sample_end(LANES - 1, 8 * (FRAME_BLOCKS + 8)));
-    if (overflowed != '1)
-      fail($sformatf("lanes that overflowed after the late boot: 0x%02h", overflowed));
-    expect_register(ulc_pkg::REG_STATUS, "STATUS", 32'h0, 32'h0000_00ff, "every lane down after its overflow");
-    expect_register(ulc_pkg::REG_STICKY, "STICKY", 32'h0000_ffff, LANE_STICKY, "overflow and drop of every lane");
+    for (int lane = 0; lane < LANES; lane++) begin
+      if (late_by[lane] >= FIRST_OVERFLOW && !overflowed[lane])
+        fail($sformatf("lane %0d started %0d cycles late and did not overflow", lane, late_by[lane]));
+      if (late_by[lane] <= TOLERANCE && overflowed[lane])
+        fail($sformatf("lane %0d started %0d cycles late, within the tolerance, and overflowed", lane, late_by[lane]));
+    end
+    if (overflowed == '0)
+      fail("bench scenario: no lane overflowed after the late boot");
+    if (view_changes.size() != boot_changes + 2)
+      fail($sformatf("the join state changed %0d times after the late boot, not once up and once down",
+                     view_changes.size() - boot_changes));
+    pulse_ns = view_changes[boot_changes + 1] - view_changes[boot_changes];
+    note($sformatf("frame 1: lanes 0x%02h overflowed, and the join state of the late boot held for %0.1f ns (%0d cycles)",
+                   overflowed, pulse_ns, int'(pulse_ns / core_period)));
+    if (pulse_ns >= TWO_READS_NS)
+      fail($sformatf("the join state held for %0.1f ns after the late boot, so two reads %0.0f ns apart can both see it",
+                     pulse_ns, TWO_READS_NS));
+    if (reader_joined)
+      fail($sformatf("a reader of two STATUS reads 50 ns apart took the lanes as joined after the late boot: %s",
+                     reader_seen));
+    if (reader_seen[0] != "1")
+      fail($sformatf("bench scenario: the STATUS read behind the late boot's write did not show bit 21: %s", reader_seen));
+    note($sformatf("frame 1: STATUS bit 21 read %s, not taken as joined", reader_seen));
+    expect_register(ulc_pkg::REG_STATUS, "STATUS", {24'h0, ~overflowed}, 32'h0020_00ff,
+                    "the lanes that overflowed down, the others up");
+    expect_register(ulc_pkg::REG_STICKY, "STICKY", {16'h0, overflowed, overflowed}, LANE_STICKY,
+                    "overflow and drop of the lanes that overflowed");
+    // A lane that overflowed may still be in the next start when the scheduler had not yet seen it go down
     foreach (starts[lane])
-      if (starts[lane] != 1)
-        fail($sformatf("lane %0d was started again before the next mark", lane));
-    note("every lane overflowed and went down after the late boot");
+      if (overflowed[lane] && (starts[lane] > 2 || join_block[lane] >= 0))
+        fail($sformatf("lane %0d was started %0d times after the late boot, before the next mark", lane, starts[lane]));
+    frame_starts = starts;
+    note("the lanes beyond the tolerance overflowed and went down after the late boot");
     u_ahb.write_ok(ulc_pkg::REG_STICKY, LANE_STICKY);
 
-    // join at the mark of frame 2
+    // the lanes that overflowed join at the mark of frame 2, and the others stay joined
     wait (last_block[0] == STAY_BLOCKS && last_block[LANES - 1] == STAY_BLOCKS);
     for (int lane = 0; lane < LANES; lane++) begin
-      if (join_block[lane] != 0 || join_sample[lane] < 2 * FRAME_SAMPLES)
+      if (overflowed[lane] && (join_block[lane] != 0 || join_sample[lane] < 2 * FRAME_SAMPLES))
         fail($sformatf("lane %0d: first start after the overflow at block %0d, sample %0d", lane, join_block[lane],
                        join_sample[lane]));
-      if (starts[lane] != STAY_BLOCKS + 2 || !dut.blk_up[lane])
-        fail($sformatf("lane %0d: %0d starts to block %0d of frame 2, up %0b", lane, starts[lane] - 1, STAY_BLOCKS,
-                       dut.blk_up[lane]));
+      if (starts[lane] != (overflowed[lane] ? frame_starts[lane] + STAY_BLOCKS + 1 : FRAME_BLOCKS + STAY_BLOCKS + 1)
+          || !dut.blk_up[lane])
+        fail($sformatf("lane %0d: %0d starts since the late boot to block %0d of frame 2, up %0b", lane, starts[lane],
+                       STAY_BLOCKS, dut.blk_up[lane]));
     end
-    note($sformatf("every lane joined at the mark of frame 2 and was started in each of blocks 0 to %0d",
+    note($sformatf("every lane that overflowed joined at the mark of frame 2, and each lane was started in blocks 0 to %0d",
                    STAY_BLOCKS));
-    expect_register(ulc_pkg::REG_STATUS, "STATUS", 32'h0000_00ff, 32'h0000_00ff, "every lane up in frame 2");
+    two_reads($realtime + 300.0);
+    if (!reader_joined)
+      fail($sformatf("a reader of two STATUS reads 50 ns apart did not take the lanes as joined in frame 2: %s",
+                     reader_seen));
+    expect_register(ulc_pkg::REG_STATUS, "STATUS", 32'h0020_00ff, 32'h0020_00ff, "every lane joined in frame 2");
     expect_register(ulc_pkg::REG_STICKY, "STICKY", 32'h0, LANE_STICKY, "no lane event after the join");
+
+    // core reset with every lane joined; bit 21 clears with lane_en
+    @(posedge core_clk);
+    core_rst_n <= #(DRIVE_DELAY) 1'b0;
+    enabled = '0;
+    repeat (8) @(posedge core_clk);
+    core_rst_n <= #(DRIVE_DELAY) 1'b1;
+    note("core reset of 8 cycles with every lane joined");
+    wait_until($realtime + 60.0);
+    expect_register(ulc_pkg::REG_STATUS, "STATUS", 32'h0, 32'h0020_0000, "bit 21 cleared by the core reset");
+
+    // the edge check must have seen a join, a leave and a clear
+    if (bit21_rises == 0 || bit21_falls == 0 || bit21_cleared == 0)
+      fail($sformatf("bench scenario: STATUS bit 21 rose %0d times, fell %0d times outside a reset, was set at %0d resets",
+                     bit21_rises, bit21_falls, bit21_cleared));
+    note($sformatf("STATUS bit 21 checked at %0d core_clk edges: %0d rises, %0d falls outside a reset, set at %0d resets",
+                   bit21_edges, bit21_rises, bit21_falls, bit21_cleared));
+    note($sformatf("STATUS bit 21 checked in %0d reads, %0d of them near a change, where either value passes",
+                   status_reads, status_either));
     $display("BENCH PASS");
     $finish;
   end
