// Chain path from sum_in to sum_out
module top_chain
  import ulc_pkg::*;
(
    input  logic        core_clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        sum_in_valid,
    input  logic        sum_in_frame,
    input  logic [41:0] sum_in_data,
    output logic        sum_out_valid,
    output logic        sum_out_frame,
    output logic [41:0] sum_out_data,
    input  logic        ctrl_first,
    input  logic        ctrl_last,
    output logic        first_active,
    output logic        last_active,
    output logic        rx_sync,
    input  logic [8:0]  window_block,
    input  logic        any_joined,
    output logic        rd_req,
    output logic [11:0] rd_addr,
    input  logic [38:0] rd_data,
    output logic [7:0]  query_block,
    input  logic        query_valid,
    output logic        consume,
    output logic [7:0]  consume_block,
    input  logic        wr_begin,
    input  logic [8:0]  wr_block,
    input  logic        clear_all,
    output logic        syn_valid,
    output logic        syn_first,
    output logic [7:0]  syn_block,
    output logic        syn_restart,
    output logic [41:0] syn_data,
    output logic        missing_event,
    output logic        framing_event,
    output logic        sat_event
);

  localparam int DEPTH = 4;

  function automatic logic [CHAIN_W-1:0] sat_add(input logic [CHAIN_W-1:0] sum,
                                                 input logic [LSUM_W-1:0] local_term);
    logic signed [CHAIN_W:0] total;
    total = (CHAIN_W + 1)'($signed(sum)) + (CHAIN_W + 1)'($signed(local_term));
    if (total[CHAIN_W] != total[CHAIN_W-1]) begin
      sat_add = total[CHAIN_W] ? {1'b1, {(CHAIN_W - 1) {1'b0}}} : {1'b0, {(CHAIN_W - 1) {1'b1}}};
    end else begin
      sat_add = total[CHAIN_W-1:0];
    end
  endfunction

  function automatic logic add_overflows(input logic [CHAIN_W-1:0] sum,
                                         input logic [LSUM_W-1:0] local_term);
    logic signed [CHAIN_W:0] total;
    total = (CHAIN_W + 1)'($signed(sum)) + (CHAIN_W + 1)'($signed(local_term));
    add_overflows = (total[CHAIN_W] != total[CHAIN_W-1]);
  endfunction

  // ------------------------------------------------------------------
  // E1: west input register
  // ------------------------------------------------------------------
  logic        e1_valid;
  logic        e1_frame;
  logic [41:0] e1_data;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      e1_valid <= 1'b0;
      e1_frame <= 1'b0;
    end else begin
      e1_valid <= sum_in_valid;
      e1_frame <= sum_in_frame;
    end
  end

  always_ff @(posedge core_clk) begin
    e1_data <= sum_in_data;
  end

  // ------------------------------------------------------------------
  // receiver: bursts of 16, block numbers counted from the frame flag
  // ------------------------------------------------------------------
  logic       rx_busy;
  logic [3:0] rx_sub;
  logic [7:0] rx_block;
  logic       rx_first;
  logic       rx_accept;
  logic       rx_error;
  logic       rx_drop;
  logic       rx_realign;
  logic [7:0] word_block;
  logic [3:0] word_sub;
  logic [7:0] rx_expect;

  assign rx_first = e1_valid && !rx_busy && (e1_frame || rx_sync);
  assign rx_accept = rx_first || (e1_valid && rx_busy && !e1_frame);
  assign rx_error = rx_busy && (!e1_valid || e1_frame);
  assign rx_drop = e1_valid && !rx_busy && !e1_frame && !rx_sync;
  assign rx_realign = rx_first && e1_frame && rx_sync && (rx_block != 8'd255);
  assign word_block = !rx_first ? rx_block : (e1_frame ? 8'd0 : rx_block + 8'd1);
  assign word_sub = rx_first ? 4'd0 : rx_sub;
  assign rx_expect = rx_sync ? rx_block + 8'd1 : 8'd0;

  // drop everything after a cut burst or a misplaced flag until the next flag
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      rx_sync <= 1'b0;
      rx_busy <= 1'b0;
      rx_sub <= '0;
      rx_block <= '0;
    end else if (rx_error) begin
      rx_sync <= 1'b0;
      rx_busy <= 1'b0;
    end else if (rx_accept) begin
      rx_busy <= (word_sub != 4'd15);
      rx_sub <= word_sub + 4'd1;
      rx_block <= word_block;
      if (rx_first && e1_frame) begin
        rx_sync <= 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------
  // role bits
  // ------------------------------------------------------------------
  logic role_point;
  logic first_next;
  logic fifo_first;
  logic fifo_switch;
  logic send_busy;
  logic fwd_busy;
  logic fifo_busy;

  // switch first when block 0 begins to be written, or at once with no lane joined
  assign role_point = wr_begin && (wr_block[7:0] == 8'd0);
  assign first_next = (!any_joined || role_point) ? ctrl_first : first_active;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      first_active <= 1'b0;
    end else begin
      first_active <= first_next;
    end
  end

  // hand the prefetch FIFO over once the burst that uses it is complete
  assign fifo_switch = (fifo_first != first_active) && (fifo_first ? !send_busy : !fifo_busy);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      fifo_first <= 1'b0;
    end else if (fifo_switch) begin
      fifo_first <= first_active;
    end
  end

  // ------------------------------------------------------------------
  // own bursts: block n when block n+1 begins to be written
  // ------------------------------------------------------------------
  logic       send_sync;
  logic       send_trigger;
  logic       send_push;
  logic       send_desync;
  logic       consecutive;
  logic [8:0] last_wr;
  logic       last_wr_ok;
  logic [8:0] send_new;
  logic [8:0] queue_block[2];
  logic [1:0] queue_count;
  logic       send_active;
  logic [3:0] send_sub;
  logic       send_begin;
  logic       send_word;
  logic       send_last;
  logic       send_more;

  assign consecutive = last_wr_ok && (wr_block == last_wr + 9'd1);
  assign send_trigger = wr_begin && first_next;
  assign send_new = wr_block - 9'd1;
  assign send_push = send_trigger && consecutive && (send_sync || (send_new[7:0] == 8'd0))
      && ((queue_count != 2'd2) || send_last);
  assign send_desync = send_trigger && send_sync && !send_push;
  assign send_busy = send_active || (queue_count != 2'd0);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      last_wr <= '0;
      last_wr_ok <= 1'b0;
    end else if (wr_begin) begin
      last_wr <= wr_block;
      last_wr_ok <= 1'b1;
    end
  end

  // ------------------------------------------------------------------
  // prefetch of local sums, in block and subband order
  // ------------------------------------------------------------------
  logic [38:0]       fifo_word[DEPTH];
  logic [DEPTH-1:0]  fifo_clk;
  logic [1:0]        fifo_wptr;
  logic [1:0]        fifo_rptr;
  logic [2:0]        fifo_count;
  logic [2:0]        inflight;
  logic [1:0]        inflight_count;
  logic [7:0]        pf_block;
  logic [3:0]        pf_sub;
  logic [7:0]        cons_block;
  logic [3:0]        cons_sub;
  logic              pop;
  logic              push;
  logic              fetch;
  logic              head_gate;
  logic              queued;
  logic              flush;
  logic [7:0]        flush_block;
  logic [38:0]       head;
  logic [7:0]        lap_distance;
  logic [8:0]        expect_number;
  logic              head_ok;
  logic              fifo_check;
  logic              burst_live;
  logic              burst_ok;
  logic              fwd_start;
  logic              fwd_burst;
  logic              fwd_word;
  logic              fwd_gate;
  logic              fwd_pop;
  logic              prefetched;
  logic              refetch;
  logic              stale_next;
  logic              stale_edge;

  assign head = fifo_word[fifo_rptr];
  assign push = inflight[2];
  assign inflight_count = 2'(inflight[0]) + 2'(inflight[1]) + 2'(inflight[2]);

  // the burst's block lies in the window w - 254 to w + 1 around the window count w
  assign lap_distance = window_block[7:0] + 8'd1 - word_block;
  assign expect_number = window_block + 9'd1 - {1'b0, lap_distance};

  // check the head at the first word of every accepted burst while forwarding
  assign fifo_check = rx_first && !first_active && !fifo_first;
  assign head_ok = (fifo_count != 3'd0) && (cons_block == word_block) && (cons_sub == 4'd0)
      && (head[38] == expect_number[8]);
  assign fifo_busy = rx_busy && burst_live;
  assign fwd_pop = rx_accept && (rx_first ? (fifo_check && head_ok) : (burst_live && burst_ok));

  // forward a burst only when the gate is open or it starts block 0
  assign fwd_start = fifo_check && !send_busy && (fwd_gate || e1_frame);
  assign fwd_word = rx_accept && (rx_first ? fwd_start : fwd_burst);
  assign fwd_busy = rx_busy && fwd_burst;

  // the own sender takes the head of a queued block; the queue holds at most two
  assign queued = ((queue_count != 2'd0) && (queue_block[0][7:0] == pf_block))
      || ((queue_count == 2'd2) && (queue_block[1][7:0] == pf_block));
  assign send_begin = fifo_first && !send_active && (queue_count != 2'd0) && !fwd_busy
      && (fifo_count != 3'd0) && (cons_block == queue_block[0][7:0]) && (cons_sub == 4'd0);
  assign send_word = send_begin || send_active;
  assign send_last = send_active && (send_sub == 4'd15);
  assign send_more = (queue_count == 2'd2) && (fifo_count > 3'd1);

  assign pop = fwd_pop || send_word;

  // A slot that begins to be rewritten after its words were read ahead is read again.
  assign prefetched = (pf_block != cons_block) || (pf_sub != cons_sub);
  assign refetch = !fifo_first && wr_begin && (wr_block[7:0] == cons_block) && (cons_sub == 4'd0)
      && prefetched && !pop;
  assign stale_edge = stale_next && pop && (cons_sub == 4'd15);

  // flush on a missing head, a lost sync, a handover or a clear of the store
  always_comb begin
    flush = 1'b0;
    flush_block = cons_block;
    if (fifo_switch) begin
      flush = 1'b1;
      flush_block = first_active ? 8'd0 : rx_expect;
    end else if (send_desync) begin
      flush = 1'b1;
      flush_block = 8'd0;
    end else if (!fifo_first && rx_error) begin
      flush = 1'b1;
      flush_block = 8'd0;
    end else if (fifo_check && !head_ok) begin
      flush = 1'b1;
      flush_block = word_block + 8'd1;
    end else if (refetch) begin
      flush = 1'b1;
      flush_block = cons_block;
    end else if (stale_edge) begin
      flush = 1'b1;
      flush_block = cons_block + 8'd1;
    end else if (clear_all && !fifo_first) begin
      flush = 1'b1;
      flush_block = rx_expect;
    end
  end

  assign head_gate = (pf_sub != 4'd0) || (query_valid && (!fifo_first || queued));
  assign fetch = !flush && head_gate
      && ((3'(fifo_count) + 3'(inflight_count)) < (3'(DEPTH) + 3'(pop)));
  assign query_block = pf_block;

  // read ahead one word a cycle while there is room
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      rd_req <= 1'b0;
      inflight <= '0;
      pf_block <= '0;
      pf_sub <= '0;
    end else begin
      rd_req <= fetch;
      inflight <= flush ? 3'd0 : {inflight[1:0], fetch};
      if (flush) begin
        pf_block <= flush_block;
        pf_sub <= '0;
      end else if (fetch) begin
        pf_sub <= pf_sub + 4'd1;
        if (pf_sub == 4'd15) begin
          pf_block <= pf_block + 8'd1;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (fetch) begin
      rd_addr <= {pf_block, pf_sub};
    end
  end

  // keep the read words in order
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      fifo_wptr <= '0;
      fifo_rptr <= '0;
      fifo_count <= '0;
      cons_block <= '0;
      cons_sub <= '0;
    end else if (flush) begin
      fifo_wptr <= '0;
      fifo_rptr <= '0;
      fifo_count <= '0;
      cons_block <= flush_block;
      cons_sub <= '0;
    end else begin
      if (push) begin
        fifo_wptr <= fifo_wptr + 2'd1;
      end
      if (pop) begin
        fifo_rptr <= fifo_rptr + 2'd1;
        cons_sub <= cons_sub + 4'd1;
        if (cons_sub == 4'd15) begin
          cons_block <= cons_block + 8'd1;
        end
      end
      fifo_count <= fifo_count + 3'(push) - 3'(pop);
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_fifo
    logic [38:0] entry;

    ulc_clock_gate u_gate (
        .clk(core_clk),
        .enable(push && (fifo_wptr == 2'(e))),
        .test_enable(scan_en),
        .gclk(fifo_clk[e])
    );

    always_ff @(posedge fifo_clk[e]) begin
      entry <= rd_data;
    end

    assign fifo_word[e] = entry;
  end

  // a rewrite of the next block while a burst streams is handled at the burst's end
  always_ff @(posedge core_clk) begin
    if (!rst_n || flush) begin
      stale_next <= 1'b0;
    end else if (!fifo_first && wr_begin && (wr_block[7:0] == cons_block + 8'd1)
        && (pf_block == cons_block + 8'd1) && (pf_sub != 4'd0)) begin
      stale_next <= 1'b1;
    end
  end

  // hold the outcome of the head check and the forwarding for the rest of the burst
  always_ff @(posedge core_clk) begin
    if (!rst_n || rx_error) begin
      burst_live <= 1'b0;
      burst_ok <= 1'b0;
      fwd_burst <= 1'b0;
    end else if (rx_first) begin
      burst_live <= fifo_check;
      burst_ok <= fifo_check && head_ok;
      fwd_burst <= fwd_start;
    end else if (clear_all) begin
      burst_ok <= 1'b0;
    end
  end

  // open the gate at a forwarded block 0, close it on a lost sync or while first is in effect
  always_ff @(posedge core_clk) begin
    if (!rst_n || rx_error || first_active) begin
      fwd_gate <= 1'b0;
    end else if (fwd_start && e1_frame) begin
      fwd_gate <= 1'b1;
    end
  end

  // run the own sender queue; a change of role lets the queued bursts complete
  always_ff @(posedge core_clk) begin
    if (!rst_n || send_desync) begin
      send_sync <= 1'b0;
      queue_count <= '0;
      send_active <= 1'b0;
      send_sub <= '0;
    end else begin
      if (send_push && (send_new[7:0] == 8'd0)) begin
        send_sync <= 1'b1;
      end else if (!first_next) begin
        send_sync <= 1'b0;
      end
      if (send_word) begin
        send_sub <= send_sub + 4'd1;
      end
      if (send_begin) begin
        send_active <= 1'b1;
      end else if (send_last) begin
        send_active <= send_more;
      end
      if (send_last) begin
        queue_block[0] <= queue_block[1];
      end
      if (send_push) begin
        if ((queue_count == 2'd0) || ((queue_count == 2'd1) && send_last)) begin
          queue_block[0] <= send_new;
        end else begin
          queue_block[1] <= send_new;
        end
      end
      queue_count <= queue_count + 2'(send_push) - 2'(send_last);
    end
  end

  // ------------------------------------------------------------------
  // words into E2
  // ------------------------------------------------------------------
  logic       sender_sync;
  logic       word_valid;
  logic       word_first;
  logic [7:0] word_out_block;
  logic       word_resync;
  logic [7:0] last_out_block;
  logic       last_out_ok;

  assign sender_sync = fifo_first ? send_sync : fwd_gate;
  assign word_valid = fwd_word || send_word;
  assign word_first = send_word ? (send_sub == 4'd0) : rx_first;
  assign word_out_block = send_word ? queue_block[0][7:0] : word_block;

  // mark a block 0 that does not follow block 255 of a running stream
  assign word_resync = word_valid && word_first && (word_out_block == 8'd0)
      && !(last_out_ok && (last_out_block == 8'd255));

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      last_out_ok <= 1'b0;
      last_out_block <= '0;
    end else if (word_valid && word_first) begin
      last_out_ok <= 1'b1;
      last_out_block <= word_out_block;
    end else if (!sender_sync) begin
      last_out_ok <= 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // E2: transport, with the local term beside it
  // ------------------------------------------------------------------
  logic              e2_valid;
  logic              e2_first;
  logic              e2_frame;
  logic              e2_resync;
  logic              e2_fwd;
  logic [7:0]        e2_block;
  logic [41:0]       e2_data;
  logic [37:0]       local_term;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      e2_valid <= 1'b0;
      e2_first <= 1'b0;
      e2_frame <= 1'b0;
      e2_resync <= 1'b0;
      e2_fwd <= 1'b0;
    end else begin
      e2_valid <= word_valid;
      e2_first <= word_valid && word_first;
      e2_frame <= word_valid && word_first && (word_out_block == 8'd0);
      e2_resync <= word_resync;
      e2_fwd <= fwd_word;
    end
  end

  always_ff @(posedge core_clk) begin
    e2_block <= word_out_block;
    e2_data <= fwd_word ? e1_data : 42'd0;
    local_term <= pop ? head[37:0] : 38'd0;
  end

  // ------------------------------------------------------------------
  // E3: add the local term and saturate
  // ------------------------------------------------------------------
  logic              e3_valid;
  logic              e3_first;
  logic              e3_frame;
  logic              e3_resync;
  logic              e3_fwd;
  logic [7:0]        e3_block;
  logic [41:0]       e3_data;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      e3_valid <= 1'b0;
      e3_first <= 1'b0;
      e3_frame <= 1'b0;
      e3_resync <= 1'b0;
      e3_fwd <= 1'b0;
      sat_event <= 1'b0;
    end else begin
      e3_valid <= e2_valid;
      e3_first <= e2_first;
      e3_frame <= e2_frame;
      e3_resync <= e2_resync;
      e3_fwd <= e2_fwd;
      sat_event <= e2_valid && (add_overflows(e2_data[20:0], local_term[18:0])
          || add_overflows(e2_data[41:21], local_term[37:19]));
    end
  end

  always_ff @(posedge core_clk) begin
    e3_block <= e2_block;
    e3_data <= {sat_add(e2_data[41:21], local_term[37:19]), sat_add(e2_data[20:0], local_term[18:0])};
  end

  // ------------------------------------------------------------------
  // E4: transport; last switches at a flagged block 0, or at once while out of sync
  // ------------------------------------------------------------------
  logic              last_next;
  logic              e4_valid;
  logic              e4_first;
  logic              e4_frame;
  logic              e4_fwd;
  logic [7:0]        e4_block;
  logic [41:0]       e4_data;

  assign last_next = (!sender_sync || (e3_valid && e3_frame)) ? ctrl_last : last_active;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      e4_valid <= 1'b0;
      e4_first <= 1'b0;
      e4_frame <= 1'b0;
      e4_fwd <= 1'b0;
      last_active <= 1'b0;
      syn_restart <= 1'b0;
    end else begin
      e4_valid <= e3_valid;
      e4_first <= e3_first;
      e4_frame <= e3_frame;
      e4_fwd <= e3_fwd;
      last_active <= last_next;
      syn_restart <= last_next && (!last_active || (e3_valid && e3_frame && e3_resync));
    end
  end

  always_ff @(posedge core_clk) begin
    e4_block <= e3_block;
    e4_data <= e3_data;
  end

  // ------------------------------------------------------------------
  // E5: east output register
  // ------------------------------------------------------------------
  logic e5_fwd;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      sum_out_valid <= 1'b0;
      sum_out_frame <= 1'b0;
      syn_first <= 1'b0;
      e5_fwd <= 1'b0;
    end else begin
      sum_out_valid <= e4_valid;
      sum_out_frame <= e4_frame;
      syn_first <= e4_first;
      e5_fwd <= e4_fwd;
    end
  end

  always_ff @(posedge core_clk) begin
    syn_block <= e4_block;
    sum_out_data <= e4_data;
  end

  assign syn_valid = sum_out_valid;
  assign syn_data = sum_out_data;

  // ------------------------------------------------------------------
  // events
  // ------------------------------------------------------------------
  assign consume = (fwd_start && head_ok) || send_begin;
  assign consume_block = send_begin ? queue_block[0][7:0] : word_block;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      missing_event <= 1'b0;
      framing_event <= 1'b0;
    end else begin
      missing_event <= fwd_start && !head_ok;
      framing_event <= rx_error || rx_drop || rx_realign;
    end
  end

  // ------------------------------------------------------------------
  // assertions
  // ------------------------------------------------------------------
  logic monitor_gap;
  logic e2_monitor;
  logic e3_monitor;
  logic e4_monitor;
  logic e5_monitor;

  // mark bursts that begin after a reset, a lost sync or a role switch
  always_ff @(posedge core_clk) begin
    if (!rst_n || (fwd_burst && rx_error) || (first_next != first_active) || send_desync) begin
      monitor_gap <= 1'b1;
    end else if (word_valid && word_first && (word_out_block == 8'd0)) begin
      monitor_gap <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    e2_monitor <= monitor_gap;
    e3_monitor <= e2_monitor;
    e4_monitor <= e3_monitor;
    e5_monitor <= e4_monitor;
  end

  // Arm the checks at the first reset, since the state before it is unknown
  logic checks_armed = 1'b0;
  always_ff @(posedge core_clk) if (rst_n === 1'b0) checks_armed <= 1'b1;

  // every forwarded word is its sum_in word five cycles later plus its local term
  assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1 || !checks_armed)
      sum_out_valid && e5_fwd |-> $past(sum_in_valid, 5)
          && (sum_out_data[20:0] == sat_add($past(sum_in_data[20:0], 5), $past(local_term[18:0], 3)))
          && (sum_out_data[41:21] == sat_add($past(sum_in_data[41:21], 5), $past(local_term[37:19], 3))));

  // no burst starts unflagged after a resync
  assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1 || !checks_armed)
      sum_out_valid && syn_first && e5_monitor |-> sum_out_frame);

  // the lap window keeps the burst's own block number
  assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1 || !checks_armed)
      rx_first |-> (expect_number[7:0] == word_block));

  // the sender never runs dry inside a burst
  assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1 || !checks_armed)
      pop |-> (fifo_count != 3'd0));

endmodule
