#!/usr/bin/env python3
"""Writes the bench cases in tests/cases/ from the reference model."""

import argparse
import math
import pathlib
import sys
import tempfile
import textwrap
from dataclasses import dataclass, field

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import evaporite_model as model  # noqa: E402

REPO = pathlib.Path(__file__).resolve().parent.parent
GENERATOR = "model/gen_cases.py"

SAMPLE_RATE = 60.0e6
CARRIER_FREQUENCY = 1575.42e6
CHIP_RATE = 1.023e6
SUB_LEN = 500
MAP_PAIRS = model.MAP_SUBSUMS * SUB_LEN
TRIGGER_SETUP = 0xFFFFFF
LANDING_MAX = 1000

# Irwin-Hall noise of four 16-bit uniforms: mean 131,070 and about 37,837 rms
NOISE_MEAN = 131070
NOISE_RMS = 37837
COS_TABLE = np.array([round(16384 * math.cos(2 * math.pi * i / 4096)) for i in range(4096)],
                     dtype=np.int64)


# signal synthesis
#
# Everything below is integer arithmetic on a counter-based hash, so the cases come out the
# same with any numpy version and platform.

def splitmix64(keys):
    z = keys + np.uint64(0x9E3779B97F4A7C15)
    z = (z ^ (z >> np.uint64(30))) * np.uint64(0xBF58476D1CE4E5B9)
    z = (z ^ (z >> np.uint64(27))) * np.uint64(0x94D049BB133111EB)
    return z ^ (z >> np.uint64(31))


def noise(seed, stream, count):
    keys = np.arange(count, dtype=np.uint64) ^ np.uint64((seed << 48) | (stream << 40))
    hashed = splitmix64(keys)
    total = np.zeros(count, dtype=np.int64)
    for part in range(4):
        total += ((hashed >> np.uint64(16 * part)) & np.uint64(0xFFFF)).astype(np.int64)
    return total - NOISE_MEAN


def random_codes(seed, stream, count):
    keys = np.arange(count, dtype=np.uint64) ^ np.uint64((seed << 48) | (stream << 40))
    return (splitmix64(keys) & np.uint64(3)).astype(np.int64)


def hertz_to_rate(frequency):
    """Carrier rate in 2^-32 turns a pair."""
    return int(round(frequency / SAMPLE_RATE * 2**32))


def code_rate_for(doppler):
    """Code rate in 2^-32 chips a pair for a carrier Doppler in Hz."""
    return int(round(CHIP_RATE * (1 + doppler / CARRIER_FREQUENCY) / SAMPLE_RATE * 2**32))


def quantize(value, threshold=NOISE_RMS):
    """Sign-and-magnitude 2-bit code of a value."""
    return ((value < 0).astype(np.int64) << 1) | (np.abs(value) > threshold).astype(np.int64)


def pack(direct_i, direct_q, reflected_i, reflected_q):
    return (direct_i << 6) | (direct_q << 4) | (reflected_i << 2) | reflected_q


@dataclass
class Signal:
    """A C/A signal: amplitude in noise units, code position at pair 0 in 2^-32 chips, rates
    a pair, carrier in 2^-32 turns."""
    prn: int
    amplitude: int
    code_start: int
    code_rate: int
    carrier_start: int
    carrier_rate: int

    def samples(self, pair, delay=None, extra_rate=0):
        """I and Q at pairs, optionally delayed (2^-20 samples) and shifted in Doppler."""
        code_pos = self.code_start + self.code_rate * pair
        carrier = self.carrier_start + self.carrier_rate * pair + extra_rate * pair
        if delay is not None:
            code_pos = code_pos - ((self.code_rate * delay) >> 20)
            carrier = carrier - ((self.carrier_rate * delay) >> 20)
        chips = model.ca_sign(self.prn)[(code_pos >> 32) % model.CA_LENGTH]
        angle = (carrier & model.MASK32) >> 20
        cos = COS_TABLE[angle]
        sin = COS_TABLE[(angle - 1024) % 4096]
        return (self.amplitude * chips * cos) >> 14, (self.amplitude * chips * sin) >> 14


def gnss_pairs(count, seed, direct, reflection, reflected_gain, delay_start, delay_rate,
               doppler_shift, signal_on=None):
    """Direct = signal + noise; reflected = the signal delayed, Doppler-shifted, attenuated + noise.

    delay_start and delay_rate are in 2^-20 samples and 2^-20 samples a pair; reflected_gain is
    in 1/256. signal_on switches the signal, not the noise, per pair.
    """
    pair = np.arange(count, dtype=np.int64)
    direct_i, direct_q = direct.samples(pair)
    delay = delay_start + delay_rate * pair
    echo_i, echo_q = reflection.samples(pair, delay, doppler_shift)
    echo_i = (echo_i * reflected_gain) >> 8
    echo_q = (echo_q * reflected_gain) >> 8
    if signal_on is not None:
        direct_i = direct_i * signal_on
        direct_q = direct_q * signal_on
        echo_i = echo_i * signal_on
        echo_q = echo_q * signal_on
    return pack(quantize(direct_i + noise(seed, 0, count)), quantize(direct_q + noise(seed, 1, count)),
                quantize(echo_i + noise(seed, 2, count)), quantize(echo_q + noise(seed, 3, count)))


# cases

@dataclass
class Case:
    name: str
    purpose: str
    pairs: np.ndarray
    writes: list
    tracker: bool = False
    held: bool = False
    notes: list = field(default_factory=list)


def setup(**registers):
    """Set-up writes in register order, then CTRL last."""
    control = registers.pop("CTRL")
    writes = [(None, model.ADDR[name], value & model.MASK32) for name, value in registers.items()]
    writes.append((None, model.ADDR["CTRL"], control))
    return writes


def shifts(sub_shift=0, pwr_shift=0, out_shift=0):
    return sub_shift | (pwr_shift << 8) | (out_shift << 16)


def gains(kp_carrier, ki_carrier, kp_code, ki_code):
    return kp_carrier | (ki_carrier << 8) | (kp_code << 16) | (ki_code << 24)


def samples_to_phase(samples):
    """Delay NCO value for a delay in samples (12.20)."""
    return int(round(samples * 2**20)) & model.MASK32


# Tracker settings shared by the tracking cases. The C/A code of the direct signal starts
# CODE_WAIT pairs plus a fraction of a chip after pair 0, so the replica starts close to it.
# Loop shifts of 0 and 3 are the strongest the shift-only filters allow at L = 500.
TRACK_PRN = 7
TRACK_DOPPLER = 1250.0
CODE_WAIT = 600
TRACK_GAINS = gains(0, 3, 0, 3)


def tracked_signal(prn, doppler, code_offset_chips, amplitude, carrier_start=0x12345678,
                   code_rate=None):
    code_rate = code_rate_for(doppler) if code_rate is None else code_rate
    code_start = -CODE_WAIT * code_rate - int(code_offset_chips * 2**32)
    return Signal(prn, amplitude, code_start, code_rate, carrier_start, hertz_to_rate(doppler))


def tracker_setup(carrier_offset, threshold):
    return dict(TRK_PRN=TRACK_PRN, TRK_CODE_WAIT=CODE_WAIT,
                TRK_CARR_BASE=hertz_to_rate(TRACK_DOPPLER + carrier_offset),
                TRK_CODE_BASE=code_rate_for(TRACK_DOPPLER),
                TRK_GAINS=TRACK_GAINS, TRK_LOCK_THRESH=threshold)


def reflection_pairs(count, seed, amplitude=NOISE_RMS // 2):
    """The workload's scene: a direct C/A signal and its reflection 42.3 samples later, drifting
    by 0.0004 samples a pair and 2,200 Hz off in Doppler, at half the amplitude."""
    direct = tracked_signal(TRACK_PRN, TRACK_DOPPLER, 0.1, amplitude)
    return gnss_pairs(count, seed=seed, direct=direct, reflection=direct, reflected_gain=128,
                      delay_start=samples_to_phase(REFLECTION_DELAY),
                      delay_rate=REFLECTION_DRIFT, doppler_shift=hertz_to_rate(REFLECTION_DOPPLER))


REFLECTION_DELAY = 42.3
REFLECTION_DRIFT = 419
REFLECTION_DOPPLER = 2200.0
BIN_SPACING = SAMPLE_RATE / SUB_LEN / model.MAP_SUBSUMS


def reflection_model():
    """Model registers that put the reflection at lag 20 and Doppler bin 1."""
    return dict(DLY_START=samples_to_phase(REFLECTION_DELAY - 20.0), DLY_RATE=REFLECTION_DRIFT,
                ROT_START=0, ROT_RATE=hertz_to_rate(REFLECTION_DOPPLER - BIN_SPACING))


def case_workload():
    pairs = reflection_pairs(6 * MAP_PAIRS, seed=11)
    writes = setup(SUB_LEN=SUB_LEN, AVG_M=1, SHIFTS=shifts(0, 0, 12), **reflection_model(),
                   **tracker_setup(20.0, 6000),
                   CTRL=model.CTRL_TRK_ENABLE | model.CTRL_WF_ENABLE)
    return Case("workload", "Sustained tracking of a C/A signal on noise-like samples (signal "
                "6 dB below the noise), with its reflection at lag 20 and Doppler bin 1 of every "
                "frame. M = 1, so every map leaves as a frame.", pairs, writes, tracker=True)


def case_tracker():
    maps = 18
    count = maps * MAP_PAIRS
    on = np.ones(count, dtype=np.int64)
    on[9 * MAP_PAIRS:11 * MAP_PAIRS] = 0
    on[13 * MAP_PAIRS:] = 0
    direct = tracked_signal(TRACK_PRN, TRACK_DOPPLER, 0.3, NOISE_RMS, carrier_start=0x60000000)
    pairs = gnss_pairs(count, seed=23, direct=direct, reflection=direct, reflected_gain=128,
                       delay_start=samples_to_phase(REFLECTION_DELAY), delay_rate=0,
                       doppler_shift=hertz_to_rate(REFLECTION_DOPPLER), signal_on=on)
    writes = setup(SUB_LEN=SUB_LEN, AVG_M=3, SHIFTS=shifts(0, 2, 14), **reflection_model(),
                   **tracker_setup(150.0, 10000),
                   CTRL=model.CTRL_TRK_ENABLE | model.CTRL_WF_ENABLE)
    return Case("tracker", "Tracker pull-in from 150 Hz and 0.3 chip off, lock, a two-map "
                "fade (maps 9 and 10) that does not lose lock, and loss when the signal "
                "goes for good from map 13.", pairs, writes, tracker=True)


def case_model_sweep():
    long_map = model.MAP_SUBSUMS * 600
    count = 3 * MAP_PAIRS + 5 * long_map
    pairs = reflection_pairs(count, seed=31)
    writes = setup(SUB_LEN=SUB_LEN, AVG_M=2, SHIFTS=shifts(0, 1, 12),
                   DLY_START=samples_to_phase(22.0), DLY_RATE=REFLECTION_DRIFT, DLY_D1=37,
                   DLY_D2=-1, ROT_START=0x4000_0000,
                   ROT_RATE=hertz_to_rate(REFLECTION_DOPPLER - BIN_SPACING), ROT_D1=911, ROT_D2=-5,
                   CTRL=model.CTRL_WF_ENABLE)

    # second set loaded in map 2, committed 2,000 pairs into it
    load = 2 * MAP_PAIRS
    new_set = dict(SUB_LEN=600, AVG_M=2, SHIFTS=shifts(1, 0, 13),
                   DLY_START=samples_to_phase(31.5), DLY_RATE=-2000, DLY_D1=150, DLY_D2=3,
                   ROT_START=0x9000_0000, ROT_RATE=hertz_to_rate(REFLECTION_DOPPLER + 1000.0),
                   ROT_D1=-2400, ROT_D2=17)
    writes += [(load, model.ADDR[name], value & model.MASK32) for name, value in new_set.items()]
    writes.append((load + 2000, model.ADDR["COMMIT"], 1))

    # rejected while the commit is pending; the commit in map 5 shows whether it got through
    writes.append((load + 4000, model.ADDR["DLY_RATE"], 0x7FFF_0000))
    writes.append((3 * MAP_PAIRS + 2 * long_map + 2000, model.ADDR["COMMIT"], 1))
    return Case("model_sweep", "Quadratic model sweep (D1 and D2 nonzero for delay and "
                "rotation) at M = 2, with a new set committed 2,000 pairs into map 2. Map 2 "
                "is discarded and frame 1 holds maps 3 and 4 of epoch 1 with L = 600. A "
                "DLY_RATE write while that commit is pending must be ignored, and a second "
                "commit in map 5 (discarded) reloads the same set as epoch 2 for frame 2 "
                "(maps 6 and 7).", pairs, writes,
                notes=["info line 3 gives the first epoch's L. Epochs 1 and 2 use L = 600 "
                       "(9,600 pairs a map)."])


def random_pairs(count, seed):
    """Uniformly random codes in all four components."""
    return pack(*(random_codes(seed, stream, count) for stream in range(4)))


def case_delay():
    maps = 5
    pairs = random_pairs(maps * MAP_PAIRS, seed=41)
    writes = setup(SUB_LEN=SUB_LEN, AVG_M=1, SHIFTS=shifts(0, 0, 11),
                   DLY_START=0, DLY_RATE=17 * 2**20 // MAP_PAIRS, CTRL=model.CTRL_WF_ENABLE)
    epochs = [
        # 4,094 and 4,095, then wrap to 0, 1 and 2
        dict(DLY_START=samples_to_phase(4094.5), DLY_RATE=2**20 // 2000),
        # 16 down to 0 and on to 4,095
        dict(DLY_START=samples_to_phase(16.9), DLY_RATE=-(17 * 2**20 // MAP_PAIRS)),
        # 7 and up with a growing rate
        dict(DLY_START=samples_to_phase(7.0), DLY_RATE=0, DLY_D1=2**20 // 4000, DLY_D2=5),
        # held at 4,095
        dict(DLY_START=samples_to_phase(4095.0), DLY_RATE=0, DLY_D1=0, DLY_D2=0),
    ]
    for index, registers in enumerate(epochs):
        load = index * MAP_PAIRS + 500
        writes += [(load, model.ADDR[name], value & model.MASK32) for name, value in registers.items()]
        writes.append((load + 1500, model.ADDR["COMMIT"], 1))
    return Case("delay", "Delay line on random samples: map 0 steps the delay from 0 to 16 "
                "(about 470 pairs at each value, so every value meets every word position), map 1 "
                "holds 4,094 and 4,095 and wraps to 0, 1 and 2, map 2 slips from 16 down to 0 and "
                "on to 4,095, map 3 starts at 7 with a growing rate, map 4 holds 4,095.",
                pairs, writes)


def case_delay_jump():
    maps = 3
    pairs = random_pairs(maps * MAP_PAIRS, seed=43)
    writes = setup(SUB_LEN=SUB_LEN, AVG_M=1, SHIFTS=shifts(0, 0, 11),
                   DLY_START=samples_to_phase(4000.25), DLY_RATE=0x9E3779B9, DLY_D1=0x01234567,
                   DLY_D2=0x00012345, ROT_RATE=0x2345_6789, CTRL=model.CTRL_WF_ENABLE)
    return Case("delay_jump", "The delay jumps by about 2,500 samples at every pair, with the "
                "jump changing at every sub-sum, and reads before pair 0 in the first 4,096 "
                "pairs. The interface allows any change from one pair to the next.", pairs, writes)


def case_fullscale():
    sub_len = 1000
    map_pairs = model.MAP_SUBSUMS * sub_len
    count = 5 * map_pairs
    lag = 20
    sign = random_codes(51, 0, count + lag) & 2
    direct = sign[lag:] | 1
    reflected = sign[:count] | 1
    pairs = pack(direct, direct, reflected, reflected)
    writes = setup(SUB_LEN=sub_len, AVG_M=3, SHIFTS=shifts(0, 7, 12), CTRL=model.CTRL_WF_ENABLE)
    writes += [(2 * map_pairs + 1000, model.ADDR["AVG_M"], 2),
               (2 * map_pairs + 1000, model.ADDR["SHIFTS"], shifts(0, 0, 16)),
               (2 * map_pairs + 2000, model.ADDR["COMMIT"], 1)]
    return Case("fullscale", "Full-scale coherent input: direct and reflected are the same "
                "+-3 +-3j sequence, 20 samples apart, so lag 20 saturates its sub-sums (L = 1,000). "
                "Frame 0 (M = 3, PWR_SHIFT 7) saturates in the average and clips at the output; "
                "frame 1 (M = 2, PWR_SHIFT 0, OUT_SHIFT 16) saturates the power and gives 0xFFFF "
                "without clipping.", pairs, writes)


def case_avg_busy():
    maps = 8
    pairs = reflection_pairs(maps * MAP_PAIRS, seed=61)
    writes = setup(SUB_LEN=SUB_LEN, AVG_M=2, SHIFTS=shifts(0, 1, 12), **reflection_model(),
                   CTRL=0)
    writes.append((4 * MAP_PAIRS + 6500, model.ADDR["CTRL"], model.CTRL_WF_ENABLE))
    return Case("avg_busy", "WF_ENABLE is 0 at the start, so the average of maps 0 and 1 waits "
                "in the readout half and the average of maps 2 and 3 is dropped. WF_ENABLE is set "
                "6,500 pairs into map 4; the waiting frame goes out, then maps 4 and 5 (flagged) "
                "and maps 6 and 7.", pairs, writes)


def case_ppm():
    maps = 12
    pairs = reflection_pairs(maps * MAP_PAIRS, seed=71)
    writes = setup(SUB_LEN=SUB_LEN, AVG_M=1, SHIFTS=shifts(0, 0, 12), **reflection_model(),
                   CTRL=model.CTRL_WF_ENABLE)
    return Case("ppm_slow", "An ordinary scene for the runs with the sample clock 100 ppm "
                "below and above half the core clock.", pairs, writes,
                notes=["At -100 ppm no pair drops and every frame is exact.",
                       "At +100 ppm the FIFO gains one pair in 10,000. It is 8 deep, but the "
                       "write side sees a read two sample clocks late and the core sees a write "
                       "two core clocks late, so the model's FIFO function puts the first drop "
                       "near pair 47,000 (phase-dependent). Frames 0 to 3, whose maps end by pair "
                       "32,000 with a backlog of 3.2 pairs, are exact at +100 ppm. Later frames "
                       "are only counted, and a frame whose maps saw a drop carries flag bit 2 "
                       "and its drop count."])


# The bench makes a held write with the sample clock stopped after pair trigger + 1, so it
# lands exactly where the model's landing of 1 puts it.
def held_trigger(pair):
    """Trigger of a held write that lands just before pair."""
    return pair - 2


SWEEP_PRNS = range(1, 33)
SWEEP_SLOW_FROM = 24


def case_prn_sweep():
    # An error that flips bit 9 of the code phase in every core cycle cancels while pairs come
    # two cycles apart. With pairs three cycles apart and the rate's low 10 bits at 512 it moves
    # the code by 512 every pair, which is enough to shift code edges within a map.
    code_rate = (code_rate_for(TRACK_DOPPLER) & ~0x3FF) | 0x200
    segments = []
    writes = setup(SUB_LEN=SUB_LEN, AVG_M=1, SHIFTS=shifts(0, 0, 15),
                   DLY_START=samples_to_phase(REFLECTION_DELAY - 20.0), DLY_RATE=0, ROT_START=0,
                   ROT_RATE=hertz_to_rate(REFLECTION_DOPPLER - BIN_SPACING),
                   TRK_PRN=SWEEP_PRNS[0], TRK_CODE_WAIT=CODE_WAIT,
                   TRK_CARR_BASE=hertz_to_rate(TRACK_DOPPLER), TRK_CODE_BASE=code_rate,
                   TRK_GAINS=TRACK_GAINS, TRK_LOCK_THRESH=10000,
                   CTRL=model.CTRL_TRK_ENABLE | model.CTRL_WF_ENABLE)
    for index, prn in enumerate(SWEEP_PRNS):
        # a signal of its own in every map, 0.2 chip behind the restarted replica
        direct = tracked_signal(prn, TRACK_DOPPLER, 0.2, NOISE_RMS, carrier_start=0,
                                code_rate=code_rate)
        segments.append(gnss_pairs(MAP_PAIRS, seed=100 + prn, direct=direct, reflection=direct,
                                   reflected_gain=128,
                                   delay_start=samples_to_phase(REFLECTION_DELAY), delay_rate=0,
                                   doppler_shift=hertz_to_rate(REFLECTION_DOPPLER)))
        if index > 0:
            trigger = held_trigger(index * MAP_PAIRS)
            writes += [(trigger, model.ADDR["TRK_PRN"], prn),
                       (trigger, model.ADDR["CTRL"], model.CTRL_WF_ENABLE),
                       (trigger, model.ADDR["CTRL"], model.CTRL_TRK_ENABLE | model.CTRL_WF_ENABLE)]
    return Case("prn_sweep", "C/A codes of PRNs 1 to 32, one a map. Each map carries a direct "
                "signal of its own PRN at the noise level, 0.2 chip behind the replica, and its "
                "reflection. Between maps the sample clock stops, and TRK_PRN is written and "
                "TRK_ENABLE cleared and set again, so the tracker restarts exactly at the first "
                "pair of every map and its dump at the map's end holds only that PRN.",
                np.concatenate(segments), writes, tracker=True, held=True,
                notes=["Every write after the set-up is held: the bench stops the sample clock "
                       "after pair trigger + 1, makes the write and starts the clock again. The "
                       "landing window does not apply.",
                       f"TRK_CODE_BASE has its low 10 bits at 512. The bench takes the pairs of "
                       f"maps {SWEEP_SLOW_FROM} to {len(SWEEP_PRNS) - 1} three core cycles "
                       f"apart, where an error in bit 9 of the code phase shifts code edges "
                       f"within a map."])


def build_cases():
    return [case_workload(), case_tracker(), case_model_sweep(), case_delay(), case_delay_jump(),
            case_fullscale(), case_avg_busy(), case_ppm(), case_prn_sweep()]


# output

NAMES = {address: name for name, address in model.ADDR.items()}


def hex_lines(values, digits):
    return "".join(f"{int(value) & ((1 << (4 * digits)) - 1):0{digits}X}\n" for value in values)


def variants(case, lanes, rate_lag):
    """Runs at both ends of the write landing window and of the transform latency."""
    results = []
    for landing in (1,) if case.held else (1, LANDING_MAX):
        for latency in (model.TRANSFORM_LATENCY_MIN, model.TRANSFORM_LATENCY_MAX):
            results.append(model.run(case.pairs, case.writes, lanes=lanes, landing=landing,
                                     transform_latency=latency, rate_lag=rate_lag))
    return results


def check_timing(case, results):
    """Every run must give the same frames and tracker dumps."""
    reference = results[0]
    for result in results[1:]:
        if [frame.data for frame in result.frames] != [frame.data for frame in reference.frames]:
            raise ValueError(f"{case.name}: the frames depend on write landing or transform time")
        if [vars(dump) for dump in result.dumps] != [vars(dump) for dump in reference.dumps]:
            raise ValueError(f"{case.name}: the tracker dumps depend on write landing")


def readme(case, result, lanes, first, rate_lag):
    maps = result.maps
    size = len(result.frames[0].data) if result.frames else 0
    lines = [case.name, "=" * len(case.name), "",
             f"Generated by ``{GENERATOR}`` with LANES = {lanes}. Do not edit.", "",
             textwrap.fill(case.purpose, 96), "",
             textwrap.fill(f"The case has {len(case.pairs):,} pairs in {len(maps)} maps and "
                           f"{len(result.frames)} expected frames of {size:,} bytes. Frames are "
                           f"compared from index {first}, and the model drops "
                           f"{result.dropped_averages} of the completed averages.", 96), ""]
    if case.tracker:
        states = ", ".join(str(dump.state) for dump in result.dumps)
        lines += [textwrap.fill(f"The tracker states after dumps 0 to {len(result.dumps) - 1} "
                                f"are {states}. New loop rates are used from the NCO addition "
                                f"of pair {rate_lag} of the next map on (pair 0 is its first).",
                                96), ""]
    lines += ["========= ================= ============", "Trigger   Register          Data",
              "========= ================= ============"]
    for trigger, address, data in case.writes:
        when = "set-up" if trigger is None else f"{trigger:,}"
        lines.append(f"{when:<9} {NAMES.get(address, hex(address)):<17} 0x{data:08X}")
    lines += ["========= ================= ============", ""]
    lines += ["Frames:", ""]
    for frame in result.frames:
        lines.append(f"- frame {frame.sequence}: maps {', '.join(str(m) for m in frame.maps)}, "
                     f"epoch {frame.epoch}, flags 0x{frame.flags:X}, M {frame.avg_m}")
    lines.append("")
    for note in case.notes:
        lines += [textwrap.fill(note, 96), ""]
    return "\n".join(lines)


def write_case(case, lanes, root, rate_lag=0):
    results = variants(case, lanes, rate_lag)
    check_timing(case, results)
    result = results[0]
    first = 0
    frame_bytes = model.HEADER_BYTES + 64 * lanes
    folder = root / case.name
    folder.mkdir(parents=True, exist_ok=True)
    banner = f"// generated by {GENERATOR}, case {case.name}, LANES={lanes}; do not edit\n"

    (folder / "pairs.hex").write_text(banner + hex_lines(case.pairs, 2))
    words = []
    for trigger, address, data in case.writes:
        trigger = TRIGGER_SETUP if trigger is None else trigger
        words.append((trigger << 40) | (address << 32) | data)
    words.append((1 << 64) - 1)
    (folder / "writes.hex").write_text(banner + hex_lines(words, 16))
    frame_data = b"".join(frame.data for frame in result.frames)
    (folder / "frames.hex").write_text(banner + hex_lines(frame_data, 2))
    info = [len(case.pairs), len(result.frames), frame_bytes, result.maps[0].settings.sub_len,
            lanes, first]
    (folder / "info.hex").write_text(banner + hex_lines(info, 8))
    if case.tracker:
        values = []
        for dump in result.dumps:
            values += [dump.state, dump.carr_rate, dump.code_rate, dump.prompt_i]
        (folder / "trk.hex").write_text(banner + hex_lines(values, 8))
    (folder / "README.rst").write_text(readme(case, result, lanes, first, rate_lag))
    return result, first


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lanes", type=int, default=24, help="LANES, 24 to 32")
    parser.add_argument("--out", type=pathlib.Path, default=REPO / "tests" / "cases")
    parser.add_argument("--only", nargs="*", help="case names")
    parser.add_argument("--trk-rate-lag", type=int, default=0,
                        help="pairs after a dump that still use the old tracker rates")
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a scratch folder and compare with --out")
    arguments = parser.parse_args()
    if not 24 <= arguments.lanes <= 32:
        parser.error("LANES must be 24 to 32")
    target = arguments.out
    if arguments.check:
        scratch = tempfile.TemporaryDirectory()
        target = pathlib.Path(scratch.name)
    for case in build_cases():
        if arguments.only and case.name not in arguments.only:
            continue
        result, first = write_case(case, arguments.lanes, target, arguments.trk_rate_lag)
        states = "".join(str(dump.state) for dump in result.dumps) or "off"
        print(f"{case.name}: {len(case.pairs)} pairs, {len(result.maps)} maps, "
              f"{len(result.frames)} frames, {result.dropped_averages} dropped, "
              f"first compared {first}, tracker {states}")
    if arguments.check:
        stale = []
        for path in sorted(target.rglob("*")):
            if path.is_file():
                committed = arguments.out / path.relative_to(target)
                if not committed.exists() or committed.read_bytes() != path.read_bytes():
                    stale.append(str(committed))
        for path in stale:
            print(f"differs: {path}")
        print(f"{len(stale)} files differ")
        sys.exit(1 if stale else 0)


if __name__ == "__main__":
    main()
