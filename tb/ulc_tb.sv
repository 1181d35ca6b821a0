// Pathankot-ULC top-level testbench
`timescale 1ns / 1ps

module ulc_tb;

  import tb_pkg::*;
  import tb_reference_pkg::*;

  // clocks and resets
  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic [LANES-1:0] rx_rst_n = '0;
  logic [LANES-1:0] rx_clk;
  logic [5:0] rx_data [LANES];
  logic [LANES-1:0] rx_frame;

  // chain, synthesis and bus
  logic sum_in_valid;
  logic sum_in_frame;
  logic [41:0] sum_in_data;
  logic err_out_valid;
  logic err_out_frame;
  logic [29:0] err_out_data;
  logic sum_out_valid;
  logic sum_out_frame;
  logic [41:0] sum_out_data;
  logic err_in_valid;
  logic err_in_frame;
  logic [29:0] err_in_data;
  logic syn_out_valid;
  logic [31:0] syn_out_data;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;
  logic [17:0] scan_out;

  ulc_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(18'h0),
    .scan_out(scan_out),
    .sum_in_valid(sum_in_valid),
    .sum_in_frame(sum_in_frame),
    .sum_in_data(sum_in_data),
    .err_out_valid(err_out_valid),
    .err_out_frame(err_out_frame),
    .err_out_data(err_out_data),
    .sum_out_valid(sum_out_valid),
    .sum_out_frame(sum_out_frame),
    .sum_out_data(sum_out_data),
    .err_in_valid(err_in_valid),
    .err_in_frame(err_in_frame),
    .err_in_data(err_in_data),
    .syn_out_valid(syn_out_valid),
    .syn_out_data(syn_out_data),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hreadyout),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .rx0_clk(rx_clk[0]),
    .rx0_data(rx_data[0]),
    .rx0_frame(rx_frame[0]),
    .rx0_rst_n(rx_rst_n[0]),
    .rx1_clk(rx_clk[1]),
    .rx1_data(rx_data[1]),
    .rx1_frame(rx_frame[1]),
    .rx1_rst_n(rx_rst_n[1]),
    .rx2_clk(rx_clk[2]),
    .rx2_data(rx_data[2]),
    .rx2_frame(rx_frame[2]),
    .rx2_rst_n(rx_rst_n[2]),
    .rx3_clk(rx_clk[3]),
    .rx3_data(rx_data[3]),
    .rx3_frame(rx_frame[3]),
    .rx3_rst_n(rx_rst_n[3]),
    .rx4_clk(rx_clk[4]),
    .rx4_data(rx_data[4]),
    .rx4_frame(rx_frame[4]),
    .rx4_rst_n(rx_rst_n[4]),
    .rx5_clk(rx_clk[5]),
    .rx5_data(rx_data[5]),
    .rx5_frame(rx_frame[5]),
    .rx5_rst_n(rx_rst_n[5]),
    .rx6_clk(rx_clk[6]),
    .rx6_data(rx_data[6]),
    .rx6_frame(rx_frame[6]),
    .rx6_rst_n(rx_rst_n[6]),
    .rx7_clk(rx_clk[7]),
    .rx7_data(rx_data[7]),
    .rx7_frame(rx_frame[7]),
    .rx7_rst_n(rx_rst_n[7])
  );

  // converter tiles
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    tb_converter #(.LANE(lane)) u_converter (
      .rx_clk(rx_clk[lane]),
      .rx_data(rx_data[lane]),
      .rx_frame(rx_frame[lane])
    );
  end

  // chain neighbours, checkers and the bus master
  tb_upstream u_upstream (
    .core_clk(core_clk),
    .sum_in_valid(sum_in_valid),
    .sum_in_frame(sum_in_frame),
    .sum_in_data(sum_in_data)
  );

  tb_error_source u_errors (
    .core_clk(core_clk),
    .err_in_valid(err_in_valid),
    .err_in_frame(err_in_frame),
    .err_in_data(err_in_data)
  );

  tb_sum_checker u_sums (
    .core_clk(core_clk),
    .sum_out_valid(sum_out_valid),
    .sum_out_frame(sum_out_frame),
    .sum_out_data(sum_out_data)
  );

  tb_error_checker u_err_out (
    .core_clk(core_clk),
    .err_out_valid(err_out_valid),
    .err_out_frame(err_out_frame),
    .err_out_data(err_out_data)
  );

  tb_syn_checker u_syn (
    .core_clk(core_clk),
    .syn_out_valid(syn_out_valid),
    .syn_out_data(syn_out_data)
  );

  tb_ahb_master u_ahb (
    .hclk(hclk),
    .hresetn(hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp)
  );

  // core clock from +period_ns, hclk at 4 ns, both kept exact on average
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

  initial begin
    real edge_time = 0.37;
    forever begin
      #(edge_time - $realtime);
      hclk = ~hclk;
      edge_time += HCLK_PERIOD / 2.0;
    end
  end

  always @(posedge core_clk)
    cycle <= cycle + 1;

  // ---------------------------------------------------------------- helpers

  localparam logic [31:0] STICKY_ALL = 32'h003f_ffff;
  localparam logic [31:0] CTRL_RESET = 32'h0000_00d0;

  real core_released = 0.0;
  int resets_done = 0;
  localparam int RACE_OFFSETS = 21;

  task automatic wait_until(input real at);
    if (at > $realtime)
      #(at - $realtime);
  endtask

  // last transfer of the block's last sample at the latest lane
  function automatic real block_end(int block);
    return sample_end(LANES - 1, 8 * block + 7);
  endfunction

  task automatic wait_block(input int block, input real fraction = 0.0);
    wait_until(block_end(block) + fraction * 8 * SAMPLE_PERIOD);
  endtask

  function automatic real mark_time(int lane, int frame);
    return FRAME0_TIME + lane_phase(lane) + frame * FRAME_SAMPLES * SAMPLE_PERIOD + RX_PERIOD / 2.0;
  endfunction

  // First frame whose mark reaches the lane at least gap_ns after at; a mark near that limit is refused.
  function automatic int frame_after(int lane, real at, real gap_ns, real margin_ns);
    for (int frame = 0; frame <= FRAMES; frame++) begin
      real mark = mark_time(lane, frame);
      if (mark >= at + gap_ns - margin_ns && mark < at + gap_ns + margin_ns)
        fail($sformatf("bench scenario: the mark of frame %0d reaches lane %0d %0.1f ns after a release",
                       frame, lane, mark - at));
      if (mark >= at + gap_ns)
        return frame;
    end
    return FRAMES + 1;
  endfunction

  function automatic logic [31:0] ctrl_value(bit first, bit last, bit adapt, int step, logic [7:0] lanes);
    return {16'h0, lanes, 4'(step), 1'b0, adapt, last, first};
  endfunction

  task automatic write_ctrl(input bit first, input bit last, input bit adapt, input logic [7:0] lanes = 8'hff,
                            input int step = STEP);
    u_ahb.write_ok(ulc_pkg::REG_CTRL, ctrl_value(first, last, adapt, step, lanes));
    adapt_enabled = adapt;
    adapt_step = step;
    lanes_enabled = lanes;
  endtask

  task automatic expect_sticky(input logic [31:0] expected, input logic [31:0] mask, input string why);
    logic [31:0] value;
    u_ahb.read_ok(ulc_pkg::REG_STICKY, value);
    if ((value & mask) != (expected & mask))
      fail($sformatf("STICKY is 0x%08h, expected 0x%08h under mask 0x%08h (%s)", value, expected, mask, why));
    note($sformatf("STICKY 0x%08h", value));
  endtask

  task automatic expect_status(input logic [31:0] expected, input logic [31:0] mask, input string why);
    logic [31:0] value;
    u_ahb.read_ok(ulc_pkg::REG_STATUS, value);
    if ((value & mask) != (expected & mask))
      fail($sformatf("STATUS is 0x%08h, expected 0x%08h under mask 0x%08h (%s)", value, expected, mask, why));
  endtask

  // STATUS holds the last started block with its lap; the earliest lane has just completed block_done.
  task automatic expect_status_block();
    logic [31:0] value;
    int done;
    int block;
    u_ahb.read_ok(ulc_pkg::REG_STATUS, value);
    done = block_done(u_ahb.started_at);
    block = int'(value[20:12]);
    if (((done - block) % 512 + 512) % 512 > 3)
      fail($sformatf("STATUS block is %0d with lap, while block %0d was the last one completed", block, done % 512));
  endtask

  // Register map rules: unmapped offsets, sizes, read-only registers, unused bits and write-one-to-clear.
  task automatic check_registers();
    logic [31:0] value;
    logic [11:0] unmapped [4] = '{12'h008, 12'h03c, 12'h100, 12'hffc};
    foreach (unmapped[index]) begin
      u_ahb.write_ok(unmapped[index], 32'hffff_ffff);
      u_ahb.expect_read(unmapped[index], 32'h0);
    end

    // other sizes get ERROR and change nothing
    u_ahb.write_ok(ulc_pkg::REG_SCRATCH, 32'h1357_9bdf);
    for (int size = 0; size < 2; size++) begin
      u_ahb.access(1, ulc_pkg::REG_SCRATCH, 32'h0, 0, 3'(size));
      if (!u_ahb.error)
        fail($sformatf("a write of size %0d got OKAY", size));
      u_ahb.access(0, ulc_pkg::REG_CTRL, 32'h0, 0, 3'(size));
      if (!u_ahb.error)
        fail($sformatf("a read of size %0d got OKAY", size));
    end
    u_ahb.expect_read(ulc_pkg::REG_SCRATCH, 32'h1357_9bdf);

    // a read whose address phase meets the data phase of a SCRATCH write returns the new value
    u_ahb.write_then_read(ulc_pkg::REG_SCRATCH, 32'h2468_ace0);

    // read-only registers and unused bits
    u_ahb.write_ok(ulc_pkg::REG_ID, 32'h0);
    u_ahb.expect_read(ulc_pkg::REG_ID, ulc_pkg::ID_VALUE);
    u_ahb.write_ok(ulc_pkg::REG_TAP_RI, 32'h1234_5678);
    u_ahb.read_ok(ulc_pkg::REG_TAP_RI, value);
    if (value == 32'h1234_5678)
      fail("a write to TAP_RI took effect");
    u_ahb.expect_read(ulc_pkg::REG_TAP_CMD, 32'h0);
    u_ahb.write_ok(ulc_pkg::REG_CTRL, ctrl_value(0, 0, 1, STEP, 8'hff) | 32'hffff_0008);
    u_ahb.expect_read(ulc_pkg::REG_CTRL, ctrl_value(0, 0, 1, STEP, 8'hff));
    u_ahb.write_ok(ulc_pkg::REG_TAP_WI, 32'hffff_ffff);
    u_ahb.expect_read(ulc_pkg::REG_TAP_WI, 32'h0003_ffff);
    u_ahb.write_ok(ulc_pkg::REG_TAP_WQ, 32'hfffa_aaaa);
    u_ahb.expect_read(ulc_pkg::REG_TAP_WQ, 32'h0002_aaaa);
    u_ahb.write_ok(ulc_pkg::REG_TAP_SEL, 32'hffff_ffff);
    u_ahb.expect_read(ulc_pkg::REG_TAP_SEL, 32'h0000_017f);
    u_ahb.write_ok(ulc_pkg::REG_STATUS, 32'hffff_ffff);
    expect_status(32'h0020_03ff, 32'hffe0_0fff, "STATUS after a write to it, with every lane joined and bit 21 set");

    // STICKY clears the bits written with 1 and keeps the others
    u_ahb.read_ok(ulc_pkg::REG_STICKY, value);
    if (value[19] != 1'b1)
      fail("STICKY bit 19 is not set after the saturating bursts");
    u_ahb.write_ok(ulc_pkg::REG_STICKY, 32'h0008_0000);
    u_ahb.expect_read(ulc_pkg::REG_STICKY, value & ~32'h0008_0000);
    note("register map checked");
  endtask

  // Reset everything, release the converters stagger_ns apart, enable the lanes and set the role.
  int late_lane = -1;

  task automatic bring_up(input bit first, input bit last, input bit adapt, input real stagger_ns, input int delay_blocks,
                          input logic [7:0] lanes = 8'hff, input int step = STEP);
    bit lanes_set = 0;
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    rx_rst_n = '0;
    core_off_from = 0.0;
    #(15.0);

    // outputs mean something once the core reset has acted, which matters for runs from a random start
    outputs_checked = 1;

    // core and bus resets end on their clock edges
    @(posedge core_clk);
    core_rst_n <= #(DRIVE_DELAY) 1'b1;
    core_released = $realtime;
    core_on_from = $realtime + 5 * core_period - 0.05;
    @(posedge hclk);
    hresetn <= #(DRIVE_DELAY) 1'b1;

    // Enable the lanes once the core side serves the bus, while the converters are released, so that it is done
    // before the first frame mark. lane_en resets to 0, and a lane that is up but not enabled holds its block 0
    // until its buffer overflows.
    fork
      begin
        wait_until(core_released + 45.0);
        u_ahb.expect_read(ulc_pkg::REG_ID, ulc_pkg::ID_VALUE);
        u_ahb.expect_read(ulc_pkg::REG_CTRL, CTRL_RESET);
        u_ahb.write_ok(ulc_pkg::REG_CTRL, {CTRL_RESET[31:16], lanes, CTRL_RESET[7:0]});
        lanes_enabled = lanes;
        lanes_set = 1;
      end
    join_none

    // converters, in lane order
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane == late_lane)
        continue;
      wait_until(40.0 + lane * stagger_ns);
      rx_rst_n[lane] = 1'b1;
      if (lanes[lane])
        lane_join(lane, frame_after(lane, $realtime, 5 * RX_PERIOD, 2 * RX_PERIOD));
    end

    // Release the late lane so that the first mark lands on the first edge after it. A mark that close
    // to the end of a long reset is missed, so the lane joins a frame later.
    if (late_lane >= 0) begin
      wait_until(mark_time(late_lane, 0) - 0.5 * RX_PERIOD - 0.2);
      rx_rst_n[late_lane] = 1'b1;
      if (lanes[late_lane])
        lane_join(late_lane, frame_after(late_lane, $realtime, 5 * RX_PERIOD, 2 * RX_PERIOD));
      note($sformatf("lane %0d released just before the edge of its first mark, joins at frame %0d", late_lane,
                     frame_after(late_lane, $realtime, 5 * RX_PERIOD, 2 * RX_PERIOD)));
    end

    // role and adaptation once the lanes are enabled
    wait (lanes_set);
    write_ctrl(first, last, adapt, lanes, step);
    u_ahb.expect_read(ulc_pkg::REG_CTRL, ctrl_value(first, last, adapt, step, lanes));

    // neighbours and checkers
    u_upstream.forward_from = first ? NEVER : 0;
    u_upstream.enabled = 1;
    u_sums.own_next = first ? 0 : NEVER;
    u_errors.delay_blocks = delay_blocks;
    u_errors.enabled = 1;
    u_syn.active = last;
    note($sformatf("up: first %0b, last %0b, adaptation %0b, step %0d, %s", first, last, adapt, step,
                   delay_blocks == NEVER ? "no error after the sums" : $sformatf("error delay %0d blocks", delay_blocks)));
  endtask

  // Assert the core reset now: every lane leaves, taps and CTRL return to reset, words in flight may be cut.
  function automatic void core_reset_assert();
    real asserted = $realtime;
    core_off_from = asserted + 6 * core_period;
    core_on_from = 1.0e18;
    sum_cut_from = asserted - 6 * core_period;
    sum_cut_until = core_off_from;
    err_cut_from = sum_cut_from;
    err_cut_until = sum_cut_until;
    for (int lane = 0; lane < LANES; lane++)
      lane_leave(lane, asserted);
    taps_reset("core reset", asserted);
    core_reset_at = asserted;
    adapt_enabled = 0;
    adapt_step = STEP_RESET;
  endfunction

  // Release the core reset now; words in the first cycle after it are ignored. The lanes in joining join at the
  // next mark, since the run enables them again before it.
  task automatic core_reset_release(input logic [7:0] joining = 8'hff);
    core_rst_n = 1'b1;
    core_released = $realtime;
    if (core_off_from > core_released) begin
      core_off_from = core_released;
      sum_cut_until = core_released;
      err_cut_until = core_released;
    end
    resets_done++;
    u_upstream.inject_frame = 1;
    u_upstream.inject_pending = 1;
    u_errors.inject_pending = 1;
    @(posedge core_clk);
    core_on_from = $realtime + 5 * core_period - 0.05;
    for (int lane = 0; lane < LANES; lane++)
      if (joining[lane])
        lane_join(lane, frame_after(lane, core_released, 40.0, 40.0));
  endtask

  // Core reset of width_ns, asserted and released at the given offsets after core clock edges.
  task automatic core_reset(input real width_ns, input real phase_ns, input real release_phase_ns);
    real asserted;
    @(posedge core_clk);
    #(phase_ns);
    asserted = $realtime;
    core_rst_n = 1'b0;
    core_reset_assert();
    #(width_ns);
    @(posedge core_clk);
    #(release_phase_ns);
    core_reset_release();
    note($sformatf("core reset %0d: %0.2f ns wide, asserted %0.2f ns after an edge", resets_done,
                   core_released - asserted, phase_ns));
  endtask

  // Converter reset of one lane; the release lands just before a rising edge, on transfer 0 of a sample.
  task automatic rx_reset(input int lane, input real width_ns);
    real release_at;
    rx_rst_n[lane] = 1'b0;
    lane_leave(lane, $realtime);
    release_at = $realtime + width_ns;
    if (width_ns >= 500.0) begin
      #(width_ns / 2.0);
      expect_status(32'h0, 32'h1 << lane, "lane down during its converter reset");
    end
    release_at = mark_time(lane, 0) - RX_PERIOD / 2.0
               + $ceil((release_at - mark_time(lane, 0) + RX_PERIOD / 2.0) / SAMPLE_PERIOD) * SAMPLE_PERIOD - 0.2;
    wait_until(release_at);
    rx_rst_n[lane] = 1'b1;
    lane_join(lane, frame_after(lane, $realtime, 5 * RX_PERIOD, 2 * RX_PERIOD));
    expect_status(32'h0, 32'h1 << lane, "lane still down right after its converter reset");
    note($sformatf("lane %0d converter reset for %0.1f ns, joins at frame %0d", lane, width_ns,
                   frame_after(lane, $realtime, 5 * RX_PERIOD, 2 * RX_PERIOD)));
  endtask

  // Short converter resets of one lane, each two samples later after the previous release than the last,
  // so the buffer pointers stand at spread positions when each reset comes.
  task automatic rx_pulses(input int lane, input int count);
    real released = $realtime;
    real release_at;
    for (int index = 0; index < count; index++) begin
      wait_until(released + 17.0 + SAMPLE_PERIOD * (32 + 2 * index));
      rx_rst_n[lane] = 1'b0;
      lane_leave(lane, $realtime);
      release_at = mark_time(lane, 0) - RX_PERIOD / 2.0
                 + $ceil(($realtime + 5.0 - mark_time(lane, 0) + RX_PERIOD / 2.0) / SAMPLE_PERIOD) * SAMPLE_PERIOD - 0.2;
      wait_until(release_at);
      rx_rst_n[lane] = 1'b1;
      released = $realtime;
      lane_join(lane, frame_after(lane, released, 5 * RX_PERIOD, 2 * RX_PERIOD));
    end
    note($sformatf("lane %0d: %0d short converter resets, joins at frame %0d", lane, count,
                   frame_after(lane, released, 5 * RX_PERIOD, 2 * RX_PERIOD)));
  endtask

  // Stop a lane's converter clock for a while; the lane joins again at the first mark after the restart.
  task automatic rx_stop(input int lane, input real from, input real restart);
    rx_stop_from[lane] = from;
    rx_stop_until[lane] = restart;
    wait_until(from);
    lane_leave(lane, from);
    lane_join(lane, frame_after(lane, restart, 5 * RX_PERIOD, 2 * RX_PERIOD));
    note($sformatf("lane %0d converter clock stopped for %0.1f ns", lane, restart - from));
  endtask

  // ---------------------------------------------------------------- lanes joined

  // STATUS bit 21 is 1 while lane_en is not zero and every enabled lane is joined. The bench takes lane_en from the
  // CTRL writes and core resets that it drives, and the joined lanes from its own spans. A join comes at the start of
  // block 0, no sooner than the scheduler's 7 cycles after the last sample of that block at the earliest lane and
  // within JOIN_NS of it at the latest lane. A lane that goes down has left within LEAVE_NS, and a core reset clears
  // lane_en within RESET_NS. A read whose capture may fall in one of these windows accepts either value.
  localparam real JOIN_NS = 30.0;
  localparam real LEAVE_NS = 30.0;
  localparam real RESET_NS = 10.0;

  // lane_en changes in order, each with the window in which it takes effect
  real enable_from [$];
  real enable_until [$];
  logic [7:0] enable_value [$];
  int status_reads = 0;
  int status_either = 0;

  function automatic void lanes_joined_init();
    enable_from = '{0.0};
    enable_until = '{0.0};
    enable_value = '{8'h00};
    status_reads = 0;
    status_either = 0;
  endfunction

  // A write that meets a core reset and still ends with OKAY took effect before the reset, so it goes in ahead of it.
  function automatic void enable_change(real earliest, real latest, logic [7:0] value);
    int position = enable_from.size();
    while (position > 1 && enable_from[position - 1] > earliest)
      position--;
    if (position < enable_from.size() && latest > enable_until[position])
      latest = enable_until[position];
    enable_from.insert(position, earliest);
    enable_until.insert(position, latest);
    enable_value.insert(position, value);
  endfunction

  // lane_en over [low, high]; returns 0 when a change to another value may take effect inside it
  function automatic bit enable_over(real low, real high, output logic [7:0] value);
    value = enable_value[0];
    for (int index = 1; index < enable_from.size(); index++) begin
      if (enable_from[index] >= high)
        break;
      if (enable_until[index] > low && enable_value[index] != value)
        return 0;
      value = enable_value[index];
    end
    return 1;
  endfunction

  // one lane's joined state over [low, high] from its spans
  function automatic member_t lane_over(int lane, real low, real high);
    member_t state = MEMBER_OUT;
    for (int index = 0; index < span_count[lane]; index++) begin
      real join_low = sample_end(0, 8 * span_first[lane][index] + 7) + 7 * core_period;
      real join_high = block_end(span_first[lane][index]) + JOIN_NS;
      real leave_low = span_leave_time[lane][index];
      real leave_high = leave_low + LEAVE_NS;
      if (leave_high <= join_low || high <= join_low || low >= leave_high)
        continue;
      if (low >= join_high && high <= leave_low)
        return MEMBER_IN;
      state = MEMBER_EITHER;
    end
    return state;
  endfunction

  // bit 21 over [low, high]: an enabled lane that is out throughout decides it even when another lane is changing
  function automatic member_t lanes_joined_over(real low, real high, output logic [7:0] enabled,
                                                output logic [7:0] joined_lanes);
    bit unsure = 0;
    joined_lanes = '0;
    if (!enable_over(low, high, enabled))
      return MEMBER_EITHER;
    for (int lane = 0; lane < LANES; lane++)
      if (lane_over(lane, low, high) == MEMBER_IN)
        joined_lanes[lane] = 1'b1;
    if (enabled == '0)
      return MEMBER_OUT;
    for (int lane = 0; lane < LANES; lane++)
      if (enabled[lane])
        case (lane_over(lane, low, high))
          MEMBER_OUT: return MEMBER_OUT;
          MEMBER_EITHER: unsure = 1;
          default: ;
        endcase
    return unsure ? MEMBER_EITHER : MEMBER_IN;
  endfunction

  // Check bits 31:21 of a STATUS read. The core side captures it between the address phase and the end of the
  // transfer, from a register one cycle behind the join state.
  function automatic void check_lanes_joined(logic [31:0] value, real taken, real ended);
    logic [7:0] enabled;
    logic [7:0] joined_lanes;
    member_t expected = lanes_joined_over(taken - 2 * core_period, ended, enabled, joined_lanes);
    if (value[31:22] != '0)
      fail($sformatf("STATUS is 0x%08h, with bits 31:22 not 0", value));
    status_reads++;
    if (expected == MEMBER_EITHER) begin
      status_either++;
      return;
    end
    if (value[21] != (expected == MEMBER_IN))
      fail($sformatf("STATUS bit 21 is %0b in a read from %0.1f to %0.1f ns, with lane_en 0x%02h and lanes 0x%02h joined",
                     value[21], taken, ended, enabled, joined_lanes));
  endfunction

  // Watch the bus for STATUS reads and CTRL writes. The slave ignores transfers on the first three edges after
  // hresetn, and a CTRL write cut by hresetn leaves lane_en unknown.
  bit status_pending = 0;
  bit ctrl_pending = 0;
  real address_taken = 0.0;
  int bus_edges = 0;

  function automatic bit bus_transfer(logic [11:0] address, bit write);
    return ahb_hsel && ahb_htrans[1] && ahb_hwrite == write && ahb_haddr == address && bus_edges > 3;
  endfunction

  always @(posedge hclk) begin
    bus_edges = hresetn ? bus_edges + 1 : 0;
    if (ctrl_pending && !hresetn)
      fail("bench scenario: hresetn came during a CTRL write");
    if (ahb_hreadyout) begin
      if (status_pending && !ahb_hresp && hresetn)
        check_lanes_joined(ahb_hrdata, address_taken, $realtime);
      if (ctrl_pending && !ahb_hresp)
        enable_change(address_taken, $realtime, ahb_hwdata[15:8]);
      status_pending = bus_transfer(ulc_pkg::REG_STATUS, 1'b0);
      ctrl_pending = bus_transfer(ulc_pkg::REG_CTRL, 1'b1);
      address_taken = $realtime;
    end
  end

  // the core reset returns lane_en to 0x00
  always @(negedge core_rst_n)
    enable_change($realtime, $realtime + RESET_NS, 8'h00);

  // Read STATUS back to back until the given time. Bit 21 starts at first_value and must change exactly changes times.
  task automatic poll_lanes_joined(input real end_at, input bit first_value, input int changes, input string why);
    logic [31:0] value;
    string seen = "";
    int changed = 0;
    bit last = first_value;
    while ($realtime < end_at) begin
      u_ahb.read_ok(ulc_pkg::REG_STATUS, value);
      seen = {seen, value[21] ? "1" : "0"};
      if (value[21] != last)
        changed++;
      last = value[21];
    end
    if (changed != changes)
      fail($sformatf("STATUS bit 21 read %s %s, %0d changes from %0b where %0d are due", seen, why, changed,
                     first_value, changes));
    note($sformatf("STATUS bit 21 %s: %s", why, seen));
  endtask

  // Read STATUS from the first hclk cycle after a core reset until a read is served; bit 21 must be 0.
  task automatic expect_lanes_joined_after_reset();
    int refused = 0;
    @(posedge hclk);
    u_ahb.access(0, ulc_pkg::REG_STATUS, '0, 1);
    while (u_ahb.error) begin
      refused++;
      u_ahb.access(0, ulc_pkg::REG_STATUS, '0, 1);
      if (u_ahb.error && u_ahb.started_at >= core_released + 40.0)
        fail($sformatf("a STATUS read %0.1f ns after the core reset got ERROR", u_ahb.started_at - core_released));
    end
    if (u_ahb.read_data[21] != 1'b0)
      fail($sformatf("STATUS is 0x%08h in the first read served after the core reset, with bit 21 set", u_ahb.read_data));
    note($sformatf("STATUS 0x%08h in the first read served, which started %0.1f ns after the core reset, after %0d ERROR responses",
                   u_ahb.read_data, u_ahb.started_at - core_released, refused));
  endtask

  // Release a converter reset just before the edge that carries transfer 0 of a sample; the lane joins at its next mark.
  task automatic rx_release(input int lane);
    real release_at = mark_time(lane, 0) - RX_PERIOD / 2.0
                    + $ceil(($realtime - mark_time(lane, 0) + RX_PERIOD / 2.0) / SAMPLE_PERIOD) * SAMPLE_PERIOD - 0.2;
    wait_until(release_at);
    rx_rst_n[lane] = 1'b1;
    lane_join(lane, frame_after(lane, $realtime, 5 * RX_PERIOD, 2 * RX_PERIOD));
  endtask

  // ---------------------------------------------------------------- runs

  // Sustained middle-node traffic with errors 232 blocks late (about 8 us), for throughput and power.
  task automatic run_workload();
    bring_up(0, 0, 1, 0.0, 232);
    for (int index = 0; index < 4; index++) begin
      wait_block(60 + 61 * index, 0.5);
      expect_status_block();
    end
    wait_block(310);
    expect_status(32'h0000_03ff, 32'h0000_0fff, "all lanes up, both receivers in sync, no role");
    expect_sticky(32'h0008_0000, STICKY_ALL, "only the saturating upstream blocks");
    if (u_errors.bursts < 8)
      fail($sformatf("only %0d error bursts were sent", u_errors.bursts));
  endtask

  // One-node chain, then first cleared in mid-traffic: forwarding and a synthesis restart at the next frame,
  // and another restart when the upstream node falls more than 256 cycles behind.
  task automatic run_onenode();
    bring_up(1, 1, 0, 0.0, 4);
    wait_block(100);
    expect_status(32'h0000_0cff, 32'h0000_0cff, "one-node chain in effect");
    wait_block(200);
    write_ctrl(0, 1, 0);
    u_sums.own_until = FRAME_BLOCKS - 1;
    u_upstream.forward_from = FRAME_BLOCKS;
    u_upstream.late_from = FRAME_BLOCKS + ONENODE_GAP_BLOCK;
    u_upstream.late_step_ns = 300.0;
    note("first cleared; forwarding from the next frame, where the upstream node falls 300 ns behind at block 276");
    expect_status(32'h0000_0c00, 32'h0000_0c00, "first still in effect until block 0");
    wait_block(FRAME_BLOCKS + 56);
    expect_status(32'h0000_0900, 32'h0000_0d00, "last in effect, first not, sum_in in sync");
    if (u_syn.next_index < 8 * (ONENODE_OWN_BLOCKS + ONENODE_GAP_BLOCK + 16))
      fail($sformatf("only %0d syn_out samples", u_syn.next_index));
    expect_sticky(32'h0, 32'h000f_00ff, "no drop, missing sum or framing");
  endtask

  // Last node of a longer chain: forwarded sums into the synthesis. The upstream sums of frame 0 are zero, so
  // sum_out carries the local sums of the one-node vectors. The flagged burst of block 256 is cut after its
  // first word and sent again at once, and the synthesis must start a new run there, although the block
  // follows block 255, the last one it kept, by less than 256 cycles.
  task automatic run_chain_end();
    u_upstream.zero_before = FRAME_BLOCKS;
    u_upstream.cut_block = FRAME_BLOCKS;
    u_upstream.cut_word = 1;
    u_upstream.cut_repeat = 1;
    u_syn.skip_at = 8 * ONENODE_OWN_BLOCKS;
    bring_up(0, 1, 0, 0.0, 4);
    wait_block(100);
    expect_status(32'h0000_09ff, 32'h0000_0dff, "last in effect, every lane up, sum_in in sync");
    expect_sticky(32'h0, 32'h000f_ffff, "nothing before the cut burst");

    wait_block(FRAME_BLOCKS + 10);
    expect_status(32'h0000_09ff, 32'h0000_0dff, "sum_in in sync again after the cut burst");
    expect_sticky(32'h0003_0000, 32'h001f_ffff, "sum_in framing at the cut, and the repeated block without its local sums");
    // end before block 276, where the vectors restart for the late upstream node of the onenode run
    wait_block(FRAME_BLOCKS + 18);
    if (u_syn.skipped != 8 || u_syn.next_index < 8 * (ONENODE_OWN_BLOCKS + 12))
      fail($sformatf("%0d syn_out samples of block 255 and %0d in all", u_syn.skipped, u_syn.next_index));
  endtask

  // Core resets alone in mid-traffic at several phases, with accesses in the first cycle after each. Each one
  // lands while the lanes send the records of an update block, which must not disturb the records after it.
  task automatic run_reset_core();
    real widths [5] = '{18.0, 100.0, 6.0, 40.0, 1000.0};
    real phases [5] = '{0.35, 0.6, 0.8, 0.25, 0.5};
    bring_up(0, 0, 1, 0.0, 16);
    wait_block(40, 0.3);

    // a core register write waiting for the core side when a three-cycle reset comes ends, and the bus works on
    fork
      u_ahb.access(1, ulc_pkg::REG_TAP_SEL, 32'h0000_0155);
      begin
        @(posedge hclk);
        @(posedge hclk);
        #(0.5);
        if (!u_ahb.busy || ahb_hreadyout)
          fail("the core register write was not waiting when the reset came");
        core_rst_n = 1'b0;
        core_reset_assert();
        #(3 * core_period);
        core_reset_release();
      end
    join
    note($sformatf("three-cycle core reset during a waiting access: %s", u_ahb.error ? "ERROR" : "OKAY"));

    // Resets of several widths and phases, each with accesses right after. The lanes wait for frame 1
    // through all of them.
    for (int index = 0; index < 5; index++) begin
      wait_block(57 + 16 * index, 0.62);
      if (index == 4) begin
        // during a long reset, core registers answer ERROR and the bus registers are served
        fork
          core_reset(widths[index], phases[index] * core_period, (1.0 - phases[index]) * core_period);
          begin
            #(300.0);
            u_ahb.access(0, ulc_pkg::REG_STATUS, '0);
            if (!u_ahb.error)
              fail("a STATUS read during a core reset got OKAY");
            u_ahb.expect_read(ulc_pkg::REG_ID, ulc_pkg::ID_VALUE);
            u_ahb.expect_read(ulc_pkg::REG_SCRATCH, 32'h5a5a_0003);
          end
        join
      end
      else
        core_reset(widths[index], phases[index] * core_period, (1.0 - phases[index]) * core_period);
      @(posedge hclk);
      u_ahb.access(0, ulc_pkg::REG_CTRL, '0, 1);
      if (!u_ahb.error)
        fail($sformatf("a CTRL read in the first hclk cycle after core reset %0d got OKAY", resets_done));
      u_ahb.access(1, ulc_pkg::REG_SCRATCH, 32'h5a5a_0000 + index);
      if (u_ahb.error)
        fail("SCRATCH write right after a core reset got ERROR");
      u_ahb.expect_read(ulc_pkg::REG_SCRATCH, 32'h5a5a_0000 + index);
      u_ahb.expect_read(ulc_pkg::REG_ID, ulc_pkg::ID_VALUE);
      wait_until(core_released + 45.0);
      u_ahb.expect_read(ulc_pkg::REG_CTRL, CTRL_RESET);
      u_ahb.expect_read(ulc_pkg::REG_TAP_SEL, 32'h0);

      // check that every elastic buffer restarted empty on both sides
      expect_sticky(32'h0, 32'h0000_ff00, "no elastic buffer overflowed after the core reset");

      // an error burst without the flag after a core reset is dropped, since err_in is out of sync
      u_errors.inject_burst = 1;
    end

    // Pulse the core reset at spread phases of the converter samples. Every capture side waits for the
    // mark of frame 1, so the buffer pointers stay at 0.
    for (int index = 0; index < 14; index++) begin
      real released = core_released;
      wait_until(released + SAMPLE_PERIOD * (32 + 2 * index));
      core_reset(6.0, 0.3 * core_period, 0.7 * core_period);
      wait_until(core_released + 45.0);
      expect_sticky(32'h0, 32'h0000_ff00, "no elastic buffer overflowed after a short core reset");
    end

    // role and adaptation again, then full traffic from the next frame
    write_ctrl(0, 0, 1);
    note("waiting for the node to resynchronize at the next frame");
    wait_block(FRAME_BLOCKS + 40);
    expect_status(32'h0000_03ff, 32'h0000_03ff, "all lanes up and both receivers in sync after the resets");
    if (u_sums.forwarded_words < 16 * 20)
      fail("too few sums after the core resets");
    reset_race();
  endtask

  // Land a three-cycle core reset on each core cycle of a waiting CTRL write, from the edge that ends its
  // address phase until after it has ended. A write still waiting when the reset comes ends with OKAY or ERROR,
  // and CTRL holds its reset value afterwards in every case.
  task automatic reset_race();
    string outcomes = "";
    int okay_waiting = 0;
    int error_waiting = 0;
    for (int offset = 0; offset < RACE_OFFSETS; offset++) begin
      bit waiting;
      fork
        u_ahb.access(1, ulc_pkg::REG_CTRL, ctrl_value(0, 0, 1, 9, 8'h5a));
        begin
          @(posedge hclk);
          @(posedge hclk);
          @(posedge core_clk);
          #(offset * core_period + 0.3);
          waiting = u_ahb.busy;
          core_rst_n = 1'b0;
          core_reset_assert();
          #(3 * core_period);
          core_reset_release();
        end
      join
      if (waiting && u_ahb.error)
        error_waiting++;
      else if (waiting)
        okay_waiting++;
      outcomes = {outcomes, !waiting ? " done" : u_ahb.error ? " ERROR" : " OKAY"};
      wait_until(core_released + 45.0);
      u_ahb.expect_read(ulc_pkg::REG_CTRL, CTRL_RESET);
    end
    note($sformatf("CTRL write against a core reset 0 to %0d cycles after its address phase:%s", RACE_OFFSETS - 1,
                   outcomes));
    note($sformatf("writes waiting at the reset: %0d OKAY, %0d ERROR, CTRL at its reset value after each",
                   okay_waiting, error_waiting));
    if (error_waiting == 0)
      fail("bench scenario: no reset came before the core side answered the write");
    u_ahb.expect_read(ulc_pkg::REG_SCRATCH, 32'h5a5a_0004);
  endtask

  // The bus reset alone in mid-traffic: the chain goes on, the bus ignores its first three edges after.
  task automatic run_reset_bus();
    real phases [4] = '{0.3, 1.1, 2.2, 3.5};
    real widths [4] = '{8.0, 100.0, 20.0, 12.0};
    logic [31:0] value;
    bring_up(0, 0, 1, 0.0, 16);
    wait_block(30);
    u_ahb.write_ok(ulc_pkg::REG_TAP_SEL, 32'h0000_0123);
    u_ahb.write_ok(ulc_pkg::REG_TAP_WI, 32'h0000_1111);

    for (int index = 0; index < 4; index++) begin
      u_ahb.write_ok(ulc_pkg::REG_SCRATCH, 32'hc0de_0000 + index);

      // a core register write in flight when the reset comes is done completely or not at all
      fork
        u_ahb.access(1, ulc_pkg::REG_TAP_WI, 32'h0000_2000 + index);
        begin
          repeat (2)
            @(posedge hclk);
          #(phases[index]);
          hresetn = 1'b0;
        end
      join
      #(widths[index]);

      // release on an edge; a transfer on one of the first three edges after it is ignored
      @(posedge hclk);
      hresetn <= #(DRIVE_DELAY) 1'b1;
      if (index == 3)
        repeat (2)
          @(posedge hclk);
      case (index)
        0: u_ahb.access(1, ulc_pkg::REG_SCRATCH, 32'hbad0_0000, 1);
        1: u_ahb.access(1, ulc_pkg::REG_TAP_SEL, 32'h0000_0001, 1);
        2: u_ahb.access(0, ulc_pkg::REG_ID, '0, 1);
        default: u_ahb.access(0, ulc_pkg::REG_CTRL, '0, 1);
      endcase
      if (u_ahb.error || u_ahb.waits != 0 || u_ahb.read_data != 0)
        fail($sformatf("a transfer on edge %0d after hresetn: ERROR %0b, %0d wait states, hrdata 0x%08h",
                       index == 3 ? 3 : 1, u_ahb.error, u_ahb.waits, u_ahb.read_data));

      // from the fourth edge on the bus is served, and the ignored writes had no effect
      u_ahb.expect_read(ulc_pkg::REG_SCRATCH, 32'h0);
      u_ahb.expect_read(ulc_pkg::REG_TAP_SEL, 32'h0000_0123);
      u_ahb.read_ok(ulc_pkg::REG_TAP_WI, value);
      if (value != 32'h0000_1111 && value != 32'h0000_2000 + index)
        fail($sformatf("TAP_WI is 0x%08h after a write cut by hresetn", value));
      u_ahb.expect_read(ulc_pkg::REG_CTRL, ctrl_value(0, 0, 1, STEP, 8'hff));
      note($sformatf("bus reset %0d: %0.1f ns, asserted %0.1f ns after an edge", index + 1, widths[index], phases[index]));
      u_ahb.write_ok(ulc_pkg::REG_TAP_WI, 32'h0000_1111);
      wait_block(50 + 24 * index);
    end

    // tap reads while updates come in
    for (int index = 0; index < 12; index++) begin
      int lane = index % LANES;
      int subband = (3 * index) % SUBBANDS;
      logic [31:0] real_part;
      logic [31:0] imag_part;
      real started;
      cpx_t value_read;
      u_ahb.write_ok(ulc_pkg::REG_TAP_SEL, {23'h0, 1'(index % 2), 1'b0, 4'(subband), 3'(lane)});
      started = $realtime;
      u_ahb.write_ok(ulc_pkg::REG_TAP_CMD, 32'h2);
      u_ahb.read_ok(ulc_pkg::REG_TAP_RI, real_part);
      u_ahb.read_ok(ulc_pkg::REG_TAP_RQ, imag_part);
      value_read.i = int'(real_part);
      value_read.q = int'(imag_part);
      if (!tap_read_matches(lane, subband, index % 2, value_read, started, u_ahb.ended_at))
        fail($sformatf("tap read of lane %0d subband %0d w%0d: %s, expected %s", lane, subband, index % 2,
                       cpx_text(value_read), cpx_text(tap_now(lane, subband, index % 2))));
      wait_block(150 + 3 * index, 0.4);
    end
    wait_block(200);
    expect_sticky(32'h0008_0000, STICKY_ALL, "the bus resets touch nothing else");
    check_registers();

    // The records of update block 216 wait in their slots while those of block 224 are written, and
    // the error of block 216 comes after that. Its taps show in the sums checked up to block 248.
    wait_block(248);
    expect_sticky(32'h0, 32'h0010_ff00, "no update skipped and no overflow");
  endtask

  // Converter resets of one lane at a time, 5 ns to 1 us, at several phases; staggered releases at the start.
  task automatic run_reset_rx();
    int lanes [6] = '{1, 3, 5, 7, 2, 0};
    real widths [6] = '{5.0, 1000.0, 5.0, 20.0, 1000.0, 5.0};
    real fractions [6] = '{0.3, 0.15, 0.5, 0.2, 0.6, 0.4};
    late_lane = 6;
    bring_up(0, 0, 1, 25.0, 16);
    fork
      for (int index = 0; index < 6; index++) begin
        wait_block(38 + 32 * index, fractions[index]);
        rx_reset(lanes[index], widths[index]);
      end
      begin
        wait_block(20);
        rx_pulses(6, 16);
      end
    join
    wait_block(FRAME_BLOCKS + 40);
    expect_status(32'h0000_03ff, 32'h0000_03ff, "every lane back after the converter resets");
    expect_sticky(32'h0000_00af | (u_errors.skip_expected ? 32'h0010_0000 : 32'h0)
                  | (u_sums.saturated_words > 0 ? 32'h0008_0000 : 32'h0), STICKY_ALL,
                  "lanes 0, 1, 2, 3, 5 and 7 dropped, lane 6 never up before frame 1");
  endtask

  // A stopped converter clock, an extra frame strobe, two broken strobe patterns, and a lane that rejoins
  // while late errors of its down time still come back, which must leave its taps alone.
  task automatic run_rx_faults();
    bring_up(0, 0, 1, 0.0, 96);
    fork
      rx_stop(4, block_end(46) + 0.3 * 8 * SAMPLE_PERIOD, block_end(46) + 500.0);
      begin
        wait_block(101);
        rx_extra_mark[6] = 8 * 103 + 2;
        wait_until(sample_end(6, 8 * 103 + 2) - RX_PERIOD);
        lane_leave(6, $realtime);
        lane_join(6, 1);
        note("lane 6: extra frame strobe on sample 826");
      end
      rx_stop(3, block_end(174) + 0.3 * 8 * SAMPLE_PERIOD, block_end(250));
      begin
        rx_missing_strobe[5] = 8 * 151 + 3;
        wait_until(sample_end(5, 8 * 151 + 3) - 1.5 * RX_PERIOD);
        lane_leave(5, $realtime);
        lane_join(5, 1);
        note("lane 5: no strobe on the first transfer of sample 1211");
      end
      begin
        rx_second_strobe[1] = 8 * 215 + 5;
        wait_until(sample_end(1, 8 * 215 + 5) - 0.5 * RX_PERIOD);
        lane_leave(1, $realtime);
        lane_join(1, 1);
        note("lane 1: a strobe on the third transfer of sample 1725");
      end
    join
    wait_block(FRAME_BLOCKS + 110);
    expect_status(32'h0000_03ff, 32'h0000_03ff, "every lane back");
    expect_sticky(32'h0010_007a, 32'h0010_ffff, "lanes 1, 3, 4, 5 and 6 dropped, updates skipped");
  endtask

  // Clear the enable of lane 7 between update blocks. The lane is out from the next block, holds that block
  // until its buffer overflows, and goes down without a sticky bit, because it is not enabled. Setting the bit
  // again lets it join at the next block 0, which lies beyond the end of the run.
  task automatic run_lane_enable();
    bring_up(0, 0, 1, 0.0, 16);
    wait_block(44, 0.5);
    u_ahb.write_ok(ulc_pkg::REG_CTRL, ctrl_value(0, 0, 1, STEP, 8'h7f));
    lanes_enabled = 8'h7f;
    lane_leave(7, u_ahb.started_at);
    note("lane 7 disabled");
    wait_block(60);
    expect_status(32'h0000_037f, 32'h0000_03ff, "lane 7 down after it held a block while disabled, the others up");
    expect_sticky(32'h0, STICKY_ALL, "no drop or overflow shown for the disabled lane");

    // enable it again; it stays down until the next frame mark
    u_ahb.write_ok(ulc_pkg::REG_CTRL, ctrl_value(0, 0, 1, STEP, 8'hff));
    lanes_enabled = 8'hff;
    lane_join(7, 1);
    note("lane 7 enabled again");
    wait_block(66);
    expect_status(32'h0000_037f, 32'h0000_03ff, "lane 7 waits for the next frame mark");
    expect_sticky(32'h0, STICKY_ALL, "nothing else happened");
  endtask

  // Read CTRL back to back from the first hclk edge after the core reset ends. The first read gets ERROR, and the
  // first one served, within 40 ns, returns the reset value.
  task automatic expect_ctrl_after_reset();
    int refused = 0;
    @(posedge hclk);
    u_ahb.access(0, ulc_pkg::REG_CTRL, '0, 1);
    if (!u_ahb.error)
      fail("a CTRL read in the first hclk cycle after the core reset got OKAY");
    while (u_ahb.error) begin
      refused++;
      u_ahb.access(0, ulc_pkg::REG_CTRL, '0, 1);
      if (u_ahb.error && u_ahb.started_at >= core_released + 40.0)
        fail($sformatf("a CTRL read %0.1f ns after the core reset got ERROR", u_ahb.started_at - core_released));
    end
    if (u_ahb.read_data != CTRL_RESET)
      fail($sformatf("CTRL is 0x%08h in the first read served after the core reset, expected 0x%08h",
                     u_ahb.read_data, CTRL_RESET));
    note($sformatf("CTRL 0x%08h in the first read served, which started %0.1f ns after the core reset, after %0d ERROR responses",
                   u_ahb.read_data, u_ahb.started_at - core_released, refused));
  endtask

  // Read one tap and compare it with the reference over the time of the read
  task automatic read_tap(input int lane, input int subband, input int index_tap, output cpx_t value_read);
    logic [31:0] real_part;
    logic [31:0] imag_part;
    real started;
    u_ahb.write_ok(ulc_pkg::REG_TAP_SEL, {23'h0, 1'(index_tap), 1'b0, 4'(subband), 3'(lane)});
    started = $realtime;
    u_ahb.write_ok(ulc_pkg::REG_TAP_CMD, 32'h2);
    u_ahb.read_ok(ulc_pkg::REG_TAP_RI, real_part);
    u_ahb.read_ok(ulc_pkg::REG_TAP_RQ, imag_part);
    value_read.i = int'(real_part);
    value_read.q = int'(imag_part);
    if (!tap_read_matches(lane, subband, index_tap, value_read, started, u_ahb.ended_at))
      fail($sformatf("tap read of lane %0d subband %0d w%0d: %s, expected %s%s", lane, subband, index_tap,
                     cpx_text(value_read), cpx_text(tap_now(lane, subband, index_tap)), early_skip_hint(started)));
  endtask

  // Lane enables from the core reset on, over three frame marks.
  //
  // Frame 0. The bus reset ends first, and CTRL is read from the first hclk cycle after the core reset. Lanes 3 and
  // 6 are left out, as if their converter tiles were still training. Lane 6 is enabled 60 ns after its mark, while it
  // holds block 0, which the other six have started without it, so it overflows and goes down with its STICKY bits.
  // Lane 3 holds block 0 and goes down without one. A core reset at block 100 takes every lane out and returns CTRL
  // and the taps to their reset values. last is then set with lane_en left at its reset value, and takes effect at
  // once, because sum_out is out of sync.
  //
  // Frame 1. No lane is enabled. Every lane comes up at the mark, holds block 256 and goes down without a STICKY
  // bit. sum_in realigns at the flagged block 256, and from there the node forwards the upstream sums with a zero
  // local term and runs the synthesis on them alone. They are zero, so every syn_out sample must be zero. At block
  // 296 last is cleared and every lane enabled while it is down.
  //
  // Frame 2. Last leaves and every lane joins at block 512 with its delay line filled from the mark, and lane 3's
  // taps adapt from the records of update block 512.
  task automatic run_lane_reset();
    logic [31:0] value;
    logic [7:0] seen_up = '0;
    cpx_t value_read;
    real asserted;

    // bus first, so that the bus is served when the core reset ends
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    rx_rst_n = '0;
    core_off_from = 0.0;
    #(10.0);
    outputs_checked = 1;
    @(posedge hclk);
    hresetn <= #(DRIVE_DELAY) 1'b1;
    repeat (4)
      @(posedge hclk);

    fork
      // converters, all at 40 ns
      begin
        wait_until(40.0);
        rx_rst_n = '1;
      end

      // core reset ends on a core clock edge
      begin
        @(posedge core_clk);
        core_rst_n <= #(DRIVE_DELAY) 1'b1;
        core_released = $realtime;
        core_on_from = $realtime + 5 * core_period - 0.05;
        expect_ctrl_after_reset();
      end
    join

    // role, adaptation and six lanes, well before the first mark
    u_ahb.expect_read(ulc_pkg::REG_ID, ulc_pkg::ID_VALUE);
    write_ctrl(0, 0, 1, 8'hb7);
    u_ahb.expect_read(ulc_pkg::REG_CTRL, ctrl_value(0, 0, 1, STEP, 8'hb7));
    if ($realtime > mark_time(0, 0) - 100.0)
      fail("bench scenario: the lanes were enabled less than 100 ns before the first mark");
    for (int lane = 0; lane < LANES; lane++)
      if (lane != 3 && lane != 6)
        lane_join(lane, 0);

    // neighbours and checkers of a forwarding node
    u_upstream.forward_from = 0;
    u_upstream.enabled = 1;
    u_sums.own_next = NEVER;
    u_errors.delay_blocks = 16;
    u_errors.enabled = 1;
    u_syn.active = 0;
    note("up with lanes 3 and 6 not enabled, adaptation on, no role");

    // enable lane 6 while it holds block 0, which the others have started
    wait_until(mark_time(6, 0) + 60.0);
    write_ctrl(0, 0, 1, 8'hf7);
    lane_join(6, 1);
    note($sformatf("lane 6 enabled %0.1f to %0.1f ns after its mark of frame 0", u_ahb.started_at - mark_time(6, 0),
                   u_ahb.ended_at - mark_time(6, 0)));
    wait_block(30);
    expect_status(32'h0000_03b7, 32'h0000_0fff, "lanes 3 and 6 down, the others up, no role");
    expect_sticky(32'h0000_4040, STICKY_ALL, "lane 6 overflowed and went down after its bit was set, nothing for lane 3");
    u_ahb.write_ok(ulc_pkg::REG_STICKY, 32'h0000_4040);

    // core reset of 20 ns in mid-traffic, released in mid-cycle
    wait_block(100, 0.4);
    expect_status(32'h0000_03b7, 32'h0000_0fff, "six lanes up, both receivers in sync before the reset");
    @(posedge core_clk);
    #(0.4 * core_period);
    asserted = $realtime;
    core_rst_n = 1'b0;
    core_reset_assert();
    #(20.0);
    @(posedge core_clk);
    #(0.6 * core_period);
    core_reset_release(8'h00);
    lanes_enabled = 8'h00;
    note($sformatf("core reset %0.2f ns wide in mid-traffic", core_released - asserted));

    // CTRL from the first hclk cycle after it, then the state once the core side serves the bus
    expect_ctrl_after_reset();
    wait_until(core_released + 45.0);
    u_ahb.expect_read(ulc_pkg::REG_CTRL, CTRL_RESET);
    expect_status(32'h0, 32'h001f_ffff, "every lane down, both receivers out of sync, no role, no block started");
    read_tap(5, 9, 1, value_read);
    if (value_read != reset_taps().w1)
      fail($sformatf("lane 5 subband 9 w1 is %s after the core reset, not its reset value", cpx_text(value_read)));

    // Set last and keep lane_en at its reset value. The upstream sums are zero from here, so the synthesis that
    // starts at the flagged block 256 must give zero samples.
    wait_block(120, 0.5);
    u_upstream.zero_before = NEVER;
    write_ctrl(0, 1, 0, CTRL_RESET[15:8]);
    note("last set, lanes still not enabled");
    wait_block(200);
    expect_status(32'h0000_0800, 32'h001f_ffff, "last in effect at once, since sum_out is out of sync, and so is err_in");
    wait_block(252);
    u_syn.zero_sums = 1;
    u_syn.zero_first = FRAME_BLOCKS;
    u_syn.active = 1;

    // watch every lane come up at the mark of frame 1 and go down again
    wait_until(mark_time(0, 1) - 20.0);
    while ($realtime < mark_time(0, 1) + 300.0) begin
      u_ahb.read_ok(ulc_pkg::REG_STATUS, value);
      seen_up |= value[7:0];
    end
    if (seen_up != 8'hff)
      fail($sformatf("lanes %b were never seen up after the mark of frame 1", ~seen_up));
    note("every lane was up after the mark of frame 1");
    expect_status(32'h0, 32'h0000_00ff, "every lane down after it held block 256 while not enabled");

    // Check frame 1 with no lane enabled. Bit 18 depends on whether the reset cut an error burst, so it is not
    // judged.
    wait_block(FRAME_BLOCKS + 40);
    expect_status(32'h0000_0b00, 32'h001f_ffff, "last in effect, no lane up, both receivers in sync, no block started");
    expect_sticky(32'h0003_0000, 32'h003b_ffff, "sum_in words dropped until block 256, missing local sums from there");
    if (u_syn.zero_samples < 8 * 36)
      fail($sformatf("only %0d syn_out samples from block 256 on", u_syn.zero_samples));
    note($sformatf("%0d zero syn_out samples from block 256 on", u_syn.zero_samples));

    // clear last and enable every lane in mid-frame; last leaves and the lanes join at the next block 0
    wait_block(FRAME_BLOCKS + 40, 0.5);
    write_ctrl(0, 0, 1);
    for (int lane = 0; lane < LANES; lane++)
      lane_join(lane, 2);
    u_ahb.write_ok(ulc_pkg::REG_STICKY, STICKY_ALL);
    note("last cleared, adaptation and every lane set; they join at block 512");
    wait_block(2 * FRAME_BLOCKS - 4);
    expect_status(32'h0000_0b00, 32'h0000_0fff, "last stays in effect and the lanes wait for the next frame mark");
    expect_sticky(32'h0001_0000, STICKY_ALL, "only the missing local sums, nothing for a lane before it joins");

    // read a tap of lane 3 once the errors of update blocks 512 and 520 have reached it
    wait_block(2 * FRAME_BLOCKS + 30);
    read_tap(3, 6, 0, value_read);
    if (value_read == reset_taps().w0)
      fail("lane 3 subband 6 w0 still holds its reset value after two updates");
    note($sformatf("lane 3 subband 6 w0 is %s after the updates of blocks 512 and 520", cpx_text(value_read)));

    wait_block(2 * FRAME_BLOCKS + 40);
    expect_status(32'h0000_03ff, 32'h0000_0fff, "every lane up, both receivers in sync, no role");
    expect_sticky(32'h0011_0000, STICKY_ALL,
                  "missing local sums before block 512, and the errors of update blocks 496 and 504 that no lane has records of");
    if (u_syn.zero_samples != 8 * FRAME_BLOCKS)
      fail($sformatf("%0d syn_out samples, while blocks 256 to 511 give %0d", u_syn.zero_samples, 8 * FRAME_BLOCKS));
    note($sformatf("%0d zero syn_out samples, those of blocks 256 to 511, and none after last left", u_syn.zero_samples));
  endtask

  // Upstream node 100 ns late that cuts a burst and stays silent to the next frame, while every lane goes down.
  // It returns less than a frame after the last lane left. The block count has gone on at the block rate, so
  // every burst of the new frame passes with a zero local term, also those whose numbers hold sums of the frame
  // before that were stored and never passed. A second cut leaves it silent to the frame after, and from there
  // every burst passes with a zero local term too.
  task automatic run_upstream();
    real stopped;
    u_upstream.late_ns = 100.0;
    u_upstream.cut_block = 20;
    u_upstream.cut_word = 6;
    u_upstream.next_cut_block = FRAME_BLOCKS + 60;
    u_upstream.next_cut_word = 6;
    bring_up(0, 0, 1, 0.0, 16);
    wait_block(30);
    expect_status(32'h0, 32'h100, "sum_in out of sync after the cut burst");
    expect_sticky(32'h0002_0000, 32'h0002_0000, "sum_in left sync at the cut burst");

    // every converter stops, so no lane is joined from here on
    wait_block(46, 0.3);
    stopped = $realtime;
    for (int lane = 0; lane < LANES; lane++) begin
      rx_stop_from[lane] = stopped;
      rx_stop_until[lane] = 1.0e18;
      lane_leave(lane, stopped);
    end
    note($sformatf("all converter clocks stopped; upstream silent until block 256, sums of blocks 21 to %0d unpassed",
                   block_done(stopped) - 2));

    // back within the frame, then cut again
    wait_block(FRAME_BLOCKS + 58);
    expect_status(32'h100, 32'h1ff, "sum_in in sync again within a frame of the lanes leaving, every lane down");
    if (u_upstream.stale_bursts < 20)
      fail($sformatf("only %0d bursts met sums stored in the frame before", u_upstream.stale_bursts));
    note($sformatf("%0d bursts passed with a zero local term over sums stored in the frame before",
                   u_upstream.stale_bursts));
    wait_block(FRAME_BLOCKS + 100);
    u_ahb.write_ok(ulc_pkg::REG_STICKY, 32'h0004_0000);
    note("err_in framing bit cleared; upstream silent again until block 512");

    wait_block(2 * FRAME_BLOCKS + 30);
    expect_status(32'h100, 32'h1ff, "sum_in in sync again, every lane down");
    wait_block(2 * FRAME_BLOCKS + 40);
    expect_sticky(32'h0006_0000, 32'h0006_0000, "err_in realigned at block 512");
    wait_block(2 * FRAME_BLOCKS + 70);
    expect_sticky(32'h0007_00ff, 32'h0007_00ff, "lanes dropped, missing sums and both framing bits");
    if (u_sums.forwarded_words < 16 * 60)
      fail("too few forwarded sums after the silence");
  endtask

  // Errors back to back, one lost error word, register and tap access during updates, a saturating chain,
  // and an upstream silence that ends at a frame flag, so the node realigns with its lanes up.
  task automatic run_errors();
    logic [31:0] value;
    logic [31:0] imag_part;
    cpx_t written;
    cpx_t value_read;
    real started;
    u_errors.group = 3;
    u_errors.group_from = 40;
    u_errors.group_until = 112;
    u_errors.zero_from = 64;
    u_errors.zero_until = 136;
    u_errors.zero_subband = 5;
    u_errors.drop_update = 168;
    u_errors.drop_word = 7;
    u_upstream.silent_from = 240;
    u_upstream.silent_until = FRAME_BLOCKS;
    bring_up(0, 0, 1, 0.0, 16);

    // a tap write while three error bursts come back to back
    written.i = 20000;
    written.q = -3000;
    wait_block(60);
    u_ahb.write_ok(ulc_pkg::REG_TAP_SEL, {23'h0, 1'b0, 1'b0, 4'd5, 3'd2});
    u_ahb.write_ok(ulc_pkg::REG_TAP_WI, 32'(written.i));
    u_ahb.write_ok(ulc_pkg::REG_TAP_WQ, 32'(written.q));
    while (!(u_errors.current == 88 && u_errors.word > 0))
      @(posedge hclk);
    started = $realtime;
    u_ahb.write_ok(ulc_pkg::REG_TAP_CMD, 32'h1);
    taps_write(2, 5, 0, written, started, u_ahb.ended_at);
    note($sformatf("tap write of lane 2 subband 5 took %0d wait states during error bursts", u_ahb.waits));
    u_ahb.write_ok(ulc_pkg::REG_TAP_CMD, 32'h2);
    u_ahb.read_ok(ulc_pkg::REG_TAP_RI, value);
    u_ahb.read_ok(ulc_pkg::REG_TAP_RQ, imag_part);
    value_read.i = int'(value);
    value_read.q = int'(imag_part);
    if (value_read != written)
      fail($sformatf("tap read back %s after writing %s", cpx_text(value_read), cpx_text(written)));

    // a command with both bits writes first and reads back the written value
    written.i = -7000;
    written.q = 98765;
    u_ahb.write_ok(ulc_pkg::REG_TAP_WI, 32'(written.i));
    u_ahb.write_ok(ulc_pkg::REG_TAP_WQ, 32'(written.q));
    started = $realtime;
    u_ahb.write_ok(ulc_pkg::REG_TAP_CMD, 32'h3);
    taps_write(2, 5, 0, written, started, u_ahb.ended_at);
    u_ahb.read_ok(ulc_pkg::REG_TAP_RI, value);
    u_ahb.read_ok(ulc_pkg::REG_TAP_RQ, imag_part);
    value_read.i = int'(value);
    value_read.q = int'(imag_part);
    if (value_read != written)
      fail($sformatf("write-and-read tap command returned %s after writing %s", cpx_text(value_read), cpx_text(written)));

    // register reads while updates go on
    for (int index = 0; index < 8; index++) begin
      u_ahb.expect_read(ulc_pkg::REG_STATUS, 32'h0000_03ff, 32'h0000_0fff);
      u_ahb.expect_read(ulc_pkg::REG_CTRL, ctrl_value(0, 0, 1, STEP, 8'hff));
    end

    // lost error word, then the next frame flag
    wait_block(200);
    expect_status(32'h0, 32'h200, "err_in out of sync after the lost word");
    expect_sticky(32'h000c_0000, 32'h000f_0000, "err_in framing and chain saturation");
    wait_block(FRAME_BLOCKS + 34);
    expect_status(32'h0000_03ff, 32'h0000_03ff, "err_in in sync again");
    expect_sticky(32'h000f_0000, 32'h000f_0000, "the burst after the upstream silence realigned sum_in");
    if (u_sums.saturated_words == 0)
      fail("no chain sum saturated");
  endtask

  // STATUS bit 21 from the boot on. Frame 0: the lanes join at block 0, lane 2's converter is reset in mid-traffic,
  // and its lane_en bit is cleared and set again while it is down. Lane 5's bit is cleared while it is joined, so it
  // comes up at the next mark without its bit. Frame 1: lane 2 rejoins at block 256, then a core reset with every
  // enabled lane joined, and every lane enabled again while down. Frame 2: the lanes join at block 512, and lane_en is
  // cleared in three steps.
  task automatic run_lanes_joined();
    bring_up(0, 0, 1, 0.0, 16);
    poll_lanes_joined(block_end(0) + 120.0, 0, 1, "from the enable through the join at block 0");
    wait_block(8);
    expect_status(32'h0020_00ff, 32'h0020_00ff, "every lane joined");

    // converter reset of lane 2 alone, polled across its start
    wait_block(46, 0.3);
    fork
      poll_lanes_joined($realtime + 160.0, 1, 1, "across the converter reset of lane 2");
      begin
        #(40.0);
        rx_rst_n[2] = 1'b0;
        lane_leave(2, $realtime);
      end
    join
    wait_block(60);
    expect_status(32'h0, 32'h0020_0004, "lane 2 in its converter reset");
    rx_release(2);
    wait_block(80);
    expect_status(32'h0, 32'h0020_0004, "lane 2 out of reset, waiting for its next mark");

    // lane_en of the down lane cleared, then set again
    wait_block(100);
    write_ctrl(0, 0, 1, 8'hfb);
    expect_status(32'h0020_00fb, 32'h0020_00ff, "lane 2 down with its bit clear, the others joined");
    wait_block(120);
    write_ctrl(0, 0, 1, 8'hff);
    expect_status(32'h0000_00fb, 32'h0020_00ff, "lane 2 down with its bit set again");

    // lane 5's bit cleared while it is joined: it holds its block and goes down, and bit 21 stays 0 for lane 2
    wait_block(148, 0.5);
    write_ctrl(0, 0, 1, 8'hdf);
    lane_leave(5, u_ahb.started_at);
    wait_block(152);
    expect_status(32'h0000_00db, 32'h0020_00ff, "lane 5 disabled and down, lane 2 still down");

    // lane 2 rejoins at block 256, while lane 5 holds its block 0 without its bit
    wait_until(block_end(FRAME_BLOCKS) - 80.0);
    poll_lanes_joined(block_end(FRAME_BLOCKS) + 160.0, 0, 1, "across lane 2's join at block 256");
    expect_status(32'h0020_00df, 32'h0020_00ff, "lane 2 joined, lane 5 down without its bit");

    // core reset with every enabled lane joined; the first read served after it shows 0
    wait_block(FRAME_BLOCKS + 12, 0.4);
    expect_status(32'h0020_0000, 32'h0020_0000, "every enabled lane joined before the core reset");
    @(posedge core_clk);
    #(0.4 * core_period);
    core_rst_n = 1'b0;
    core_reset_assert();
    #(20.0);
    @(posedge core_clk);
    #(0.6 * core_period);
    core_reset_release(8'h00);
    lanes_enabled = 8'h00;
    expect_lanes_joined_after_reset();
    wait_until(core_released + 45.0);
    u_ahb.expect_read(ulc_pkg::REG_CTRL, CTRL_RESET);
    expect_status(32'h0, 32'h0020_00ff, "lane_en at its reset value after the core reset");

    // every lane enabled while down; they join at the next mark
    wait_block(FRAME_BLOCKS + 40, 0.5);
    write_ctrl(0, 0, 1);
    for (int lane = 0; lane < LANES; lane++)
      lane_join(lane, 2);
    expect_status(32'h0, 32'h0020_00ff, "every lane enabled and down");

    wait_until(block_end(2 * FRAME_BLOCKS) - 80.0);
    poll_lanes_joined(block_end(2 * FRAME_BLOCKS) + 160.0, 0, 1, "across the join at block 512");
    expect_status(32'h0020_00ff, 32'h0020_00ff, "every lane joined in frame 2");

    // clear lane_en three lanes at a time, which keeps every change within the sum search
    wait_block(2 * FRAME_BLOCKS + 21, 0.5);
    write_ctrl(0, 0, 1, 8'hf8);
    for (int lane = 0; lane < 3; lane++)
      lane_leave(lane, u_ahb.started_at);
    poll_lanes_joined($realtime + 120.0, 1, 0, "with lanes 0 to 2 disabled");
    wait_block(2 * FRAME_BLOCKS + 29, 0.5);
    write_ctrl(0, 0, 1, 8'hc0);
    for (int lane = 3; lane < 6; lane++)
      lane_leave(lane, u_ahb.started_at);
    poll_lanes_joined($realtime + 120.0, 1, 0, "with lanes 0 to 5 disabled");
    wait_block(2 * FRAME_BLOCKS + 37, 0.5);
    write_ctrl(0, 0, 1, 8'h00);
    for (int lane = 6; lane < LANES; lane++)
      lane_leave(lane, u_ahb.started_at);
    expect_status(32'h0, 32'h0020_0000, "lane_en all clear");
    wait_block(2 * FRAME_BLOCKS + 42);
    expect_status(32'h0, 32'h0020_00ff, "lane_en all clear, every lane down");

    if (status_either == 0)
      fail("bench scenario: no STATUS read fell in the window of a join, a leave or a lane_en change");
  endtask

  // ---------------------------------------------------------------- reads cut by a reset

  localparam logic [31:0] TAP_WI_MARK = 32'h0000_1234;
  localparam logic [31:0] TAP_WQ_MARK = 32'h0002_5678;

  // Core register accesses since the last reset, TAP_WI the last one read: three end on a TAP_WQ write, two on the
  // TAP_WI read.
  task automatic core_accesses(input int count);
    u_ahb.write_ok(ulc_pkg::REG_TAP_WI, TAP_WI_MARK);
    u_ahb.expect_read(ulc_pkg::REG_TAP_WI, TAP_WI_MARK);
    if (count == 3)
      u_ahb.write_ok(ulc_pkg::REG_TAP_WQ, TAP_WQ_MARK);
  endtask

  function automatic string read_source(logic [31:0] value);
    if (value == TAP_WI_MARK)
      return ", the value of TAP_WI";
    if (value == TAP_WQ_MARK)
      return ", the value of TAP_WQ";
    return "";
  endfunction

  // Wait at an hclk edge until the edge that will take the next read's address has the given phase against
  // core_clk. Four hclk periods make 17 core periods, so the edges take four phases a quarter core period apart.
  task automatic wait_read_phase(input int phase);
    do
      @(posedge hclk);
    while ((int'($floor(($realtime + 2 * HCLK_PERIOD) / HCLK_PERIOD + 0.5))) % 4 != phase);
  endtask

  // Read CTRL after count core register accesses, with a reset falling delay_ns after the hclk edge that takes the
  // address. The reset is hresetn, low for width rising edges of hclk, or core_rst_n, low for width core cycles or,
  // with width 0, until the read has ended. A phase from 0 to 3 places that edge against core_clk. Tells whether the
  // read was waiting at the fall.
  task automatic read_cut_by_reset(input bit core, input int count, input real delay_ns, input int width,
                                   input int phase, output bit waiting);
    core_accesses(count);
    if (phase >= 0)
      wait_read_phase(phase);
    fork
      u_ahb.access(0, ulc_pkg::REG_CTRL, '0);
      begin
        repeat (2)
          @(posedge hclk);
        #(delay_ns);
        waiting = u_ahb.busy;
        if (core) begin
          core_rst_n = 1'b0;
          core_reset_assert();
          if (width > 0)
            #(width * core_period);
          else begin
            wait (!u_ahb.busy);
            #(3 * core_period);
            @(posedge core_clk);
            #(0.5 * core_period);
          end
          core_reset_release(8'h00);
        end
        else begin
          hresetn = 1'b0;
          repeat (width)
            @(posedge hclk);
          hresetn <= #(DRIVE_DELAY) 1'b1;
        end
      end
    join
  endtask

  // Read CTRL with hresetn falling offset hclk cycles and phase_ns after the edge that takes the address, low for
  // width rising edges. A read still waiting when the reset takes hold ends with OKAY and 0, and one served on the
  // first three edges returns CTRL. Tells whether the read was waiting at the fall and whether it returned 0.
  task automatic read_cut_by_bus_reset(input int count, input int offset, input int width, input real phase_ns,
                                       output bit waiting, output bit zero);
    read_cut_by_reset(0, count, offset * HCLK_PERIOD + phase_ns, width, -1, waiting);
    if (u_ahb.error)
      fail($sformatf("a CTRL read with hresetn falling %0d cycles after its address phase got ERROR", offset));
    if (u_ahb.read_data != CTRL_RESET && u_ahb.read_data != 32'h0)
      fail($sformatf("a CTRL read cut by hresetn (falling %0d cycles after its address phase, low for %0d edges, after %0d core register accesses) ended with OKAY and 0x%08h%s; it must return CTRL's 0x%08h or 0",
                     offset, width, count, u_ahb.read_data, read_source(u_ahb.read_data), CTRL_RESET));
    zero = u_ahb.read_data == 32'h0;

    // the first three edges after the release are ignored
    repeat (4)
      @(posedge hclk);
  endtask

  // A read cut by core_rst_n ends with ERROR, or with OKAY and CTRL's value from before the reset.
  function automatic void check_core_cut(int count, string cut);
    if (!u_ahb.error && u_ahb.read_data != CTRL_RESET)
      fail($sformatf("a CTRL read cut by core_rst_n (%s, after %0d core register accesses) ended with OKAY and 0x%08h%s; it must end with ERROR or return CTRL's 0x%08h",
                     cut, count, u_ahb.read_data, read_source(u_ahb.read_data), CTRL_RESET));
  endfunction

  // Read CTRL with core_rst_n falling offset core cycles and phase_ns after the hclk edge that takes the address,
  // held until the read ends. Every core register holds its reset value once the core side serves the bus again.
  task automatic read_cut_by_core_reset(input int count, input int offset, input real phase_ns, output bit waiting,
                                        output bit refused);
    read_cut_by_reset(1, count, offset * core_period + phase_ns, 0, -1, waiting);
    check_core_cut(count, $sformatf("falling %0d core cycles after its address phase", offset));
    refused = u_ahb.error;

    // served again 40 ns after the release, with every core register at its reset value
    wait_until(core_released + 45.0);
    u_ahb.expect_read(ulc_pkg::REG_TAP_WI, 32'h0);
  endtask

  // Reset every domain with no chain traffic and the converter clocks stopped, then release the core and the bus.
  task automatic quiet_boot();
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    rx_rst_n = '0;
    core_off_from = 0.0;
    for (int lane = 0; lane < LANES; lane++)
      rx_stop_from[lane] = 0.0;
    #(15.0);
    outputs_checked = 1;
    @(posedge core_clk);
    core_rst_n <= #(DRIVE_DELAY) 1'b1;
    core_released = $realtime;
    core_on_from = $realtime + 5 * core_period - 0.05;
    @(posedge hclk);
    hresetn <= #(DRIVE_DELAY) 1'b1;
    wait_until(core_released + 45.0);
    u_ahb.expect_read(ulc_pkg::REG_ID, ulc_pkg::ID_VALUE);
    u_ahb.expect_read(ulc_pkg::REG_CTRL, CTRL_RESET);
  endtask

  // CTRL reads cut by hresetn and by core_rst_n after an odd and an even number of core register accesses. No
  // chain traffic is sent, and the converter clocks are stopped to keep the run short.
  task automatic run_reset_read();
    int counts [2] = '{3, 2};
    bit waiting;
    bit outcome;
    int cut;
    int zero;
    int refused;
    quiet_boot();

    // Drop hresetn 0 to 4 hclk cycles after the address phase, low for 2 to 4 edges. Five of the eight reads see
    // the fall within 1 ns of the address phase, where the reset meets the core side's answer.
    foreach (counts[index]) begin
      cut = 0;
      zero = 0;
      for (int shot = 0; shot < 8; shot++) begin
        int offset = (shot < 5) ? 0 : (shot == 7 ? 4 : shot - 4);
        real phase_ns = (shot < 5) ? 0.2 * (shot + 1) : 0.5 + 1.2 * (shot - 5);
        read_cut_by_bus_reset(counts[index], offset, 2 + (shot + index) % 3, phase_ns, waiting, outcome);
        cut += waiting;
        zero += outcome;
      end
      note($sformatf("CTRL reads after %0d core register accesses, hresetn 0 to 4 cycles after the address phase: %0d of 8 waiting at the fall, %0d read 0, %0d CTRL",
                     counts[index], cut, zero, 8 - zero));
    end

    // Drop core_rst_n 0 to 4 core cycles after the address phase at two phases, and once 7 cycles after it, where
    // the core side has answered before the reset takes hold.
    foreach (counts[index]) begin
      cut = 0;
      refused = 0;
      for (int shot = 0; shot < 8; shot++) begin
        int offset = (shot < 6) ? shot / 2 : (shot == 6 ? 4 : 7);
        read_cut_by_core_reset(counts[index], offset, (0.2 + 0.6 * (shot % 2)) * core_period, waiting, outcome);
        cut += waiting;
        refused += outcome;
      end
      note($sformatf("CTRL reads after %0d core register accesses, core_rst_n 0 to 7 cycles after the address phase: %0d of 8 waiting at the fall, %0d ERROR, %0d CTRL",
                     counts[index], cut, refused, 8 - refused));
    end
    u_ahb.expect_read(ulc_pkg::REG_SCRATCH, 32'h0);
  endtask

  // ---------------------------------------------------------------- short core resets against a read

  localparam real SWEEP_STEP_NS = 0.1;

  // CTRL reads cut by core resets of exactly 3 and 4 core cycles after three and after two core register accesses,
  // the last core read returning TAP_WI. The fall sweeps the first seven core cycles after the hclk edge that takes
  // the address in steps of SWEEP_STEP_NS, which covers every phase against hclk, and that edge meets core_clk at its
  // four phases in turn. Each read must end with ERROR, or with OKAY and CTRL's value.
  task automatic run_short_reset_read();
    int counts [2] = '{3, 2};
    int steps = int'($ceil(7 * core_period / SWEEP_STEP_NS));
    bit waiting;
    quiet_boot();

    // the bus reset of 2 hclk cycles and the 6 idle cycles that come first in the failing case
    @(posedge hclk);
    hresetn <= #(DRIVE_DELAY) 1'b0;
    repeat (2)
      @(posedge hclk);
    hresetn <= #(DRIVE_DELAY) 1'b1;
    repeat (6)
      @(posedge hclk);

    // every width and count over the whole sweep
    for (int width = 3; width <= 4; width++)
      foreach (counts[index]) begin
        int okay = 0;
        int refused = 0;
        int early = 0;
        real first_okay = 1.0e18;
        for (int step = 0; step < steps; step++) begin
          real delay_ns = step * SWEEP_STEP_NS;
          wait_until(core_released + 40.0);
          read_cut_by_reset(1, counts[index], delay_ns, width, step % 4, waiting);
          check_core_cut(counts[index], $sformatf("falling %0.1f ns after its address phase at core phase %0d, low for %0d core cycles",
                                                  delay_ns, step % 4, width));
          if (!waiting)
            early++;
          else if (u_ahb.error)
            refused++;
          else begin
            okay++;
            if (delay_ns < first_okay)
              first_okay = delay_ns;
          end
        end
        note($sformatf("core resets of %0d cycles, CTRL reads after %0d core register accesses: %0d ERROR, %0d OKAY with CTRL from a fall %0.1f ns after the address phase on, %0d ended before the fall",
                       width, counts[index], refused, okay, first_okay, early));
        if (refused == 0 || okay == 0)
          fail("bench scenario: the sweep did not cross the core side's answer");
      end
  endtask

  // ---------------------------------------------------------------- errors ahead of their records

  // One-node chain, adaptation on at step 6, no error in frame 0. From block 256 on, each error burst comes between
  // 220 cycles before and 45 cycles after the last sample of its own block. A burst 10 to 45 cycles after it finds
  // the slot holding the records of the frame before, of the other lap, and is skipped with STICKY bit 20. A burst 60
  // to 220 cycles before it comes before the update block before it is started, so it is a late burst of the same
  // block of the frame before and updates the taps from the records stored then. Frame 2 repeats both against the
  // records of frame 1 up to block 568. The own sums and tap reads check every tap. last is cleared in frame 0, so
  // the synthesis is checked for frame 0 and stops at block 256, before the first update takes effect.
  task automatic run_early_errors();
    int lanes [4] = '{0, 3, 5, 7};
    int halves = (FRAME_BLOCKS + 64) / UPDATE_EVERY / 2;
    cpx_t value_read;
    u_syn.skip_at = 8 * ONENODE_OWN_BLOCKS;
    bring_up(1, 1, 1, 0.0, NEVER, 8'hff, 6);
    u_errors.timed_offsets = '{10, -220, 40, -120, 25, -60, 45, -180};
    u_errors.timed_next = FRAME_BLOCKS;
    u_errors.timed_until = 2 * FRAME_BLOCKS + 64;

    wait_block(200);
    write_ctrl(1, 0, 1, 8'hff, 6);
    note("last cleared; the synthesis stops at block 256");
    wait_block(FRAME_BLOCKS - 4);
    expect_status(32'h0000_0dff, 32'h0000_0fff, "one-node chain, every lane up, sum_in in sync, err_in waiting for a flag");
    expect_sticky(32'h0, STICKY_ALL, "no error burst in frame 0");

    // the flagged burst of block 256, 10 cycles after its last sample, then block 264 with the records of block 8
    wait_block(FRAME_BLOCKS + 3);
    expect_sticky(32'h0010_0000, STICKY_ALL, "the error burst of block 256 skipped, since it came before its records");
    u_ahb.write_ok(ulc_pkg::REG_STICKY, 32'h0010_0000);
    foreach (lanes[index]) begin
      read_tap(lanes[index], 2 * index, 0, value_read);
      read_tap(lanes[index], 2 * index + 1, 1, value_read);
    end
    note("taps as expected after the skipped burst of block 256 and the burst of block 264, taken for block 8");

    // the later bursts of frame 1 and those at the start of frame 2
    for (int frame = 1; frame < 3; frame++) begin
      wait_block(frame == 1 ? 2 * FRAME_BLOCKS - 40 : 2 * FRAME_BLOCKS + 58);
      foreach (lanes[index]) begin
        read_tap(lanes[index], 4 * index + frame, 0, value_read);
        read_tap(lanes[index], (4 * index + frame + 8) % SUBBANDS, 1, value_read);
      end
      expect_sticky(32'h0010_0000, STICKY_ALL, "updates skipped and nothing else");
      note($sformatf("frame %0d: %0d error bursts skipped ahead of their records, %0d taken for the frame before", frame,
                     u_errors.early_bursts, u_errors.other_frame_bursts));
    end
    expect_status(32'h0000_07ff, 32'h0000_0fff, "first in effect, last not, every lane up, both receivers in sync");
    if (u_errors.early_bursts != halves || u_errors.other_frame_bursts != halves || event_count != halves + 1)
      fail($sformatf("%0d error bursts skipped, %0d taken for the frame before and %0d tap events, where %0d, %0d and %0d are due",
                     u_errors.early_bursts, u_errors.other_frame_bursts, event_count, halves, halves, halves + 1));
    if (u_syn.skipped != 8 || u_syn.next_index != 8 * ONENODE_OWN_BLOCKS)
      fail($sformatf("%0d syn_out samples of block 255 and %0d in all", u_syn.skipped, u_syn.next_index));
  endtask

  // ---------------------------------------------------------------- errors at the late end of the window

  localparam int LATE_FIRST = 8640;
  localparam int LATE_SECOND = 8780;

  // Every lane's taps must have left their reset values in the reference, so that the sums and reads check an update.
  function automatic void expect_updated(string why);
    for (int lane = 0; lane < LANES; lane++) begin
      bit moved = 0;
      for (int subband = 0; subband < SUBBANDS; subband++)
        moved |= tap_now(lane, subband, 0) != reset_taps().w0 || tap_now(lane, subband, 1) != reset_taps().w1;
      if (!moved)
        fail($sformatf("bench scenario: the reference leaves lane %0d at its reset taps %s", lane, why));
    end
  endfunction

  // One-node chain with adaptation at step 6 and no error burst before the flagged burst of update block 0, which
  // comes LATE_FIRST cycles after the last sample of block 0, between the 8 us error delay with the record latency
  // and the start of block 255. The bursts of blocks 8 to 248 follow back to back from 216 cycles after the last
  // sample of block 255, where they would stand if the frame's 32 bursts started 200 cycles after it, so the burst of
  // block 8 comes about 8,760 cycles after its block. The burst of block 256 comes LATE_SECOND cycles after its
  // block. Every burst must update every lane from the records of its own block, with STICKY bit 20 clear, which the
  // own sums and tap reads check. last stays clear, because the synthesis vectors hold the reset taps.
  task automatic run_late_errors();
    real train = block_end(FRAME_BLOCKS - 1) + (200 + SUBBANDS) * core_period;
    cpx_t value_read;
    bring_up(1, 0, 1, 0.0, NEVER, 8'hff, 6);
    u_errors.timed_offsets = '{LATE_FIRST};
    for (int slot = 1; slot < SLOTS; slot++)
      u_errors.timed_offsets.push_back(int'($floor((train - block_end(UPDATE_EVERY * slot)) / core_period)));
    u_errors.timed_offsets.push_back(LATE_SECOND);
    u_errors.timed_next = 0;
    u_errors.timed_until = FRAME_BLOCKS + UPDATE_EVERY;
    for (int subband = 0; subband < SUBBANDS; subband++)
      if (error_of(0, subband) == 0 || error_of(UPDATE_EVERY, subband) == 0 || error_of(FRAME_BLOCKS, subband) == 0)
        fail($sformatf("bench scenario: a zero error word in subband %0d of a late burst", subband));

    // the first burst of the stream
    wait_block(200);
    expect_status(32'h0000_05ff, 32'h0000_0fff, "one-node chain, every lane up, sum_in in sync, err_in waiting for a flag");
    wait_until(block_end(0) + (LATE_FIRST + SUBBANDS + 40) * core_period);
    if (u_errors.bursts != 1 || event_count != 2)
      fail($sformatf("bench scenario: %0d error bursts and %0d tap events after the burst of block 0", u_errors.bursts,
                     event_count));
    expect_updated("after the burst of block 0");
    note($sformatf("the burst of block 0, %0d cycles after its block, updates every lane", LATE_FIRST));
    expect_sticky(32'h0, STICKY_ALL, $sformatf("the burst of block 0, %0d cycles after its block, taken", LATE_FIRST));

    // the rest of frame 0 back to back
    wait_block(FRAME_BLOCKS + 24);
    expect_status(32'h0000_07ff, 32'h0000_0fff, "first in effect, every lane up, both receivers in sync");
    expect_sticky(32'h0, STICKY_ALL, "every burst of frame 0 taken");
    if (u_errors.bursts != SLOTS || event_count != SLOTS + 1)
      fail($sformatf("bench scenario: %0d error bursts and %0d tap events in frame 0", u_errors.bursts, event_count));
    for (int lane = 0; lane < LANES; lane++)
      read_tap(lane, 2 * lane + 1, lane % 2, value_read);
    note($sformatf("the %0d bursts of frame 0 updated every lane, the burst of block 8 %0.0f cycles after its block",
                   SLOTS, (train - block_end(UPDATE_EVERY)) / core_period));

    // the flagged burst of block 256
    wait_until(block_end(FRAME_BLOCKS) + (LATE_SECOND + SUBBANDS + 40) * core_period);
    if (u_errors.bursts != SLOTS + 1 || event_count != SLOTS + 2)
      fail($sformatf("bench scenario: %0d error bursts and %0d tap events after the burst of block 256", u_errors.bursts,
                     event_count));
    expect_sticky(32'h0, STICKY_ALL, $sformatf("the burst of block 256, %0d cycles after its block, taken", LATE_SECOND));
    wait_block(2 * FRAME_BLOCKS + 4);
    read_tap(3, 6, 0, value_read);
    expect_status(32'h0000_07ff, 32'h0000_0fff, "first in effect, every lane up, both receivers in sync");
  endtask

  // ---------------------------------------------------------------- stale local sums with no lane joined

  // Middle node whose lanes join at block 0. The upstream node sends blocks 0 to 23, 86 to 200 cycles after their
  // last sample, and falls silent. lane_en is cleared at block 100, so every lane leaves with the sums of blocks
  // 24 to 99 stored and never passed. The upstream node comes back on time with a flagged block 256. The block count
  // has gone on at the block rate, so every burst of frame 1 passes with a zero local term and sets STICKY bit 16.
  // No error burst comes after the lanes leave.
  task automatic run_idle_lap();
    localparam int PASSED = 24;
    localparam int LEAVE = 100;
    u_upstream.silent_from = PASSED;
    u_upstream.silent_until = FRAME_BLOCKS;
    u_upstream.spread_cycles = 114;
    u_upstream.spread_until = PASSED;
    u_upstream.late_from = FRAME_BLOCKS + PASSED;
    u_upstream.late_step_ns = 110 * core_period;
    bring_up(0, 0, 0, 0.0, 16);

    // every lane leaves
    wait_block(LEAVE, 0.5);
    expect_status(32'h0020_01ff, 32'h0020_01ff, "every lane joined, sum_in in sync");
    expect_sticky(32'h0, STICKY_ALL, "nothing before the lanes leave");
    write_ctrl(0, 0, 0, 8'h00);
    for (int lane = 0; lane < LANES; lane++)
      lane_leave(lane, u_ahb.started_at);
    u_errors.enabled = 0;
    note($sformatf("lane_en cleared; blocks %0d to %0d hold sums that were never passed", PASSED, LEAVE - 1));

    // Clear STICKY between the bursts of blocks 279 and 280, the first one whose number holds unpassed sums. The
    // realigned burst of block 256 and those of blocks 257 to 279, whose sums were passed, set bit 16 before.
    wait_until(u_upstream.send_time(FRAME_BLOCKS + PASSED - 1) + (SUBBANDS + 8) * core_period);
    expect_sticky(32'h0003_0000, STICKY_ALL, "sum_in realigned at block 256, zero local terms since");
    u_ahb.write_ok(ulc_pkg::REG_STICKY, 32'h0003_0000);
    if (u_ahb.ended_at > u_upstream.send_time(FRAME_BLOCKS + PASSED))
      fail("bench scenario: the STICKY clear ended after the burst of block 280 started");
    wait_until(u_upstream.send_time(FRAME_BLOCKS + PASSED) + (SUBBANDS + 8) * core_period);
    expect_sticky(32'h0001_0000, STICKY_ALL,
                  $sformatf("the burst of block %0d must pass with a zero local term", FRAME_BLOCKS + PASSED));

    // sixteen more bursts over unpassed sums
    wait_block(FRAME_BLOCKS + PASSED + 22);
    expect_status(32'h0000_0100, 32'h0020_01ff, "every lane down, sum_in in sync");
    expect_sticky(32'h0001_0000, STICKY_ALL, "zero local terms only");
    if (u_upstream.stale_bursts < PASSED + 16)
      fail($sformatf("only %0d bursts met sums stored in frame 0", u_upstream.stale_bursts));
    note($sformatf("%0d bursts of frame 1 passed with a zero local term over sums stored in frame 0",
                   u_upstream.stale_bursts));
  endtask

  // ---------------------------------------------------------------- main

  real limit_ns = 0.0;

  // watchdog of every run
  initial begin
    wait (limit_ns > 0.0);
    #(limit_ns);
    fail($sformatf("watchdog: the run did not end within %0.0f ns", limit_ns));
  end

  initial begin
    string name;
    reference_init();
    lanes_joined_init();
    if (!$value$plusargs("test=%s", name))
      name = "workload";
    test_name = name;
    load_vectors();
    note($sformatf("TAPS %0d, core period %0.6f ns", ulc_pkg::TAPS, core_period));

    case (name)
      "workload": limit_ns = block_end(330);
      "onenode": limit_ns = block_end(FRAME_BLOCKS + 70);
      "reset_core": limit_ns = block_end(FRAME_BLOCKS + 120);
      "reset_bus": limit_ns = block_end(262);
      "reset_rx": limit_ns = block_end(FRAME_BLOCKS + 60);
      "rx_faults": limit_ns = block_end(FRAME_BLOCKS + 130);
      "upstream": limit_ns = block_end(2 * FRAME_BLOCKS + 90);
      "errors": limit_ns = block_end(FRAME_BLOCKS + 60);
      "chain_end": limit_ns = block_end(FRAME_BLOCKS + 40);
      "lane_enable": limit_ns = block_end(90);
      "lane_reset": limit_ns = block_end(2 * FRAME_BLOCKS + 50);
      "lanes_joined": limit_ns = block_end(2 * FRAME_BLOCKS + 60);
      "reset_read": limit_ns = 10000.0;
      "short_reset_read": limit_ns = 200000.0;
      "early_errors": limit_ns = block_end(2 * FRAME_BLOCKS + 100);
      "late_errors": limit_ns = block_end(2 * FRAME_BLOCKS + 40);
      "idle_lap": limit_ns = block_end(FRAME_BLOCKS + 60);
      default: fail($sformatf("unknown test %s", name));
    endcase

    case (name)
      "workload": run_workload();
      "onenode": run_onenode();
      "reset_core": run_reset_core();
      "reset_bus": run_reset_bus();
      "reset_rx": run_reset_rx();
      "rx_faults": run_rx_faults();
      "upstream": run_upstream();
      "errors": run_errors();
      "chain_end": run_chain_end();
      "lane_enable": run_lane_enable();
      "lane_reset": run_lane_reset();
      "lanes_joined": run_lanes_joined();
      "reset_read": run_reset_read();
      "short_reset_read": run_short_reset_read();
      "early_errors": run_early_errors();
      "late_errors": run_late_errors();
      "idle_lap": run_idle_lap();
      default: ;
    endcase

    close_search();
    note($sformatf("STATUS bit 21 checked in %0d reads, %0d of them near a change, where either value passes", status_reads,
                   status_either));
    note($sformatf("%0d forwarded and %0d own sums, %0d err_out words, %0d syn_out samples, %0d tap events checked",
                   u_sums.forwarded_words, u_sums.own_words, u_err_out.words, u_syn.checked, event_count));
    if (u_sums.bursts < 32 && name != "reset_read" && name != "short_reset_read")
      fail($sformatf("only %0d sum_out bursts in the run", u_sums.bursts));
    if (name == "workload") begin
      $display("FIGURE sums_per_kcycle %0.2f", u_sums.rate());
      $display("FIGURE cycles %0d", cycle);
    end
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
