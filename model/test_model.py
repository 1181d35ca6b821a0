#!/usr/bin/env python3
# Reference model self-tests

import os
import subprocess
import sys
import tempfile
import traceback

# pin the numerical library to two threads
for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "2")

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_proto
import ulc_model as model

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# lowest accepted reconstruction SNR per TAPS, 1 dB under the unquantized bank
RECON_LIMIT_DB = {3: 37.0, 4: 40.0, 5: 42.0, 6: 45.0}
RECON_DELAY = {3: 40, 4: 56, 5: 72, 6: 88}


def check_equal(got, expected, what):
    assert got == expected, f"{what}: got {got}, expected {expected}"


# prototype

def test_proto():
    for taps in (3, 4, 5, 6):
        h = model.proto(taps)
        check_equal(len(h), 16 * taps, f"length TAPS {taps}")
        check_equal(max(h), 32767, f"peak TAPS {taps}")
        check_equal(h, h[::-1], f"symmetry TAPS {taps}")
    check_equal(model.proto(3)[:3], [-291, -545, -875], "TAPS 3 head")
    check_equal(model.proto(4)[:4], [62, 97, 126, 138], "TAPS 4 head")
    check_equal(model.proto(6)[15], 889, "TAPS 6 h[15]")


def test_proto_package_current():
    with tempfile.TemporaryDirectory() as scratch:
        fresh = os.path.join(scratch, "ulc_proto_pkg.sv")
        subprocess.run([sys.executable, os.path.join(ROOT, "model", "gen_proto.py"), fresh],
                       check=True, stdout=subprocess.DEVNULL)
        with open(fresh) as handle:
            expected = handle.read()
    with open(os.path.join(ROOT, "rtl", "ulc_proto_pkg.sv")) as handle:
        committed = handle.read()
    assert committed == expected, "rtl/ulc_proto_pkg.sv differs from model/gen_proto.py output"


# rounding and saturation corners

def test_rnd_sat():
    check_equal(model.rnd(3, 1), 2, "rnd(3,1)")
    check_equal(model.rnd(-3, 1), -1, "rnd(-3,1)")
    check_equal(model.rnd(-5, 2), -1, "rnd(-5,2)")
    check_equal(model.rnd(-6, 2), -1, "rnd(-6,2)")
    check_equal(model.rnd(-7, 2), -2, "rnd(-7,2)")
    check_equal(model.rnd(6, 2), 2, "rnd(6,2)")
    check_equal(model.sat(32768, 16), 32767, "sat16 high")
    check_equal(model.sat(-32769, 16), -32768, "sat16 low")
    check_equal(model.sat(-32768, 16), -32768, "sat16 edge")
    check_equal(model.sat(1 << 20, 21), (1 << 20) - 1, "sat21 high")


def test_fir_saturation():
    full = ((1 << 17) - 1, 0)
    check_equal(model.fir((32767, -32768), (0, 0), full, (0, 0)), (32767, -32768), "FIR clamp")
    check_equal(model.fir((100, -3), (7, 9), (model.TAP_ONE, 0), (0, 0)), (100, -3), "FIR unity")
    check_equal(model.fir((0, 0), (3, 1), (0, 0), (8192, 0)), (2, 1), "FIR w1 half with rounding")


def test_chain_saturation():
    top = (1 << 20) - 1
    check_equal(model.chain_add((top, 0), (1, 0)), ((top, 0), True), "chain high")
    check_equal(model.chain_add((0, -(1 << 20)), (0, -1)), ((0, -(1 << 20)), True), "chain low")
    check_equal(model.chain_add((top - 5, 7), (5, -7)), ((top, 0), False), "chain edge")
    outputs = [(32767, -32768)] * 8
    check_equal(model.local_sum(outputs), (262136, -262144), "local sum of 8 at full scale")


def test_synthesis_saturation():
    synth = model.Synth(4)
    full = [((1 << 20) - 1, -(1 << 20))] * 16
    out = synth.feed(0, full)
    assert synth.last_saturated, "full-scale chain sums must saturate the synthesis"
    check_equal(len(out), 8, "outputs per block")
    quiet = model.Synth(4)
    quiet.feed(0, [(0, 0)] * 16)
    assert not quiet.last_saturated, "zero block flagged as saturated"


# FFT

def test_fft_against_numpy():
    rng = numpy.random.default_rng(5)
    worst = 0.0
    squared = 0.0
    count = 0
    for trial in range(200):
        raw = rng.integers(-32768, 32768, size=(16, 2))
        u = [tuple(int(v) for v in row) for row in raw]
        reference = numpy.fft.fft(raw[:, 0] + 1j * raw[:, 1])
        got = numpy.array([complex(*value) for value in model.fft16(u)])
        error = numpy.abs(got - reference)
        worst = max(worst, error.max())
        squared += (error ** 2).sum()
        count += 16
        inverse_reference = numpy.fft.ifft(raw[:, 0] + 1j * raw[:, 1]) * 16
        inverse = numpy.array([complex(*value) for value in model.ifft16(u)])
        worst = max(worst, numpy.abs(inverse - inverse_reference).max())
    rms = (squared / count) ** 0.5
    print(f"  fft16 against numpy: worst error {worst:.2f}, rms {rms:.2f} LSB")
    assert worst < 8.0, f"fft16 worst error {worst}"
    assert rms < 2.0, f"fft16 rms error {rms}"

    # check exact cases
    impulse = [(1234, -567)] + [(0, 0)] * 15
    check_equal(model.fft16(impulse), [(1234, -567)] * 16, "impulse")
    check_equal(model.ifft16(impulse), [(1234, -567)] * 16, "inverse impulse")
    constant = [(100, 0)] * 16
    check_equal(model.fft16(constant), [(1600, 0)] + [(0, 0)] * 15, "constant")


def test_twiddles():
    check_equal(model.TWIDDLE[1], (15137, -6270), "T[1]")
    check_equal(model.TWIDDLE[2], (11585, -11585), "T[2]")
    check_equal(model.TWIDDLE[4], (0, -16384), "T[4]")
    check_equal(model.TWIDDLE[9], (-15137, 6270), "T[9]")


# reconstruction through analysis, unity FIR and synthesis

def reconstruction_snr(taps, samples):
    blocks = model.lane_analysis(samples, taps)
    synth = model.Synth(taps)
    zeros = [(0, 0)] * 16
    w0 = [(model.TAP_ONE, 0)] * 16
    previous = zeros
    output = []
    for n, xs in enumerate(blocks):
        sub = model.fir_block(xs, previous, w0, zeros)
        previous = xs
        local = [model.local_sum([value]) for value in sub]
        sums = [model.chain_add((0, 0), value)[0] for value in local]
        output += synth.feed(n, sums)
    delay = RECON_DELAY[taps]
    x = numpy.array([complex(*value) for value in samples])[:len(output) - delay]
    y = numpy.array([complex(*value) for value in output])[delay:]
    x = x[400:]
    y = y[400:]
    gain = numpy.vdot(x, y) / numpy.vdot(x, x)
    error = y - gain * x
    snr = 10 * numpy.log10(numpy.vdot(gain * x, gain * x).real / numpy.vdot(error, error).real)
    return snr, gain


def test_reconstruction():
    rng = numpy.random.default_rng(11)
    for taps in (3, 4, 5, 6):
        raw = numpy.clip(numpy.round(rng.standard_normal((4096, 2)) * 700), -2048, 2047)
        samples = [tuple(int(v) for v in row) for row in raw]
        snr, gain = reconstruction_snr(taps, samples)
        print(f"  TAPS {taps}: reconstruction SNR {snr:.2f} dB, gain {gain.real:.4f}, "
              f"delay {RECON_DELAY[taps]} samples")
        assert snr >= RECON_LIMIT_DB[taps], f"TAPS {taps} SNR {snr:.2f} dB"
        assert abs(gain.imag) < 1e-3 * abs(gain.real), "reconstruction gain not real"


# records

def test_record_packing():
    record = model.make_record((32767, -32768), (-32768, 32767))
    x0r, x1r, shift = model.unpack_record(record)
    check_equal((x0r, x1r), ((8191, -8192), (-8192, 8191)), "record clamp")
    check_equal(record >> 61, 0, "record top bits")
    corner = model.make_record((-32768, -32768), (-32768, -32768))
    check_equal(model.unpack_record(corner)[2], 28, "shift at full power")
    check_equal(model.make_record((0, 0), (0, 0)), 0, "zero record")
    check_equal(model.unpack_record(model.make_record((4, 0), (0, 0)))[2], 0, "shift of P = 1")
    check_equal(model.unpack_record(model.make_record((4, 4), (0, 0)))[2], 1, "shift of P = 2")
    check_equal(model.unpack_record(model.make_record((6, 0), (0, 0)))[2], 2, "shift of P = 4 (rnd 6/4 = 2)")

    # check field positions
    check_equal(model.make_record((4, 0), (0, 0)), 1 | 0 << 56, "x0_i bit 0")
    check_equal(model.make_record((0, 4), (0, 0)), 1 << 14 | 0 << 56, "x0_q bit 14")
    check_equal(model.make_record((0, 0), (-4, 0)), 0x3FFF << 28, "x1_i field")
    check_equal(model.make_record((0, 0), (0, 8)), 2 << 42 | 2 << 56, "x1_q field and shift")

    rng = numpy.random.default_rng(3)
    for trial in range(500):
        values = [int(v) for v in rng.integers(-32768, 32768, size=4)]
        record = model.make_record((values[0], values[1]), (values[2], values[3]))
        x0r, x1r, shift = model.unpack_record(record)
        expected0 = model.record_regressor((values[0], values[1]))
        expected1 = model.record_regressor((values[2], values[3]))
        check_equal((x0r, x1r), (expected0, expected1), "record round trip")
        power = sum(v * v for v in expected0 + expected1)
        assert (1 << shift) <= power < (2 << shift), f"shift {shift} for power {power}"
    word = model.pack_hist(0x1122334455667788, 0x0102030405060708)
    check_equal(model.unpack_hist(word), (0x1122334455667788, 0x0102030405060708), "history word")
    check_equal(model.hist_words([0x1122334455667788])[:2], [0x55667788, 0x11223344], "hist_data order")


# NLMS

def test_nlms_shift_both_signs():
    # s = 0 + 10 - 12 = -2: left shift by 2
    record = model.make_record((4, 0), (0, 0))
    w0, w1 = model.nlms_update((model.TAP_ONE, 0), (0, 0), (3, -2), record, 10)
    check_equal((w0, w1), ((model.TAP_ONE + 12, -8), (0, 0)), "left shift")

    # s = 20 + 13 - 12 = 21: round right by 21
    record = model.make_record((4000, -3000), (1000, 200))
    x0r, x1r, shift = model.unpack_record(record)
    check_equal(shift, 20, "shift of the right-shift case")
    w0, w1 = model.nlms_update((model.TAP_ONE, 0), (0, 0), (16383, -16384), record, 13)
    check_equal((w0, w1), ((16398, -2), (2, -2)), "right shift")

    # s = 12 + 0 - 12 = 0: product unscaled
    record = model.make_record((256, 0), (0, 0))
    check_equal(model.unpack_record(record)[2], 12, "shift 12")
    w0, _ = model.nlms_update((0, 0), (0, 0), (1, 1), record, 0)
    check_equal(w0, (64, 64), "unscaled product")

    # check rounding half up on a negative product: p = -3, s = 1
    record = model.make_record((4, 0), (0, 0))
    w0, _ = model.nlms_update((0, 0), (0, 0), (-3, 0), record, 13)
    check_equal(w0, (-1, 0), "rnd(-3, 1)")

    # check tap saturation
    record = model.make_record((-32768, -32768), (0, 0))
    w0, _ = model.nlms_update(((1 << 17) - 10, 0), (0, 0), (-16384, 0), record, 0)
    check_equal(w0[0], (1 << 17) - 1, "tap sat18")


# study arithmetic

def test_study_arrays():
    import studies

    rng = numpy.random.default_rng(8)
    count = 4000
    x0 = (rng.integers(-32768, 32768, count), rng.integers(-32768, 32768, count))
    x1 = (rng.integers(-32768, 32768, count), rng.integers(-32768, 32768, count))
    small = rng.integers(0, 4, count) == 0
    x0 = (numpy.where(small, x0[0] >> 12, x0[0]), numpy.where(small, x0[1] >> 12, x0[1]))
    x1 = (numpy.where(small, x1[0] >> 12, x1[0]), numpy.where(small, x1[1] >> 12, x1[1]))
    w0 = (rng.integers(-(1 << 17), 1 << 17, count), rng.integers(-(1 << 17), 1 << 17, count))
    w1 = (rng.integers(-(1 << 17), 1 << 17, count), rng.integers(-(1 << 17), 1 << 17, count))
    err = (rng.integers(-(1 << 14), 1 << 14, count), rng.integers(-(1 << 14), 1 << 14, count))
    step = rng.integers(0, 16, count)

    lane = studies.fir_array(w0, w1, x0, x1)
    x0r = studies.regressor_array(x0)
    x1r = studies.regressor_array(x1)
    shift = studies.shift_array(x0r, x1r)
    new0, new1 = studies.nlms_array(w0, w1, err, x0r, x1r, shift, step)
    for k in range(count):
        a0 = (int(x0[0][k]), int(x0[1][k]))
        a1 = (int(x1[0][k]), int(x1[1][k]))
        t0 = (int(w0[0][k]), int(w0[1][k]))
        t1 = (int(w1[0][k]), int(w1[1][k]))
        check_equal((int(lane[0][k]), int(lane[1][k])), model.fir(a0, a1, t0, t1), "vector FIR")
        record = model.make_record(a0, a1)
        check_equal(int(shift[k]), model.unpack_record(record)[2], "vector shift")
        e = (int(err[0][k]), int(err[1][k]))
        expected = model.nlms_update(t0, t1, e, record, int(step[k]))
        got = ((int(new0[0][k]), int(new0[1][k])), (int(new1[0][k]), int(new1[1][k])))
        check_equal(got, expected, f"vector NLMS, step {int(step[k])}")


# port formats

def test_port_words():
    check_equal(model.pack_chain((-1, 0)), (1 << 21) - 1, "chain I field")
    check_equal(model.pack_chain((0, -1)), ((1 << 21) - 1) << 21, "chain Q field")
    check_equal(model.pack_err((-16384, 16383)), 0x4000 | 0x3FFF << 15, "error word")
    check_equal(model.pack_syn((1, -2)), 0xFFFE0001, "syn word")
    check_equal(model.pack_lsum((-1, 1), 1), 1 << 38 | 1 << 19 | 0x7FFFF, "local-sum word")
    check_equal(model.pack_tap_access(5, 1, (-1, 2)), 1 << 40 | 5 << 36 | 2 << 18 | 0x3FFFF,
                "tap access word")
    rng = numpy.random.default_rng(9)
    for trial in range(200):
        i, q = (int(v) for v in rng.integers(-(1 << 20), 1 << 20, size=2))
        check_equal(model.unpack_chain(model.pack_chain((i, q))), (i, q), "chain round trip")
        i, q = (int(v) for v in rng.integers(-(1 << 14), 1 << 14, size=2))
        check_equal(model.unpack_err(model.pack_err((i, q))), (i, q), "error round trip")
        i, q = (int(v) for v in rng.integers(-(1 << 15), 1 << 15, size=2))
        check_equal(model.unpack_syn(model.pack_syn((i, q))), (i, q), "syn round trip")
        i, q = (int(v) for v in rng.integers(-(1 << 18), 1 << 18, size=2))
        check_equal(model.unpack_lsum(model.pack_lsum((i, q), 0)), ((i, q), 0), "lsum round trip")


# node

def enable_lanes(node, lanes=0xFF):
    node.register_write("CTRL", (node.registers["CTRL"] & ~0xFF00) | lanes << 8)


def test_node():
    rng = numpy.random.default_rng(4)
    node = model.Node(taps=4, first=True, last=True)
    enable_lanes(node)
    lane = model.Lane(4)
    started = {0, 2, 5}
    for n in range(24):
        samples = {k: [tuple(int(v) for v in row)
                       for row in rng.integers(-2048, 2048, size=(8, 2))] for k in range(8)}
        local = node.block(n, {k: samples[k] for k in started})
        _, sub, _ = lane.process(n, samples[2])
        if n == 0:
            first_local = local
        sums, saturated = node.chain(n)
        check_equal(sums, local, f"first node sends its local sums, block {n}")
        assert not saturated
    check_equal(len(node.syn_out), 24 * 8, "synthesis samples")
    assert node.local_store == {}, "local sums left over"

    # check one lane against the started set: lane 2 alone
    solo = model.Node(taps=4)
    enable_lanes(solo)
    rng = numpy.random.default_rng(4)
    for n in range(24):
        samples = {k: [tuple(int(v) for v in row)
                       for row in rng.integers(-2048, 2048, size=(8, 2))] for k in range(8)}
        local = solo.block(n, {2: samples[2]})
    check_equal(local, sub, "one-lane local sum equals the lane output")

    # check a missing local sum and an error with no record
    node.chain(99, [(5, 5)] * 16)
    assert node.sticky["local_missing"], "missing local sum not flagged"
    node.error(8 * 31, [(1000, 0)] * 16)
    assert node.sticky["update_skipped"], "skipped update not flagged"

    # check that an error burst updates exactly the lanes with records
    before = [node.read_tap(k, 3, 0) for k in range(8)]
    node.error(16, [(16383, 16383)] * 16)
    after = [node.read_tap(k, 3, 0) for k in range(8)]
    for k in range(8):
        changed = before[k] != after[k]
        check_equal(changed, k in started, f"lane {k} updated")
    assert 2 not in node.hist[0], "slot not freed after dispatch"

    # check the lap window: sums stored and never passed pair with a burst of the next frame, until a frame
    # with no lane joined clears them
    late = model.Node(taps=4, first=False, last=False)
    enable_lanes(late)
    stored = [late.block(n, {3: [(900, -700)] * 8}) for n in range(30)]
    for n in range(20):
        late.chain(n, [(0, 0)] * 16)
    sums, _ = late.chain(model.FRAME_BLOCKS + 21, [(0, 0)] * 16)
    check_equal(sums, stored[21], "unpassed sums of the same lap paired a frame later")
    check_equal(late.sticky["local_missing"], False, "no missing sum flagged for a paired burst")
    late.idle_frame()
    sums, _ = late.chain(model.FRAME_BLOCKS + 22, [(0, 0)] * 16)
    check_equal(sums, [(0, 0)] * 16, "zero local term once a frame without lanes has passed")
    sums, _ = late.chain(40, [(0, 0)] * 16)
    check_equal(late.sticky["local_missing"], True, "missing sums flagged")

    # check the upstream add
    middle = model.Node(taps=4, first=False, last=False)
    enable_lanes(middle)
    local = middle.block(0, {1: [(2047, 0)] * 8})
    sums, _ = middle.chain(0, [(7, -7)] * 16)
    check_equal(sums, [model.chain_add((7, -7), value)[0] for value in local], "middle node add")


def test_lane_enable():
    node = model.Node(taps=4, first=False, last=False)
    check_equal(node.registers["CTRL"], 0x000000D0, "CTRL after the reset")
    samples = {k: [(300 * (k + 1), -200 * k)] * 8 for k in range(8)}
    upstream = [(1000 + m, -1000 - m) for m in range(16)]

    # check that no lane takes part before lane_en is set, so the upstream sums pass unchanged
    check_equal(node.block(0, samples), [(0, 0)] * 16, "local sums with no lane enabled")
    assert node.local_store == {}, "a block was stored with no lane enabled"
    sums, _ = node.chain(0, upstream)
    check_equal(sums, upstream, "forwarded sums with no lane enabled")
    assert node.sticky["local_missing"], "missing local sum not flagged"

    # check that a lane enabled in mid-frame joins at the next block 0
    enable_lanes(node, 0x04)
    check_equal(node.block(5, samples), [(0, 0)] * 16, "lane 2 enabled at block 5")
    lane = model.Lane(4)
    _, sub, _ = lane.process(256, samples[2])
    check_equal(node.block(256, samples), sub, "lane 2 joined at block 256")
    check_equal(node.joined, {2}, "joined lanes")

    # check that a cleared bit takes the lane out from the next block, and a core reset clears every bit
    enable_lanes(node, 0x00)
    check_equal(node.block(257, samples), [(0, 0)] * 16, "lane 2 disabled at block 257")
    check_equal(node.joined, set(), "joined lanes after the clear")
    enable_lanes(node, 0x04)
    node.reset()
    check_equal(node.block(512, samples), [(0, 0)] * 16, "no lane after a core reset")


def test_register_write_at_reset():
    node = model.Node(taps=3)
    check_equal(node.register_write("CTRL", 0xFFFF5A93), "OKAY", "CTRL write")
    check_equal(node.registers["CTRL"], 0x5A93, "CTRL unused bits")
    for answered, allowed in ((True, ("OKAY", "ERROR")), (False, ("ERROR",))):
        node.register_write("TAP_SEL", 0x155)
        got = node.register_write_at_reset("CTRL", 0x5A93, answered)
        check_equal(got, allowed, f"responses, answered {answered}")
        check_equal(node.registers, model.CORE_REGISTER_RESET, f"registers after the reset, answered {answered}")



TESTS = [
    test_proto,
    test_proto_package_current,
    test_rnd_sat,
    test_fir_saturation,
    test_chain_saturation,
    test_synthesis_saturation,
    test_twiddles,
    test_fft_against_numpy,
    test_reconstruction,
    test_record_packing,
    test_nlms_shift_both_signs,
    test_study_arrays,
    test_port_words,
    test_node,
    test_lane_enable,
    test_register_write_at_reset,
]


def main():
    failed = 0
    for test in TESTS:
        print(f"{test.__name__} ...", flush=True)
        try:
            test()
        except Exception:
            failed += 1
            traceback.print_exc()
            print(f"{test.__name__} FAIL", flush=True)
        else:
            print(f"{test.__name__} pass", flush=True)
    print(f"{len(TESTS) - failed} of {len(TESTS)} model tests passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
