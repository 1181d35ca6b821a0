// Error source on err_in
`timescale 1ns / 1ps

module tb_error_source (
  input  logic core_clk,
  output logic err_in_valid,
  output logic err_in_frame,
  output logic [29:0] err_in_data
);

  import tb_pkg::*;
  import tb_reference_pkg::*;

  // The error of update block u is sent after the sum_out burst of block u + delay_blocks ends.
  bit enabled = 0;
  int delay_blocks = 16;

  // bursts of update blocks in [group_from, group_until) wait until group of them are due, then go back to back
  int group = 1;
  int group_from = NEVER;
  int group_until = NEVER;

  // one burst loses a word: the words before it carry zero errors, so the taps do not depend on whether they apply
  int drop_update = NEVER;
  int drop_word = 0;

  // one subband sent as zero in some bursts, to keep a register tap write independent of the update order
  int zero_from = NEVER;
  int zero_until = NEVER;
  int zero_subband = -1;

  // Bursts at set times, ahead of their records or late: from update block timed_next to timed_until, each burst is
  // due timed_offsets cycles after the last sample of its block at the latest lane, the offsets taken in turn.
  int timed_next = NEVER;
  int timed_until = NEVER;
  int timed_offsets [$];
  int early_bursts = 0;
  int other_frame_bursts = 0;

  // a single flagged word driven in the next free cycle, or a whole burst without the flag
  bit inject_pending = 0;
  bit inject_burst = 0;
  int inject_word = -1;

  bit in_sync = 0;
  int last_queued = -UPDATE_EVERY;
  int waiting [$];
  int current = -1;
  int word = -1;
  bit gap_done = 0;
  int bursts = 0;
  bit skip_expected = 0;

  initial begin
    err_in_valid = 1'b0;
    err_in_frame = 1'b0;
    err_in_data = '0;
  end

  function automatic bit zeroed_word(int update_block, int subband);
    return (update_block == drop_update && subband < drop_word)
        || (update_block >= zero_from && update_block < zero_until && subband == zero_subband);
  endfunction

  function automatic string timing_text(real last_sample);
    real offset = ($realtime - last_sample) / core_period;
    return (offset < 0.0) ? $sformatf("%0.0f cycles before", -offset) : $sformatf("%0.0f cycles after", offset);
  endfunction

  // Record the tap event of a burst taken in sync at its first word.
  function automatic void dispatch(int update_block);
    real word_time [SUBBANDS];
    cpx_t error_value [SUBBANDS];
    bit [LANES-1:0] apply = '0;
    bit nonzero = 0;
    int expected = expected_update(update_block, $realtime);
    real last_sample = sample_end(LANES - 1, 8 * update_block + 7);
    for (int subband = 0; subband < SUBBANDS; subband++) begin
      word_time[subband] = $realtime + subband * core_period;
      error_value[subband] = error_of(update_block, subband);
      if (zeroed_word(update_block, subband) || update_block == drop_update) begin
        error_value[subband].i = 0;
        error_value[subband].q = 0;
      end
      nonzero |= error_value[subband] != 0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      bit valid = record_valid(lane, expected, word_time[0], word_time[SUBBANDS - 1]);
      apply[lane] = adapt_enabled && valid;
      if (adapt_enabled && !valid && lane_joined_now(lane))
        skip_expected = 1;
    end
    if (apply != 0 && nonzero)
      taps_update(update_block, expected, word_time, apply, error_value);

    // A burst ahead of its records must leave every tap alone. The first one is named when a tap fails later.
    if (adapt_enabled && joined_mask(update_block) != 0 && expected == update_block
        && $realtime < sample_end(0, 8 * update_block + 7) + RECORD_EARLIEST * core_period) begin
      if (early_skip_at < 0.0) begin
        early_skip_at = $realtime;
        early_skip_text = $sformatf("the error burst of update block %0d came %s the last sample of its block, before its records were stored, and must change no tap",
                                    update_block, timing_text(last_sample));
      end
      early_bursts++;
      if (early_bursts == 1 || early_bursts % 8 == 0)
        note($sformatf("error burst of block %0d, %s its last sample: ahead of its records, %0d such bursts",
                       update_block, timing_text(last_sample), early_bursts));
    end

    // a burst taken for the same block of another frame
    if (expected >= 0 && expected != update_block) begin
      other_frame_at = $realtime;
      other_frame_text = $sformatf("the error burst of update block %0d came %s the last sample of its block, so it expects block %0d, and lanes %b must update from its records",
                                   update_block, timing_text(last_sample), expected, apply);
      other_frame_bursts++;
      if (other_frame_bursts == 1 || other_frame_bursts % 8 == 0)
        note($sformatf("error burst of block %0d, %s its last sample: expects block %0d, lanes %b update, %0d such bursts",
                       update_block, timing_text(last_sample), expected, apply, other_frame_bursts));
    end
  endfunction

  function automatic real timed_due(int update_block);
    return sample_end(LANES - 1, 8 * update_block + 7)
         + timed_offsets[(update_block / UPDATE_EVERY) % timed_offsets.size()] * core_period;
  endfunction

  always @(posedge core_clk) begin
    bit valid;
    bit frame;
    logic [29:0] data;
    bit taken;
    longint drive_cycle;
    int slot;
    valid = 0;
    frame = 0;
    data = '0;
    drive_cycle = cycle + 1;
    slot = int'(drive_cycle % LOG_SIZE);

    // queue the update blocks whose sums have been seen, in order from the last frame flag
    while (completed_blocks.size() > 0) begin
      int block;
      int update_block;
      block = completed_blocks.pop_front();
      update_block = block - delay_blocks;
      if (enabled && update_block >= 0 && update_block % UPDATE_EVERY == 0) begin
        if (in_sync && update_block == last_queued + UPDATE_EVERY) begin
          waiting.push_back(update_block);
          last_queued = update_block;
        end
        else if (update_block % FRAME_BLOCKS == 0) begin
          in_sync = 1;
          waiting.push_back(update_block);
          last_queued = update_block;
        end
        else
          in_sync = 0;
      end
    end

    // bursts at set times
    if (timed_next < timed_until && $realtime >= timed_due(timed_next)) begin
      waiting.push_back(timed_next);
      timed_next += UPDATE_EVERY;
    end

    // start the next burst
    if (word < 0 && waiting.size() > 0) begin
      int due;
      due = 1;
      if (waiting[0] >= group_from && waiting[0] < group_until)
        due = group;
      if (waiting.size() >= due) begin
        current = waiting.pop_front();
        word = 0;
        gap_done = 0;
      end
    end

    // a word injected in the first cycle after a reset takes the cycle, and the burst in flight is dropped
    if (inject_pending) begin
      valid = 1;
      frame = 1;
      data = 30'h2aaa_aaaa;
      current = -1;
      inject_pending = 0;
      word = -1;
    end

    // drive a word, with one cycle missing in the dropped burst
    else if (word >= 0) begin
      if (current == drop_update && word == drop_word && !gap_done) begin
        gap_done = 1;
      end
      else begin
        valid = 1;
        frame = (word == 0 && current % FRAME_BLOCKS == 0);
        data = zeroed_word(current, word) ? 30'h0 : errors[(current / UPDATE_EVERY) * SUBBANDS + word];
        word++;
        if (word == SUBBANDS) begin
          word = -1;
          bursts++;
        end
      end
    end
    else if (inject_burst || inject_word >= 0) begin
      if (inject_word < 0)
        inject_word = 0;
      valid = 1;
      data = errors[SUBBANDS + inject_word];
      current = -1;
      inject_burst = 0;
      inject_word = (inject_word == SUBBANDS - 1) ? -1 : inject_word + 1;
    end

    // what the node does with the word
    taken = receiver_cycle(err_receiver, valid, frame, FRAME_BLOCKS / UPDATE_EVERY);
    if (taken && current < 0)
      fail("bench: an injected error word was taken");
    if (taken && err_receiver.word == 1) begin
      if (err_receiver.block != (current / UPDATE_EVERY) % (FRAME_BLOCKS / UPDATE_EVERY))
        fail($sformatf("bench scenario: error of block %0d reaches the node counted as update %0d",
                       current, err_receiver.block));
      if (err_receiver.realigned)
        note($sformatf("error burst of block %0d realigns err_in; it must update no tap", current));
      else
        dispatch(current);
      slot_used_at[err_receiver.block] = $realtime;
    end
    err_valid[slot] = valid;
    err_frame[slot] = frame;
    err_data[slot] = data;
    err_forward[slot] = taken;
    err_cycle[slot] = drive_cycle;
    err_time[slot] = $realtime;

    err_in_valid <= #(DRIVE_DELAY) valid;
    err_in_frame <= #(DRIVE_DELAY) frame;
    err_in_data <= #(DRIVE_DELAY) (valid ? data : 30'h1555_5555);
  end

endmodule
