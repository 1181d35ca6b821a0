// History store, error dispatch and tap access
module top_hist
  import ulc_pkg::*;
(
    input  logic                   core_clk,
    input  logic                   rst_n,
    input  logic                   scan_en,
    input  logic                   err_in_valid,
    input  logic                   err_in_frame,
    input  logic [2*ERR_W-1:0]     err_in_data,
    output logic                   err_out_valid,
    output logic                   err_out_frame,
    output logic [2*ERR_W-1:0]     err_out_data,
    input  logic [LANES-1:0]       hist_valid,
    input  logic [LANES*32-1:0]    hist_data,
    input  logic [LANES-1:0]       tap_rvalid,
    output logic                   err_valid,
    output logic [3:0]             err_sub,
    output logic [ERR_W-1:0]       err_i,
    output logic [ERR_W-1:0]       err_q,
    output logic [LANES-1:0]       upd_valid,
    output logic [LANES*REC_W-1:0] upd_rec,
    output logic [LANES-1:0]       tap_wreq,
    output logic [LANES-1:0]       tap_rreq,
    input  logic                   start_update,
    input  logic [LANES-1:0]       start_set,
    input  logic [4:0]             start_slot,
    input  logic                   start_lap,
    input  logic [8:0]             window_block,
    input  logic [LANES-1:0]       lane_up,
    input  logic [LANES-1:0]       joined,
    input  logic                   adapt_en,
    input  logic [3:0]             step,
    output logic [3:0]             cfg_step,
    input  logic                   tap_start,
    input  logic                   tap_write,
    input  logic [2:0]             tap_lane,
    input  logic [3:0]             tap_sub,
    input  logic                   tap_index,
    input  logic [TAP_W-1:0]       tap_wi,
    input  logic [TAP_W-1:0]       tap_wq,
    output logic                   tap_busy,
    output logic                   tap_done,
    output logic [TAP_W-1:0]       tap_ri,
    output logic [TAP_W-1:0]       tap_rq,
    output logic                   rx_sync,
    output logic                   framing_event,
    output logic                   skipped_event
);

  // A tap access waits until the last error word has updated the taps in the lane.
  localparam int QUIET = 11;
  localparam int TAP_TIMEOUT = 63;

  // ------------------------------------------------------------------
  // E1: east input register
  // ------------------------------------------------------------------
  logic               e1_valid;
  logic               e1_frame;
  logic [2*ERR_W-1:0] e1_data;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      e1_valid <= 1'b0;
      e1_frame <= 1'b0;
    end else begin
      e1_valid <= err_in_valid;
      e1_frame <= err_in_frame;
    end
  end

  always_ff @(posedge core_clk) begin
    e1_data <= err_in_data;
  end

  // ------------------------------------------------------------------
  // receiver: bursts of 16, update blocks counted from the frame flag
  // ------------------------------------------------------------------
  logic       rx_busy;
  logic [3:0] rx_sub;
  logic [4:0] rx_slot;
  logic       rx_first;
  logic       rx_accept;
  logic       rx_error;
  logic       rx_drop;
  logic       rx_realign;
  logic [4:0] word_slot;
  logic [3:0] word_sub;
  logic [4:0] rx_expect;

  assign rx_first = e1_valid && !rx_busy && (e1_frame || rx_sync);
  assign rx_accept = rx_first || (e1_valid && rx_busy && !e1_frame);
  assign rx_error = rx_busy && (!e1_valid || e1_frame);
  assign rx_drop = e1_valid && !rx_busy && !e1_frame && !rx_sync;
  assign rx_realign = rx_first && e1_frame && rx_sync && (rx_slot != 5'd31);
  assign word_slot = !rx_first ? rx_slot : (e1_frame ? 5'd0 : rx_slot + 5'd1);
  assign word_sub = rx_first ? 4'd0 : rx_sub;
  assign rx_expect = rx_sync ? rx_slot + 5'd1 : 5'd0;

  // drop everything after a cut burst or a misplaced flag until the next flag
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      rx_sync <= 1'b0;
      rx_busy <= 1'b0;
      rx_sub <= '0;
      rx_slot <= '0;
    end else if (rx_error) begin
      rx_sync <= 1'b0;
      rx_busy <= 1'b0;
    end else if (rx_accept) begin
      rx_busy <= (word_sub != 4'd15);
      rx_sub <= word_sub + 4'd1;
      rx_slot <= word_slot;
      if (rx_first && e1_frame) begin
        rx_sync <= 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------
  // E2: transport
  // ------------------------------------------------------------------
  logic               e2_valid;
  logic               e2_first;
  logic               e2_frame;
  logic [3:0]         e2_sub;
  logic [4:0]         e2_slot;
  logic               e2_lap;
  logic [5:0]         window_top;
  logic               word_lap;
  logic [2*ERR_W-1:0] e2_data;
  logic               e2_read;
  logic [2:0]         e2_word;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      e2_valid <= 1'b0;
      e2_first <= 1'b0;
      e2_frame <= 1'b0;
    end else begin
      e2_valid <= rx_accept;
      e2_first <= rx_accept && rx_first;
      e2_frame <= rx_accept && rx_first && e1_frame;
    end
  end

  // The burst's update block lies in the window w - 254 to w + 1 around the window count w, so a
  // burst that comes before its block's records are stored finds the lap before and is skipped.
  assign window_top = 6'((window_block + 9'd1) >> 3);
  assign word_lap = window_top[5] ^ (word_slot > window_top[4:0]);

  always_ff @(posedge core_clk) begin
    e2_sub <= word_sub;
    e2_slot <= word_slot;
    e2_lap <= word_lap;
    e2_data <= e1_data;
  end

  // read the next pair of records while the odd word passes
  assign e2_read = e2_valid && e2_sub[0] && (e2_sub != 4'd15);
  assign e2_word = 3'(e2_sub[3:1] + 3'd1);

  // ------------------------------------------------------------------
  // tap access, sent only while no error word is in flight
  // ------------------------------------------------------------------
  typedef enum logic [1:0] {
    TAP_IDLE,
    TAP_WAIT,
    TAP_SENT
  } tap_state_t;

  tap_state_t         tap_state;
  logic [3:0]         quiet_count;
  logic               tap_insert;
  logic [5:0]         tap_timer;
  logic               tap_got_i;
  logic               tap_is_write;
  logic [2:0]         tap_sel_lane;
  logic [REC_W-1:0]   tap_word;
  logic [LANES-1:0]   tap_read_back;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      quiet_count <= '0;
    end else if (e1_valid) begin
      quiet_count <= '0;
    end else if (quiet_count != 4'(QUIET)) begin
      quiet_count <= quiet_count + 4'd1;
    end
  end

  assign tap_insert = (tap_state == TAP_WAIT) && (quiet_count == 4'(QUIET)) && !e1_valid && !e2_valid;
  assign tap_busy = (tap_state != TAP_IDLE);

  always_ff @(posedge core_clk) begin
    if (tap_start && (tap_state == TAP_IDLE)) begin
      tap_is_write <= tap_write;
      tap_sel_lane <= tap_lane;
      tap_word <= {23'd0, tap_index, tap_sub, tap_wq, tap_wi};
    end
  end

  // collect the read data, I then Q, from the selected lane
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      tap_state <= TAP_IDLE;
      tap_timer <= '0;
      tap_got_i <= 1'b0;
      tap_done <= 1'b0;
    end else begin
      tap_done <= 1'b0;
      case (tap_state)
        TAP_IDLE: begin
          if (tap_start) begin
            tap_state <= TAP_WAIT;
          end
        end
        TAP_WAIT: begin
          tap_timer <= '0;
          tap_got_i <= 1'b0;
          if (tap_insert) begin
            tap_state <= TAP_SENT;
          end
        end
        default: begin
          tap_timer <= tap_timer + 6'd1;
          if (tap_read_back[tap_sel_lane]) begin
            tap_got_i <= 1'b1;
          end
          if ((tap_is_write && (tap_timer == 6'd5)) || (tap_got_i && tap_read_back[tap_sel_lane])
              || (tap_timer == 6'(TAP_TIMEOUT))) begin
            tap_state <= TAP_IDLE;
            tap_done <= 1'b1;
          end
        end
      endcase
    end
  end

  // ------------------------------------------------------------------
  // per-lane history store and dispatch
  // ------------------------------------------------------------------
  logic [31:0]        slot_valid[LANES];
  logic [LANES-1:0]   head_ok;
  logic [LANES-1:0]   burst_ok;
  logic [LANES-1:0]   up_prev;
  logic [LANES-1:0]   lane_down;
  logic               dispatch_head;
  logic               burst_adapt;
  logic               held_adapt;
  logic [3:0]         held_step;
  logic [LANES-1:0]   slot_now;
  logic [LANES-1:0]   sram_ce;
  logic [LANES-1:0]   sram_we;
  logic [7:0]         sram_addr[LANES];
  logic [127:0]       sram_wd[LANES];
  logic [127:0]       sram_rd[LANES];
  logic [REC_W-1:0]   e3_rec[LANES];
  logic [LANES-1:0]   e3_upd;
  logic [LANES-1:0]   e3_wreq;
  logic [LANES-1:0]   e3_rreq;
  logic [LANES-1:0]   write_retry_blocked;
  logic [TAP_W-1:0]   read_back_data[LANES];

  assign dispatch_head = e2_valid && e2_first;
  assign burst_adapt = dispatch_head ? adapt_en : held_adapt;

  // take adapt_en and step at the first word of each burst and hold them for the burst
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      held_adapt <= 1'b0;
      held_step <= 4'd13;
    end else if (dispatch_head) begin
      held_adapt <= adapt_en;
      held_step <= step;
    end
  end
  assign lane_down = up_prev & ~lane_up;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      up_prev <= '0;
    end else begin
      up_prev <= lane_up;
    end
  end

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic               in_valid;
    logic               in_tap;
    logic [31:0]        in_data;
    logic               pend_active;
    logic [4:0]         pend_slot;
    logic               pend_lap;
    logic [4:0]         word_count;
    logic [3:0]         commit_count;
    logic               retry;
    logic [2:0]         retry_word;
    logic [127:0]       staging;
    logic [3:0]         staging_clk;
    logic [3:0]         staging_load;
    logic               group_end;
    logic               write_now;
    logic               write_retry;
    logic               write_commit;
    logic               burst_read;
    logic               prefetch;
    logic               prefetch_want;
    logic [4:0]         prefetch_target;
    logic               prefetch_pending;
    logic [4:0]         prefetch_slot;
    logic               read_pending;
    logic [127:0]       head;
    logic               head_clk;
    logic               head_loaded;
    logic [4:0]         head_slot;
    logic               head_here;
    logic               lap_match;
    logic [63:0]        hold;
    logic               hold_clk;
    logic               hold_pending;
    logic               rec_clk;
    logic               rec_load;
    logic [REC_W-1:0]   rec_next;
    logic [REC_W-1:0]   rec;
    logic               tap_here;
    logic               dispatch;

    // capture the lane's record words and tap read data
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        in_valid <= 1'b0;
        in_tap <= 1'b0;
      end else begin
        in_valid <= hist_valid[k];
        in_tap <= tap_rvalid[k];
      end
    end

    always_ff @(posedge core_clk) begin
      in_data <= hist_data[k*32+:32];
    end

    assign tap_read_back[k] = in_tap;
    assign read_back_data[k] = in_data[TAP_W-1:0];

    // follow the records of the last update block this lane started
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        pend_active <= 1'b0;
        pend_slot <= '0;
        pend_lap <= 1'b0;
        word_count <= '0;
        commit_count <= '0;
      end else if (start_update && start_set[k]) begin
        pend_active <= 1'b1;
        pend_slot <= start_slot;
        pend_lap <= start_lap;
        word_count <= '0;
        commit_count <= '0;
      end else if (commit_count == 4'd8) begin
        pend_active <= 1'b0;
        commit_count <= '0;
      end else begin
        if (in_valid && pend_active) begin
          word_count <= word_count + 5'd1;
        end
        if (write_commit) begin
          commit_count <= commit_count + 4'd1;
        end
      end
    end

    // four words make one SRAM word; the fourth goes straight to the SRAM when it is free
    assign group_end = in_valid && pend_active && (word_count[1:0] == 2'd3);
    assign write_now = group_end && !burst_read;
    assign write_retry = retry && !burst_read;
    assign write_commit = write_now || write_retry;
    assign write_retry_blocked[k] = retry && burst_read;

    for (genvar s = 0; s < 4; s++) begin : g_staging
      logic [31:0] part;

      if (s < 3) begin : g_low
        assign staging_load[s] = in_valid && pend_active && (word_count[1:0] == 2'(s));
      end else begin : g_high
        assign staging_load[s] = group_end && burst_read;
      end

      ulc_clock_gate u_gate (
          .clk(core_clk),
          .enable(staging_load[s]),
          .test_enable(scan_en),
          .gclk(staging_clk[s])
      );

      always_ff @(posedge staging_clk[s]) begin
        part <= in_data;
      end

      assign staging[s*32+:32] = part;
    end

    // a blocked write retries the next cycle, which a burst never reads
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        retry <= 1'b0;
        retry_word <= '0;
      end else begin
        retry <= group_end && burst_read;
        retry_word <= word_count[4:2];
      end
    end

    // Read the head record of the next expected burst ahead of time. The decision is
    // registered because the receiver sits at the east edge, far from the SRAM.
    assign burst_read = e2_read && burst_ok[k];
    assign prefetch = prefetch_want && !burst_read && !write_commit && !prefetch_pending;

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        prefetch_want <= 1'b0;
        prefetch_target <= '0;
      end else begin
        prefetch_want <= (!head_loaded || (head_slot != rx_expect)) && slot_valid[k][rx_expect];
        prefetch_target <= rx_expect;
      end
    end

    // share the port: burst reads first, then writes, then the prefetch
    always_comb begin
      sram_ce[k] = burst_read || write_commit || prefetch;
      sram_we[k] = !burst_read && write_commit;
      if (burst_read) begin
        sram_addr[k] = {e2_slot, e2_word};
      end else if (write_now) begin
        sram_addr[k] = {pend_slot, word_count[4:2]};
      end else if (write_retry) begin
        sram_addr[k] = {pend_slot, retry_word};
      end else begin
        sram_addr[k] = {prefetch_target, 3'd0};
      end
      sram_wd[k] = retry ? {staging[127:64], pend_lap, staging[62:0]} : {in_data, staging[95:64], pend_lap, staging[62:0]};
    end

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        prefetch_pending <= 1'b0;
        read_pending <= 1'b0;
        head_loaded <= 1'b0;
        head_slot <= '0;
        prefetch_slot <= '0;
      end else begin
        prefetch_pending <= prefetch;
        read_pending <= burst_read;
        if (prefetch) begin
          prefetch_slot <= prefetch_target;
        end
        if (prefetch_pending) begin
          head_loaded <= 1'b1;
          head_slot <= prefetch_slot;
        end else if (!slot_valid[k][head_slot]) begin
          head_loaded <= 1'b0;
        end
      end
    end

    ulc_clock_gate u_head_gate (
        .clk(core_clk),
        .enable(prefetch_pending),
        .test_enable(scan_en),
        .gclk(head_clk)
    );

    always_ff @(posedge head_clk) begin
      head <= sram_rd[k];
    end

    // keep the odd record of each pair for the following word
    assign hold_pending = read_pending;

    ulc_clock_gate u_hold_gate (
        .clk(core_clk),
        .enable(hold_pending),
        .test_enable(scan_en),
        .gclk(hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      hold <= sram_rd[k][127:64];
    end

    // decide at the head of a burst whether this lane has a record
    assign head_here = head_loaded && (head_slot == e2_slot);
    assign lap_match = (head[63] == e2_lap);
    assign slot_now[k] = slot_valid[k][e2_slot] && (!head_here || lap_match);
    assign head_ok[k] = head_here && slot_valid[k][e2_slot] && lap_match;

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        burst_ok[k] <= 1'b0;
      end else if (dispatch_head) begin
        burst_ok[k] <= head_ok[k];
      end
    end

    assign dispatch = e2_valid && (e2_first ? head_ok[k] : burst_ok[k]);

    // E3: choose the record for the word, or the tap access
    assign tap_here = tap_insert && (tap_sel_lane == 3'(k));

    always_comb begin
      if (tap_here) begin
        rec_next = tap_word;
      end else if (e2_sub == 4'd0) begin
        rec_next = {1'b0, head[62:0]};
      end else if (e2_sub == 4'd1) begin
        rec_next = head[127:64];
      end else if (!e2_sub[0]) begin
        rec_next = {1'b0, sram_rd[k][62:0]};
      end else begin
        rec_next = hold;
      end
    end

    assign rec_load = tap_here || dispatch;

    ulc_clock_gate u_rec_gate (
        .clk(core_clk),
        .enable(rec_load),
        .test_enable(scan_en),
        .gclk(rec_clk)
    );

    always_ff @(posedge rec_clk) begin
      rec <= rec_next;
    end

    assign e3_rec[k] = rec;

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        e3_upd[k] <= 1'b0;
        e3_wreq[k] <= 1'b0;
        e3_rreq[k] <= 1'b0;
      end else begin
        e3_upd[k] <= dispatch && burst_adapt && joined[k];
        e3_wreq[k] <= tap_here && tap_is_write;
        e3_rreq[k] <= tap_here && !tap_is_write;
      end
    end

    // clear a slot when a new set begins to be written, when it is dispatched and when
    // the lane goes down; set it when the eighth word is written
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        slot_valid[k] <= '0;
      end else begin
        for (int s = 0; s < 32; s++) begin
          if (lane_down[k] || (dispatch_head && (e2_slot == 5'(s)))
              || (write_commit && (commit_count == 4'd0) && (pend_slot == 5'(s)))) begin
            slot_valid[k][s] <= 1'b0;
          end
          if (write_commit && (commit_count == 4'd7) && (pend_slot == 5'(s))) begin
            slot_valid[k][s] <= 1'b1;
          end
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // the eight history SRAMs
  // ------------------------------------------------------------------
  ulc_sram_256x128 u_hist0 (
      .clk(core_clk),
      .ce(sram_ce[0]),
      .we(sram_we[0]),
      .addr(sram_addr[0]),
      .wd(sram_wd[0]),
      .rd(sram_rd[0])
  );

  ulc_sram_256x128 u_hist1 (
      .clk(core_clk),
      .ce(sram_ce[1]),
      .we(sram_we[1]),
      .addr(sram_addr[1]),
      .wd(sram_wd[1]),
      .rd(sram_rd[1])
  );

  ulc_sram_256x128 u_hist2 (
      .clk(core_clk),
      .ce(sram_ce[2]),
      .we(sram_we[2]),
      .addr(sram_addr[2]),
      .wd(sram_wd[2]),
      .rd(sram_rd[2])
  );

  ulc_sram_256x128 u_hist3 (
      .clk(core_clk),
      .ce(sram_ce[3]),
      .we(sram_we[3]),
      .addr(sram_addr[3]),
      .wd(sram_wd[3]),
      .rd(sram_rd[3])
  );

  ulc_sram_256x128 u_hist4 (
      .clk(core_clk),
      .ce(sram_ce[4]),
      .we(sram_we[4]),
      .addr(sram_addr[4]),
      .wd(sram_wd[4]),
      .rd(sram_rd[4])
  );

  ulc_sram_256x128 u_hist5 (
      .clk(core_clk),
      .ce(sram_ce[5]),
      .we(sram_we[5]),
      .addr(sram_addr[5]),
      .wd(sram_wd[5]),
      .rd(sram_rd[5])
  );

  ulc_sram_256x128 u_hist6 (
      .clk(core_clk),
      .ce(sram_ce[6]),
      .we(sram_we[6]),
      .addr(sram_addr[6]),
      .wd(sram_wd[6]),
      .rd(sram_rd[6])
  );

  ulc_sram_256x128 u_hist7 (
      .clk(core_clk),
      .ce(sram_ce[7]),
      .we(sram_we[7]),
      .addr(sram_addr[7]),
      .wd(sram_wd[7]),
      .rd(sram_rd[7])
  );

  // ------------------------------------------------------------------
  // E3 shared error word, then two fanout stages to the lanes
  // ------------------------------------------------------------------
  logic               e3_valid;
  logic               e3_frame;
  logic [3:0]         e3_sub;
  logic [2*ERR_W-1:0] e3_data;
  logic               e4_valid;
  logic [3:0]         e4_sub;
  logic [2*ERR_W-1:0] e4_data;
  logic [LANES-1:0]   e4_upd;
  logic [LANES-1:0]   e4_wreq;
  logic [LANES-1:0]   e4_rreq;
  logic [REC_W-1:0]   e4_rec[LANES];
  logic [2*ERR_W-1:0] e5_data;
  logic [3:0]         e4_step;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      e3_valid <= 1'b0;
      e3_frame <= 1'b0;
      e4_valid <= 1'b0;
      e4_upd <= '0;
      e4_wreq <= '0;
      e4_rreq <= '0;
      err_valid <= 1'b0;
      upd_valid <= '0;
      tap_wreq <= '0;
      tap_rreq <= '0;
    end else begin
      e3_valid <= e2_valid;
      e3_frame <= e2_frame;
      e4_valid <= e3_valid;
      e4_upd <= e3_upd;
      e4_wreq <= e3_wreq;
      e4_rreq <= e3_rreq;
      err_valid <= e4_valid;
      upd_valid <= e4_upd;
      tap_wreq <= e4_wreq;
      tap_rreq <= e4_rreq;
    end
  end

  always_ff @(posedge core_clk) begin
    if (e2_valid) begin
      e3_sub <= e2_sub;
      e3_data <= e2_data;
    end
    e4_sub <= e3_sub;
    e4_data <= e3_data;
    e5_data <= e4_data;
    err_sub <= e4_sub;
    e4_step <= held_step;
    cfg_step <= e4_step;
    for (int k = 0; k < LANES; k++) begin
      e4_rec[k] <= e3_rec[k];
      upd_rec[k*REC_W+:REC_W] <= e4_rec[k];
    end
  end

  assign err_i = e5_data[ERR_W-1:0];
  assign err_q = e5_data[2*ERR_W-1:ERR_W];

  // ------------------------------------------------------------------
  // forward the accepted error words upstream to the west edge
  // ------------------------------------------------------------------
  logic               w4_valid;
  logic               w4_frame;
  logic [2*ERR_W-1:0] w4_data;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      w4_valid <= 1'b0;
      w4_frame <= 1'b0;
      err_out_valid <= 1'b0;
      err_out_frame <= 1'b0;
    end else begin
      w4_valid <= e3_valid;
      w4_frame <= e3_frame;
      err_out_valid <= w4_valid;
      err_out_frame <= w4_frame;
    end
  end

  always_ff @(posedge core_clk) begin
    w4_data <= e3_data;
    err_out_data <= w4_data;
  end

  // ------------------------------------------------------------------
  // events and tap read data
  // ------------------------------------------------------------------
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      framing_event <= 1'b0;
      skipped_event <= 1'b0;
    end else begin
      framing_event <= rx_error || rx_drop || rx_realign;
      skipped_event <= dispatch_head && adapt_en && ((joined & ~slot_now) != '0);
    end
  end

  always_ff @(posedge core_clk) begin
    if ((tap_state == TAP_SENT) && tap_read_back[tap_sel_lane]) begin
      if (tap_got_i) begin
        tap_rq <= read_back_data[tap_sel_lane];
      end else begin
        tap_ri <= read_back_data[tap_sel_lane];
      end
    end
  end

  // ------------------------------------------------------------------
  // assertions
  // ------------------------------------------------------------------

  // Arm the checks at the first reset, since the state before it is unknown
  logic checks_armed = 1'b0;
  always_ff @(posedge core_clk) if (rst_n === 1'b0) checks_armed <= 1'b1;

  // an error word accepted at E1 reaches the lanes at E5, and nothing else does
  assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1 || !checks_armed)
      err_valid == $past(rx_accept, 4));

  assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1 || !checks_armed)
      err_valid |-> (err_sub == $past(word_sub, 4)) && ({err_q, err_i} == $past(e1_data, 4)));

  // a retried record write always finds the SRAM free
  assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1 || !checks_armed)
      write_retry_blocked == '0);

  // a tap access never meets an error word at the lanes
  assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1 || !checks_armed)
      ((tap_wreq | tap_rreq) != '0) |-> !err_valid);

endmodule
