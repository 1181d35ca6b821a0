# Pathankot-ULC reference model

import math

from gen_proto import proto_coefficients

SUBBANDS = 16
LANES = 8
FRAME_BLOCKS = 256
UPDATE_EVERY = 8
HIST_SLOTS = 32
TAP_ONE = 16384
STEP_RESET = 13

SUB_W = 16
TAP_W = 18
LSUM_W = 19
CHAIN_W = 21
ERR_W = 15
SYN_W = 16
REC_X_W = 14

# writable core registers and their reset values; no lane is enabled after a core reset
CORE_REGISTER_RESET = {"CTRL": 0x000000D0, "TAP_SEL": 0, "TAP_WI": 0, "TAP_WQ": 0}
CORE_REGISTER_MASK = {"CTRL": 0x0000FFF7, "TAP_SEL": 0x0000017F, "TAP_WI": 0x0003FFFF, "TAP_WQ": 0x0003FFFF}

_proto_cache = {}


# scalar and complex arithmetic on (I, Q) tuples

def proto(taps):
    """Prototype coefficients h[0..16*taps-1] (16-bit ints)."""
    if taps not in _proto_cache:
        _proto_cache[taps] = proto_coefficients(taps)
    return list(_proto_cache[taps])


def rnd(v, s):
    """Round half up and drop s bits: (v + 2^(s-1)) >>> s; s <= 0 returns v."""
    if s <= 0:
        return v
    return (v + (1 << (s - 1))) >> s


def sat(v, n):
    """Clamp v to n-bit two's complement."""
    high = (1 << (n - 1)) - 1
    low = -(1 << (n - 1))
    return high if v > high else low if v < low else v


def is_sat(v, n):
    """True when sat(v, n) changes v."""
    return v != sat(v, n)


def csat(c, n):
    return (sat(c[0], n), sat(c[1], n))


def crnd(c, s):
    return (rnd(c[0], s), rnd(c[1], s))


def cadd(a, b):
    return (a[0] + b[0], a[1] + b[1])


def cneg(a):
    return (-a[0], -a[1])


def cmul(a, b):
    """Exact complex product."""
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def _rot_j(a, power, inverse):
    # multiply by (-j)^power, or (+j)^power for the inverse
    p = power % 4
    if inverse and p % 2:
        p = 4 - p
    if p == 0:
        return a
    if p == 1:
        return (a[1], -a[0])
    if p == 2:
        return (-a[0], -a[1])
    return (-a[1], a[0])


# Q14 twiddles T[p] = W^p, W = exp(-j 2 pi / 16)
TWIDDLE = [(int(round(16384 * math.cos(2 * math.pi * p / 16))),
            int(round(-16384 * math.sin(2 * math.pi * p / 16)))) for p in range(16)]


def cmul_rnd(a, t):
    """Twiddle product rounded by rnd(., 14)."""
    return (rnd(a[0] * t[0] - a[1] * t[1], 14), rnd(a[0] * t[1] + a[1] * t[0], 14))


def _dft4x4(u, inverse):
    a = [[None] * 4 for _ in range(4)]
    b = [[None] * 4 for _ in range(4)]

    # first radix-4 stage, exact
    for n2 in range(4):
        for k1 in range(4):
            acc = (0, 0)
            for n1 in range(4):
                acc = cadd(acc, _rot_j(u[4 * n1 + n2], n1 * k1, inverse))
            a[n2][k1] = acc

    # twiddles, rounded
    for n2 in range(4):
        for k1 in range(4):
            p = n2 * k1
            if p == 0:
                b[n2][k1] = a[n2][k1]
            else:
                t = TWIDDLE[p]
                if inverse:
                    t = (t[0], -t[1])
                b[n2][k1] = cmul_rnd(a[n2][k1], t)

    # second radix-4 stage, exact
    out = [None] * 16
    for k1 in range(4):
        for k2 in range(4):
            acc = (0, 0)
            for n2 in range(4):
                acc = cadd(acc, _rot_j(b[n2][k1], n2 * k2, inverse))
            out[k1 + 4 * k2] = acc
    return out


def fft16(u):
    """Forward 16-point DFT, 4 x 4 with Q14 twiddles; full-width result."""
    return _dft4x4(u, False)


def ifft16(y):
    """Inverse 16-point DFT (no 1/16), 4 x 4 with conjugate twiddles."""
    return _dft4x4(y, True)


# analysis bank

def pfb_block(history, taps):
    """Polyphase sums u[0..15]; history = 16*taps samples, newest first
    (history[j] = x[8n+7-j])."""
    h = proto(taps)
    u = []
    for k in range(SUBBANDS):
        acc_i = 0
        acc_q = 0
        for t in range(taps):
            j = k + 16 * t
            acc_i += h[j] * history[j][0]
            acc_q += h[j] * history[j][1]
        u.append((sat(rnd(acc_i, 13), 16), sat(rnd(acc_q, 13), 16)))
    return u


def fft_block(u, block_parity):
    """Subband samples xs[0..15] from u: DFT, phase correction, rnd 3, sat16."""
    spectrum = fft16(u)
    xs = []
    for m in range(SUBBANDS):
        value = spectrum[m]
        if (m & 1) and (block_parity & 1):
            value = cneg(value)
        xs.append(csat(crnd(value, 3), SUB_W))
    return xs


def analysis_block(history, taps, block_parity):
    """Subband samples of one block; history as in pfb_block."""
    return fft_block(pfb_block(history, taps), block_parity)


def block_history(samples, n, taps):
    """History for block n from samples x[0..] (zero before sample 0)."""
    newest = 8 * n + 7
    history = []
    for j in range(16 * taps):
        s = newest - j
        history.append(samples[s] if 0 <= s < len(samples) else (0, 0))
    return history


def lane_analysis(samples, taps):
    """Blocks 0.. of a lane; samples = (I, Q) from its frame mark."""
    return [analysis_block(block_history(samples, n, taps), taps, n & 1)
            for n in range(len(samples) // 8)]


# FIR, records and NLMS

def fir(xs_now, xs_prev, w0, w1):
    """Lane output of one subband: sat16(rnd(w0*xs_n + w1*xs_{n-1}, 14))."""
    y = cadd(cmul(w0, xs_now), cmul(w1, xs_prev))
    return csat(crnd(y, 14), SUB_W)


def fir_block(xs_now, xs_prev, w0, w1):
    """fir() over 16 subbands; all arguments are lists of 16."""
    return [fir(xs_now[m], xs_prev[m], w0[m], w1[m]) for m in range(SUBBANDS)]


def record_regressor(x):
    """Regressor stored in a record: sat14(rnd(x, 2)) per component."""
    return csat(crnd(x, 2), REC_X_W)


def record_shift(x0r, x1r):
    power = x0r[0] ** 2 + x0r[1] ** 2 + x1r[0] ** 2 + x1r[1] ** 2
    return power.bit_length() - 1 if power >= 1 else 0


def make_record(xs_now, xs_prev):
    """64-bit history record of one subband."""
    x0r = record_regressor(xs_now)
    x1r = record_regressor(xs_prev)
    shift = record_shift(x0r, x1r)
    mask = (1 << REC_X_W) - 1
    return ((x0r[0] & mask)
            | (x0r[1] & mask) << 14
            | (x1r[0] & mask) << 28
            | (x1r[1] & mask) << 42
            | shift << 56)


def to_signed(value, n):
    value &= (1 << n) - 1
    return value - (1 << n) if value >> (n - 1) else value


def unpack_record(record):
    """(x0r, x1r, shift) from a 64-bit record."""
    x0r = (to_signed(record, 14), to_signed(record >> 14, 14))
    x1r = (to_signed(record >> 28, 14), to_signed(record >> 42, 14))
    return x0r, x1r, (record >> 56) & 31


def nlms_delta(err, xr, shift, step):
    """Tap increment of one tap: e * conj(xr), scaled by shift + step - 12."""
    p_re = err[0] * xr[0] + err[1] * xr[1]
    p_im = err[1] * xr[0] - err[0] * xr[1]
    s = shift + step - 12
    if s <= 0:
        return (p_re << -s, p_im << -s)
    return (rnd(p_re, s), rnd(p_im, s))


def nlms_update(w0, w1, err, record, step):
    """(w0, w1) after one NLMS update; record is a 64-bit int."""
    x0r, x1r, shift = unpack_record(record)
    w0 = csat(cadd(w0, nlms_delta(err, x0r, shift, step)), TAP_W)
    w1 = csat(cadd(w1, nlms_delta(err, x1r, shift, step)), TAP_W)
    return w0, w1


# top arithmetic

def local_sum(outputs):
    """Sum of lane outputs of one subband (19-bit, exact for up to 8)."""
    acc = (0, 0)
    for value in outputs:
        acc = cadd(acc, value)
    return acc


def chain_add(upstream, local):
    """(sat21(upstream + local), saturated) of one subband."""
    total = cadd(upstream, local)
    result = csat(total, CHAIN_W)
    return result, result != total


# port word formats

def _pack_pair(value, width):
    mask = (1 << width) - 1
    return (value[0] & mask) | (value[1] & mask) << width


def _unpack_pair(word, width):
    return (to_signed(word, width), to_signed(word >> width, width))


def pack_chain(value):
    """42-bit chain word: [20:0] I, [41:21] Q."""
    return _pack_pair(value, CHAIN_W)


def unpack_chain(word):
    return _unpack_pair(word, CHAIN_W)


def pack_err(value):
    """30-bit error word: [14:0] I, [29:15] Q."""
    return _pack_pair(value, ERR_W)


def unpack_err(word):
    return _unpack_pair(word, ERR_W)


def pack_syn(value):
    """32-bit synthesis word: [15:0] I, [31:16] Q."""
    return _pack_pair(value, SYN_W)


def unpack_syn(word):
    return _unpack_pair(word, SYN_W)


def pack_sub(value):
    """32-bit lane output {Q, I}."""
    return _pack_pair(value, SUB_W)


def unpack_sub(word):
    return _unpack_pair(word, SUB_W)


def pack_lsum(value, lap):
    """39-bit local-sum SRAM word {lap, Q[18:0], I[18:0]}."""
    return _pack_pair(value, LSUM_W) | (lap & 1) << 38


def unpack_lsum(word):
    """((I, Q), lap) from a local-sum SRAM word."""
    return _unpack_pair(word, LSUM_W), (word >> 38) & 1


def pack_hist(record_even, record_odd):
    """128-bit history SRAM word: even subband low, odd subband high."""
    return record_even | record_odd << 64


def unpack_hist(word):
    return word & ((1 << 64) - 1), word >> 64


def hist_words(records):
    """32 words of hist_data for 16 records: subband 0 low, 0 high, 1 low, ..."""
    words = []
    for record in records:
        words.append(record & 0xFFFFFFFF)
        words.append(record >> 32)
    return words


def pack_tap_access(subband, index, value):
    """upd_rec word of a tap access: [17:0] w_i, [35:18] w_q, [39:36] subband, [40] index."""
    return _pack_pair(value, TAP_W) | (subband & 15) << 36 | (index & 1) << 40


# synthesis bank

class Synth:
    """Synthesis bank of the last node; feed() one block of chain sums at a time.

    The delay line advances by one block per feed(); block_number only sets
    the phase correction. restart() forgets every earlier block."""

    def __init__(self, taps=4):
        self.taps = taps
        self.h = proto(taps)
        self.saturated = False
        self.restart()

    def restart(self):
        self.v = []
        self.last_saturated = False

    def feed(self, block_number, sums):
        """8 output samples (I, Q) of this block, q = 0 first."""
        saturated = False

        # phase correction and inverse DFT
        corrected = [cneg(sums[m]) if (m & 1) and (block_number & 1) else sums[m]
                     for m in range(SUBBANDS)]
        spectrum = ifft16(corrected)
        v = []
        for value in spectrum:
            rounded = crnd(value, 5)
            clamped = csat(rounded, SYN_W)
            saturated |= clamped != rounded
            v.append(clamped)

        # keep 2*TAPS blocks, newest first
        self.v.insert(0, v)
        del self.v[2 * self.taps:]

        # polyphase output
        outputs = []
        for q in range(8):
            acc_i = 0
            acc_q = 0
            for l, block in enumerate(self.v):
                coef = self.h[8 * (2 * self.taps - 1 - l) + 7 - q]
                term = block[(15 - q + 8 * l) % 16]
                acc_i += coef * term[0]
                acc_q += coef * term[1]
            rounded = (rnd(acc_i, 15), rnd(acc_q, 15))
            clamped = csat(rounded, SYN_W)
            saturated |= clamped != rounded
            outputs.append(clamped)

        self.last_saturated = saturated
        self.saturated |= saturated
        return outputs


# lane and node

class Lane:
    """Analysis delay line, previous subband samples and taps of one lane."""

    def __init__(self, taps=4):
        self.taps = taps
        self.w0 = [(TAP_ONE, 0)] * SUBBANDS
        self.w1 = [(0, 0)] * SUBBANDS
        self.clear()

    def clear(self):
        """Lane goes down: delay line and xs_{n-1} to zero, taps kept."""
        self.history = [(0, 0)] * (16 * self.taps)
        self.xs_prev = [(0, 0)] * SUBBANDS

    def reset_taps(self):
        self.w0 = [(TAP_ONE, 0)] * SUBBANDS
        self.w1 = [(0, 0)] * SUBBANDS

    def process(self, block_number, samples):
        """Take 8 samples of block n; returns (xs, sub, records)."""
        for sample in samples:
            self.history.insert(0, tuple(sample))
        del self.history[16 * self.taps:]
        xs = analysis_block(self.history, self.taps, block_number & 1)
        sub = fir_block(xs, self.xs_prev, self.w0, self.w1)
        records = [make_record(xs[m], self.xs_prev[m]) for m in range(SUBBANDS)]
        self.xs_prev = xs
        return xs, sub, records


class Node:
    """One node at block level.

    Block numbers carry the lap: n mod 256 is the block in frame, bit 8 the lap,
    so callers may pass a running block count. Call block() for each block with
    the lanes that hold it, chain() when its upstream burst passes, error() for
    each error burst. A lane takes part only while its CTRL.lane_en bit is set,
    and one that was not joined joins only at a block 0. The lanes of the last
    started block are the joined ones, until they go down."""

    def __init__(self, taps=4, first=True, last=True, step=STEP_RESET, adapt=True):
        self.taps = taps
        self.first = first
        self.last = last
        self.step = step
        self.adapt = adapt
        self.lanes = [Lane(taps) for _ in range(LANES)]
        self.synth = Synth(taps)
        self.reset()

    def reset(self):
        """Core reset: stores and flags cleared; taps to their reset value."""
        for lane in self.lanes:
            lane.clear()
            lane.reset_taps()
        self.local_store = {}
        self.last_started = 2 * FRAME_BLOCKS - 1
        self.hist = [dict() for _ in range(LANES)]
        self.joined = set()
        self.burst_records = [None] * LANES
        self.burst_adapt = False
        self.sticky = {"local_missing": False, "chain_saturation": False,
                       "update_skipped": False, "synthesis_saturation": False}
        self.skipped = [0] * LANES
        self.synth.restart()
        self.syn_out = []
        self.registers = dict(CORE_REGISTER_RESET)

    def lane_down(self, lane):
        """Lane went down: its delay line, xs_{n-1} and history slots cleared."""
        self.lanes[lane].clear()
        self.hist[lane].clear()
        self.joined.discard(lane)

    def lane_enabled(self, lane):
        return (self.registers["CTRL"] >> (8 + lane)) & 1 == 1

    def started(self, block_number, lanes):
        """Lanes that the scheduler starts for block n out of those that hold it."""
        return {lane for lane in lanes
                if self.lane_enabled(lane) and (lane in self.joined or block_number % FRAME_BLOCKS == 0)}

    def block(self, block_number, lane_samples):
        """Process block n; lane_samples = {lane: 8 samples} of the lanes that hold it.
        Only the started lanes take part. Returns the 16 local sums and stores them
        for chain(), or zero sums and no store when no lane is started."""
        outputs = []
        update = block_number % UPDATE_EVERY == 0
        slot = (block_number // UPDATE_EVERY) % HIST_SLOTS
        lane_samples = {lane: lane_samples[lane] for lane in self.started(block_number, lane_samples)}

        # a joined lane that is not started holds its block and goes down
        for lane in self.joined - set(lane_samples):
            self.lane_down(lane)
        self.joined = set(lane_samples)

        # with no lane started the block does not start, so nothing is stored
        if not lane_samples:
            return [(0, 0)] * SUBBANDS
        for lane, samples in sorted(lane_samples.items()):
            _, sub, records = self.lanes[lane].process(block_number, samples)
            outputs.append(sub)
            if update:
                self.hist[lane][slot] = records
        local = [local_sum([sub[m] for sub in outputs]) for m in range(SUBBANDS)]
        self.last_started = block_number % (2 * FRAME_BLOCKS)
        self.local_store[block_number % FRAME_BLOCKS] = (block_number // FRAME_BLOCKS % 2, local)
        return local

    def lap_window(self, block_in_frame):
        """9-bit number of a burst's block: the one from s - 254 to s + 1, s the last started block."""
        low = self.last_started - (FRAME_BLOCKS - 2)
        return (low + (block_in_frame - low) % FRAME_BLOCKS) % (2 * FRAME_BLOCKS)

    def idle_frame(self):
        """A frame has passed with no lane joined: no stored block is valid any more."""
        self.local_store.clear()

    def chain(self, block_number, sum_in=None):
        """sum_out burst of block n: (16 sums, saturated); runs the synthesis when last.

        The burst takes the stored sums of its slot when they are still valid and
        their lap matches the lap window, also when the lanes have left since, and
        frees the slot. Otherwise it passes with a zero local term."""
        slot = block_number % FRAME_BLOCKS
        lap = self.lap_window(slot) // FRAME_BLOCKS
        stored = self.local_store.get(slot)
        if stored is not None and stored[0] == lap:
            local = self.local_store.pop(slot)[1]
        else:
            local = [(0, 0)] * SUBBANDS
            self.sticky["local_missing"] = True
        if self.first:
            sums = list(local)
            saturated = False
        else:
            sums = []
            saturated = False
            for m in range(SUBBANDS):
                value, flag = chain_add(sum_in[m], local[m])
                sums.append(value)
                saturated |= flag
        self.sticky["chain_saturation"] |= saturated
        if self.last:
            self.syn_out.extend(self.synth.feed(block_number, sums))
            self.sticky["synthesis_saturation"] |= self.synth.last_saturated
        return sums, saturated

    def error_word(self, update_block, subband, err):
        """Apply one error word to the joined lanes that hold a record of update_block.
        The first word of a burst takes every lane's slot and frees it, with
        adaptation on or off; the other words use the records taken then. A joined
        lane whose slot is clear at the first word, with adaptation on, is skipped.
        Adaptation is taken at the first word and held for the burst."""
        slot = (update_block // UPDATE_EVERY) % HIST_SLOTS
        if subband == 0:
            self.burst_adapt = self.adapt
            self.burst_records = [self.hist[lane].pop(slot, None) for lane in range(LANES)]
            for lane in sorted(self.joined):
                if self.burst_records[lane] is None and self.burst_adapt:
                    self.skipped[lane] += 1
                    self.sticky["update_skipped"] = True
        if not self.burst_adapt:
            return
        for lane in sorted(self.joined):
            records = self.burst_records[lane]
            if records is None:
                continue
            state = self.lanes[lane]
            w0, w1 = nlms_update(state.w0[subband], state.w1[subband], err,
                                 records[subband], self.step)
            state.w0[subband] = w0
            state.w1[subband] = w1

    def error(self, update_block, errors):
        """Apply a 16-word error burst of update_block."""
        for m in range(SUBBANDS):
            self.error_word(update_block, m, errors[m])

    def register_write(self, name, value):
        """Core register write served by the core side; unused bits are dropped."""
        self.registers[name] = value & CORE_REGISTER_MASK[name]
        return "OKAY"

    def register_write_at_reset(self, name, value, answered):
        """A core register write still waiting when the core reset comes.

        answered: the core side took the write before the reset took hold.
        Such a write ends with OKAY or ERROR, since the answer and the reset
        cross to hclk separately; one that the core side did not take ends with
        ERROR. The reset follows either way, so the register holds its reset
        value afterwards. Returns the responses allowed."""
        if answered:
            self.register_write(name, value)
        self.reset()
        return ("OKAY", "ERROR") if answered else ("ERROR",)

    def write_tap(self, lane, subband, index, value):
        taps = self.lanes[lane].w1 if index else self.lanes[lane].w0
        taps[subband] = csat(value, TAP_W)

    def read_tap(self, lane, subband, index):
        return (self.lanes[lane].w1 if index else self.lanes[lane].w0)[subband]
