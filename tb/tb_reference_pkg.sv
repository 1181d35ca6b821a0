// Expected node state: lane membership, taps, receivers and local sums
`timescale 1ns / 1ps

package tb_reference_pkg;

  import tb_pkg::*;

  typedef enum int {
    MEMBER_OUT = 0,
    MEMBER_IN = 1,
    MEMBER_EITHER = 2
  } member_t;

  localparam int NEVER = 32'h3fff_ffff;

  // what a sum burst takes: its own block's local sums, a zero local term, or either near a window's edge
  typedef enum int {
    PAIR_OWN = 0,
    PAIR_ZERO = 1,
    PAIR_EITHER = 2
  } pairing_t;

  // a block is started within this time of its last sample at the latest lane
  localparam real START_NS = 30.0;
  localparam int MAX_SPANS = 48;
  localparam int MAX_EVENTS = 640;
  localparam int LOG_SIZE = 1024;

  // Spans of blocks in which a lane is joined. Blocks from first are in, blocks from either to last may be
  // in or out (the lane left while they were started), later blocks are out.
  int span_count [LANES];
  int span_first [LANES][MAX_SPANS];
  int span_either [LANES][MAX_SPANS];
  int span_last [LANES][MAX_SPANS];
  int span_out_from [LANES][MAX_SPANS];
  int span_join_frame [LANES][MAX_SPANS];
  real span_leave_time [LANES][MAX_SPANS];

  // Tap events: updates and register writes, each with the window in which a FIR pass may or must see it.
  int event_count = 0;
  int event_floor = 0;
  string event_text [MAX_EVENTS];
  real event_low [MAX_EVENTS][SUBBANDS];
  real event_high [MAX_EVENTS][SUBBANDS];
  taps_t tap_state [MAX_EVENTS][LANES][SUBBANDS];
  int chosen_event [SUBBANDS];

  // control state the bench has written
  bit adapt_enabled = 0;
  int adapt_step = STEP;
  bit [7:0] lanes_enabled = 8'hff;

  // Every burst clears the valid flops of its slot at its first word, whichever lap it expects, so a set of records
  // serves one burst at most. This is the last first word of each slot.
  localparam int SLOTS = FRAME_BLOCKS / UPDATE_EVERY;
  real slot_used_at [SLOTS];

  // sum_in and err_in words as driven, by cycle, with what the node must do with each
  bit up_valid [LOG_SIZE];
  bit up_frame [LOG_SIZE];
  logic [41:0] up_data [LOG_SIZE];
  int up_block [LOG_SIZE];
  int up_subband [LOG_SIZE];
  bit up_forward [LOG_SIZE];
  bit up_zero_local [LOG_SIZE];
  int up_pair_block [LOG_SIZE];
  bit up_pair_either [LOG_SIZE];
  int up_stale_block [LOG_SIZE];
  longint up_cycle [LOG_SIZE];
  real up_time [LOG_SIZE];
  bit err_valid [LOG_SIZE];
  bit err_frame [LOG_SIZE];
  logic [29:0] err_data [LOG_SIZE];
  bit err_forward [LOG_SIZE];
  longint err_cycle [LOG_SIZE];
  real err_time [LOG_SIZE];

  // the receivers ignore words driven in [core_off_from, core_on_from)
  real core_off_from = 1.0e18;
  real core_on_from = 1.0e18;

  // last core reset, which clears every stored local sum and record
  real core_reset_at = -1.0;

  // the first error burst that came before its records were stored, and the last one taken for the same block of
  // another frame, for failure messages
  real early_skip_at = -1.0;
  string early_skip_text = "";
  real other_frame_at = -1.0;
  string other_frame_text = "";

  // words driven in these windows may be cut by a core reset
  real sum_cut_from = 1.0e18;
  real sum_cut_until = 1.0e18;
  real err_cut_from = 1.0e18;
  real err_cut_until = 1.0e18;

  // A word may be cut when it was driven inside the window of a core reset. The window is looked up when the
  // word is due on the output, since a reset asserted after the word was driven can still cut it.
  function automatic bit sum_may_cut(int slot);
    return up_time[slot] >= sum_cut_from && up_time[slot] < sum_cut_until;
  endfunction

  function automatic bit err_may_cut(int slot);
    return err_time[slot] >= err_cut_from && err_time[slot] < err_cut_until;
  endfunction

  // sum_out bursts seen, by absolute block, for the error source and the synthesis bound
  int completed_blocks [$];
  longint burst_end_cycle [BLOCKS];

  // receiver models of the node: in sync, next block (sums) or next update block index (errors)
  typedef struct {
    bit in_sync;
    int next;
    int word;
    int block;
    bit realigned;
    bit accepting;
  } receiver_t;

  receiver_t sum_receiver;
  receiver_t err_receiver;

  // blocks in the current search
  int search_block = -1;
  int search_lanes [$];
  int search_allowed = 0;

  // ---------------------------------------------------------------- membership

  function automatic void lane_join(int lane, int frame);
    int index = span_count[lane];
    if (index > 0 && span_last[lane][index - 1] == NEVER)
      fail($sformatf("bench: lane %0d joins frame %0d while still joined", lane, frame));
    if (index >= MAX_SPANS)
      fail("bench: too many lane spans");
    span_first[lane][index] = frame * FRAME_BLOCKS;
    span_either[lane][index] = NEVER;
    span_last[lane][index] = NEVER;
    span_out_from[lane][index] = NEVER;
    span_join_frame[lane][index] = frame;
    span_leave_time[lane][index] = 1.0e18;
    span_count[lane] = index + 1;
  endfunction

  // The lane goes down at time at; blocks it completed earlier than one block before may not be dropped.
  function automatic void lane_leave(int lane, real at);
    int index = span_count[lane] - 1;
    int done;
    if (index < 0 || span_last[lane][index] != NEVER)
      return;
    done = block_done(at);
    span_either[lane][index] = (done - 1 > span_first[lane][index]) ? done - 1 : span_first[lane][index];
    span_last[lane][index] = done;
    span_leave_time[lane][index] = at;
  endfunction

  function automatic int span_of(int lane, int block);
    for (int index = span_count[lane] - 1; index >= 0; index--)
      if (block >= span_first[lane][index])
        return index;
    return -1;
  endfunction

  function automatic member_t membership(int lane, int block);
    int index = span_of(lane, block);
    if (index < 0)
      return MEMBER_OUT;
    if (block > span_last[lane][index] || block >= span_out_from[lane][index])
      return MEMBER_OUT;
    if (block >= span_either[lane][index])
      return MEMBER_EITHER;
    return MEMBER_IN;
  endfunction

  function automatic int joined_mask(int block);
    int mask = 0;
    for (int lane = 0; lane < LANES; lane++)
      if (membership(lane, block) == MEMBER_IN)
        mask |= 1 << lane;
    return mask;
  endfunction

  // A block is started when some lane is, or may be, joined for it.
  function automatic bit block_started(int block);
    for (int lane = 0; lane < LANES; lane++)
      if (membership(lane, block) != MEMBER_OUT)
        return 1;
    return 0;
  endfunction

  // Block count w of the lap windows at time at, as a range of absolute blocks. While a lane is joined w is the last
  // started block, and while none is it goes on from the last start, one block every FRAME_CYCLES / 256 cycles. A
  // start comes from SCHEDULER_CYCLES after the block's last sample at the earliest lane to START_NS after it at the
  // latest lane. The search goes down to floor_block and returns 0 when no start from there on has come by at.
  function automatic bit window_range(real at, int floor_block, output int low, output int high);
    real step = FRAME_CYCLES * core_period / FRAME_BLOCKS;
    low = -1;
    high = -1;
    for (int block = block_done(at); block >= floor_block && block >= 0; block--) begin
      real earliest = sample_end(0, 8 * block + 7) + SCHEDULER_CYCLES * core_period;
      real latest = sample_end(LANES - 1, 8 * block + 7) + START_NS;
      if (!block_started(block) || at < earliest)
        continue;
      high = block + int'($floor((at - earliest) / step));
      low = (at < latest) ? block - 1 : block + int'($floor((at - latest) / step));
      return 1;
    end
    return 0;
  endfunction

  // What a sum burst of block takes when its first word reaches the node at first_word. The burst expects the block
  // in the window from w - 254 to w + 1, so its own sums are taken up to 254 blocks late, whether lanes are joined
  // or not, and never after a core reset. A block that no lane was started for has no sums to take.
  function automatic pairing_t sum_pairing(int block, real first_word);
    int low;
    int high;
    if (block < 0 || !block_started(block))
      return PAIR_ZERO;
    if (core_reset_at > sample_end(0, 8 * block + 7) && core_reset_at < first_word)
      return PAIR_ZERO;
    if (!window_range(first_word, block, low, high))
      fail($sformatf("bench scenario: sum burst of block %0d reaches the node before its block is started", block));
    if (block >= high - SUM_WINDOW_LATE)
      return PAIR_OWN;
    if (block < low - SUM_WINDOW_LATE)
      return PAIR_ZERO;
    return PAIR_EITHER;
  endfunction

  // The block of the frame before, when some lane was started for it; its sums may still be stored.
  function automatic int stale_block_of(int block);
    if (block < FRAME_BLOCKS || !block_started(block - FRAME_BLOCKS))
      return -1;
    return block - FRAME_BLOCKS;
  endfunction

  function automatic int join_frame_of(int lane, int block);
    int index = span_of(lane, block);
    return (index < 0) ? 0 : span_join_frame[lane][index];
  endfunction

  function automatic bit lane_joined_now(int lane);
    int index = span_count[lane] - 1;
    return index >= 0 && span_last[lane][index] == NEVER;
  endfunction

  // ---------------------------------------------------------------- taps

  // Core reset: every tap returns to its reset value within a few cycles of at.
  function automatic void taps_reset(string text, real at);
    int index = new_event(text);
    for (int lane = 0; lane < LANES; lane++)
      for (int subband = 0; subband < SUBBANDS; subband++)
        tap_state[index][lane][subband] = reset_taps();
    for (int subband = 0; subband < SUBBANDS; subband++) begin
      event_low[index][subband] = at;
      event_high[index][subband] = at + 4 * core_period;
    end
  endfunction

  function automatic int new_event(string text);
    int index = event_count;
    if (index >= MAX_EVENTS)
      fail("bench: too many tap events");
    for (int lane = 0; lane < LANES; lane++)
      for (int subband = 0; subband < SUBBANDS; subband++)
        tap_state[index][lane][subband] = tap_state[index - 1][lane][subband];
    event_text[index] = text;
    event_count = index + 1;
    return index;
  endfunction

  // Error burst of update_block dispatched with word m driven at word_time[m]. The lanes in apply update from their
  // records of record_block and the burst's error words, at the step in effect.
  function automatic void taps_update(int update_block, int record_block, real word_time [SUBBANDS],
                                      bit [LANES-1:0] apply, cpx_t error_value [SUBBANDS]);
    int index = new_event(record_block == update_block ? $sformatf("update of block %0d, lanes %b", update_block, apply)
        : $sformatf("update of block %0d with the records of block %0d, lanes %b", update_block, record_block, apply));
    for (int subband = 0; subband < SUBBANDS; subband++) begin
      event_low[index][subband] = word_time[subband];
      event_high[index][subband] = word_time[subband] + TAP_BOUND * core_period;
      for (int lane = 0; lane < LANES; lane++)
        if (apply[lane])
          tap_state[index][lane][subband] = apply_delta(tap_state[index][lane][subband],
              nlms_delta(lane, record_block, subband, join_frame_of(lane, record_block), error_value[subband],
                         adapt_step));
    end
  endfunction

  function automatic void taps_write(int lane, int subband, int index_tap, cpx_t value, real low, real high);
    int index = new_event($sformatf("register write of lane %0d subband %0d w%0d", lane, subband, index_tap));
    for (int each = 0; each < SUBBANDS; each++) begin
      event_low[index][each] = low;
      event_high[index][each] = high;
    end
    value.i = int'(sat(value.i, 18));
    value.q = int'(sat(value.q, 18));
    if (index_tap == 0)
      tap_state[index][lane][subband].w0 = value;
    else
      tap_state[index][lane][subband].w1 = value;
  endfunction

  // True when a tap read started at low and ended at high may return value.
  function automatic bit tap_read_matches(int lane, int subband, int index_tap, cpx_t value, real low, real high);
    for (int index = event_floor; index < event_count; index++) begin
      bit later_seen = (index + 1 < event_count) && event_high[index + 1][subband] <= low;
      bit this_possible = event_low[index][subband] < high;
      cpx_t tap = index_tap ? tap_state[index][lane][subband].w1 : tap_state[index][lane][subband].w0;
      if (this_possible && !later_seen && tap == value)
        return 1;
    end
    return 0;
  endfunction

  function automatic cpx_t tap_now(int lane, int subband, int index_tap);
    return index_tap ? tap_state[event_count - 1][lane][subband].w1 : tap_state[event_count - 1][lane][subband].w0;
  endfunction

  // Update block in the window from w - ERROR_WINDOW_LATE to w + ERROR_WINDOW_EARLY with the number of update_block
  // modulo one frame.
  function automatic int window_update(int update_block, int count);
    int top = count + ERROR_WINDOW_EARLY - update_block;
    int frames = (top >= 0) ? top / FRAME_BLOCKS : -((FRAME_BLOCKS - 1 - top) / FRAME_BLOCKS);
    return update_block + frames * FRAME_BLOCKS;
  endfunction

  // The update block whose records a burst of update_block expects when its first word comes at first_word, or -1
  // when no lane can hold records of it. The burst expects the block itself until block update_block + 255 is
  // started, and the same block of the frame before while block update_block - 1 is not started. Near either start
  // the expected block would depend on cycle timing, so the bench refuses such a burst when some lane was joined for
  // one of the two blocks.
  function automatic int expected_update(int update_block, real first_word);
    int low;
    int high;
    int low_update;
    int high_update;
    if (!window_range(first_word, update_block - FRAME_BLOCKS - UPDATE_EVERY, low, high))
      return -1;
    low_update = window_update(update_block, low);
    high_update = window_update(update_block, high);
    if (low_update == high_update)
      return low_update;
    for (int lane = 0; lane < LANES; lane++)
      if (membership(lane, low_update) != MEMBER_OUT || membership(lane, high_update) != MEMBER_OUT)
        fail($sformatf("bench scenario: error of block %0d sent while block %0d may be started, so it may expect update block %0d or %0d",
                       update_block, high_update - ERROR_WINDOW_EARLY, low_update, high_update));
    return -1;
  endfunction

  // Whether lane's records of record_block, the update block that the burst expects, are used by a burst dispatched
  // from first_word on. The slot must hold them: stored before the burst, not cleared since by another burst of the
  // slot or by the lane going down. Either outcome near those limits is left out of the runs, since the taps would
  // then depend on cycle timing for good.
  function automatic bit record_valid(int lane, int record_block, real first_word, real last_word);
    int index;
    member_t member;
    real stored;
    real earliest;
    real used;
    if (record_block < 0)
      return 0;
    index = span_of(lane, record_block);
    member = membership(lane, record_block);
    if (member == MEMBER_EITHER)
      fail($sformatf("bench scenario: lane %0d left while update block %0d was started", lane, record_block));
    if (member == MEMBER_OUT || index < 0)
      return 0;

    // records stored before the burst
    stored = sample_end(LANES - 1, 8 * record_block + 7) + RECORD_BOUND * core_period;
    earliest = sample_end(0, 8 * record_block + 7) + RECORD_EARLIEST * core_period;
    if (first_word < earliest)
      return 0;
    if (first_word < stored)
      fail($sformatf("bench scenario: error burst for block %0d sent %0.0f cycles after its samples, while its records may not be stored",
                     record_block, (first_word - sample_end(LANES - 1, 8 * record_block + 7)) / core_period));

    // no other burst of the slot since
    used = slot_used_at[(record_block / UPDATE_EVERY) % SLOTS];
    if (used >= stored)
      return 0;
    if (used >= earliest)
      fail($sformatf("bench scenario: an error burst of slot %0d came while the records of block %0d may not be stored",
                     (record_block / UPDATE_EVERY) % SLOTS, record_block));

    // the lane still up
    if (span_leave_time[lane][index] < stored + 20 * core_period)
      fail($sformatf("bench scenario: lane %0d left while records of block %0d were stored", lane, record_block));
    if (span_leave_time[lane][index] < first_word - 20 * core_period)
      return 0;
    if (span_leave_time[lane][index] > last_word + (TAP_BOUND + 20) * core_period)
      return 1;
    fail($sformatf("bench scenario: lane %0d left while the error for block %0d was dispatched", lane, record_block));
    return 0;
  endfunction

  // A note for failures of the taps after an error burst that the node had to skip or to take for another frame.
  function automatic string early_skip_hint(real at);
    string text = "";
    if (early_skip_at >= 0.0 && early_skip_at <= at)
      text = {"; ", early_skip_text};
    if (other_frame_at >= 0.0 && other_frame_at <= at)
      text = {text, "; ", other_frame_text};
    return text;
  endfunction

  // ---------------------------------------------------------------- receivers

  function automatic void receiver_reset(ref receiver_t receiver);
    receiver.in_sync = 0;
    receiver.next = 0;
    receiver.word = 0;
    receiver.block = 0;
    receiver.realigned = 0;
    receiver.accepting = 0;
  endfunction

  // One cycle at a receiver: returns 1 when the word is taken in sync; block and realigned describe it.
  function automatic bit receiver_cycle(ref receiver_t receiver, input bit valid, input bit frame, input int modulus);
    receiver.accepting = !($realtime >= core_off_from && $realtime < core_on_from);
    if (valid && frame && $realtime >= core_on_from - 4 * core_period && $realtime < core_on_from)
      fail("bench scenario: a flagged word in the cycles after a core reset where the node may take it or not");
    if (!receiver.accepting) begin
      receiver.in_sync = 0;
      receiver.word = 0;
      return 0;
    end
    if (!valid) begin
      if (receiver.in_sync && receiver.word != 0)
        receiver.in_sync = 0;
      receiver.word = 0;
      return 0;
    end

    // out of sync: wait for a flagged word
    if (!receiver.in_sync) begin
      if (!frame)
        return 0;
      receiver.in_sync = 1;
      receiver.realigned = 0;
      receiver.block = 0;
      receiver.word = 1;
      return 1;
    end

    // first word of a burst
    if (receiver.word == 0) begin
      receiver.realigned = frame && receiver.next != 0;
      receiver.block = frame ? 0 : receiver.next;
      receiver.word = 1;
      return 1;
    end

    // a flag inside a burst
    if (frame) begin
      receiver.in_sync = 0;
      receiver.word = 0;
      return 0;
    end
    receiver.word = receiver.word + 1;
    if (receiver.word == SUBBANDS) begin
      receiver.word = 0;
      receiver.next = (receiver.block + 1) % modulus;
    end
    return 1;
  endfunction

  // Clear every array, since a gate-level run starts the bench's variables at random.
  function automatic void reference_init();
    for (int lane = 0; lane < LANES; lane++)
      span_count[lane] = 0;
    for (int lane = 0; lane < LANES; lane++)
      for (int subband = 0; subband < SUBBANDS; subband++)
        tap_state[0][lane][subband] = reset_taps();
    for (int subband = 0; subband < SUBBANDS; subband++) begin
      event_low[0][subband] = 0.0;
      event_high[0][subband] = 0.0;
      chosen_event[subband] = 0;
    end
    event_text[0] = "reset values";
    event_count = 1;
    event_floor = 0;
    for (int slot = 0; slot < LOG_SIZE; slot++) begin
      up_valid[slot] = 0;
      up_cycle[slot] = -1;
      up_forward[slot] = 0;
      up_pair_block[slot] = -1;
      up_pair_either[slot] = 0;
      up_stale_block[slot] = -1;
      up_time[slot] = -1.0;
      err_valid[slot] = 0;
      err_cycle[slot] = -1;
      err_forward[slot] = 0;
      err_time[slot] = -1.0;
    end
    for (int block = 0; block < BLOCKS; block++)
      burst_end_cycle[block] = 0;
    completed_blocks.delete();
    receiver_reset(sum_receiver);
    receiver_reset(err_receiver);
    search_block = -1;
    adapt_enabled = 0;
    adapt_step = STEP;
    lanes_enabled = 8'hff;
    for (int slot = 0; slot < SLOTS; slot++)
      slot_used_at[slot] = -1.0e18;
    core_off_from = 1.0e18;
    core_on_from = 1.0e18;
    core_reset_at = -1.0;
    early_skip_at = -1.0;
    early_skip_text = "";
    other_frame_at = -1.0;
    other_frame_text = "";
    sum_cut_from = 1.0e18;
    err_cut_from = 1.0e18;
    sum_cut_until = 1.0e18;
    err_cut_until = 1.0e18;
  endfunction

  // sum_in words driven around a cycle, for failure messages
  function automatic string up_context(longint around);
    string text = "";
    for (longint source = around - 3; source <= around + 3; source++) begin
      int slot = int'((source + LOG_SIZE) % LOG_SIZE);
      if (source >= 0 && up_cycle[slot] == source && up_valid[slot])
        text = {text, $sformatf(" [cycle %0d block %0d subband %0d taken %0b]", source, up_block[slot], up_subband[slot],
                                up_forward[slot])};
    end
    return text == "" ? " none" : text;
  endfunction

  // ---------------------------------------------------------------- local sums

  function automatic cpx_t local_sum(int block, int subband, int event_index, int lane_mask);
    cpx_t total;
    total.i = 0;
    total.q = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_mask[lane]) begin
        int joined = join_frame_of(lane, block);
        cpx_t output_value = fir(tap_state[event_index][lane][subband], xs_of(lane, block, subband, joined),
                                 xs_previous(lane, block, subband, joined));
        total.i += output_value.i;
        total.q += output_value.q;
      end
    end
    return total;
  endfunction

  // Finish the search of a block: lanes that every remaining choice leaves out are out from here on.
  function automatic void close_search();
    if (search_block < 0)
      return;
    foreach (search_lanes[position]) begin
      int lane = search_lanes[position];
      bit always_out = 1;
      bit always_in = 1;
      for (int choice = 0; choice < (1 << search_lanes.size()); choice++)
        if (search_allowed[choice]) begin
          if (choice[position])
            always_out = 0;
          else
            always_in = 0;
        end
      if (always_out) begin
        int index = span_of(lane, search_block);
        if (index >= 0 && span_out_from[lane][index] > search_block)
          span_out_from[lane][index] = search_block;
      end
    end
    search_block = -1;
  endfunction

  // Check one observed word of block's local sum against every allowed lane set and tap state.
  // observed is L itself (first in effect) or sum_out with up the upstream word (forwarded).
  // Which tap update or lane change a block sees depends on cycle timing, so a block whose FIR pass may
  // overlap an event accepts the state before or after it. Blocks outside those windows accept only one
  // state, each subband keeps the latest tap state it has shown, and a lane seen out stays out.
  // A block whose sums were stored long before its burst (stored_at) is judged by the tap state of its own pass
  // and leaves the latest shown state alone. A zero local term that fails is compared with the sums of stale_block,
  // a block of the frame before, to tell a burst that took them.
  function automatic void check_sum(int block, int subband, cpx_t observed, bit forwarded, cpx_t up, bit zero_local,
                                    real observed_at, string where, real stored_at = -1.0, int stale_block = -1);
    int base_mask = 0;
    int low_event;
    int high_event;
    int matched = 0;
    int best_event = NEVER;
    real read_low = sample_end(0, 8 * block + 7);
    cpx_t expected;
    cpx_t first_expected;
    bit have_first = 0;

    if (zero_local) begin
      string stale_text = "";
      expected = up;
      if (observed == expected)
        return;
      for (int index = 0; index < event_count && stale_block >= 0 && stale_text == ""; index++)
        if (observed == chain_add(up, local_sum(stale_block, subband, index, joined_mask(stale_block))))
          stale_text = $sformatf(", which is the upstream word plus the local sum of block %0d: a burst of a later frame took the sums stored a frame before",
                                 stale_block);
      fail($sformatf("%s block %0d subband %0d: expected %s (upstream word, zero local term), got %s%s",
                     where, block, subband, cpx_text(expected), cpx_text(observed), stale_text));
      return;
    end

    // lanes for this block
    if (block != search_block) begin
      close_search();
      search_block = block;
      search_lanes.delete();
      for (int lane = 0; lane < LANES; lane++)
        if (membership(lane, block) == MEMBER_EITHER)
          search_lanes.push_back(lane);
      if (search_lanes.size() > 3)
        fail($sformatf("bench scenario: %0d lanes change at block %0d", search_lanes.size(), block));
      search_allowed = (1 << (1 << search_lanes.size())) - 1;
    end
    for (int lane = 0; lane < LANES; lane++)
      if (membership(lane, block) == MEMBER_IN)
        base_mask |= 1 << lane;

    // tap events that must or may be in this word
    low_event = (stored_at < 0.0) ? chosen_event[subband] : 0;
    for (int index = low_event + 1; index < event_count; index++)
      if (event_high[index][subband] <= read_low)
        low_event = index;
    high_event = low_event;
    for (int index = low_event + 1; index < event_count; index++)
      if (event_low[index][subband] < (stored_at < 0.0 ? observed_at : stored_at))
        high_event = index;

    for (int choice = 0; choice < (1 << search_lanes.size()); choice++) begin
      int mask = base_mask;
      if (!search_allowed[choice])
        continue;
      foreach (search_lanes[position])
        if (choice[position])
          mask |= 1 << search_lanes[position];
      for (int index = low_event; index <= high_event; index++) begin
        cpx_t local_value = local_sum(block, subband, index, mask);
        expected = forwarded ? chain_add(up, local_value) : local_value;
        if (!have_first) begin
          first_expected = expected;
          have_first = 1;
        end
        if (expected == observed) begin
          matched[choice] = 1;
          if (index < best_event)
            best_event = index;
        end
      end
    end

    if (matched == 0) begin
      string lanes_text = "";
      foreach (search_lanes[position])
        lanes_text = {lanes_text, $sformatf(" %0d", search_lanes[position])};
      fail($sformatf("%s block %0d subband %0d: expected %s, got %s (lanes in %b, lanes that may have left:%s, tap events %0d to %0d)%s",
                     where, block, subband, cpx_text(first_expected), cpx_text(observed), base_mask[7:0], lanes_text,
                     low_event, high_event, early_skip_hint(observed_at)));
    end
    search_allowed &= matched;
    if (stored_at < 0.0)
      chosen_event[subband] = best_event;
  endfunction

endpackage
