// Boot of the lanes with a late block 0
`timescale 1ns / 1ps

module boot_tb;

  import tb_pkg::*;

  localparam int START_CYCLE = 7;
  localparam int TOLERANCE = 42;
  localparam int FIRST_OVERFLOW = TOLERANCE + 2;
  localparam int STAY_BLOCKS = 40;
  localparam logic [31:0] LANE_STICKY = 32'h0000_ffff;

  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic [LANES-1:0] rx_rst_n = '0;
  logic [LANES-1:0] rx_clk;
  logic [5:0] rx_data [LANES];
  logic [LANES-1:0] rx_frame;

  logic sum_out_valid;
  logic sum_out_frame;
  logic [41:0] sum_out_data;
  logic err_out_valid;
  logic err_out_frame;
  logic [29:0] err_out_data;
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
    .sum_in_valid(1'b0),
    .sum_in_frame(1'b0),
    .sum_in_data(42'h0),
    .err_out_valid(err_out_valid),
    .err_out_frame(err_out_frame),
    .err_out_data(err_out_data),
    .sum_out_valid(sum_out_valid),
    .sum_out_frame(sum_out_frame),
    .sum_out_data(sum_out_data),
    .err_in_valid(1'b0),
    .err_in_frame(1'b0),
    .err_in_data(30'h0),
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

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    tb_converter #(.LANE(lane)) u_converter (
      .rx_clk(rx_clk[lane]),
      .rx_data(rx_data[lane]),
      .rx_frame(rx_frame[lane])
    );
  end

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

  // core clock from +period_ns, hclk at 4 ns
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

  // Block starts as the lanes see them. The second start after the count is cleared is the join after a late boot.
  logic [LANES-1:0] ready_seen = '0;
  longint ready_rise [LANES];
  int late_by [LANES];
  int starts [LANES] = '{default: 0};
  int last_block [LANES] = '{default: -1};
  int join_block [LANES];
  int join_sample [LANES];
  logic [LANES-1:0] overflowed = '0;
  bit measuring = 0;
  int measured = 0;

  always @(posedge core_clk) begin
    ready_seen <= dut.blk_ready;
    for (int lane = 0; lane < LANES; lane++) begin
      if (dut.blk_ready[lane] && !ready_seen[lane])
        ready_rise[lane] = cycle;
      if (dut.blk_start[lane]) begin
        if (measuring && late_by[lane] < 0) begin
          late_by[lane] = int'(cycle - ready_rise[lane]) - START_CYCLE;
          measured++;
        end
        starts[lane]++;
        last_block[lane] = int'(dut.u_sched.start_block);
        if (starts[lane] == 2) begin
          join_block[lane] = last_block[lane];
          join_sample[lane] = sample_at($realtime);
        end
      end
      if (dut.sts_overflow[lane])
        overflowed[lane] = 1'b1;
    end
  end

  function automatic logic [31:0] ctrl_value(logic [7:0] lanes);
    return {16'h0, lanes, 4'(STEP), 1'b0, 1'b0, 1'b0, 1'b1};
  endfunction

  task automatic wait_until(input real at);
    if (at > $realtime)
      #(at - $realtime);
  endtask

  task automatic expect_register(input logic [11:0] address, input string name, input logic [31:0] expected,
                                 input logic [31:0] mask, input string why);
    logic [31:0] value;
    u_ahb.read_ok(address, value);
    if ((value & mask) != (expected & mask))
      fail($sformatf("%s is 0x%08h, expected 0x%08h under mask 0x%08h (%s)", name, value, expected, mask, why));
    note($sformatf("%s 0x%08h", name, value));
  endtask

  // Wait until every lane holds block 0 with no lane enabled, then enable all eight delay cycles after the last
  // of them became ready. Returns with each lane's start measured beyond the scheduler's 7.
  task automatic boot(input int frame, input int delay);
    wait (dut.blk_ready == '1);
    if (dut.joined != '0)
      fail("a lane is joined before the boot");
    foreach (late_by[lane])
      late_by[lane] = -1;
    measured = 0;
    measuring = 1;
    repeat (delay) @(posedge core_clk);
    u_ahb.write_ok(ulc_pkg::REG_CTRL, ctrl_value(8'hff));
    wait (measured > 0);
    @(posedge core_clk);
    measuring = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (late_by[lane] < 0)
        fail($sformatf("lane %0d was not started with the others at the boot of frame %0d", lane, frame));
      note($sformatf("frame %0d: lane %0d started %0d cycles beyond the scheduler's %0d", frame, lane, late_by[lane],
                     START_CYCLE));
    end
  endtask

  // watchdog
  initial begin
    #(sample_end(LANES - 1, 8 * (2 * FRAME_BLOCKS + STAY_BLOCKS + 8)));
    fail("watchdog: the run did not reach its last block");
  end

  // Frame 0 is booted within the tolerance and every lane joins at once. The lanes are then disabled, go down
  // without a sticky bit and come up at the mark of frame 1 with no lane joined. Frame 1 is booted beyond the
  // tolerance, so every lane overflows, goes down with its sticky bits, and joins at the mark of frame 2.
  int delay_within = 34;
  int delay_beyond = 38;

  initial begin
    void'($value$plusargs("delay_within=%d", delay_within));
    void'($value$plusargs("delay_beyond=%d", delay_beyond));
    test_name = $sformatf("boot delay_within=%0d delay_beyond=%0d", delay_within, delay_beyond);
    load_vectors();
    note($sformatf("core period %0.6f ns, tolerance %0d cycles", core_period, TOLERANCE));

    // release the resets, the converters ahead of the mark of frame 0, and set first with no lane
    #(15.0);
    @(posedge core_clk);
    core_rst_n <= #(DRIVE_DELAY) 1'b1;
    hresetn = 1'b1;
    #(25.0);
    rx_rst_n = '1;
    u_ahb.write_ok(ulc_pkg::REG_CTRL, ctrl_value(8'h00));

    // boot within the tolerance
    boot(0, delay_within);
    foreach (late_by[lane])
      if (late_by[lane] > TOLERANCE)
        fail($sformatf("bench scenario: lane %0d started %0d cycles late, beyond the tolerance", lane, late_by[lane]));
    wait (last_block[0] == STAY_BLOCKS && last_block[LANES - 1] == STAY_BLOCKS);
    for (int lane = 0; lane < LANES; lane++)
      if (starts[lane] != STAY_BLOCKS + 1 || overflowed[lane] || !dut.blk_up[lane])
        fail($sformatf("lane %0d: %0d starts to block %0d, overflow %0b, up %0b", lane, starts[lane], STAY_BLOCKS,
                       overflowed[lane], dut.blk_up[lane]));
    note($sformatf("every lane joined at block 0 and was started in each of blocks 0 to %0d", STAY_BLOCKS));
    expect_register(ulc_pkg::REG_STATUS, "STATUS", 32'h0000_00ff, 32'h0000_00ff, "every lane up");
    expect_register(ulc_pkg::REG_STICKY, "STICKY", 32'h0, LANE_STICKY, "no lane event after the boot");

    // disable every lane; they go down without a sticky bit
    u_ahb.write_ok(ulc_pkg::REG_CTRL, ctrl_value(8'h00));
    wait_until(sample_end(LANES - 1, 8 * (STAY_BLOCKS + 8)));
    expect_register(ulc_pkg::REG_STATUS, "STATUS", 32'h0, 32'h0000_00ff, "every lane down after it was disabled");
    expect_register(ulc_pkg::REG_STICKY, "STICKY", 32'h0, LANE_STICKY, "no sticky bit for a disabled lane");

    // boot beyond the tolerance at the mark of frame 1
    overflowed = '0;
    foreach (starts[lane])
      starts[lane] = 0;
    boot(1, delay_beyond);
    foreach (late_by[lane])
      if (late_by[lane] < FIRST_OVERFLOW)
        fail($sformatf("bench scenario: lane %0d started only %0d cycles late", lane, late_by[lane]));
    wait_until(sample_end(LANES - 1, 8 * (FRAME_BLOCKS + 8)));
    if (overflowed != '1)
      fail($sformatf("lanes that overflowed after the late boot: 0x%02h", overflowed));
    expect_register(ulc_pkg::REG_STATUS, "STATUS", 32'h0, 32'h0000_00ff, "every lane down after its overflow");
    expect_register(ulc_pkg::REG_STICKY, "STICKY", 32'h0000_ffff, LANE_STICKY, "overflow and drop of every lane");
    foreach (starts[lane])
      if (starts[lane] != 1)
        fail($sformatf("lane %0d was started again before the next mark", lane));
    note("every lane overflowed and went down after the late boot");
    u_ahb.write_ok(ulc_pkg::REG_STICKY, LANE_STICKY);

    // join at the mark of frame 2
    wait (last_block[0] == STAY_BLOCKS && last_block[LANES - 1] == STAY_BLOCKS);
    for (int lane = 0; lane < LANES; lane++) begin
      if (join_block[lane] != 0 || join_sample[lane] < 2 * FRAME_SAMPLES)
        fail($sformatf("lane %0d: first start after the overflow at block %0d, sample %0d", lane, join_block[lane],
                       join_sample[lane]));
      if (starts[lane] != STAY_BLOCKS + 2 || !dut.blk_up[lane])
        fail($sformatf("lane %0d: %0d starts to block %0d of frame 2, up %0b", lane, starts[lane] - 1, STAY_BLOCKS,
                       dut.blk_up[lane]));
    end
    note($sformatf("every lane joined at the mark of frame 2 and was started in each of blocks 0 to %0d",
                   STAY_BLOCKS));
    expect_register(ulc_pkg::REG_STATUS, "STATUS", 32'h0000_00ff, 32'h0000_00ff, "every lane up in frame 2");
    expect_register(ulc_pkg::REG_STICKY, "STICKY", 32'h0, LANE_STICKY, "no lane event after the join");
    $display("BENCH PASS");
    $finish;
  end

endmodule
