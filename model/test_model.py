"""Known-value checks of the reference model; runs under pytest or as a plain script."""

import math
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import evaporite_model as model  # noqa: E402

MAP = 16 * 500


def constant_pairs(count, code=0x00):
    return np.full(count, code, dtype=np.int64)


def setup(ctrl=model.CTRL_WF_ENABLE, **registers):
    writes = [(None, model.ADDR[name], value & model.MASK32) for name, value in registers.items()]
    return writes + [(None, model.ADDR["CTRL"], ctrl)]


def bins_of(frame, lanes):
    return np.frombuffer(frame.data[model.HEADER_BYTES:], dtype=">u2").reshape(2 * lanes, 16)


# tables

def test_twiddles_are_rounded_trig():
    for u in range(16):
        assert model.TWIDDLE_COS[u] == round(128 * math.cos(2 * math.pi * u / 16))
        assert model.TWIDDLE_SIN[u] == round(128 * math.sin(2 * math.pi * u / 16))


def test_rotation_table():
    # each entry is sqrt(10) long and within 4.1 degrees of its sector's centre
    for k, (a, b) in enumerate(model.ROTATION):
        angle = math.degrees(math.atan2(b, a)) % 360
        assert a * a + b * b == 10
        assert abs(angle - (45 * k + 22.5)) < 4.1
    y_i, y_q = model.rotate(np.array([1]), np.array([0]), np.arange(8))
    assert list(y_i) == [a for a, _ in model.ROTATION]
    assert list(y_q) == [-b for _, b in model.ROTATION]
    values = np.array([1, 3, -1, -3])
    r_i, r_q, k = np.meshgrid(values, values, np.arange(8))
    y_i, y_q = model.rotate(r_i.ravel(), r_q.ravel(), k.ravel())
    assert max(np.abs(y_i).max(), np.abs(y_q).max()) == 12


def test_sample_codes():
    dir_i, dir_q, ref_i, ref_q = model.decode_pairs([0b00011011])
    assert (dir_i[0], dir_q[0], ref_i[0], ref_q[0]) == (1, 3, -1, -3)


# C/A code, first ten chips in octal from the GPS interface specification's code table

def test_ca_first_chips():
    known = {1: 0o1440, 2: 0o1620, 3: 0o1710, 4: 0o1744, 5: 0o1133, 19: 0o1633, 32: 0o1712}
    for prn, octal in known.items():
        chips = model.ca_code(prn)
        assert int("".join(str(c) for c in chips[:10]), 2) == octal
        assert chips.sum() == 512
    assert (model.ca_code(0) == model.ca_code(1)).all()
    assert (model.ca_code(33) == model.ca_code(1)).all()


# transform

def test_transform_of_constant():
    sub_i = np.full((1, 16), 1000, dtype=np.int64)
    sub_q = np.full((1, 16), -300, dtype=np.int64)
    x_i, x_q = model.doppler_bins(sub_i, sub_q)
    assert x_i[0, 0] == 16 * 1000 * 128 and x_q[0, 0] == -16 * 300 * 128
    assert not x_i[0, 1:].any() and not x_q[0, 1:].any()


def test_transform_of_tone_lands_in_bin_one():
    t = np.arange(16)
    sub_i = np.round(1000 * np.cos(2 * np.pi * t / 16)).astype(np.int64)[None, :]
    sub_q = np.round(1000 * np.sin(2 * np.pi * t / 16)).astype(np.int64)[None, :]
    power, saturated = model.scaled_power(sub_i, sub_q, 0)
    assert power[0].argmax() == 1 and not saturated
    assert power[0, 1] > 1000 * power[0, [0, 2, 15]].max()


def test_power_shift_and_saturation():
    sub = np.full((1, 16), 32767, dtype=np.int64)
    power, saturated = model.scaled_power(sub, sub, 0)
    assert saturated and power[0, 0] == model.FULL32
    power, saturated = model.scaled_power(sub, sub, 8)
    assert not saturated and power[0, 0] == (2 * (16 * 32767) ** 2) >> 8


# delay line and NCOs

def test_delay_line_rule():
    codes = np.arange(10, 26, dtype=np.int64)
    delays = np.array([0, 1, 2, 5, 0, 4095, 3, 3], dtype=np.int64)
    c = model.delay_line(codes, delays, 4)
    assert list(c) == [codes[4], codes[4], codes[4], codes[2], codes[8], 0, codes[7], codes[8]]


def test_nco_forward_differences():
    nco = model.ModelNco(start=0xFFFF_FFF0, rate=0x10, d1=5, d2=-2)
    phases = nco.run(3)
    assert list(phases) == [0xFFFF_FFF0, 0, 0x10]
    nco.step()
    assert (nco.phase, nco.rate, nco.d1) == (0x20, 0x15, 3)
    nco.step()
    assert (nco.rate, nco.d1) == (0x18, 1)
    nco.step()
    nco.step()
    assert (nco.rate, nco.d1) == (0x18, 0xFFFF_FFFD)


def test_model_ncos_step_at_subsum_ends_and_load_at_commit():
    rate = 2**20 // 500 + 1
    writes = setup(SUB_LEN=500, DLY_RATE=rate, DLY_D1=rate, ROT_START=0x2000_0000, ROT_RATE=0)
    writes += [(MAP + 1000, model.ADDR["DLY_START"], 7 << 20), (MAP + 1000, model.ADDR["DLY_RATE"], 0),
               (MAP + 1000, model.ADDR["DLY_D1"], 0), (MAP + 2000, model.ADDR["COMMIT"], 1)]
    result = model.run(constant_pairs(3 * MAP), writes, lanes=24)
    expected = []
    phase = 0
    for sub in range(32):
        step = rate * (sub + 1)
        expected += [(phase + step * pair) >> 20 for pair in range(500)]
        phase += step * 500
    first_two = np.concatenate([result.maps[0].delays, result.maps[1].delays])
    assert list(first_two) == expected
    assert (result.maps[2].delays == 7).all()
    assert (result.maps[0].rot_index == 1).all()


def test_drain_word_order():
    sub_i = np.array([1, -2, 3, 4])
    sub_q = np.array([-1, 5, 6, 7])
    words = model.drain_words(sub_i, sub_q, subsum=3)
    assert words == {0x60: 0x0005_FFFE_FFFF_0001,
                     0x61: 0x0007_0004_0006_0003}


# whole chip on simple input

def test_constant_input_frame():
    # every sample +1+j, so y = 4+2j, p = 6-2j and each sub-sum is 3000-1000j
    lanes = 24
    writes = setup(SUB_LEN=500, SHIFTS=16 << 16)
    result = model.run(constant_pairs(MAP), writes, lanes=lanes)
    assert len(result.frames) == 1
    frame = result.frames[0]
    assert list(frame.data[:8]) == [0xE7, 2 * lanes, 0, 0, 0, 1, 0, 0]
    bins = bins_of(frame, lanes)
    assert (bins[:, 0] == 2_560_000_000 >> 16).all()
    assert not bins[:, 1:].any()
    assert len(frame.data) == 8 + 64 * lanes


def test_average_saturates_instead_of_wrapping():
    lanes = 24
    writes = setup(SUB_LEN=500, AVG_M=2, SHIFTS=16 << 16)
    frame = model.run(constant_pairs(2 * MAP), writes, lanes=lanes).frames[0]
    assert frame.flags == 0x1
    assert (bins_of(frame, lanes)[:, 0] == 0xFFFF).all()
    writes = setup(SUB_LEN=500, AVG_M=2, SHIFTS=0)
    frame = model.run(constant_pairs(2 * MAP), writes, lanes=lanes).frames[0]
    assert frame.flags == 0x3


def test_subsum_saturation():
    # at L = 8,000 the constant input gives 48,000 - 16,000j before the shift
    writes = setup(SUB_LEN=8000, SHIFTS=0)
    result = model.run(constant_pairs(16 * 8000), writes, lanes=24)
    assert (result.maps[0].sub_i == 32767).all() and (result.maps[0].sub_q == -16000).all()
    writes = setup(SUB_LEN=8000, SHIFTS=1)
    result = model.run(constant_pairs(16 * 8000), writes, lanes=24)
    assert (result.maps[0].sub_i == 24000).all() and (result.maps[0].sub_q == -8000).all()


def test_busy_readout_drops_and_flags_next_frame():
    lanes = 32
    writes = setup(ctrl=0, SUB_LEN=500, SHIFTS=16 << 16)
    writes.append((2 * MAP + 3000, model.ADDR["CTRL"], model.CTRL_WF_ENABLE))
    result = model.run(constant_pairs(3 * MAP), writes, lanes=lanes, transform_latency=12000)
    assert result.dropped_averages == 1
    assert [frame.maps for frame in result.frames] == [(0,), (2,)]
    assert [frame.flags for frame in result.frames] == [0, 8]
    assert [frame.data[2] for frame in result.frames] == [0, 1]


def test_commit_discards_partial_average_and_rejects_writes_while_pending():
    writes = setup(SUB_LEN=500, AVG_M=2, SHIFTS=16 << 16)
    writes += [(100, model.ADDR["AVG_M"], 2), (500, model.ADDR["COMMIT"], 1),
               (3000, model.ADDR["SHIFTS"], 0)]
    result = model.run(constant_pairs(4 * MAP), writes, lanes=24)
    assert [frame.maps for frame in result.frames] == [(1, 2)]
    assert result.frames[0].epoch == 1 and result.frames[0].flags == 1
    assert [item.epoch for item in result.maps] == [0, 1, 1, 1]


# tracker

def tracker_registers(**values):
    regs = model.reset_registers()
    for name, value in values.items():
        regs[model.ADDR[name]] = value & model.MASK32
    return regs


def test_tracker_loop_arithmetic():
    regs = tracker_registers(TRK_CARR_BASE=1000, TRK_CODE_BASE=2000,
                             TRK_GAINS=2 | (4 << 8) | (1 << 16) | (3 << 24))
    tracker = model.Tracker(regs)
    tracker.start(regs)
    tracker.sums = np.array([100, -50, -1000, 300, 20, 10])
    dump = tracker.dump(regs, 0)
    # ec = 150 - 30, ep = -300 because PI < 0
    assert dump.carr_rate == 1000 + (-300 >> 4) + (-300 >> 2) == 906
    assert dump.code_rate == 2000 + (120 >> 3) + (120 >> 1) == 2075
    assert dump.prompt_i == -1000 and dump.early == 150 and dump.late == 30


def test_lock_state_machine():
    regs = tracker_registers(TRK_LOCK_THRESH=1000, TRK_GAINS=0x1F1F1F1F)
    tracker = model.Tracker(regs)
    tracker.start(regs)
    good = [0, 0, 2000, 1000, 0, 0]
    bad = [0, 0, 2000, 1001, 0, 0]
    states = []
    for sums in [good, good, bad, good, good, good, good, bad, bad, good, bad, bad, bad, bad]:
        tracker.sums = np.array(sums)
        states.append(tracker.dump(regs, 0).state)
    assert states == [1, 1, 1, 1, 1, 1, 2, 2, 2, 2, 2, 2, 2, 1]


def test_code_replica_half_chip():
    # half a chip a pair, no carrier, every sample +1+j so y = 4+2j
    regs = tracker_registers(TRK_PRN=3, TRK_CODE_BASE=1 << 31, TRK_CARR_BASE=0, TRK_CODE_WAIT=3)
    tracker = model.Tracker(regs)
    tracker.start(regs)
    count = 40
    tracker.run(np.ones(count, dtype=np.int64), np.ones(count, dtype=np.int64), 0)
    code = model.ca_sign(3)
    early = prompt = late = 0
    for pair in range(count - 3):
        chip, half = divmod(pair, 2)
        prompt += code[chip]
        early += code[(chip + half) % 1023]
        # no previous chip during the first half chip
        if pair > 0:
            late += code[(chip - 1 + half) % 1023]
    assert list(tracker.sums) == [4 * early, 2 * early, 4 * prompt, 2 * prompt, 4 * late, 2 * late]


# sample FIFO

def test_fifo_drop_rule():
    core = 1000 / 120
    taken, dropped = model.fifo_take(np.arange(20000) * 2 * core, core)
    assert len(dropped) == 0
    taken, dropped = model.fifo_take(np.arange(20000) * 1.5 * core, core)
    assert len(dropped) > 0 and len(taken) + len(dropped) == 20000
    assert abs(len(taken) - 15000) < 20


def main():
    tests = [(name, test) for name, test in sorted(globals().items())
             if name.startswith("test_") and callable(test)]
    failed = 0
    for name, test in tests:
        try:
            test()
        except AssertionError as error:
            failed += 1
            print(f"FAIL {name} {error}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
