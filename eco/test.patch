Enable the lanes by CTRL where the tests rely on them, since CTRL.lane_en resets to 0x00, add the run lane_reset and the lane testbench's +expect_overflow, and reset lane_en to 0 in the reference model
diff -ru a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -300,9 +300,14 @@
 
 # node
 
+def enable_lanes(node, lanes=0xFF):
+    node.register_write("CTRL", (node.registers["CTRL"] & ~0xFF00) | lanes << 8)
+
+
 def test_node():
     rng = numpy.random.default_rng(4)
     node = model.Node(taps=4, first=True, last=True)
+    enable_lanes(node)
     lane = model.Lane(4)
     started = {0, 2, 5}
     for n in range(24):
@@ -320,6 +325,7 @@
 
     # check one lane against the started set: lane 2 alone
     solo = model.Node(taps=4)
+    enable_lanes(solo)
     rng = numpy.random.default_rng(4)
     for n in range(24):
         samples = {k: [tuple(int(v) for v in row)
@@ -345,6 +351,7 @@
     # check the lap window: sums stored and never passed pair with a burst of the next frame, until a frame
     # with no lane joined clears them
     late = model.Node(taps=4, first=False, last=False)
+    enable_lanes(late)
     stored = [late.block(n, {3: [(900, -700)] * 8}) for n in range(30)]
     for n in range(20):
         late.chain(n, [(0, 0)] * 16)
@@ -359,11 +366,42 @@
 
     # check the upstream add
     middle = model.Node(taps=4, first=False, last=False)
+    enable_lanes(middle)
     local = middle.block(0, {1: [(2047, 0)] * 8})
     sums, _ = middle.chain(0, [(7, -7)] * 16)
     check_equal(sums, [model.chain_add((7, -7), value)[0] for value in local], "middle node add")
 
 
+def test_lane_enable():
+    node = model.Node(taps=4, first=False, last=False)
+    check_equal(node.registers["CTRL"], 0x000000D0, "CTRL after the reset")
+    samples = {k: [(300 * (k + 1), -200 * k)] * 8 for k in range(8)}
+    upstream = [(1000 + m, -1000 - m) for m in range(16)]
+
+    # check that no lane takes part before lane_en is set, so the upstream sums pass unchanged
+    check_equal(node.block(0, samples), [(0, 0)] * 16, "local sums with no lane enabled")
+    assert node.local_store == {}, "a block was stored with no lane enabled"
+    sums, _ = node.chain(0, upstream)
+    check_equal(sums, upstream, "forwarded sums with no lane enabled")
+    assert node.sticky["local_missing"], "missing local sum not flagged"
+
+    # check that a lane enabled in mid-frame joins at the next block 0
+    enable_lanes(node, 0x04)
+    check_equal(node.block(5, samples), [(0, 0)] * 16, "lane 2 enabled at block 5")
+    lane = model.Lane(4)
+    _, sub, _ = lane.process(256, samples[2])
+    check_equal(node.block(256, samples), sub, "lane 2 joined at block 256")
+    check_equal(node.joined, {2}, "joined lanes")
+
+    # check that a cleared bit takes the lane out from the next block, and a core reset clears every bit
+    enable_lanes(node, 0x00)
+    check_equal(node.block(257, samples), [(0, 0)] * 16, "lane 2 disabled at block 257")
+    check_equal(node.joined, set(), "joined lanes after the clear")
+    enable_lanes(node, 0x04)
+    node.reset()
+    check_equal(node.block(512, samples), [(0, 0)] * 16, "no lane after a core reset")
+
+
 def test_register_write_at_reset():
     node = model.Node(taps=3)
     check_equal(node.register_write("CTRL", 0xFFFF5A93), "OKAY", "CTRL write")
@@ -391,6 +429,7 @@
     test_study_arrays,
     test_port_words,
     test_node,
+    test_lane_enable,
     test_register_write_at_reset,
 ]
 
diff -ru a/model/ulc_model.py b/model/ulc_model.py
--- a/model/ulc_model.py
+++ b/model/ulc_model.py
@@ -20,8 +20,8 @@
 SYN_W = 16
 REC_X_W = 14
 
-# writable core registers and their reset values
-CORE_REGISTER_RESET = {"CTRL": 0x0000FFD0, "TAP_SEL": 0, "TAP_WI": 0, "TAP_WQ": 0}
+# writable core registers and their reset values; no lane is enabled after a core reset
+CORE_REGISTER_RESET = {"CTRL": 0x000000D0, "TAP_SEL": 0, "TAP_WI": 0, "TAP_WQ": 0}
 CORE_REGISTER_MASK = {"CTRL": 0x0000FFF7, "TAP_SEL": 0x0000017F, "TAP_WI": 0x0003FFFF, "TAP_WQ": 0x0003FFFF}
 
 _proto_cache = {}
@@ -452,9 +452,11 @@
     """One node at block level.
 
     Block numbers carry the lap: n mod 256 is the block in frame, bit 8 the lap,
-    so callers may pass a running block count. Call block() for each started
-    block, chain() when its upstream burst passes, error() for each error burst.
-    The lanes of the last started block are the joined ones, until they go down."""
+    so callers may pass a running block count. Call block() for each block with
+    the lanes that hold it, chain() when its upstream burst passes, error() for
+    each error burst. A lane takes part only while its CTRL.lane_en bit is set,
+    and one that was not joined joins only at a block 0. The lanes of the last
+    started block are the joined ones, until they go down."""
 
     def __init__(self, taps=4, first=True, last=True, step=STEP_RESET, adapt=True):
         self.taps = taps
@@ -490,13 +492,31 @@
         self.hist[lane].clear()
         self.joined.discard(lane)
 
+    def lane_enabled(self, lane):
+        return (self.registers["CTRL"] >> (8 + lane)) & 1 == 1
+
+    def started(self, block_number, lanes):
+        """Lanes that the scheduler starts for block n out of those that hold it."""
+        return {lane for lane in lanes
+                if self.lane_enabled(lane) and (lane in self.joined or block_number % FRAME_BLOCKS == 0)}
+
     def block(self, block_number, lane_samples):
-        """Process block n in the started set; lane_samples = {lane: 8 samples}.
-        Returns the 16 local sums and stores them for chain()."""
+        """Process block n; lane_samples = {lane: 8 samples} of the lanes that hold it.
+        Only the started lanes take part. Returns the 16 local sums and stores them
+        for chain(), or zero sums and no store when no lane is started."""
         outputs = []
         update = block_number % UPDATE_EVERY == 0
         slot = (block_number // UPDATE_EVERY) % HIST_SLOTS
+        lane_samples = {lane: lane_samples[lane] for lane in self.started(block_number, lane_samples)}
+
+        # a joined lane that is not started holds its block and goes down
+        for lane in self.joined - set(lane_samples):
+            self.lane_down(lane)
         self.joined = set(lane_samples)
+
+        # with no lane started the block does not start, so nothing is stored
+        if not lane_samples:
+            return [(0, 0)] * SUBBANDS
         for lane, samples in sorted(lane_samples.items()):
             _, sub, records = self.lanes[lane].process(block_number, samples)
             outputs.append(sub)
diff -ru a/tb/lane_tb.sv b/tb/lane_tb.sv
--- a/tb/lane_tb.sv
+++ b/tb/lane_tb.sv
@@ -89,8 +89,10 @@
   // Scheduler of one lane. blk_start comes START_CYCLE cycles after blk_ready rises, and hold cycles
   // later still for block HOLD_BLOCK. A lane that was started is not waited for until blk_ready has fallen.
   // With never_start the lane is not started from block HOLD_BLOCK on, so it must overflow and go down.
+  // With expect_overflow the hold of block HOLD_BLOCK must overflow the buffer and take the lane down too.
   int hold = 0;
   bit never_start = 0;
+  bit expect_overflow = 0;
   bit overflow_seen = 0;
   bit drop_seen = 0;
   bit joined = 0;
@@ -143,7 +145,21 @@
   int blocks_checked = 0;
 
   always @(posedge core_clk) begin
-    if (!failed && joined && never_start) begin
+    if (!failed && joined && expect_overflow) begin
+      if (sts_overflow && !overflow_seen)
+        note($sformatf("the elastic buffer overflowed, block 16 held %0d cycles", hold));
+      if (sts_drop && !drop_seen)
+        note("the lane went down");
+      if (sts_drop && !overflow_seen && !sts_overflow)
+        fail("the lane went down before its buffer overflowed");
+      if (blk_up && drop_seen)
+        fail("the lane is up again after it went down, with no frame mark");
+      if (blk_up && overflow_seen)
+        fail("the lane is still up in the cycle after its buffer overflowed");
+      overflow_seen |= sts_overflow;
+      drop_seen |= sts_drop;
+    end
+    else if (!failed && joined && never_start) begin
       if (sts_overflow && !overflow_seen)
         note("the elastic buffer of the lane that is not started overflowed");
       if (sts_drop && !drop_seen)
@@ -207,6 +223,10 @@
       never_start = 1;
       test_name = "never_start";
     end
+    if ($test$plusargs("expect_overflow")) begin
+      expect_overflow = 1;
+      test_name = $sformatf("hold=%0d,expect_overflow", hold);
+    end
     load_vectors();
     note($sformatf("TAPS %0d, core period %0.6f ns, block %0d held %0d cycles", ulc_pkg::TAPS, core_period,
                    HOLD_BLOCK, hold));
@@ -230,6 +250,21 @@
       $display("BENCH PASS");
       $finish;
     end
+
+    // A hold that overflows the buffer takes the lane down, and it stays down to the next mark. The held block
+    // still runs a pass if it was started before the lane went down.
+    if (expect_overflow) begin
+      wait (blocks_checked == HOLD_BLOCK);
+      #(sample_end(0, 8 * (HOLD_BLOCK + 6)) - $realtime);
+      if (!overflow_seen || !drop_seen)
+        fail($sformatf("hold of %0d cycles: overflow %0b, drop %0b six blocks on", hold, overflow_seen, drop_seen));
+      if (start_block.size() != 0 || word != 0 || blocks_checked != next_block)
+        fail($sformatf("%0d blocks started and %0d checked", next_block, blocks_checked));
+      note($sformatf("the lane overflowed and went down after block %0d was held %0d cycles, %0d blocks checked",
+                     HOLD_BLOCK, hold, blocks_checked));
+      $display("BENCH PASS");
+      $finish;
+    end
 
     wait (blocks_checked == LAST_BLOCK);
     for (int index = HOLD_BLOCK; index <= HOLD_BLOCK + 4; index++)
diff -ru a/tb/tb_syn_checker.sv b/tb/tb_syn_checker.sv
--- a/tb/tb_syn_checker.sv
+++ b/tb/tb_syn_checker.sv
@@ -19,6 +19,12 @@
   int skip_at = -1;
   int skipped = 0;
 
+  // With zero_sums set every sum_out burst from block zero_first on is zero, so every sample must be zero, and
+  // each comes in order within the bound of its burst.
+  bit zero_sums = 0;
+  int zero_first = 0;
+  int zero_samples = 0;
+
   function automatic int block_of(int index);
     if (index < 8 * ONENODE_OWN_BLOCKS)
       return index / 8;
@@ -33,7 +39,17 @@
       observed = syn_word(syn_out_data);
       if (!active || next_index >= $size(syn_onenode))
         fail($sformatf("syn_out sample %s while no synthesis output is due", cpx_text(observed)));
-      if (next_index == skip_at && skipped < 8)
+      if (zero_sums) begin
+        block = zero_first + zero_samples / 8;
+        if (observed.i != 0 || observed.q != 0)
+          fail($sformatf("syn_out sample %0d of block %0d: expected zero, got %s", zero_samples % 8, block,
+                         cpx_text(observed)));
+        if (burst_end_cycle[block] == 0 || cycle > burst_end_cycle[block] + SYN_BOUND)
+          fail($sformatf("syn_out sample %0d of block %0d comes %0d cycles after its sum_out burst, more than %0d",
+                         zero_samples % 8, block, cycle - burst_end_cycle[block], SYN_BOUND));
+        zero_samples++;
+      end
+      else if (next_index == skip_at && skipped < 8)
         skipped++;
       else begin
         block = block_of(next_index);
diff -ru a/tb/ulc_tb.sv b/tb/ulc_tb.sv
--- a/tb/ulc_tb.sv
+++ b/tb/ulc_tb.sv
@@ -196,6 +196,7 @@
   // ---------------------------------------------------------------- helpers
 
   localparam logic [31:0] STICKY_ALL = 32'h003f_ffff;
+  localparam logic [31:0] CTRL_RESET = 32'h0000_00d0;
 
   real core_released = 0.0;
   int resets_done = 0;
@@ -236,9 +237,10 @@
     return {16'h0, lanes, 4'(step), 1'b0, adapt, last, first};
   endfunction
 
-  task automatic write_ctrl(input bit first, input bit last, input bit adapt);
-    u_ahb.write_ok(ulc_pkg::REG_CTRL, ctrl_value(first, last, adapt, STEP, 8'hff));
+  task automatic write_ctrl(input bit first, input bit last, input bit adapt, input logic [7:0] lanes = 8'hff);
+    u_ahb.write_ok(ulc_pkg::REG_CTRL, ctrl_value(first, last, adapt, STEP, lanes));
     adapt_enabled = adapt;
+    lanes_enabled = lanes;
   endtask
 
   task automatic expect_sticky(input logic [31:0] expected, input logic [31:0] mask, input string why);
@@ -320,10 +322,12 @@
     note("register map checked");
   endtask
 
-  // Reset everything, release the converters stagger_ns apart, and set the role.
+  // Reset everything, release the converters stagger_ns apart, enable the lanes and set the role.
   int late_lane = -1;
 
-  task automatic bring_up(input bit first, input bit last, input bit adapt, input real stagger_ns, input int delay_blocks);
+  task automatic bring_up(input bit first, input bit last, input bit adapt, input real stagger_ns, input int delay_blocks,
+                          input logic [7:0] lanes = 8'hff);
+    bit lanes_set = 0;
     core_rst_n = 1'b0;
     hresetn = 1'b0;
     rx_rst_n = '0;
@@ -341,13 +345,28 @@
     @(posedge hclk);
     hresetn <= #(DRIVE_DELAY) 1'b1;
 
+    // Enable the lanes once the core side serves the bus, while the converters are released, so that it is done
+    // before the first frame mark. lane_en resets to 0, and a lane that is up but not enabled holds its block 0
+    // until its buffer overflows.
+    fork
+      begin
+        wait_until(core_released + 45.0);
+        u_ahb.expect_read(ulc_pkg::REG_ID, ulc_pkg::ID_VALUE);
+        u_ahb.expect_read(ulc_pkg::REG_CTRL, CTRL_RESET);
+        u_ahb.write_ok(ulc_pkg::REG_CTRL, {CTRL_RESET[31:16], lanes, CTRL_RESET[7:0]});
+        lanes_enabled = lanes;
+        lanes_set = 1;
+      end
+    join_none
+
     // converters, in lane order
     for (int lane = 0; lane < LANES; lane++) begin
       if (lane == late_lane)
         continue;
       wait_until(40.0 + lane * stagger_ns);
       rx_rst_n[lane] = 1'b1;
-      lane_join(lane, frame_after(lane, $realtime, 5 * RX_PERIOD, 2 * RX_PERIOD));
+      if (lanes[lane])
+        lane_join(lane, frame_after(lane, $realtime, 5 * RX_PERIOD, 2 * RX_PERIOD));
     end
 
     // Release the late lane so that the first mark lands on the first edge after it. A mark that close
@@ -355,17 +374,16 @@
     if (late_lane >= 0) begin
       wait_until(mark_time(late_lane, 0) - 0.5 * RX_PERIOD - 0.2);
       rx_rst_n[late_lane] = 1'b1;
-      lane_join(late_lane, frame_after(late_lane, $realtime, 5 * RX_PERIOD, 2 * RX_PERIOD));
+      if (lanes[late_lane])
+        lane_join(late_lane, frame_after(late_lane, $realtime, 5 * RX_PERIOD, 2 * RX_PERIOD));
       note($sformatf("lane %0d released just before the edge of its first mark, joins at frame %0d", late_lane,
                      frame_after(late_lane, $realtime, 5 * RX_PERIOD, 2 * RX_PERIOD)));
     end
 
-    // role and adaptation once the core side serves the bus
-    wait_until(core_released + 45.0);
-    u_ahb.expect_read(ulc_pkg::REG_ID, ulc_pkg::ID_VALUE);
-    u_ahb.expect_read(ulc_pkg::REG_CTRL, 32'h0000_ffd0);
-    write_ctrl(first, last, adapt);
-    u_ahb.expect_read(ulc_pkg::REG_CTRL, ctrl_value(first, last, adapt, STEP, 8'hff));
+    // role and adaptation once the lanes are enabled
+    wait (lanes_set);
+    write_ctrl(first, last, adapt, lanes);
+    u_ahb.expect_read(ulc_pkg::REG_CTRL, ctrl_value(first, last, adapt, STEP, lanes));
 
     // neighbours and checkers
     u_upstream.forward_from = first ? NEVER : 0;
@@ -392,8 +410,9 @@
     adapt_enabled = 0;
   endfunction
 
-  // Release the core reset now; words in the first cycle after it are ignored, lanes join at the next mark.
-  task automatic core_reset_release();
+  // Release the core reset now; words in the first cycle after it are ignored. The lanes in joining join at the
+  // next mark, since the run enables them again before it.
+  task automatic core_reset_release(input logic [7:0] joining = 8'hff);
     core_rst_n = 1'b1;
     core_released = $realtime;
     if (core_off_from > core_released) begin
@@ -408,7 +427,8 @@
     @(posedge core_clk);
     core_on_from = $realtime + 5 * core_period - 0.05;
     for (int lane = 0; lane < LANES; lane++)
-      lane_join(lane, frame_after(lane, core_released, 40.0, 40.0));
+      if (joining[lane])
+        lane_join(lane, frame_after(lane, core_released, 40.0, 40.0));
   endtask
 
   // Core reset of width_ns, asserted and released at the given offsets after core clock edges.
@@ -593,7 +613,7 @@
       u_ahb.expect_read(ulc_pkg::REG_SCRATCH, 32'h5a5a_0000 + index);
       u_ahb.expect_read(ulc_pkg::REG_ID, ulc_pkg::ID_VALUE);
       wait_until(core_released + 45.0);
-      u_ahb.expect_read(ulc_pkg::REG_CTRL, 32'h0000_ffd0);
+      u_ahb.expect_read(ulc_pkg::REG_CTRL, CTRL_RESET);
       u_ahb.expect_read(ulc_pkg::REG_TAP_SEL, 32'h0);
 
       // check that every elastic buffer restarted empty on both sides
@@ -652,7 +672,7 @@
         okay_waiting++;
       outcomes = {outcomes, !waiting ? " done" : u_ahb.error ? " ERROR" : " OKAY"};
       wait_until(core_released + 45.0);
-      u_ahb.expect_read(ulc_pkg::REG_CTRL, 32'h0000_ffd0);
+      u_ahb.expect_read(ulc_pkg::REG_CTRL, CTRL_RESET);
     end
     note($sformatf("CTRL write against a core reset 0 to %0d cycles after its address phase:%s", RACE_OFFSETS - 1,
                    outcomes));
@@ -829,6 +849,209 @@
     expect_sticky(32'h0, STICKY_ALL, "nothing else happened");
   endtask
 
+  // Read CTRL back to back from the first hclk edge after the core reset ends. The first read gets ERROR, and the
+  // first one served, within 40 ns, returns the reset value.
+  task automatic expect_ctrl_after_reset();
+    int refused = 0;
+    @(posedge hclk);
+    u_ahb.access(0, ulc_pkg::REG_CTRL, '0, 1);
+    if (!u_ahb.error)
+      fail("a CTRL read in the first hclk cycle after the core reset got OKAY");
+    while (u_ahb.error) begin
+      refused++;
+      u_ahb.access(0, ulc_pkg::REG_CTRL, '0, 1);
+      if (u_ahb.error && u_ahb.started_at >= core_released + 40.0)
+        fail($sformatf("a CTRL read %0.1f ns after the core reset got ERROR", u_ahb.started_at - core_released));
+    end
+    if (u_ahb.read_data != CTRL_RESET)
+      fail($sformatf("CTRL is 0x%08h in the first read served after the core reset, expected 0x%08h",
+                     u_ahb.read_data, CTRL_RESET));
+    note($sformatf("CTRL 0x%08h in the first read served, which started %0.1f ns after the core reset, after %0d ERROR responses",
+                   u_ahb.read_data, u_ahb.started_at - core_released, refused));
+  endtask
+
+  // Read one tap and compare it with the reference over the time of the read
+  task automatic read_tap(input int lane, input int subband, input int index_tap, output cpx_t value_read);
+    logic [31:0] real_part;
+    logic [31:0] imag_part;
+    real started;
+    u_ahb.write_ok(ulc_pkg::REG_TAP_SEL, {23'h0, 1'(index_tap), 1'b0, 4'(subband), 3'(lane)});
+    started = $realtime;
+    u_ahb.write_ok(ulc_pkg::REG_TAP_CMD, 32'h2);
+    u_ahb.read_ok(ulc_pkg::REG_TAP_RI, real_part);
+    u_ahb.read_ok(ulc_pkg::REG_TAP_RQ, imag_part);
+    value_read.i = int'(real_part);
+    value_read.q = int'(imag_part);
+    if (!tap_read_matches(lane, subband, index_tap, value_read, started, u_ahb.ended_at))
+      fail($sformatf("tap read of lane %0d subband %0d w%0d: %s, expected %s", lane, subband, index_tap,
+                     cpx_text(value_read), cpx_text(tap_now(lane, subband, index_tap))));
+  endtask
+
+  // Lane enables from the core reset on, over three frame marks.
+  //
+  // Frame 0. The bus reset ends first, and CTRL is read from the first hclk cycle after the core reset. Lanes 3 and
+  // 6 are left out, as if their converter tiles were still training. Lane 6 is enabled 60 ns after its mark, while it
+  // holds block 0, which the other six have started without it, so it overflows and goes down with its STICKY bits.
+  // Lane 3 holds block 0 and goes down without one. A core reset at block 100 takes every lane out and returns CTRL
+  // and the taps to their reset values. last is then set with lane_en left at its reset value, and takes effect at
+  // once, because sum_out is out of sync.
+  //
+  // Frame 1. No lane is enabled. Every lane comes up at the mark, holds block 256 and goes down without a STICKY
+  // bit. sum_in realigns at the flagged block 256, and from there the node forwards the upstream sums with a zero
+  // local term and runs the synthesis on them alone. They are zero, so every syn_out sample must be zero. At block
+  // 296 last is cleared and every lane enabled while it is down.
+  //
+  // Frame 2. Last leaves and every lane joins at block 512 with its delay line filled from the mark, and lane 3's
+  // taps adapt from the records of update block 512.
+  task automatic run_lane_reset();
+    logic [31:0] value;
+    logic [7:0] seen_up = '0;
+    cpx_t value_read;
+    real asserted;
+
+    // bus first, so that the bus is served when the core reset ends
+    core_rst_n = 1'b0;
+    hresetn = 1'b0;
+    rx_rst_n = '0;
+    core_off_from = 0.0;
+    #(10.0);
+    outputs_checked = 1;
+    @(posedge hclk);
+    hresetn <= #(DRIVE_DELAY) 1'b1;
+    repeat (4)
+      @(posedge hclk);
+
+    fork
+      // converters, all at 40 ns
+      begin
+        wait_until(40.0);
+        rx_rst_n = '1;
+      end
+
+      // core reset ends on a core clock edge
+      begin
+        @(posedge core_clk);
+        core_rst_n <= #(DRIVE_DELAY) 1'b1;
+        core_released = $realtime;
+        core_on_from = $realtime + 5 * core_period - 0.05;
+        expect_ctrl_after_reset();
+      end
+    join
+
+    // role, adaptation and six lanes, well before the first mark
+    u_ahb.expect_read(ulc_pkg::REG_ID, ulc_pkg::ID_VALUE);
+    write_ctrl(0, 0, 1, 8'hb7);
+    u_ahb.expect_read(ulc_pkg::REG_CTRL, ctrl_value(0, 0, 1, STEP, 8'hb7));
+    if ($realtime > mark_time(0, 0) - 100.0)
+      fail("bench scenario: the lanes were enabled less than 100 ns before the first mark");
+    for (int lane = 0; lane < LANES; lane++)
+      if (lane != 3 && lane != 6)
+        lane_join(lane, 0);
+
+    // neighbours and checkers of a forwarding node
+    u_upstream.forward_from = 0;
+    u_upstream.enabled = 1;
+    u_sums.own_next = NEVER;
+    u_errors.delay_blocks = 16;
+    u_errors.enabled = 1;
+    u_syn.active = 0;
+    note("up with lanes 3 and 6 not enabled, adaptation on, no role");
+
+    // enable lane 6 while it holds block 0, which the others have started
+    wait_until(mark_time(6, 0) + 60.0);
+    write_ctrl(0, 0, 1, 8'hf7);
+    lane_join(6, 1);
+    note($sformatf("lane 6 enabled %0.1f to %0.1f ns after its mark of frame 0", u_ahb.started_at - mark_time(6, 0),
+                   u_ahb.ended_at - mark_time(6, 0)));
+    wait_block(30);
+    expect_status(32'h0000_03b7, 32'h0000_0fff, "lanes 3 and 6 down, the others up, no role");
+    expect_sticky(32'h0000_4040, STICKY_ALL, "lane 6 overflowed and went down after its bit was set, nothing for lane 3");
+    u_ahb.write_ok(ulc_pkg::REG_STICKY, 32'h0000_4040);
+
+    // core reset of 20 ns in mid-traffic, released in mid-cycle
+    wait_block(100, 0.4);
+    expect_status(32'h0000_03b7, 32'h0000_0fff, "six lanes up, both receivers in sync before the reset");
+    @(posedge core_clk);
+    #(0.4 * core_period);
+    asserted = $realtime;
+    core_rst_n = 1'b0;
+    core_reset_assert();
+    #(20.0);
+    @(posedge core_clk);
+    #(0.6 * core_period);
+    core_reset_release(8'h00);
+    lanes_enabled = 8'h00;
+    note($sformatf("core reset %0.2f ns wide in mid-traffic", core_released - asserted));
+
+    // CTRL from the first hclk cycle after it, then the state once the core side serves the bus
+    expect_ctrl_after_reset();
+    wait_until(core_released + 45.0);
+    u_ahb.expect_read(ulc_pkg::REG_CTRL, CTRL_RESET);
+    expect_status(32'h0, 32'h001f_ffff, "every lane down, both receivers out of sync, no role, no block started");
+    read_tap(5, 9, 1, value_read);
+    if (value_read != reset_taps().w1)
+      fail($sformatf("lane 5 subband 9 w1 is %s after the core reset, not its reset value", cpx_text(value_read)));
+
+    // Set last and keep lane_en at its reset value. The upstream sums are zero from here, so the synthesis that
+    // starts at the flagged block 256 must give zero samples.
+    wait_block(120, 0.5);
+    u_upstream.zero_before = NEVER;
+    write_ctrl(0, 1, 0, CTRL_RESET[15:8]);
+    note("last set, lanes still not enabled");
+    wait_block(200);
+    expect_status(32'h0000_0800, 32'h001f_ffff, "last in effect at once, since sum_out is out of sync, and so is err_in");
+    wait_block(252);
+    u_syn.zero_sums = 1;
+    u_syn.zero_first = FRAME_BLOCKS;
+    u_syn.active = 1;
+
+    // watch every lane come up at the mark of frame 1 and go down again
+    wait_until(mark_time(0, 1) - 20.0);
+    while ($realtime < mark_time(0, 1) + 300.0) begin
+      u_ahb.read_ok(ulc_pkg::REG_STATUS, value);
+      seen_up |= value[7:0];
+    end
+    if (seen_up != 8'hff)
+      fail($sformatf("lanes %b were never seen up after the mark of frame 1", ~seen_up));
+    note("every lane was up after the mark of frame 1");
+    expect_status(32'h0, 32'h0000_00ff, "every lane down after it held block 256 while not enabled");
+
+    // Check frame 1 with no lane enabled. Bit 18 depends on whether the reset cut an error burst, so it is not
+    // judged.
+    wait_block(FRAME_BLOCKS + 40);
+    expect_status(32'h0000_0b00, 32'h001f_ffff, "last in effect, no lane up, both receivers in sync, no block started");
+    expect_sticky(32'h0003_0000, 32'h003b_ffff, "sum_in words dropped until block 256, missing local sums from there");
+    if (u_syn.zero_samples < 8 * 36)
+      fail($sformatf("only %0d syn_out samples from block 256 on", u_syn.zero_samples));
+    note($sformatf("%0d zero syn_out samples from block 256 on", u_syn.zero_samples));
+
+    // clear last and enable every lane in mid-frame; last leaves and the lanes join at the next block 0
+    wait_block(FRAME_BLOCKS + 40, 0.5);
+    write_ctrl(0, 0, 1);
+    for (int lane = 0; lane < LANES; lane++)
+      lane_join(lane, 2);
+    u_ahb.write_ok(ulc_pkg::REG_STICKY, STICKY_ALL);
+    note("last cleared, adaptation and every lane set; they join at block 512");
+    wait_block(2 * FRAME_BLOCKS - 4);
+    expect_status(32'h0000_0b00, 32'h0000_0fff, "last stays in effect and the lanes wait for the next frame mark");
+    expect_sticky(32'h0001_0000, STICKY_ALL, "only the missing local sums, nothing for a lane before it joins");
+
+    // read a tap of lane 3 once the errors of update blocks 512 and 520 have reached it
+    wait_block(2 * FRAME_BLOCKS + 30);
+    read_tap(3, 6, 0, value_read);
+    if (value_read == reset_taps().w0)
+      fail("lane 3 subband 6 w0 still holds its reset value after two updates");
+    note($sformatf("lane 3 subband 6 w0 is %s after the updates of blocks 512 and 520", cpx_text(value_read)));
+
+    wait_block(2 * FRAME_BLOCKS + 40);
+    expect_status(32'h0000_03ff, 32'h0000_0fff, "every lane up, both receivers in sync, no role");
+    expect_sticky(32'h0011_0000, STICKY_ALL,
+                  "missing local sums before block 512, and the errors of update blocks 496 and 504 that no lane has records of");
+    if (u_syn.zero_samples != 8 * FRAME_BLOCKS)
+      fail($sformatf("%0d syn_out samples, while blocks 256 to 511 give %0d", u_syn.zero_samples, 8 * FRAME_BLOCKS));
+    note($sformatf("%0d zero syn_out samples, those of blocks 256 to 511, and none after last left", u_syn.zero_samples));
+  endtask
+
   // Upstream node 100 ns late that cuts a burst and stays silent to the next frame, while every lane goes down.
   // It returns less than a frame after the last lane left, so the bursts of the blocks whose sums were stored
   // and never passed pair with those sums as late bursts until their valid flops clear. A second cut leaves it
@@ -985,6 +1208,7 @@
       "errors": limit_ns = block_end(FRAME_BLOCKS + 60);
       "chain_end": limit_ns = block_end(FRAME_BLOCKS + 40);
       "lane_enable": limit_ns = block_end(90);
+      "lane_reset": limit_ns = block_end(2 * FRAME_BLOCKS + 50);
       default: fail($sformatf("unknown test %s", name));
     endcase
 
@@ -999,6 +1223,7 @@
       "errors": run_errors();
       "chain_end": run_chain_end();
       "lane_enable": run_lane_enable();
+      "lane_reset": run_lane_reset();
       default: ;
     endcase
 
