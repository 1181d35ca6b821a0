// Downstream checker of sum_out
`timescale 1ns / 1ps

module tb_sum_checker (
  input logic core_clk,
  input logic sum_out_valid,
  input logic sum_out_frame,
  input logic [41:0] sum_out_data
);

  import tb_pkg::*;
  import tb_reference_pkg::*;

  // own bursts (first in effect) of blocks own_next up to own_until - 1
  int own_next = NEVER;
  int own_until = NEVER;
  int own_word = 0;
  real own_cut_from = 1.0e18;
  real own_cut_until = 1.0e18;

  // throughput over bursts from block measure_from on
  int measure_from = 8;
  int first_block = -1;
  longint first_start = 0;
  int last_block = -1;
  longint last_start = 0;

  int bursts = 0;
  int forwarded_words = 0;
  int own_words = 0;
  int saturated_words = 0;
  bit cut_seen = 0;

  function automatic void burst_started(int block, longint at);
    if (block < measure_from)
      return;
    if (first_block < 0) begin
      first_block = block;
      first_start = at;
    end
    last_block = block;
    last_start = at;
  endfunction

  function automatic void burst_ended(int block, longint at);
    completed_blocks.push_back(block);
    if (block >= 0 && block < BLOCKS)
      burst_end_cycle[block] = at;
    bursts++;
    if (bursts % 32 == 0)
      note($sformatf("%0d sum_out bursts checked, last block %0d", bursts, block));
  endfunction

  function automatic real rate();
    if (last_block <= first_block)
      return 0.0;
    return 1000.0 * SUBBANDS * (last_block - first_block) / real'(last_start - first_start);
  endfunction

  function automatic void own_word_check(longint observed_cycle);
    cpx_t observed = chain_word(sum_out_data);
    cpx_t unused;
    unused.i = 0;
    unused.q = 0;
    if (own_next >= own_until)
      fail($sformatf("sum_out word %s frame %0b in cycle %0d with no sum_in word taken 5 cycles before and no own burst due; sum_in %s",
                     cpx_text(observed), sum_out_frame, observed_cycle, up_context(observed_cycle - CHAIN_LATENCY)));
    if (own_word == 0) begin
      real earliest = sample_end(0, 8 * (own_next + 1) + 7) + ulc_pkg::LANE_SUB_LATENCY * core_period;
      real latest = sample_end(LANES - 1, 8 * (own_next + 1) + 7) + STORE_BOUND * core_period;
      if (sum_out_frame != (own_next % FRAME_BLOCKS == 0))
        fail($sformatf("own burst of block %0d: frame flag %0b", own_next, sum_out_frame));
      if ($realtime < earliest || $realtime > latest + core_period)
        fail($sformatf("own burst of block %0d starts %0.1f ns after the last sample of block %0d, outside %0.1f to %0.1f ns",
                       own_next, $realtime - sample_end(0, 8 * (own_next + 1) + 7), own_next + 1,
                       earliest - sample_end(0, 8 * (own_next + 1) + 7), latest - sample_end(0, 8 * (own_next + 1) + 7)));
      burst_started(own_next, observed_cycle);
    end
    else if (sum_out_frame)
      fail($sformatf("own burst of block %0d: frame flag on word %0d", own_next, own_word));
    check_sum(own_next, own_word, observed, 0, unused, 0, $realtime, "own sum_out");
    own_words++;
    own_word++;
    if (own_word == SUBBANDS) begin
      own_word = 0;
      burst_ended(own_next, observed_cycle);
      own_next++;
    end
  endfunction

  always @(posedge core_clk) begin
    longint observed_cycle;
    longint source;
    int slot;
    bit logged;
    observed_cycle = cycle;
    source = observed_cycle - CHAIN_LATENCY;
    slot = int'((source + LOG_SIZE) % LOG_SIZE);
    logged = source >= 0 && up_cycle[slot] == source && up_valid[slot];

    if (!failed && outputs_checked) begin
      if (logged && up_forward[slot]) begin
        // a word taken in sync comes out five cycles later
        if (!sum_out_valid) begin
          if (!sum_may_cut(slot))
            fail($sformatf("sum_in word of block %0d subband %0d, driven in cycle %0d, is not on sum_out 5 cycles later",
                           up_block[slot], up_subband[slot], source));
          cut_seen = 1;
        end
        else begin
          cpx_t observed;
          observed = chain_word(sum_out_data);
          if (cut_seen && sum_may_cut(slot) && up_subband[slot] != 0)
            fail($sformatf("sum_out word of block %0d subband %0d after the burst was cut", up_block[slot], up_subband[slot]));
          cut_seen = 0;
          if (sum_out_frame != up_frame[slot])
            fail($sformatf("sum_out frame flag %0b for block %0d subband %0d", sum_out_frame, up_block[slot], up_subband[slot]));
          if (up_pair_block[slot] < 0 || up_zero_local[slot])
            check_sum(up_block[slot], up_subband[slot], observed, 1, chain_word(up_data[slot]), up_zero_local[slot],
                      $realtime, "sum_out", -1.0, up_stale_block[slot]);
          else if (up_pair_either[slot] && observed == chain_word(up_data[slot])) begin
            if (up_subband[slot] == 0)
              note($sformatf("sum burst of block %0d passed with a zero local term", up_block[slot]));
          end
          else begin
            if (up_pair_either[slot] && up_subband[slot] == 0)
              note($sformatf("sum burst of block %0d paired with block %0d", up_block[slot], up_pair_block[slot]));
            check_sum(up_pair_block[slot], up_subband[slot], observed, 1, chain_word(up_data[slot]), 0, $realtime,
                      $sformatf("sum_out of block %0d paired with", up_block[slot]),
                      sample_end(LANES - 1, 8 * up_pair_block[slot] + 7) + STORE_BOUND * core_period);
          end
          if (observed.i == (1 << 20) - 1 || observed.i == -(1 << 20) || observed.q == (1 << 20) - 1 || observed.q == -(1 << 20))
            saturated_words++;
          forwarded_words++;
          if (up_subband[slot] == 0)
            burst_started(up_block[slot], observed_cycle);
          if (up_subband[slot] == SUBBANDS - 1)
            burst_ended(up_block[slot], observed_cycle);
        end
      end
      else if (sum_out_valid) begin
        own_word_check(observed_cycle);
      end
      else if (own_word != 0) begin
        if (!($realtime >= own_cut_from && $realtime < own_cut_until))
          fail($sformatf("own burst of block %0d cut after %0d words", own_next, own_word));
        own_word = 0;
        own_next = own_until;
      end
    end
  end

endmodule
