// Upstream node model on sum_in
`timescale 1ns / 1ps

module tb_upstream (
  input  logic core_clk,
  output logic sum_in_valid,
  output logic sum_in_frame,
  output logic [41:0] sum_in_data
);

  import tb_pkg::*;
  import tb_reference_pkg::*;

  // Sends block b once its local sums are stored at this node, late_ns later for a late node.
  bit enabled = 0;
  real late_ns = 0.0;
  int next_block = 0;

  // from block late_from on the node is late_step_ns later still
  int late_from = NEVER;
  real late_step_ns = 0.0;

  // silent blocks, and one burst cut after some words, with silence to a later block 0 after it
  int silent_from = NEVER;
  int silent_until = NEVER;
  int cut_block = NEVER;
  int cut_word = 0;
  int cut_frames = 1;

  // a second cut, armed once the first one has been made
  int next_cut_block = NEVER;
  int next_cut_word = 0;

  // blocks before spread_until are sent up to spread_cycles later still, a different delay for each block
  int spread_cycles = 0;
  int spread_until = NEVER;

  // What the node takes for the burst in flight, from the lap window at its first word. A burst that must pass
  // with a zero local term while a block of its number was started in the frame before counts as stale.
  int burst_pair = -1;
  bit burst_pair_either = 0;
  bit burst_zero = 0;
  int burst_stale = -1;
  int stale_bursts = 0;

  // Send the cut block again at once instead of falling silent. The cut burst has used the block's local
  // sums, so the repeat passes with a zero local term and carries them in its own data.
  bit cut_repeat = 0;
  int repeat_block = NEVER;

  // blocks before this one carry zero sums
  int zero_before = 0;

  // bursts forwarded from this block on (first not in effect), and a single word to drive next cycle
  int forward_from = 0;
  bit inject_pending = 0;
  bit inject_frame = 0;

  int word = -1;
  int bursts = 0;

  function automatic real send_time(int block);
    return sample_end(LANES - 1, 8 * block + 7) + (STORE_BOUND + 4) * core_period + late_ns
         + (block >= late_from ? late_step_ns : 0.0)
         + (block < spread_until ? ((block * 37) % (spread_cycles + 1)) * core_period : 0.0);
  endfunction

  // Skip silent blocks; after silence the node restarts with a flagged block 0.
  function automatic void skip_silent();
    while (next_block >= silent_from && next_block < silent_until)
      next_block++;
  endfunction

  // Decide from the lap window whether the burst of block takes its own local sums.
  function automatic void pair_decide(int block);
    pairing_t pairing = sum_pairing(block, $realtime + core_period);
    burst_pair = (pairing == PAIR_EITHER) ? block : -1;
    burst_pair_either = pairing == PAIR_EITHER;
    burst_zero = pairing == PAIR_ZERO;
    burst_stale = stale_block_of(block);
    if (pairing == PAIR_EITHER)
      note($sformatf("sum burst of block %0d comes near the lap window's edge; it may take its local sums or not", block));
    if (burst_stale < 0 || pairing == PAIR_OWN)
      return;
    stale_bursts++;
    if (stale_bursts == 1 || stale_bursts % 16 == 0)
      note($sformatf("sum burst of block %0d must not take the sums of block %0d, stored in the frame before; %0d such bursts",
                     block, burst_stale, stale_bursts));
  endfunction

  initial begin
    sum_in_valid = 1'b0;
    sum_in_frame = 1'b0;
    sum_in_data = '0;
  end

  always @(posedge core_clk) begin
    bit valid;
    bit frame;
    logic [41:0] data;
    int block;
    int subband;
    bit taken;
    longint drive_cycle;
    int slot;
    valid = 0;
    frame = 0;
    data = '0;
    block = -1;
    subband = 0;
    drive_cycle = cycle + 1;
    slot = int'(drive_cycle % LOG_SIZE);

    // a word injected in the first cycle after a reset takes the cycle, and the burst in flight is dropped
    if (inject_pending) begin
      valid = 1;
      frame = inject_frame;
      data = 42'h155_5555_5555;
      inject_pending = 0;
      if (word >= 0) begin
        word = -1;
        next_block++;
      end
    end

    // next word of the schedule
    else if (word < 0 && enabled) begin
      skip_silent();
      if (next_block < BLOCKS && $realtime >= send_time(next_block)) begin
        word = 0;
        pair_decide(next_block);
      end
    end
    if (word >= 0 && !valid) begin
      if (next_block == cut_block && word == cut_word) begin
        word = -1;
        if (cut_repeat) begin
          repeat_block = cut_block;
          cut_block = NEVER;
        end
        else begin
          silent_from = cut_block + 1;
          silent_until = (cut_block / FRAME_BLOCKS + cut_frames) * FRAME_BLOCKS;
          next_block++;
          cut_block = next_cut_block;
          cut_word = next_cut_word;
          next_cut_block = NEVER;
        end
      end
      else begin
        valid = 1;
        block = next_block;
        subband = word;
        frame = (word == 0 && next_block % FRAME_BLOCKS == 0);
        data = (next_block < zero_before) ? 42'h0 : upstream[next_block * SUBBANDS + word];
        if (next_block == repeat_block)
          data = chain_pack(chain_add(chain_word(data), local_sum(next_block, word, event_count - 1, joined_mask(next_block))));
        word++;
        if (word == SUBBANDS) begin
          word = -1;
          next_block++;
          bursts++;
        end
      end
    end

    // what the node does with the word
    taken = receiver_cycle(sum_receiver, valid, frame, FRAME_BLOCKS);
    if (taken && sum_receiver.word == 1 && sum_receiver.realigned)
      note($sformatf("sum burst of block %0d realigns sum_in; it passes with a zero local term", block));
    if (taken && block >= 0 && sum_receiver.block != block % FRAME_BLOCKS)
      fail($sformatf("bench scenario: upstream block %0d reaches the node counted as %0d", block, sum_receiver.block));
    up_valid[slot] = valid;
    up_frame[slot] = frame;
    up_data[slot] = data;
    up_block[slot] = block;
    up_subband[slot] = subband;
    up_forward[slot] = taken && block >= forward_from;
    up_zero_local[slot] = sum_receiver.realigned || (block >= 0 && (block == repeat_block || burst_zero));
    up_pair_block[slot] = (block >= 0) ? burst_pair : -1;
    up_pair_either[slot] = burst_pair_either;
    up_stale_block[slot] = (block >= 0) ? burst_stale : -1;
    up_cycle[slot] = drive_cycle;
    up_time[slot] = $realtime;

    sum_in_valid <= #(DRIVE_DELAY) valid;
    sum_in_frame <= #(DRIVE_DELAY) frame;
    sum_in_data <= #(DRIVE_DELAY) (valid ? data : 42'h2aa_aaaa_aaaa);
  end

endmodule
