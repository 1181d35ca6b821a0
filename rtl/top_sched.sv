// Block scheduler
module top_sched
  import ulc_pkg::*;
(
    input  logic             core_clk,
    input  logic             rst_n,
    input  logic [LANES-1:0] lane_en,
    input  logic [LANES-1:0] blk_ready,
    input  logic [LANES-1:0] blk_first,
    input  logic [LANES-1:0] blk_up,
    input  logic [LANES-1:0] sts_drop,
    input  logic [LANES-1:0] sts_overflow,
    output logic [LANES-1:0] blk_start,
    output logic [LANES-1:0] blk_update,
    output logic [LANES-1:0] blk_skip,
    output logic             start,
    output logic             start_update,
    output logic [LANES-1:0] start_set,
    output logic [8:0]       start_block,
    output logic [8:0]       window_block,
    output logic [LANES-1:0] joined,
    output logic             any_joined,
    output logic [LANES-1:0] lane_up,
    output logic [LANES-1:0] drop_event,
    output logic [LANES-1:0] overflow_event
);

  // One frame of 2048 samples at 4.323 core cycles a sample, 256 blocks
  localparam int FRAME_CYCLES = 8855;
  localparam int BLOCKS = 256;

  logic [LANES-1:0] ready_q;
  logic [LANES-1:0] first_q;
  logic [LANES-1:0] up_q;
  logic [LANES-1:0] drop_q;
  logic [LANES-1:0] overflow_q;

  logic [LANES-1:0] in_step;
  logic [LANES-1:0] consumed;
  logic [LANES-1:0] skipped;
  logic [8:0]       next_block;

  logic [LANES-1:0] active;
  logic [LANES-1:0] eff_ready;
  logic [8:0]       restart_block;
  logic [8:0]       expected;
  logic             expected_zero;
  logic [LANES-1:0] waited;
  logic             trigger;
  logic [LANES-1:0] hit;
  logic [LANES-1:0] miss;
  logic             go;
  logic [LANES-1:0] started;
  logic [LANES-1:0] skipping;
  logic [13:0]      block_phase;
  logic             block_step;

  // capture the lane status at the boundary
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ready_q <= '0;
      first_q <= '0;
      up_q <= '0;
      drop_q <= '0;
      overflow_q <= '0;
    end else begin
      ready_q <= blk_ready;
      first_q <= blk_first;
      up_q <= blk_up;
      drop_q <= sts_drop;
      overflow_q <= sts_overflow;
    end
  end

  // classify the lanes
  assign active = up_q & lane_en & ~skipped;
  assign eff_ready = ready_q & ~consumed;
  assign joined = in_step & up_q & lane_en;
  assign any_joined = (joined != '0);

  // pick the expected block; a new run starts at block 0 of the next lap
  assign restart_block = {(next_block[7:0] == 8'd0) ? next_block[8] : ~next_block[8], 8'd0};
  assign expected = any_joined ? next_block : restart_block;
  assign expected_zero = (expected[7:0] == 8'd0);

  // before block 0 wait for every up, enabled lane, before any other for the joined ones
  assign waited = expected_zero ? active : joined;
  assign trigger = ((waited & ~eff_ready) == '0)
      && (any_joined || ((active & eff_ready & first_q) != '0));

  // lanes that show the wrong block are skipped and leave
  assign hit = expected_zero ? (active & eff_ready & first_q) : (joined & eff_ready & ~first_q);
  assign miss = expected_zero ? (active & eff_ready & ~first_q) : (joined & eff_ready & first_q);
  assign go = trigger && (hit != '0);
  assign started = go ? hit : '0;
  assign skipping = trigger ? miss : '0;

  // drive the lanes
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      blk_start <= '0;
      blk_update <= '0;
      blk_skip <= '0;
      start <= 1'b0;
      start_update <= 1'b0;
    end else begin
      blk_start <= started;
      blk_update <= (expected[2:0] == 3'd0) ? started : '0;
      blk_skip <= skipping;
      start <= go;
      start_update <= go && (expected[2:0] == 3'd0);
    end
  end

  // track the run
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      start_set <= '0;
      start_block <= '0;
      next_block <= '0;
      in_step <= '0;
      consumed <= '0;
      skipped <= '0;
    end else begin
      if (go) begin
        start_set <= hit;
        start_block <= expected;
        next_block <= expected + 9'd1;
      end
      in_step <= ((in_step & ~skipping) | started) & up_q & lane_en;
      consumed <= (consumed & ready_q) | started;
      skipped <= (skipped | skipping) & up_q;
    end
  end

  // The lap windows of both stores follow the last started block. While no lane is joined no block
  // starts, so the count goes on at the block rate, and a burst of a later frame never meets the
  // stored sums or records of an earlier one.
  assign block_step = (block_phase >= 14'(FRAME_CYCLES - BLOCKS));

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      window_block <= '0;
      block_phase <= '0;
    end else if (go) begin
      window_block <= expected;
      block_phase <= '0;
    end else if (!any_joined) begin
      if (block_step) begin
        window_block <= window_block + 9'd1;
        block_phase <= block_phase + 14'(BLOCKS) - 14'(FRAME_CYCLES);
      end else begin
        block_phase <= block_phase + 14'(BLOCKS);
      end
    end
  end

  // report status; a disabled lane cycles down and up by design, so its flags are masked
  assign lane_up = up_q;
  assign drop_event = drop_q & lane_en;
  assign overflow_event = overflow_q & lane_en;

endmodule
