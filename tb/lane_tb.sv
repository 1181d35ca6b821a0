// Lane testbench for late block starts
`timescale 1ns / 1ps

module lane_tb;

  import tb_pkg::*;

  localparam int START_CYCLE = 7;
  localparam int HOLD_BLOCK = 16;
  localparam int LAST_BLOCK = 40;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic rx_rst_n = 1'b0;
  logic rx_clk;
  logic [5:0] rx_data;
  logic rx_frame;

  logic blk_start = 1'b0;
  logic blk_ready;
  logic blk_first;
  logic blk_up;
  logic sub_valid;
  logic [15:0] sub_i;
  logic [15:0] sub_q;
  logic hist_valid;
  logic [31:0] hist_data;
  logic tap_rvalid;
  logic sts_overflow;
  logic sts_drop;
  logic [1:0] scan_out;

  ulc_lane dut (
    .rx_clk(rx_clk),
    .rx_rst_n(rx_rst_n),
    .rx_data(rx_data),
    .rx_frame(rx_frame),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(2'b00),
    .scan_out(scan_out),
    .blk_start(blk_start),
    .blk_update(1'b0),
    .blk_skip(1'b0),
    .blk_ready(blk_ready),
    .blk_first(blk_first),
    .blk_up(blk_up),
    .sub_valid(sub_valid),
    .sub_i(sub_i),
    .sub_q(sub_q),
    .hist_valid(hist_valid),
    .hist_data(hist_data),
    .tap_rvalid(tap_rvalid),
    .err_valid(1'b0),
    .err_sub(4'h0),
    .err_i(15'h0),
    .err_q(15'h0),
    .upd_valid(1'b0),
    .upd_rec(64'h0),
    .cfg_step(4'(STEP)),
    .tap_wreq(1'b0),
    .tap_rreq(1'b0),
    .sts_overflow(sts_overflow),
    .sts_drop(sts_drop)
  );

  tb_converter #(.LANE(0)) u_converter (
    .rx_clk(rx_clk),
    .rx_data(rx_data),
    .rx_frame(rx_frame)
  );

  // core clock from +period_ns
  initial begin
    real edge_time;
    real period;
    if ($value$plusargs("period_ns=%f", period))
      core_period = period;
    edge_time = core_period / 2.0;
    forever begin
      #(edge_time - $realtime);
      core_clk = ~core_clk;
      edge_time += core_period / 2.0;
    end
  end

  // Scheduler of one lane. blk_start comes START_CYCLE cycles after blk_ready rises, and hold cycles
  // later still for block HOLD_BLOCK. A lane that was started is not waited for until blk_ready has fallen.
  // With never_start the lane is not started from block HOLD_BLOCK on, so it must overflow and go down.
  // With expect_overflow the hold of block HOLD_BLOCK must overflow the buffer and take the lane down too.
  int hold = 0;
  bit never_start = 0;
  bit expect_overflow = 0;
  bit overflow_seen = 0;
  bit drop_seen = 0;
  bit joined = 0;
  bit started = 0;
  int ready_cycles = 0;
  int next_block = 0;
  int start_block [$];
  longint start_cycle [$];
  longint last_start = 0;
  int ready_gap [LAST_BLOCK + 2];

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    blk_start <= #(DRIVE_DELAY) 1'b0;
    if (!blk_ready)
      started = 0;
    if (blk_ready && !started && core_rst_n) begin
      if (ready_cycles == 0 && joined)
        ready_gap[next_block] = int'(cycle - last_start);
      ready_cycles++;
      if (!joined) begin
        if (!blk_first)
          fail("the first block held after reset is not block 0 of a frame");
        joined = 1;
        note("lane ready with block 0, joined");
      end
      if (never_start && next_block >= HOLD_BLOCK) begin
        if (ready_cycles == 1)
          note($sformatf("block %0d held and not started", next_block));
      end
      else if (ready_cycles == START_CYCLE + (next_block == HOLD_BLOCK ? hold : 0)) begin
        blk_start <= #(DRIVE_DELAY) 1'b1;
        start_block.push_back(next_block);
        start_cycle.push_back(cycle + 1);
        last_start = cycle + 1;
        if (next_block == HOLD_BLOCK)
          note($sformatf("block %0d started %0d cycles after blk_ready, %0d more than the scheduler's %0d",
                         next_block, ready_cycles, hold, START_CYCLE));
        next_block++;
        started = 1;
        ready_cycles = 0;
      end
    end
  end

  // Lane outputs: sixteen words exactly LANE_SUB_LATENCY cycles after each start, equal to the subband
  // samples, since the taps hold their reset values.
  int word = 0;
  int block = -1;
  int blocks_checked = 0;

  always @(posedge core_clk) begin
    if (!failed && joined && expect_overflow) begin
      if (sts_overflow && !overflow_seen)
        note($sformatf("the elastic buffer overflowed, block 16 held %0d cycles", hold));
      if (sts_drop && !drop_seen)
        note("the lane went down");
      if (sts_drop && !overflow_seen && !sts_overflow)
        fail("the lane went down before its buffer overflowed");
      if (blk_up && drop_seen)
        fail("the lane is up again after it went down, with no frame mark");
      if (blk_up && overflow_seen)
        fail("the lane is still up in the cycle after its buffer overflowed");
      overflow_seen |= sts_overflow;
      drop_seen |= sts_drop;
    end
    else if (!failed && joined && never_start) begin
      if (sts_overflow && !overflow_seen)
        note("the elastic buffer of the lane that is not started overflowed");
      if (sts_drop && !drop_seen)
        note("the lane that is not started went down");
      if (sts_drop && !overflow_seen && !sts_overflow)
        fail("the lane that is not started went down before its buffer overflowed");
      if (blk_up && drop_seen)
        fail("the lane is up again after it went down, with no frame mark");
      if (blk_up && overflow_seen)
        fail("the lane is still up in the cycle after its buffer overflowed");
      overflow_seen |= sts_overflow;
      drop_seen |= sts_drop;
    end
    else if (!failed && joined) begin
      if (sts_overflow)
        fail($sformatf("the elastic buffer overflowed after %0d blocks, hold %0d cycles", next_block, hold));
      if (sts_drop || !blk_up)
        fail($sformatf("the lane went down after %0d blocks, hold %0d cycles", next_block, hold));
    end
    if (!failed && joined) begin
      if (sub_valid) begin
        cpx_t observed;
        cpx_t expected;
        longint started_at;
        if (word == 0) begin
          if (start_block.size() == 0)
            fail("sub_valid with no block started");
          block = start_block.pop_front();
          started_at = start_cycle.pop_front();
          if (cycle - started_at != ulc_pkg::LANE_SUB_LATENCY)
            fail($sformatf("block %0d: first subband word %0d cycles after blk_start", block, cycle - started_at));
        end
        observed.i = int'($signed(sub_i));
        observed.q = int'($signed(sub_q));
        expected = fir(reset_taps(), xs_of(0, block, word, 0), xs_previous(0, block, word, 0));
        if (observed != expected)
          fail($sformatf("block %0d subband %0d: %s, expected %s", block, word, cpx_text(observed),
                         cpx_text(expected)));
        word++;
        if (word == SUBBANDS) begin
          word = 0;
          blocks_checked++;
        end
      end
      else if (word != 0)
        fail($sformatf("block %0d: sub_valid fell after %0d words", block, word));
    end
  end

  // watchdog
  initial begin
    #(sample_end(0, 8 * (LAST_BLOCK + 4)));
    fail("watchdog: the lane did not reach its last block");
  end

  initial begin
    if (!$value$plusargs("hold=%d", hold))
      hold = 28;
    test_name = $sformatf("hold=%0d", hold);
    if ($test$plusargs("never_start")) begin
      never_start = 1;
      test_name = "never_start";
    end
    if ($test$plusargs("expect_overflow")) begin
      expect_overflow = 1;
      test_name = $sformatf("hold=%0d,expect_overflow", hold);
    end
    load_vectors();
    note($sformatf("TAPS %0d, core period %0.6f ns, block %0d held %0d cycles", ulc_pkg::TAPS, core_period,
                   HOLD_BLOCK, hold));

    // core reset ends on an edge, the converter reset ahead of the mark of frame 0
    #(15.0);
    @(posedge core_clk);
    core_rst_n <= #(DRIVE_DELAY) 1'b1;
    #(25.0);
    rx_rst_n = 1'b1;

    // A lane that is not started holds its block, overflows and goes down, and stays down to the next mark.
    if (never_start) begin
      wait (blocks_checked == HOLD_BLOCK);
      #(sample_end(0, 8 * (HOLD_BLOCK + 6)) - $realtime);
      if (!overflow_seen || !drop_seen)
        fail($sformatf("the lane that is not started: overflow %0b, drop %0b six blocks on", overflow_seen, drop_seen));
      if (start_block.size() != 0 || word != 0)
        fail("subband words of a block that was not started");
      note("the lane overflowed and went down, with no start after block 15");
      $display("BENCH PASS");
      $finish;
    end

    // A hold that overflows the buffer takes the lane down, and it stays down to the next mark. The held block
    // still runs a pass if it was started before the lane went down.
    if (expect_overflow) begin
      wait (blocks_checked == HOLD_BLOCK);
      #(sample_end(0, 8 * (HOLD_BLOCK + 6)) - $realtime);
      if (!overflow_seen || !drop_seen)
        fail($sformatf("hold of %0d cycles: overflow %0b, drop %0b six blocks on", hold, overflow_seen, drop_seen));
      if (start_block.size() != 0 || word != 0 || blocks_checked != next_block)
        fail($sformatf("%0d blocks started and %0d checked", next_block, blocks_checked));
      note($sformatf("the lane overflowed and went down after block %0d was held %0d cycles, %0d blocks checked",
                     HOLD_BLOCK, hold, blocks_checked));
      $display("BENCH PASS");
      $finish;
    end

    wait (blocks_checked == LAST_BLOCK);
    for (int index = HOLD_BLOCK; index <= HOLD_BLOCK + 4; index++)
      note($sformatf("block %0d ready %0d cycles after the previous start", index, ready_gap[index]));
    note($sformatf("%0d blocks checked, no overflow and no drop", blocks_checked));
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
