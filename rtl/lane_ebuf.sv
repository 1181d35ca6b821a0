// Elastic buffer from the converter clock to the core clock
module lane_ebuf (
    // write side
    input  logic        rx_clk,
    input  logic        rst_n_rx,
    input  logic        scan_en,
    input  logic        wr_valid,
    input  logic        wr_frame,
    input  logic [11:0] wr_i,
    input  logic [11:0] wr_q,

    // read side
    input  logic        core_clk,
    input  logic        rst_n_core,
    output logic        rd_valid,
    output logic        rd_frame,
    output logic [11:0] rd_i,
    output logic [11:0] rd_q,
    input  logic        rd_en,

    // status in the core clock
    output logic        wr_moved,
    output logic        overflow,

    // lane handshake, read only by the occupancy check
    input  logic        blk_ready,
    input  logic        blk_start
);

  localparam int DEPTH = 16;
  localparam int PTR_W = 5;
  localparam int ENTRY_W = 25;

  function automatic logic [PTR_W-1:0] to_gray(input logic [PTR_W-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [PTR_W-1:0] to_binary(input logic [PTR_W-1:0] gray);
    logic [PTR_W-1:0] value;
    value[PTR_W-1] = gray[PTR_W-1];
    for (int bit_index = PTR_W - 2; bit_index >= 0; bit_index--) begin
      value[bit_index] = value[bit_index+1] ^ gray[bit_index];
    end
    return value;
  endfunction

  // entries, written in the converter clock
  logic [ENTRY_W-1:0] entry [DEPTH];
  logic [DEPTH-1:0]   entry_clk;

  // write side
  logic [PTR_W-1:0] wr_ptr;
  logic [PTR_W-1:0] wr_gray;
  logic [PTR_W-1:0] rd_gray_rx;
  logic [PTR_W-1:0] rd_ptr_rx;
  logic [PTR_W-1:0] occupancy_rx;
  logic             full;
  logic             accept;
  logic             overflow_toggle;

  // read side
  logic [PTR_W-1:0] rd_ptr;
  logic [PTR_W-1:0] rd_gray;
  logic [PTR_W-1:0] wr_gray_core;
  logic [PTR_W-1:0] wr_gray_seen;
  logic [PTR_W-1:0] wr_ptr_core;
  logic [PTR_W-1:0] occupancy_core;
  logic             overflow_toggle_core;
  logic             overflow_toggle_seen;

  // bring the read pointer to the write side
  ulc_sync #(
      .WIDTH(PTR_W)
  ) u_sync_rd (
      .clk(rx_clk),
      .d  (rd_gray),
      .q  (rd_gray_rx)
  );

  assign rd_ptr_rx = to_binary(rd_gray_rx);
  assign occupancy_rx = wr_ptr - rd_ptr_rx;
  assign full = occupancy_rx[PTR_W-1];
  assign accept = wr_valid && !full;

  // advance the write pointer
  always_ff @(posedge rx_clk) begin
    if (!rst_n_rx) begin
      wr_ptr <= '0;
      wr_gray <= '0;
    end else if (accept) begin
      wr_ptr <= wr_ptr + 1'b1;
      wr_gray <= to_gray(wr_ptr + 1'b1);
    end
  end

  // write one entry, one clock gate an entry
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    ulc_clock_gate u_gate (
        .clk        (rx_clk),
        .enable     (accept && (wr_ptr[PTR_W-2:0] == 4'(index))),
        .test_enable(scan_en),
        .gclk       (entry_clk[index])
    );

    logic [ENTRY_W-1:0] value;

    always_ff @(posedge entry_clk[index]) begin
      value <= {wr_frame, wr_i, wr_q};
    end

    assign entry[index] = value;
  end

  // flip the overflow toggle for every sample refused while full
  always_ff @(posedge rx_clk) begin
    if (!rst_n_rx) begin
      overflow_toggle <= 1'b0;
    end else if (wr_valid && full) begin
      overflow_toggle <= !overflow_toggle;
    end
  end

  // bring the write pointer and the overflow toggle to the read side
  ulc_sync #(
      .WIDTH(PTR_W)
  ) u_sync_wr (
      .clk(core_clk),
      .d  (wr_gray),
      .q  (wr_gray_core)
  );

  ulc_sync #(
      .WIDTH(1)
  ) u_sync_overflow (
      .clk(core_clk),
      .d  (overflow_toggle),
      .q  (overflow_toggle_core)
  );

  assign wr_ptr_core = to_binary(wr_gray_core);
  assign occupancy_core = wr_ptr_core - rd_ptr;

  // In reset the read side takes the synchronized write pointer, so it
  // restarts empty whichever domain was reset.
  always_ff @(posedge core_clk) begin
    if (!rst_n_core) begin
      rd_ptr <= wr_ptr_core;
      rd_gray <= wr_gray_core;
    end else if (rd_en && rd_valid) begin
      rd_ptr <= rd_ptr + 1'b1;
      rd_gray <= to_gray(rd_ptr + 1'b1);
    end
  end

  // The oldest entry is read straight from the converter-clock flops. It
  // was written at least one core cycle before its pointer arrived here.
  assign rd_valid = rst_n_core && (wr_gray_core != rd_gray);
  assign {rd_frame, rd_i, rd_q} = entry[rd_ptr[PTR_W-2:0]];

  // report pointer movement and overflow
  always_ff @(posedge core_clk) begin
    wr_gray_seen <= wr_gray_core;
    overflow_toggle_seen <= overflow_toggle_core;
  end

  // The pointer movement is flagged in the cycle that the new entry first
  // shows, so the entry that carries a frame mark finds the writer alive.
  assign wr_moved = rst_n_core && (wr_gray_core != wr_gray_seen);

  always_ff @(posedge core_clk) begin
    if (!rst_n_core) begin
      overflow <= 1'b0;
    end else begin
      overflow <= overflow_toggle_core != overflow_toggle_seen;
    end
  end

  // Arm the checks at the first reset, since the state before it is unknown
  logic checks_armed = 1'b0;
  always_ff @(posedge core_clk) if (rst_n_core === 1'b0) checks_armed <= 1'b1;

  // Arm the checks at the first reset, since the state before it is unknown
  logic rx_checks_armed = 1'b0;
  always_ff @(posedge rx_clk) if (rst_n_rx === 1'b0) rx_checks_armed <= 1'b1;

  // Hold the buffer to 12 entries while the top starts the lane in time, at most 35 cycles after blk_ready (7 for
  // the scheduler and 28 for a single hold). A later start leaves a backlog that the lane drains by less than one
  // sample a block, so the check stays off until blk_ready rises with the buffer empty. A start late enough to
  // overflow the buffer takes the lane down, which sts_overflow reports.
  logic [5:0] ready_wait = '0;
  logic       ready_seen = 1'b0;
  logic       served = 1'b1;

  always_ff @(posedge core_clk) begin
    if (!blk_ready || blk_start)
      ready_wait <= '0;
    else if (ready_wait != '1)
      ready_wait <= ready_wait + 6'd1;

    ready_seen <= blk_ready;
    if (ready_wait > 6'd35)
      served <= 1'b0;
    else if (blk_ready && !ready_seen && occupancy_core == '0)
      served <= 1'b1;
  end

  a_occupancy : assert property (
      @(posedge core_clk) disable iff (rst_n_core !== 1'b1 || !checks_armed || !served)
      occupancy_core <= 5'd12
  );

  // check the pointer steps
  a_wr_step : assert property (
      @(posedge core_clk) disable iff (rst_n_core !== 1'b1 || !checks_armed)
      (wr_ptr_core - $past(wr_ptr_core)) <= 5'd1
  );

  // The read pointer can move several places in one converter cycle, and
  // any number while that clock is stopped, but never past what was written.
  a_rd_step : assert property (
      @(posedge rx_clk) disable iff (rst_n_rx !== 1'b1 || !rx_checks_armed)
      (rd_ptr_rx - $past(rd_ptr_rx)) <= $past(occupancy_rx)
  );

endmodule
