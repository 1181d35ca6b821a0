// Testbench constants, vectors and arithmetic
`timescale 1ns / 1ps

package tb_pkg;

  // sizes, as model/gen_vectors.py writes them
  localparam int LANES = 8;
  localparam int SUBBANDS = 16;
  localparam int FRAME_BLOCKS = 256;
  localparam int FRAME_SAMPLES = 2048;
  localparam int UPDATE_EVERY = 8;
  localparam int FRAMES = 4;
  localparam int PRE_SAMPLES = 96;
  localparam int JOIN_BLOCKS = 12;
  localparam int BLOCKS = FRAMES * FRAME_BLOCKS;
  localparam int SAMPLES = FRAMES * FRAME_SAMPLES;
  localparam int UPDATES = BLOCKS / UPDATE_EVERY;
  localparam int STEP = 4;
  localparam int STEP_RESET = 13;
  localparam int DELTA_W = 20;
  localparam int SATURATE_FIRST = 150;
  localparam int SATURATE_BLOCKS = 4;
  localparam int ONENODE_OWN_BLOCKS = 255;
  localparam int ONENODE_FORWARD_BLOCKS = 256;
  localparam int ONENODE_GAP_BLOCK = 20;
  localparam int TAP_ONE = 16384;

  // clocks in ns
  localparam real CORE_PERIOD_DEFAULT = 0.941176;
  localparam real RX_PERIOD = 2.034505;
  localparam real HCLK_PERIOD = 4.0;
  localparam real SAMPLE_PERIOD = 2.0 * RX_PERIOD;
  localparam real FRAME0_TIME = PRE_SAMPLES * SAMPLE_PERIOD;

  // Inputs change this long after the clock edge, as they would at the pins, so no flop on a gated clock
  // can see them in the edge's own time step.
  localparam real DRIVE_DELAY = 0.1;

  // spec bounds in core cycles, counted from the last transfer of a block's last sample
  localparam int STORE_BOUND = ulc_pkg::LANE_SUB_LATENCY + 56;
  localparam int RECORD_BOUND = ulc_pkg::LANE_SUB_LATENCY + 96;

  // Records are never stored sooner than this after the last sample at the earliest lane: the start takes the
  // scheduler's 7 cycles, and the lane sends its 32 record words from 24 cycles after the start.
  localparam int RECORD_EARLIEST = 56;

  // block count of the lap windows: it steps every FRAME_CYCLES / 256 core cycles while no lane is joined
  localparam int FRAME_CYCLES = 8855;
  localparam int SCHEDULER_CYCLES = 7;
  localparam int SUM_WINDOW_LATE = 254;
  localparam int SUM_WINDOW_EARLY = 1;
  localparam int ERROR_WINDOW_LATE = 254;
  localparam int ERROR_WINDOW_EARLY = 1;
  localparam int TAP_BOUND = 12;
  localparam int CHAIN_LATENCY = 5;
  localparam int SYN_BOUND = 128;

  typedef struct packed {
    int q;
    int i;
  } cpx_t;

  typedef struct packed {
    cpx_t w1;
    cpx_t w0;
  } taps_t;

  // vectors
  logic [191:0] samples [PRE_SAMPLES + SAMPLES];
  logic [255:0] xs [BLOCKS * SUBBANDS];
  logic [255:0] xs_join [(FRAMES - 1) * JOIN_BLOCKS * SUBBANDS];
  logic [41:0] upstream [BLOCKS * SUBBANDS];
  logic [29:0] errors [UPDATES * SUBBANDS];
  logic [639:0] deltas [UPDATES * SUBBANDS];
  logic [639:0] deltas_join [(FRAMES - 1) * 2 * SUBBANDS];
  logic [31:0] syn_onenode [8 * (ONENODE_OWN_BLOCKS + ONENODE_FORWARD_BLOCKS)];
  logic [167:0] selftest_fir [512];
  logic [122:0] selftest_chain [256];
  logic [31:0] header [11];

  // converter controls: clock held low for edges in [stop_from, stop_until), extra frame mark on one sample
  real rx_stop_from [LANES] = '{default: 1.0e18};
  real rx_stop_until [LANES] = '{default: 1.0e18};
  int rx_extra_mark [LANES] = '{default: -1_000_000};

  // broken strobe patterns: no strobe on transfer 0 of one sample, or a strobe on its transfer 2
  int rx_missing_strobe [LANES] = '{default: -1_000_000};
  int rx_second_strobe [LANES] = '{default: -1_000_000};

  // run-wide state shared by the bench modules
  real core_period = CORE_PERIOD_DEFAULT;
  longint cycle = 0;
  bit outputs_checked = 0;
  string test_name = "";
  bit failed = 0;

  // arithmetic of the specification, section Arithmetic
  function automatic longint rnd(longint value, int shift);
    return (value + (longint'(1) <<< (shift - 1))) >>> shift;
  endfunction

  function automatic longint sat(longint value, int width);
    longint high = (longint'(1) <<< (width - 1)) - 1;
    longint low = -(longint'(1) <<< (width - 1));
    if (value > high)
      return high;
    if (value < low)
      return low;
    return value;
  endfunction

  function automatic int signed_field(logic [63:0] word, int low, int width);
    longint value = longint'(word >> low) & ((longint'(1) <<< width) - 1);
    if (value >= (longint'(1) <<< (width - 1)))
      value -= longint'(1) <<< width;
    return int'(value);
  endfunction

  function automatic cpx_t fir(taps_t taps, cpx_t now, cpx_t previous);
    longint real_part;
    longint imag_part;
    cpx_t result;
    real_part = longint'(taps.w0.i) * now.i - longint'(taps.w0.q) * now.q
              + longint'(taps.w1.i) * previous.i - longint'(taps.w1.q) * previous.q;
    imag_part = longint'(taps.w0.i) * now.q + longint'(taps.w0.q) * now.i
              + longint'(taps.w1.i) * previous.q + longint'(taps.w1.q) * previous.i;
    result.i = int'(sat(rnd(real_part, 14), 16));
    result.q = int'(sat(rnd(imag_part, 14), 16));
    return result;
  endfunction

  function automatic cpx_t chain_add(cpx_t up, cpx_t local_sum);
    cpx_t result;
    result.i = int'(sat(longint'(up.i) + local_sum.i, 21));
    result.q = int'(sat(longint'(up.q) + local_sum.q, 21));
    return result;
  endfunction

  function automatic taps_t reset_taps();
    taps_t taps;
    taps.w0.i = TAP_ONE;
    taps.w0.q = 0;
    taps.w1.i = 0;
    taps.w1.q = 0;
    return taps;
  endfunction

  function automatic int sat18_add(int tap, int delta);
    return int'(sat(longint'(tap) + delta, 18));
  endfunction

  // port words
  function automatic cpx_t chain_word(logic [41:0] word);
    cpx_t value;
    value.i = signed_field(64'(word), 0, 21);
    value.q = signed_field(64'(word), 21, 21);
    return value;
  endfunction

  function automatic logic [41:0] chain_pack(cpx_t value);
    return {21'(value.q), 21'(value.i)};
  endfunction

  function automatic cpx_t error_word(logic [29:0] word);
    cpx_t value;
    value.i = signed_field(64'(word), 0, 15);
    value.q = signed_field(64'(word), 15, 15);
    return value;
  endfunction

  function automatic cpx_t syn_word(logic [31:0] word);
    cpx_t value;
    value.i = signed_field(64'(word), 0, 16);
    value.q = signed_field(64'(word), 16, 16);
    return value;
  endfunction

  function automatic string cpx_text(cpx_t value);
    return $sformatf("(%0d, %0d)", value.i, value.q);
  endfunction

  // vector access
  function automatic cpx_t sample_of(int lane, int index);
    logic [23:0] word;
    cpx_t value;
    if (index < -PRE_SAMPLES || index >= SAMPLES) begin
      value.i = 0;
      value.q = 0;
      return value;
    end
    word = samples[index + PRE_SAMPLES][24 * lane +: 24];
    value.i = signed_field(64'(word), 0, 12);
    value.q = signed_field(64'(word), 12, 12);
    return value;
  endfunction

  // Subband sample of a lane that joined at the mark of frame join_frame.
  function automatic cpx_t xs_of(int lane, int block, int subband, int join_frame);
    logic [31:0] word;
    int offset = block - join_frame * FRAME_BLOCKS;
    cpx_t value;
    if (block < 0 || block >= BLOCKS || offset < 0) begin
      value.i = 0;
      value.q = 0;
      return value;
    end
    if (join_frame > 0 && offset < JOIN_BLOCKS)
      word = xs_join[((join_frame - 1) * JOIN_BLOCKS + offset) * SUBBANDS + subband][32 * lane +: 32];
    else
      word = xs[block * SUBBANDS + subband][32 * lane +: 32];
    value.i = signed_field(64'(word), 0, 16);
    value.q = signed_field(64'(word), 16, 16);
    return value;
  endfunction

  // FIR input of the previous block, zero for the first block after the join.
  function automatic cpx_t xs_previous(int lane, int block, int subband, int join_frame);
    cpx_t zero;
    zero.i = 0;
    zero.q = 0;
    if (block <= join_frame * FRAME_BLOCKS)
      return zero;
    return xs_of(lane, block - 1, subband, join_frame);
  endfunction

  // Tap increments of one update block for a lane that joined at join_frame.
  function automatic taps_t delta_of(int lane, int update_block, int subband, int join_frame);
    logic [79:0] word;
    taps_t delta;
    int offset = update_block - join_frame * FRAME_BLOCKS;
    if (join_frame > 0 && (offset == 0 || offset == UPDATE_EVERY))
      word = deltas_join[((join_frame - 1) * 2 + offset / UPDATE_EVERY) * SUBBANDS + subband][80 * lane +: 80];
    else
      word = deltas[(update_block / UPDATE_EVERY) * SUBBANDS + subband][80 * lane +: 80];
    delta.w0.i = signed_field(64'(word[39:0]), 0, DELTA_W);
    delta.w0.q = signed_field(64'(word[39:0]), DELTA_W, DELTA_W);
    delta.w1.i = signed_field(64'(word[79:40]), 0, DELTA_W);
    delta.w1.q = signed_field(64'(word[79:40]), DELTA_W, DELTA_W);
    return delta;
  endfunction

  // record and NLMS arithmetic of the lane
  function automatic cpx_t record_regressor(cpx_t value);
    cpx_t result;
    result.i = int'(sat(rnd(value.i, 2), 14));
    result.q = int'(sat(rnd(value.q, 2), 14));
    return result;
  endfunction

  function automatic longint nlms_scale(longint product, int amount);
    if (amount <= 0)
      return product <<< -amount;
    return rnd(product, amount);
  endfunction

  function automatic cpx_t error_product(cpx_t error, cpx_t regressor, int amount);
    cpx_t result;
    result.i = int'(sat(nlms_scale(longint'(error.i) * regressor.i + longint'(error.q) * regressor.q, amount), DELTA_W));
    result.q = int'(sat(nlms_scale(longint'(error.q) * regressor.i - longint'(error.i) * regressor.q, amount), DELTA_W));
    return result;
  endfunction

  // Tap increments from the record of record_block and one error word at the step register value step. They are
  // clamped to DELTA_W bits like the vectors' increments, which leaves sat18(w + d) unchanged.
  function automatic taps_t nlms_delta(int lane, int record_block, int subband, int join_frame, cpx_t error, int step);
    cpx_t now = record_regressor(xs_of(lane, record_block, subband, join_frame));
    cpx_t previous = record_regressor(xs_previous(lane, record_block, subband, join_frame));
    longint power = longint'(now.i) * now.i + longint'(now.q) * now.q
                  + longint'(previous.i) * previous.i + longint'(previous.q) * previous.q;
    int shift = 0;
    taps_t delta;
    while (power >= (longint'(2) <<< shift))
      shift++;
    delta.w0 = error_product(error, now, shift + step - 12);
    delta.w1 = error_product(error, previous, shift + step - 12);
    return delta;
  endfunction

  function automatic cpx_t error_of(int update_block, int subband);
    return error_word(errors[(update_block / UPDATE_EVERY) * SUBBANDS + subband]);
  endfunction

  function automatic taps_t apply_delta(taps_t taps, taps_t delta);
    taps_t result;
    result.w0.i = sat18_add(taps.w0.i, delta.w0.i);
    result.w0.q = sat18_add(taps.w0.q, delta.w0.q);
    result.w1.i = sat18_add(taps.w1.i, delta.w1.i);
    result.w1.q = sat18_add(taps.w1.q, delta.w1.q);
    return result;
  endfunction

  // time base: lane phases and the last transfer of a sample
  function automatic real lane_phase(int lane);
    return RX_PERIOD * (0.05 + 0.117 * lane);
  endfunction

  function automatic real sample_end(int lane, int index);
    return FRAME0_TIME + lane_phase(lane) + index * SAMPLE_PERIOD + 1.5 * RX_PERIOD;
  endfunction

  // Block whose last sample the earliest lane has completed at time t, or -PRE_SAMPLES / 8 - 1 before any.
  function automatic int block_done(real at);
    real offset = at - FRAME0_TIME - lane_phase(0) - 1.5 * RX_PERIOD;
    int last_sample = int'($floor(offset / SAMPLE_PERIOD));
    return int'($floor((last_sample + 1) / 8.0)) - 1;
  endfunction

  // Sample index of lane 0 in progress at time t.
  function automatic int sample_at(real at);
    return int'($floor((at - FRAME0_TIME - lane_phase(0)) / SAMPLE_PERIOD));
  endfunction

  // stop at the first mismatch
  function automatic void fail(string text);
    if (!failed) begin
      failed = 1;
      $display("BENCH FAIL %s at %0.3f ns (cycle %0d): %s", test_name, $realtime, cycle, text);
      $error("%s", text);
      $finish;
    end
  endfunction

  function automatic void note(string text);
    $display("[%s %0.1f ns] %s", test_name, $realtime, text);
  endfunction

  function automatic void nlms_case(int lane, int block, int subband, int join_frame);
    if (nlms_delta(lane, block, subband, join_frame, error_of(block, subband), STEP) != delta_of(lane, block, subband, join_frame))
      fail($sformatf("bench NLMS increment disagrees with the model in update block %0d, lane %0d, subband %0d, join at frame %0d",
                     block, lane, subband, join_frame));
  endfunction

  // load the vectors and check the bench arithmetic against the model's cases
  function automatic void load_vectors();
    $readmemh({"tests/cases/vectors/", "header.hex"}, header);
    if (header[0] != ulc_pkg::TAPS || header[1] != STEP || header[2] != FRAMES || header[3] != PRE_SAMPLES
        || header[4] != JOIN_BLOCKS || header[5] != SATURATE_FIRST || header[6] != SATURATE_BLOCKS
        || header[7] != ONENODE_OWN_BLOCKS || header[8] != ONENODE_FORWARD_BLOCKS || header[9] != DELTA_W
        || header[10] != ONENODE_GAP_BLOCK)
      fail($sformatf("vectors are for TAPS %0d and other sizes; rerun model/gen_vectors.py (RTL TAPS %0d)",
                     header[0], ulc_pkg::TAPS));
    $readmemh("tests/cases/vectors/samples.hex", samples);
    $readmemh("tests/cases/vectors/xs.hex", xs);
    $readmemh("tests/cases/vectors/xs_join.hex", xs_join);
    $readmemh("tests/cases/vectors/upstream.hex", upstream);
    $readmemh("tests/cases/vectors/errors.hex", errors);
    $readmemh("tests/cases/vectors/deltas.hex", deltas);
    $readmemh("tests/cases/vectors/deltas_join.hex", deltas_join);
    $readmemh("tests/cases/vectors/syn_onenode.hex", syn_onenode);
    $readmemh("tests/cases/vectors/selftest_fir.hex", selftest_fir);
    $readmemh("tests/cases/vectors/selftest_chain.hex", selftest_chain);
    if ($isunknown(syn_onenode[$size(syn_onenode) - 1]) || $isunknown(deltas_join[$size(deltas_join) - 1]))
      fail("a vector file is short");

    // FIR cases
    foreach (selftest_fir[index]) begin
      taps_t taps;
      cpx_t now;
      cpx_t previous;
      cpx_t expected;
      cpx_t got;
      logic [167:0] word = selftest_fir[index];
      taps.w0.i = signed_field(64'(word[35:0]), 0, 18);
      taps.w0.q = signed_field(64'(word[35:0]), 18, 18);
      taps.w1.i = signed_field(64'(word[71:36]), 0, 18);
      taps.w1.q = signed_field(64'(word[71:36]), 18, 18);
      now.i = signed_field(64'(word[103:72]), 0, 16);
      now.q = signed_field(64'(word[103:72]), 16, 16);
      previous.i = signed_field(64'(word[135:104]), 0, 16);
      previous.q = signed_field(64'(word[135:104]), 16, 16);
      expected.i = signed_field(64'(word[167:136]), 0, 16);
      expected.q = signed_field(64'(word[167:136]), 16, 16);
      got = fir(taps, now, previous);
      if (got != expected)
        fail($sformatf("bench FIR disagrees with the model in case %0d: %s against %s",
                       index, cpx_text(got), cpx_text(expected)));
    end

    // NLMS cases: the bench's increments at the vectors' step against the model's, for a lane joined at frame 0 and
    // for the first two update blocks after a join at a later mark
    for (int update = 0; update < UPDATES; update++)
      for (int subband = 0; subband < SUBBANDS; subband++)
        for (int lane = 0; lane < LANES; lane++) begin
          int block = update * UPDATE_EVERY;
          int frame = block / FRAME_BLOCKS;
          nlms_case(lane, block, subband, 0);
          if (frame > 0 && block % FRAME_BLOCKS <= UPDATE_EVERY)
            nlms_case(lane, block, subband, frame);
        end

    // chain add cases
    foreach (selftest_chain[index]) begin
      cpx_t up;
      cpx_t local_sum;
      cpx_t expected;
      logic [122:0] word = selftest_chain[index];
      up = chain_word(word[41:0]);
      local_sum.i = signed_field(64'(word[79:42]), 0, 19);
      local_sum.q = signed_field(64'(word[79:42]), 19, 19);
      expected = chain_word(word[121:80]);
      if (chain_add(up, local_sum) != expected)
        fail($sformatf("bench chain add disagrees with the model in case %0d", index));
    end
  endfunction

endpackage
