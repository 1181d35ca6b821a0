// Pathankot-ULC top level
module ulc_top
  import ulc_pkg::*;
(
    input  logic                core_clk,
    input  logic                core_rst_n,
    input  logic                hclk,
    input  logic                hresetn,
    input  logic                scan_en,
    input  logic                test_mode,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [17:0]         scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output logic [17:0]         scan_out,

    // chain, west edge
    input  logic                sum_in_valid,
    input  logic                sum_in_frame,
    input  logic [41:0]         sum_in_data,
    output logic                err_out_valid,
    output logic                err_out_frame,
    output logic [29:0]         err_out_data,

    // chain, east edge
    output logic                sum_out_valid,
    output logic                sum_out_frame,
    output logic [41:0]         sum_out_data,
    input  logic                err_in_valid,
    input  logic                err_in_frame,
    input  logic [29:0]         err_in_data,

    // synthesis output and AHB, north edge
    output logic                syn_out_valid,
    output logic [31:0]         syn_out_data,
    input  logic                ahb_hsel,
    input  logic [11:0]         ahb_haddr,
    input  logic [1:0]          ahb_htrans,
    input  logic                ahb_hwrite,
    input  logic [2:0]          ahb_hsize,
    input  logic [31:0]         ahb_hwdata,
    input  logic                ahb_hready,
    output logic                ahb_hreadyout,
    output logic [31:0]         ahb_hrdata,
    output logic                ahb_hresp,

    // converters, south edge
    input  logic                rx0_clk,
    input  logic [5:0]          rx0_data,
    input  logic                rx0_frame,
    input  logic                rx0_rst_n,
    input  logic                rx1_clk,
    input  logic [5:0]          rx1_data,
    input  logic                rx1_frame,
    input  logic                rx1_rst_n,
    input  logic                rx2_clk,
    input  logic [5:0]          rx2_data,
    input  logic                rx2_frame,
    input  logic                rx2_rst_n,
    input  logic                rx3_clk,
    input  logic [5:0]          rx3_data,
    input  logic                rx3_frame,
    input  logic                rx3_rst_n,
    input  logic                rx4_clk,
    input  logic [5:0]          rx4_data,
    input  logic                rx4_frame,
    input  logic                rx4_rst_n,
    input  logic                rx5_clk,
    input  logic [5:0]          rx5_data,
    input  logic                rx5_frame,
    input  logic                rx5_rst_n,
    input  logic                rx6_clk,
    input  logic [5:0]          rx6_data,
    input  logic                rx6_frame,
    input  logic                rx6_rst_n,
    input  logic                rx7_clk,
    input  logic [5:0]          rx7_data,
    input  logic                rx7_frame,
    input  logic                rx7_rst_n
);

  // ------------------------------------------------------------------
  // resets
  // ------------------------------------------------------------------
  logic core_rst_sync_n;
  logic core_rst_out_n;
  logic core_rst_h_n;
  logic hclk_rst_n;
  logic hclk_rst_core_n;

  // core logic of the top
  ulc_reset_sync u_core_reset (
      .clk(core_clk),
      .rst_n_async(core_rst_n),
      .test_mode(test_mode),
      .rst_n(core_rst_sync_n)
  );

  // A three-cycle core reset can fall between two hclk edges, so the copy sent to
  // the lanes, to hclk and to the register handshake is held low for 16 cycles.
  ulc_reset_sync #(
      .STRETCH(16)
  ) u_core_reset_out (
      .clk(core_clk),
      .rst_n_async(core_rst_n),
      .test_mode(test_mode),
      .rst_n(core_rst_out_n)
  );

  ulc_reset_sync u_core_reset_hclk (
      .clk(hclk),
      .rst_n_async(core_rst_out_n),
      .test_mode(test_mode),
      .rst_n(core_rst_h_n)
  );

  ulc_reset_sync u_hclk_reset (
      .clk(hclk),
      .rst_n_async(hresetn),
      .test_mode(test_mode),
      .rst_n(hclk_rst_n)
  );

  ulc_reset_sync u_hclk_reset_core (
      .clk(core_clk),
      .rst_n_async(hresetn),
      .test_mode(test_mode),
      .rst_n(hclk_rst_core_n)
  );

  // ------------------------------------------------------------------
  // lane interfaces
  // ------------------------------------------------------------------
  logic [LANES-1:0]       blk_start;
  logic [LANES-1:0]       blk_update;
  logic [LANES-1:0]       blk_skip;
  logic [LANES-1:0]       blk_ready;
  logic [LANES-1:0]       blk_first;
  logic [LANES-1:0]       blk_up;
  logic [LANES-1:0]       sub_valid;
  logic [LANES*SUB_W-1:0] sub_i;
  logic [LANES*SUB_W-1:0] sub_q;
  logic [LANES-1:0]       hist_valid;
  logic [LANES*32-1:0]    hist_data;
  logic [LANES-1:0]       tap_rvalid;
  logic                   err_valid;
  logic [3:0]             err_sub;
  logic [ERR_W-1:0]       err_i;
  logic [ERR_W-1:0]       err_q;
  logic [LANES-1:0]       upd_valid;
  logic [LANES*REC_W-1:0] upd_rec;
  logic [LANES-1:0]       tap_wreq;
  logic [LANES-1:0]       tap_rreq;
  logic [3:0]             cfg_step;
  logic [LANES-1:0]       sts_overflow;
  logic [LANES-1:0]       sts_drop;

  // the top's own chains are stitched in the netlist
  assign scan_out[17:16] = 2'b00;

  ulc_lane u_lane0 (
      .rx_clk(rx0_clk),
      .rx_rst_n(rx0_rst_n),
      .rx_data(rx0_data),
      .rx_frame(rx0_frame),
      .core_clk(core_clk),
      .core_rst_n(core_rst_out_n),
      .scan_en(scan_en),
      .test_mode(test_mode),
      .scan_in(scan_in[1:0]),
      .scan_out(scan_out[1:0]),
      .blk_start(blk_start[0]),
      .blk_update(blk_update[0]),
      .blk_skip(blk_skip[0]),
      .blk_ready(blk_ready[0]),
      .blk_first(blk_first[0]),
      .blk_up(blk_up[0]),
      .sub_valid(sub_valid[0]),
      .sub_i(sub_i[15:0]),
      .sub_q(sub_q[15:0]),
      .hist_valid(hist_valid[0]),
      .hist_data(hist_data[31:0]),
      .tap_rvalid(tap_rvalid[0]),
      .err_valid(err_valid),
      .err_sub(err_sub),
      .err_i(err_i),
      .err_q(err_q),
      .upd_valid(upd_valid[0]),
      .upd_rec(upd_rec[63:0]),
      .cfg_step(cfg_step),
      .tap_wreq(tap_wreq[0]),
      .tap_rreq(tap_rreq[0]),
      .sts_overflow(sts_overflow[0]),
      .sts_drop(sts_drop[0])
  );

  ulc_lane u_lane1 (
      .rx_clk(rx1_clk),
      .rx_rst_n(rx1_rst_n),
      .rx_data(rx1_data),
      .rx_frame(rx1_frame),
      .core_clk(core_clk),
      .core_rst_n(core_rst_out_n),
      .scan_en(scan_en),
      .test_mode(test_mode),
      .scan_in(scan_in[3:2]),
      .scan_out(scan_out[3:2]),
      .blk_start(blk_start[1]),
      .blk_update(blk_update[1]),
      .blk_skip(blk_skip[1]),
      .blk_ready(blk_ready[1]),
      .blk_first(blk_first[1]),
      .blk_up(blk_up[1]),
      .sub_valid(sub_valid[1]),
      .sub_i(sub_i[31:16]),
      .sub_q(sub_q[31:16]),
      .hist_valid(hist_valid[1]),
      .hist_data(hist_data[63:32]),
      .tap_rvalid(tap_rvalid[1]),
      .err_valid(err_valid),
      .err_sub(err_sub),
      .err_i(err_i),
      .err_q(err_q),
      .upd_valid(upd_valid[1]),
      .upd_rec(upd_rec[127:64]),
      .cfg_step(cfg_step),
      .tap_wreq(tap_wreq[1]),
      .tap_rreq(tap_rreq[1]),
      .sts_overflow(sts_overflow[1]),
      .sts_drop(sts_drop[1])
  );

  ulc_lane u_lane2 (
      .rx_clk(rx2_clk),
      .rx_rst_n(rx2_rst_n),
      .rx_data(rx2_data),
      .rx_frame(rx2_frame),
      .core_clk(core_clk),
      .core_rst_n(core_rst_out_n),
      .scan_en(scan_en),
      .test_mode(test_mode),
      .scan_in(scan_in[5:4]),
      .scan_out(scan_out[5:4]),
      .blk_start(blk_start[2]),
      .blk_update(blk_update[2]),
      .blk_skip(blk_skip[2]),
      .blk_ready(blk_ready[2]),
      .blk_first(blk_first[2]),
      .blk_up(blk_up[2]),
      .sub_valid(sub_valid[2]),
      .sub_i(sub_i[47:32]),
      .sub_q(sub_q[47:32]),
      .hist_valid(hist_valid[2]),
      .hist_data(hist_data[95:64]),
      .tap_rvalid(tap_rvalid[2]),
      .err_valid(err_valid),
      .err_sub(err_sub),
      .err_i(err_i),
      .err_q(err_q),
      .upd_valid(upd_valid[2]),
      .upd_rec(upd_rec[191:128]),
      .cfg_step(cfg_step),
      .tap_wreq(tap_wreq[2]),
      .tap_rreq(tap_rreq[2]),
      .sts_overflow(sts_overflow[2]),
      .sts_drop(sts_drop[2])
  );

  ulc_lane u_lane3 (
      .rx_clk(rx3_clk),
      .rx_rst_n(rx3_rst_n),
      .rx_data(rx3_data),
      .rx_frame(rx3_frame),
      .core_clk(core_clk),
      .core_rst_n(core_rst_out_n),
      .scan_en(scan_en),
      .test_mode(test_mode),
      .scan_in(scan_in[7:6]),
      .scan_out(scan_out[7:6]),
      .blk_start(blk_start[3]),
      .blk_update(blk_update[3]),
      .blk_skip(blk_skip[3]),
      .blk_ready(blk_ready[3]),
      .blk_first(blk_first[3]),
      .blk_up(blk_up[3]),
      .sub_valid(sub_valid[3]),
      .sub_i(sub_i[63:48]),
      .sub_q(sub_q[63:48]),
      .hist_valid(hist_valid[3]),
      .hist_data(hist_data[127:96]),
      .tap_rvalid(tap_rvalid[3]),
      .err_valid(err_valid),
      .err_sub(err_sub),
      .err_i(err_i),
      .err_q(err_q),
      .upd_valid(upd_valid[3]),
      .upd_rec(upd_rec[255:192]),
      .cfg_step(cfg_step),
      .tap_wreq(tap_wreq[3]),
      .tap_rreq(tap_rreq[3]),
      .sts_overflow(sts_overflow[3]),
      .sts_drop(sts_drop[3])
  );

  ulc_lane u_lane4 (
      .rx_clk(rx4_clk),
      .rx_rst_n(rx4_rst_n),
      .rx_data(rx4_data),
      .rx_frame(rx4_frame),
      .core_clk(core_clk),
      .core_rst_n(core_rst_out_n),
      .scan_en(scan_en),
      .test_mode(test_mode),
      .scan_in(scan_in[9:8]),
      .scan_out(scan_out[9:8]),
      .blk_start(blk_start[4]),
      .blk_update(blk_update[4]),
      .blk_skip(blk_skip[4]),
      .blk_ready(blk_ready[4]),
      .blk_first(blk_first[4]),
      .blk_up(blk_up[4]),
      .sub_valid(sub_valid[4]),
      .sub_i(sub_i[79:64]),
      .sub_q(sub_q[79:64]),
      .hist_valid(hist_valid[4]),
      .hist_data(hist_data[159:128]),
      .tap_rvalid(tap_rvalid[4]),
      .err_valid(err_valid),
      .err_sub(err_sub),
      .err_i(err_i),
      .err_q(err_q),
      .upd_valid(upd_valid[4]),
      .upd_rec(upd_rec[319:256]),
      .cfg_step(cfg_step),
      .tap_wreq(tap_wreq[4]),
      .tap_rreq(tap_rreq[4]),
      .sts_overflow(sts_overflow[4]),
      .sts_drop(sts_drop[4])
  );

  ulc_lane u_lane5 (
      .rx_clk(rx5_clk),
      .rx_rst_n(rx5_rst_n),
      .rx_data(rx5_data),
      .rx_frame(rx5_frame),
      .core_clk(core_clk),
      .core_rst_n(core_rst_out_n),
      .scan_en(scan_en),
      .test_mode(test_mode),
      .scan_in(scan_in[11:10]),
      .scan_out(scan_out[11:10]),
      .blk_start(blk_start[5]),
      .blk_update(blk_update[5]),
      .blk_skip(blk_skip[5]),
      .blk_ready(blk_ready[5]),
      .blk_first(blk_first[5]),
      .blk_up(blk_up[5]),
      .sub_valid(sub_valid[5]),
      .sub_i(sub_i[95:80]),
      .sub_q(sub_q[95:80]),
      .hist_valid(hist_valid[5]),
      .hist_data(hist_data[191:160]),
      .tap_rvalid(tap_rvalid[5]),
      .err_valid(err_valid),
      .err_sub(err_sub),
      .err_i(err_i),
      .err_q(err_q),
      .upd_valid(upd_valid[5]),
      .upd_rec(upd_rec[383:320]),
      .cfg_step(cfg_step),
      .tap_wreq(tap_wreq[5]),
      .tap_rreq(tap_rreq[5]),
      .sts_overflow(sts_overflow[5]),
      .sts_drop(sts_drop[5])
  );

  ulc_lane u_lane6 (
      .rx_clk(rx6_clk),
      .rx_rst_n(rx6_rst_n),
      .rx_data(rx6_data),
      .rx_frame(rx6_frame),
      .core_clk(core_clk),
      .core_rst_n(core_rst_out_n),
      .scan_en(scan_en),
      .test_mode(test_mode),
      .scan_in(scan_in[13:12]),
      .scan_out(scan_out[13:12]),
      .blk_start(blk_start[6]),
      .blk_update(blk_update[6]),
      .blk_skip(blk_skip[6]),
      .blk_ready(blk_ready[6]),
      .blk_first(blk_first[6]),
      .blk_up(blk_up[6]),
      .sub_valid(sub_valid[6]),
      .sub_i(sub_i[111:96]),
      .sub_q(sub_q[111:96]),
      .hist_valid(hist_valid[6]),
      .hist_data(hist_data[223:192]),
      .tap_rvalid(tap_rvalid[6]),
      .err_valid(err_valid),
      .err_sub(err_sub),
      .err_i(err_i),
      .err_q(err_q),
      .upd_valid(upd_valid[6]),
      .upd_rec(upd_rec[447:384]),
      .cfg_step(cfg_step),
      .tap_wreq(tap_wreq[6]),
      .tap_rreq(tap_rreq[6]),
      .sts_overflow(sts_overflow[6]),
      .sts_drop(sts_drop[6])
  );

  ulc_lane u_lane7 (
      .rx_clk(rx7_clk),
      .rx_rst_n(rx7_rst_n),
      .rx_data(rx7_data),
      .rx_frame(rx7_frame),
      .core_clk(core_clk),
      .core_rst_n(core_rst_out_n),
      .scan_en(scan_en),
      .test_mode(test_mode),
      .scan_in(scan_in[15:14]),
      .scan_out(scan_out[15:14]),
      .blk_start(blk_start[7]),
      .blk_update(blk_update[7]),
      .blk_skip(blk_skip[7]),
      .blk_ready(blk_ready[7]),
      .blk_first(blk_first[7]),
      .blk_up(blk_up[7]),
      .sub_valid(sub_valid[7]),
      .sub_i(sub_i[127:112]),
      .sub_q(sub_q[127:112]),
      .hist_valid(hist_valid[7]),
      .hist_data(hist_data[255:224]),
      .tap_rvalid(tap_rvalid[7]),
      .err_valid(err_valid),
      .err_sub(err_sub),
      .err_i(err_i),
      .err_q(err_q),
      .upd_valid(upd_valid[7]),
      .upd_rec(upd_rec[511:448]),
      .cfg_step(cfg_step),
      .tap_wreq(tap_wreq[7]),
      .tap_rreq(tap_rreq[7]),
      .sts_overflow(sts_overflow[7]),
      .sts_drop(sts_drop[7])
  );

  // ------------------------------------------------------------------
  // control and status
  // ------------------------------------------------------------------
  logic             ctrl_first;
  logic             ctrl_last;
  logic             ctrl_adapt;
  logic [3:0]       ctrl_step;
  logic [LANES-1:0] ctrl_lane_en;
  logic             tap_start;
  logic             tap_write;
  logic [2:0]       tap_lane;
  logic [3:0]       tap_sub;
  logic             tap_index;
  logic [TAP_W-1:0] tap_wi;
  logic [TAP_W-1:0] tap_wq;
  logic             tap_busy;
  logic             tap_done;
  logic [TAP_W-1:0] tap_ri;
  logic [TAP_W-1:0] tap_rq;
  logic             start;
  logic             start_update;
  logic [LANES-1:0] start_set;
  logic [8:0]       start_block;
  logic [8:0]       window_block;
  logic [LANES-1:0] joined;
  logic             any_joined;
  logic [LANES-1:0] lane_up;
  logic [LANES-1:0] drop_event;
  logic [LANES-1:0] overflow_event;
  logic             sum_sync;
  logic             err_sync;
  logic             first_active;
  logic             last_active;
  logic             missing_event;
  logic             sum_framing_event;
  logic             err_framing_event;
  logic             chain_sat_event;
  logic             skipped_event;
  logic             syn_sat_event;

  top_ahb u_ahb (
      .hclk(hclk),
      .hrst_n(hclk_rst_n),
      .core_clk(core_clk),
      .core_rst_n(core_rst_sync_n),
      .core_rst_stretched_n(core_rst_out_n),
      .core_rst_h_n(core_rst_h_n),
      .hrst_core_n(hclk_rst_core_n),
      .ahb_hsel(ahb_hsel),
      .ahb_haddr(ahb_haddr),
      .ahb_htrans(ahb_htrans),
      .ahb_hwrite(ahb_hwrite),
      .ahb_hsize(ahb_hsize),
      .ahb_hwdata(ahb_hwdata),
      .ahb_hready(ahb_hready),
      .ahb_hreadyout(ahb_hreadyout),
      .ahb_hrdata(ahb_hrdata),
      .ahb_hresp(ahb_hresp),
      .ctrl_first(ctrl_first),
      .ctrl_last(ctrl_last),
      .ctrl_adapt(ctrl_adapt),
      .ctrl_step(ctrl_step),
      .ctrl_lane_en(ctrl_lane_en),
      .lane_up(lane_up),
      .joined(joined),
      .sum_sync(sum_sync),
      .err_sync(err_sync),
      .first_active(first_active),
      .last_active(last_active),
      .last_block(start_block),
      .drop_event(drop_event),
      .overflow_event(overflow_event),
      .missing_event(missing_event),
      .sum_framing_event(sum_framing_event),
      .err_framing_event(err_framing_event),
      .chain_sat_event(chain_sat_event),
      .skipped_event(skipped_event),
      .syn_sat_event(syn_sat_event),
      .tap_start(tap_start),
      .tap_write(tap_write),
      .tap_lane(tap_lane),
      .tap_sub(tap_sub),
      .tap_index(tap_index),
      .tap_wi(tap_wi),
      .tap_wq(tap_wq),
      .tap_busy(tap_busy),
      .tap_done(tap_done),
      .tap_ri(tap_ri),
      .tap_rq(tap_rq)
  );

  top_sched u_sched (
      .core_clk(core_clk),
      .rst_n(core_rst_sync_n),
      .lane_en(ctrl_lane_en),
      .blk_ready(blk_ready),
      .blk_first(blk_first),
      .blk_up(blk_up),
      .sts_drop(sts_drop),
      .sts_overflow(sts_overflow),
      .blk_start(blk_start),
      .blk_update(blk_update),
      .blk_skip(blk_skip),
      .start(start),
      .start_update(start_update),
      .start_set(start_set),
      .start_block(start_block),
      .window_block(window_block),
      .joined(joined),
      .any_joined(any_joined),
      .lane_up(lane_up),
      .drop_event(drop_event),
      .overflow_event(overflow_event)
  );

  // ------------------------------------------------------------------
  // local sums and the chain
  // ------------------------------------------------------------------
  logic        lsum_rd_req;
  logic [11:0] lsum_rd_addr;
  logic [38:0] lsum_rd_data;
  logic [7:0]  lsum_query_block;
  logic        lsum_query_valid;
  logic        lsum_consume;
  logic [7:0]  lsum_consume_block;
  logic        wr_begin;
  logic [8:0]  wr_block;
  logic        clear_all;
  logic        syn_in_valid;
  logic        syn_in_first;
  logic [7:0]  syn_in_block;
  logic        syn_in_restart;
  logic [41:0] syn_in_data;

  top_combine u_combine (
      .core_clk(core_clk),
      .rst_n(core_rst_sync_n),
      .scan_en(scan_en),
      .start(start),
      .start_set(start_set),
      .start_block(start_block),
      .any_joined(any_joined),
      .sub_valid(sub_valid),
      .sub_i(sub_i),
      .sub_q(sub_q),
      .rd_req(lsum_rd_req),
      .rd_addr(lsum_rd_addr),
      .rd_data(lsum_rd_data),
      .query_block(lsum_query_block),
      .query_valid(lsum_query_valid),
      .consume(lsum_consume),
      .consume_block(lsum_consume_block),
      .wr_begin(wr_begin),
      .wr_block(wr_block),
      .clear_all(clear_all)
  );

  top_chain u_chain (
      .core_clk(core_clk),
      .rst_n(core_rst_sync_n),
      .scan_en(scan_en),
      .sum_in_valid(sum_in_valid),
      .sum_in_frame(sum_in_frame),
      .sum_in_data(sum_in_data),
      .sum_out_valid(sum_out_valid),
      .sum_out_frame(sum_out_frame),
      .sum_out_data(sum_out_data),
      .ctrl_first(ctrl_first),
      .ctrl_last(ctrl_last),
      .first_active(first_active),
      .last_active(last_active),
      .rx_sync(sum_sync),
      .window_block(window_block),
      .any_joined(any_joined),
      .rd_req(lsum_rd_req),
      .rd_addr(lsum_rd_addr),
      .rd_data(lsum_rd_data),
      .query_block(lsum_query_block),
      .query_valid(lsum_query_valid),
      .consume(lsum_consume),
      .consume_block(lsum_consume_block),
      .wr_begin(wr_begin),
      .wr_block(wr_block),
      .clear_all(clear_all),
      .syn_valid(syn_in_valid),
      .syn_first(syn_in_first),
      .syn_block(syn_in_block),
      .syn_restart(syn_in_restart),
      .syn_data(syn_in_data),
      .missing_event(missing_event),
      .framing_event(sum_framing_event),
      .sat_event(chain_sat_event)
  );

  // ------------------------------------------------------------------
  // history and errors
  // ------------------------------------------------------------------
  top_hist u_hist (
      .core_clk(core_clk),
      .rst_n(core_rst_sync_n),
      .scan_en(scan_en),
      .err_in_valid(err_in_valid),
      .err_in_frame(err_in_frame),
      .err_in_data(err_in_data),
      .err_out_valid(err_out_valid),
      .err_out_frame(err_out_frame),
      .err_out_data(err_out_data),
      .hist_valid(hist_valid),
      .hist_data(hist_data),
      .tap_rvalid(tap_rvalid),
      .err_valid(err_valid),
      .err_sub(err_sub),
      .err_i(err_i),
      .err_q(err_q),
      .upd_valid(upd_valid),
      .upd_rec(upd_rec),
      .tap_wreq(tap_wreq),
      .tap_rreq(tap_rreq),
      .start_update(start_update),
      .start_set(start_set),
      .start_slot(start_block[7:3]),
      .start_lap(start_block[8]),
      .window_block(window_block),
      .lane_up(lane_up),
      .joined(joined),
      .adapt_en(ctrl_adapt),
      .step(ctrl_step),
      .cfg_step(cfg_step),
      .tap_start(tap_start),
      .tap_write(tap_write),
      .tap_lane(tap_lane),
      .tap_sub(tap_sub),
      .tap_index(tap_index),
      .tap_wi(tap_wi),
      .tap_wq(tap_wq),
      .tap_busy(tap_busy),
      .tap_done(tap_done),
      .tap_ri(tap_ri),
      .tap_rq(tap_rq),
      .rx_sync(err_sync),
      .framing_event(err_framing_event),
      .skipped_event(skipped_event)
  );

  // ------------------------------------------------------------------
  // synthesis bank
  // ------------------------------------------------------------------
  top_synth u_synth (
      .core_clk(core_clk),
      .rst_n(core_rst_sync_n),
      .enable(last_active),
      .in_valid(syn_in_valid),
      .in_first(syn_in_first),
      .in_block(syn_in_block),
      .in_restart(syn_in_restart),
      .in_data(syn_in_data),
      .syn_valid(syn_out_valid),
      .syn_data(syn_out_data),
      .sat_pulse(syn_sat_event)
  );

endmodule
