// AHB-Lite slave and register file
module top_ahb
  import ulc_pkg::*;
(
    input  logic             hclk,
    input  logic             hrst_n,
    input  logic             core_clk,
    input  logic             core_rst_n,
    input  logic             core_rst_stretched_n,
    input  logic             core_rst_h_n,
    input  logic             hrst_core_n,
    input  logic             ahb_hsel,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [11:0]      ahb_haddr,
    // verilator lint_on UNUSEDSIGNAL
    input  logic [1:0]       ahb_htrans,
    input  logic             ahb_hwrite,
    input  logic [2:0]       ahb_hsize,
    input  logic [31:0]      ahb_hwdata,
    input  logic             ahb_hready,
    output logic             ahb_hreadyout,
    output logic [31:0]      ahb_hrdata,
    output logic             ahb_hresp,
    output logic             ctrl_first,
    output logic             ctrl_last,
    output logic             ctrl_adapt,
    output logic [3:0]       ctrl_step,
    output logic [LANES-1:0] ctrl_lane_en,
    input  logic [LANES-1:0] lane_up,
    input  logic [LANES-1:0] joined,
    input  logic             sum_sync,
    input  logic             err_sync,
    input  logic             first_active,
    input  logic             last_active,
    input  logic [8:0]       last_block,
    input  logic [LANES-1:0] drop_event,
    input  logic [LANES-1:0] overflow_event,
    input  logic             missing_event,
    input  logic             sum_framing_event,
    input  logic             err_framing_event,
    input  logic             chain_sat_event,
    input  logic             skipped_event,
    input  logic             syn_sat_event,
    output logic             tap_start,
    output logic             tap_write,
    output logic [2:0]       tap_lane,
    output logic [3:0]       tap_sub,
    output logic             tap_index,
    output logic [TAP_W-1:0] tap_wi,
    output logic [TAP_W-1:0] tap_wq,
    input  logic             tap_busy,
    input  logic             tap_done,
    input  logic [TAP_W-1:0] tap_ri,
    input  logic [TAP_W-1:0] tap_rq
);

  localparam logic [3:0] STEP_RESET = 4'd13;

  localparam int WDATA_W = 22;

  function automatic logic is_reg(input logic [11:2] addr, input logic [11:2] offset);
    is_reg = (addr == offset[11:2]);
  endfunction

  // ------------------------------------------------------------------
  // hclk side: bus protocol and the hclk registers
  // ------------------------------------------------------------------
  typedef enum logic [2:0] {
    H_READY,
    H_ERROR1,
    H_ERROR2,
    H_START,
    H_WAIT
  } hstate_t;

  hstate_t     hstate;
  logic        transfer;
  logic        core_reg;
  logic        core_up;
  logic        ack_seen;
  logic        armed_seen;
  logic        request;
  logic        waiting;
  logic [11:2] req_addr;
  logic        req_write;
  logic [WDATA_W-1:0] req_wdata;
  logic [31:0] scratch;
  logic        scratch_write;
  logic [31:0] resp_rdata;

  assign transfer = ahb_hsel && ahb_hready && ((ahb_htrans == 2'b10) || (ahb_htrans == 2'b11))
      && ((hstate == H_READY) || (hstate == H_ERROR2));
  assign core_reg = is_reg(ahb_haddr[11:2], REG_CTRL[11:2]) || is_reg(ahb_haddr[11:2], REG_STATUS[11:2])
      || is_reg(ahb_haddr[11:2], REG_STICKY[11:2]) || is_reg(ahb_haddr[11:2], REG_TAP_SEL[11:2])
      || is_reg(ahb_haddr[11:2], REG_TAP_WI[11:2]) || is_reg(ahb_haddr[11:2], REG_TAP_WQ[11:2])
      || is_reg(ahb_haddr[11:2], REG_TAP_CMD[11:2]) || is_reg(ahb_haddr[11:2], REG_TAP_RI[11:2])
      || is_reg(ahb_haddr[11:2], REG_TAP_RQ[11:2]);

  // the core side is up once the stretched core reset has left its hclk synchronizer
  assign core_up = core_rst_h_n;
  assign waiting = (ack_seen != request);

  // answer hclk registers at once, send core registers across, fail other sizes
  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      hstate <= H_READY;
      req_addr <= '0;
      req_write <= 1'b0;
      scratch_write <= 1'b0;
    end else begin
      scratch_write <= 1'b0;
      case (hstate)
        H_READY, H_ERROR2: begin
          hstate <= H_READY;
          if (transfer) begin
            if (ahb_hsize != 3'b010) begin
              hstate <= H_ERROR1;
            end else if (core_reg && !core_up) begin
              hstate <= H_ERROR1;
            end else if (core_reg) begin
              hstate <= H_START;
              req_addr <= ahb_haddr[11:2];
              req_write <= ahb_hwrite;
            end else begin
              scratch_write <= ahb_hwrite && is_reg(ahb_haddr[11:2], REG_SCRATCH[11:2]);
            end
          end
        end
        H_ERROR1: begin
          hstate <= H_ERROR2;
        end
        H_START: begin
          if (!core_up) begin
            hstate <= H_ERROR1;
          end else if (armed_seen && !waiting) begin
            hstate <= H_WAIT;
          end
        end
        default: begin
          if (!core_up) begin
            hstate <= H_ERROR1;
          end else if (armed_seen && !waiting) begin
            hstate <= H_READY;
          end
        end
      endcase
    end
  end

  // toggle the request; either reset clears it, and the core side follows
  always_ff @(posedge hclk) begin
    if (!hrst_n || !core_rst_h_n) begin
      request <= 1'b0;
    end else if ((hstate == H_START) && armed_seen && !waiting) begin
      request <= ~request;
    end
  end

  // hold the write data stable while the request is up
  always_ff @(posedge hclk) begin
    if (hstate == H_START) begin
      req_wdata <= ahb_hwdata[WDATA_W-1:0];
    end
  end

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      scratch <= '0;
    end else if (scratch_write) begin
      scratch <= ahb_hwdata;
    end
  end

  // read data: hclk registers at the address phase, core registers at the acknowledge
  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      ahb_hrdata <= '0;
    end else if (transfer && !ahb_hwrite) begin
      if (is_reg(ahb_haddr[11:2], REG_ID[11:2])) begin
        ahb_hrdata <= ID_VALUE;
      end else if (is_reg(ahb_haddr[11:2], REG_SCRATCH[11:2])) begin
        ahb_hrdata <= scratch_write ? ahb_hwdata : scratch;
      end else begin
        ahb_hrdata <= '0;
      end
    end else if ((hstate == H_WAIT) && core_up && armed_seen && !waiting && !req_write) begin
      ahb_hrdata <= resp_rdata;
    end
  end

  assign ahb_hreadyout = (hstate == H_READY) || (hstate == H_ERROR2);
  assign ahb_hresp = (hstate == H_ERROR1) || (hstate == H_ERROR2);

  // ------------------------------------------------------------------
  // core side: the handshake, reset by either domain
  // ------------------------------------------------------------------
  typedef enum logic [1:0] {
    C_IDLE,
    C_TAP_START,
    C_TAP_WRITE,
    C_TAP_READ
  } cstate_t;

  cstate_t     cstate;
  logic        hs_rst_n;
  logic        request_seen;
  logic        armed;
  logic        acknowledge;
  logic        access;
  logic        tap_read_next;
  logic [21:0] sticky;
  logic [21:0] sticky_clear;
  logic [21:0] sticky_set;
  logic [8:0]  tap_sel;
  logic [TAP_W-1:0] tap_read_i;
  logic [TAP_W-1:0] tap_read_q;
  logic [31:0] status;
  logic        lanes_joined;

  // The handshake takes the stretched core reset, so armed stays low for at least 16 core cycles
  // and hclk sees even a three-cycle core reset.
  assign hs_rst_n = core_rst_stretched_n && hrst_core_n;

  ulc_sync u_request_sync (
      .clk(core_clk),
      .d  (request),
      .q  (request_seen)
  );

  ulc_sync u_ack_sync (
      .clk(hclk),
      .d  (acknowledge),
      .q  (ack_seen)
  );

  ulc_sync u_armed_sync (
      .clk(hclk),
      .d  (armed),
      .q  (armed_seen)
  );

  // A reset of the core side drops armed first and clears the acknowledge a cycle later, and
  // armed rises again only once both are clear. hclk takes an acknowledge only while it sees
  // armed, so a cleared acknowledge never ends a waiting access as if it were the answer.
  always_ff @(posedge core_clk) begin
    if (!hs_rst_n) begin
      armed <= 1'b0;
    end else if (!acknowledge && !request_seen) begin
      armed <= 1'b1;
    end
  end

  assign access = (cstate == C_IDLE) && armed && (request_seen != acknowledge);

  // serve one access; TAP_CMD waits for the lane
  always_ff @(posedge core_clk) begin
    if (!armed) begin
      acknowledge <= 1'b0;
    end
    if (!hs_rst_n) begin
      cstate <= C_IDLE;
      tap_start <= 1'b0;
      tap_write <= 1'b0;
      tap_read_next <= 1'b0;
    end else begin
      tap_start <= 1'b0;
      case (cstate)
        C_IDLE: begin
          if (access) begin
            if (req_write && is_reg(req_addr, REG_TAP_CMD[11:2]) && (req_wdata[1:0] != 2'b00)) begin
              cstate <= C_TAP_START;
              tap_write <= req_wdata[0];
              tap_read_next <= req_wdata[0] && req_wdata[1];
            end else begin
              acknowledge <= ~acknowledge;
            end
          end
        end
        C_TAP_START: begin
          if (!tap_busy) begin
            tap_start <= 1'b1;
            cstate <= tap_write ? C_TAP_WRITE : C_TAP_READ;
          end
        end
        C_TAP_WRITE: begin
          if (tap_done) begin
            if (tap_read_next) begin
              cstate <= C_TAP_START;
              tap_write <= 1'b0;
              tap_read_next <= 1'b0;
            end else begin
              cstate <= C_IDLE;
              acknowledge <= ~acknowledge;
            end
          end
        end
        default: begin
          if (tap_done) begin
            cstate <= C_IDLE;
            acknowledge <= ~acknowledge;
          end
        end
      endcase
    end
  end

  // ------------------------------------------------------------------
  // core registers
  // ------------------------------------------------------------------
  assign sticky_set = {syn_sat_event, skipped_event, chain_sat_event, err_framing_event,
                       sum_framing_event, missing_event, overflow_event, drop_event};
  assign sticky_clear = (access && req_write && is_reg(req_addr, REG_STICKY[11:2])) ? req_wdata[21:0] : '0;

  // apply register writes; a flag raised in the same cycle as its clear stays set
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ctrl_first <= 1'b0;
      ctrl_last <= 1'b0;
      ctrl_adapt <= 1'b0;
      ctrl_step <= STEP_RESET;
      ctrl_lane_en <= '0;
      lanes_joined <= 1'b0;
      sticky <= '0;
      tap_sel <= '0;
      tap_wi <= '0;
      tap_wq <= '0;
      tap_read_i <= '0;
      tap_read_q <= '0;
    end else begin
      // STATUS bit 21: every enabled lane has joined, and at least one is enabled (release 1.4)
      lanes_joined <= (joined == ctrl_lane_en) && (ctrl_lane_en != '0);
      sticky <= (sticky & ~sticky_clear) | sticky_set;
      if (access && req_write) begin
        if (is_reg(req_addr, REG_CTRL[11:2])) begin
          ctrl_first <= req_wdata[0];
          ctrl_last <= req_wdata[1];
          ctrl_adapt <= req_wdata[2];
          ctrl_step <= req_wdata[7:4];
          ctrl_lane_en <= req_wdata[15:8];
        end
        if (is_reg(req_addr, REG_TAP_SEL[11:2])) begin
          tap_sel <= {req_wdata[8], 1'b0, req_wdata[6:0]};
        end
        if (is_reg(req_addr, REG_TAP_WI[11:2])) begin
          tap_wi <= req_wdata[TAP_W-1:0];
        end
        if (is_reg(req_addr, REG_TAP_WQ[11:2])) begin
          tap_wq <= req_wdata[TAP_W-1:0];
        end
      end
      if ((cstate == C_TAP_READ) && tap_done) begin
        tap_read_i <= tap_ri;
        tap_read_q <= tap_rq;
      end
    end
  end

  assign tap_lane = tap_sel[2:0];
  assign tap_sub = tap_sel[6:3];
  assign tap_index = tap_sel[8];

  assign status = {10'd0, lanes_joined, last_block, last_active, first_active, err_sync, sum_sync, lane_up};

  // capture the read data before the acknowledge rises
  always_ff @(posedge core_clk) begin
    if (access && !req_write) begin
      if (is_reg(req_addr, REG_CTRL[11:2])) begin
        resp_rdata <= {16'd0, ctrl_lane_en, ctrl_step, 1'b0, ctrl_adapt, ctrl_last, ctrl_first};
      end else if (is_reg(req_addr, REG_STATUS[11:2])) begin
        resp_rdata <= status;
      end else if (is_reg(req_addr, REG_STICKY[11:2])) begin
        resp_rdata <= {10'd0, sticky};
      end else if (is_reg(req_addr, REG_TAP_SEL[11:2])) begin
        resp_rdata <= {23'd0, tap_sel};
      end else if (is_reg(req_addr, REG_TAP_WI[11:2])) begin
        resp_rdata <= {{(32 - TAP_W) {1'b0}}, tap_wi};
      end else if (is_reg(req_addr, REG_TAP_WQ[11:2])) begin
        resp_rdata <= {{(32 - TAP_W) {1'b0}}, tap_wq};
      end else if (is_reg(req_addr, REG_TAP_RI[11:2])) begin
        resp_rdata <= {{(32 - TAP_W) {tap_read_i[TAP_W-1]}}, tap_read_i};
      end else if (is_reg(req_addr, REG_TAP_RQ[11:2])) begin
        resp_rdata <= {{(32 - TAP_W) {tap_read_q[TAP_W-1]}}, tap_read_q};
      end else begin
        resp_rdata <= '0;
      end
    end
  end

endmodule
