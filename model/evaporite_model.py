"""Bit-exact reference model of Evaporite-GRC, from sample pairs to frame bytes and tracker dumps."""

from dataclasses import dataclass, field

import numpy as np

MASK32 = 0xFFFFFFFF
FULL32 = (1 << 32) - 1

# sample codes
SAMPLE_VALUE = np.array([1, 3, -1, -3], dtype=np.int64)

# rotation table, (a, b) at index k
ROTATION = ((3, 1), (1, 3), (-1, 3), (-3, 1), (-3, -1), (-1, -3), (1, -3), (3, -1))
ROT_A = np.array([a for a, _ in ROTATION], dtype=np.int64)
ROT_B = np.array([b for _, b in ROTATION], dtype=np.int64)

# Doppler twiddles, round(128 cos) and round(128 sin) at u = 0..15
TWIDDLE_COS = (128, 118, 91, 49, 0, -49, -91, -118, -128, -118, -91, -49, 0, 49, 91, 118)
TWIDDLE_SIN = (0, 49, 91, 118, 128, 118, 91, 49, 0, -49, -91, -118, -128, -118, -91, -49)

# G2 phase selector taps of the GPS C/A code, PRN 1 to 32
CA_TAPS = (
    (2, 6), (3, 7), (4, 8), (5, 9), (1, 9), (2, 10), (1, 8), (2, 9),
    (3, 10), (2, 3), (3, 4), (5, 6), (6, 7), (7, 8), (8, 9), (9, 10),
    (1, 4), (2, 5), (3, 6), (4, 7), (5, 8), (6, 9), (1, 3), (4, 6),
    (5, 7), (6, 8), (7, 9), (8, 10), (1, 6), (2, 7), (3, 8), (4, 9),
)
CA_LENGTH = 1023

FIFO_DEPTH = 8
MAP_SUBSUMS = 16
FRAME_START = 0xE7
HEADER_BYTES = 8

# register addresses
ADDR = {
    "ID": 0x00, "CTRL": 0x01, "STATUS": 0x02, "IRQ_ENABLE": 0x03, "COMMIT": 0x04,
    "BIST_START": 0x05, "SUB_LEN": 0x08, "AVG_M": 0x09, "SHIFTS": 0x0A,
    "DLY_START": 0x0B, "DLY_RATE": 0x0C, "DLY_D1": 0x0D, "DLY_D2": 0x0E,
    "ROT_START": 0x0F, "ROT_RATE": 0x10, "ROT_D1": 0x11, "ROT_D2": 0x12,
    "TRK_PRN": 0x18, "TRK_CODE_WAIT": 0x19, "TRK_CARR_BASE": 0x1A, "TRK_CODE_BASE": 0x1B,
    "TRK_GAINS": 0x1C, "TRK_LOCK_THRESH": 0x1D,
}
SHADOWED = tuple(range(0x08, 0x13))
WRITABLE = (0x01, 0x03) + SHADOWED + tuple(range(0x18, 0x1E))
RESET_VALUE = {0x01: 0x00000001, 0x08: 3750, 0x09: 1, 0x18: 1, 0x1B: 0x045D6388,
               0x1C: 0x0E0C100A, 0x1D: 0x00000800}

CTRL_SOFT_RESET = 1
CTRL_TRK_ENABLE = 2
CTRL_WF_ENABLE = 4

# Timing of the frame path in core cycles, used only to decide whether a completed average
# finds the readout half busy. The transform may finish anywhere inside its budget.
TRANSFORM_LATENCY_MIN = 600
TRANSFORM_LATENCY_MAX = 12000
FRAME_START_LATENCY = 16
CYCLES_PER_BYTE = 4
CYCLES_PER_PAIR = 2


def sat16(value):
    return np.clip(value, -32768, 32767)


# sample decode

def decode_pairs(pairs):
    """Split 8-bit pairs into the values of dir_i, dir_q, ref_i, ref_q."""
    pairs = np.asarray(pairs, dtype=np.int64)
    return tuple(SAMPLE_VALUE[(pairs >> shift) & 3] for shift in (6, 4, 2, 0))


def rotate(value_i, value_q, index):
    """y = r * (a - jb) with (a, b) from the rotation table at index."""
    a = ROT_A[index]
    b = ROT_B[index]
    return value_i * a + value_q * b, value_q * a - value_i * b


# C/A code

def ca_code(prn):
    """The 1,023 chips of a GPS C/A code as bits (0 or 1); PRN outside 1..32 acts as 1."""
    if prn < 1 or prn > 32:
        prn = 1
    tap1, tap2 = CA_TAPS[prn - 1]
    g1 = [1] * 10
    g2 = [1] * 10
    chips = []
    for _ in range(CA_LENGTH):
        chips.append(g1[9] ^ g2[tap1 - 1] ^ g2[tap2 - 1])
        g1_feedback = g1[2] ^ g1[9]
        g2_feedback = g2[1] ^ g2[2] ^ g2[5] ^ g2[7] ^ g2[8] ^ g2[9]
        g1 = [g1_feedback] + g1[:9]
        g2 = [g2_feedback] + g2[:9]
    return np.array(chips, dtype=np.int64)


def ca_sign(prn):
    """Chips as values: bit 0 is +1 and bit 1 is -1."""
    return 1 - 2 * ca_code(prn)


# model NCO

class ModelNco:
    """Phase accumulator with a rate stepped by first and second differences at each sub-sum end."""

    def __init__(self, start, rate, d1, d2):
        self.load(start, rate, d1, d2)

    def load(self, start, rate, d1, d2):
        self.phase = start & MASK32
        self.rate = rate & MASK32
        self.d1 = d1 & MASK32
        self.d2 = d2 & MASK32

    def run(self, length):
        """Phases of the next length pairs; the rate is constant over them."""
        steps = np.arange(length, dtype=np.uint64) * np.uint64(self.rate)
        phases = (steps + np.uint64(self.phase)) & np.uint64(MASK32)
        self.phase = (self.phase + self.rate * length) & MASK32
        return phases.astype(np.int64)

    def step(self):
        self.rate = (self.rate + self.d1) & MASK32
        self.d1 = (self.d1 + self.d2) & MASK32


# settings

@dataclass
class Settings:
    sub_len: int
    avg_m: int
    sub_shift: int
    pwr_shift: int
    out_shift: int
    dly: tuple
    rot: tuple

    @classmethod
    def from_registers(cls, regs):
        shifts = regs[0x0A]
        return cls(
            sub_len=max(regs[0x08] & 0x1FFF, 500),
            avg_m=(regs[0x09] & 0xFF) or 1,
            sub_shift=shifts & 0x7,
            pwr_shift=(shifts >> 8) & 0xF,
            out_shift=(shifts >> 16) & 0x1F,
            dly=tuple(regs[a] for a in (0x0B, 0x0C, 0x0D, 0x0E)),
            rot=tuple(regs[a] for a in (0x0F, 0x10, 0x11, 0x12)),
        )


def reset_registers():
    regs = {address: 0 for address in range(0x80)}
    regs.update(RESET_VALUE)
    return regs


# delay line and lanes

def delay_line(direct_codes, delays, first):
    """c(n) = x(n - d(n)) for pairs first..first+len(delays)-1; samples before pair 0 read as code 00."""
    index = np.arange(first, first + len(delays), dtype=np.int64) - delays
    return np.where(index >= 0, direct_codes[np.maximum(index, 0)], 0)


def lane_sums(y_i, y_q, chain_i, chain_q, first, sub_len, lags):
    """21-bit accumulator values A of every lag and sub-sum of one map, shape (lags, 16).

    chain_i and chain_q hold c values of pairs -lags..first+len-1, offset by lags.
    """
    count = len(y_i)
    pair = np.arange(first, first + count, dtype=np.int64)
    lag = np.arange(lags, dtype=np.int64)
    index = pair[None, :] - lag[:, None] + lags
    c_i = chain_i[index]
    c_q = chain_q[index]
    product_i = y_i[None, :] * c_i + y_q[None, :] * c_q
    product_q = y_q[None, :] * c_i - y_i[None, :] * c_q
    acc_i = product_i.reshape(lags, MAP_SUBSUMS, sub_len).sum(axis=2)
    acc_q = product_q.reshape(lags, MAP_SUBSUMS, sub_len).sum(axis=2)
    assert np.abs(acc_i).max() < (1 << 20) and np.abs(acc_q).max() < (1 << 20)
    return acc_i, acc_q


def drain_words(sub_i, sub_q, subsum):
    """Sub-sum bank words of one sub-sum, as {address: 64-bit word}.

    Lane j holds lags 2j and 2j+1; address {subsum[3:0], lane[4:0]}.
    """
    words = {}
    for lane in range(len(sub_i) // 2):
        parts = (sub_i[2 * lane], sub_q[2 * lane], sub_i[2 * lane + 1], sub_q[2 * lane + 1])
        word = 0
        for position, part in enumerate(parts):
            word |= (int(part) & 0xFFFF) << (16 * position)
        words[(subsum << 5) | lane] = word
    return words


# Doppler transform

def twiddle_matrices():
    t = np.arange(MAP_SUBSUMS)
    u = (t[:, None] * t[None, :]) % MAP_SUBSUMS
    return np.array(TWIDDLE_COS, dtype=np.int64)[u], np.array(TWIDDLE_SIN, dtype=np.int64)[u]


TWIDDLE_C, TWIDDLE_S = twiddle_matrices()


def doppler_bins(sub_i, sub_q):
    """Exact 16-point transform of each lag's sub-sums, shape (lags, 16) -> (XI, XQ)."""
    x_i = sub_i @ TWIDDLE_C + sub_q @ TWIDDLE_S
    x_q = sub_q @ TWIDDLE_C - sub_i @ TWIDDLE_S
    return x_i, x_q


def scaled_power(sub_i, sub_q, pwr_shift):
    """Q of each lag and bin and whether any saturated."""
    x_i, x_q = doppler_bins(sub_i, sub_q)
    b_i = x_i >> 7
    b_q = x_q >> 7
    power = b_i * b_i + b_q * b_q
    scaled = power >> pwr_shift
    saturated = bool((scaled > FULL32).any())
    return np.minimum(scaled, FULL32), saturated


# tracker

@dataclass
class Dump:
    state: int
    dumps: int
    carr_rate: int
    code_rate: int
    prompt_i: int
    prompt_q: int
    early: int
    late: int
    last_pair: int


class Tracker:
    """GPS L1 C/A tracker: carrier and code NCOs, early/prompt/late, loops and lock state.

    rate_lag is the number of pairs after a dump whose NCO additions still use the old rates.
    The interface gives only a 5-cycle bound, so the model takes 0 (new rates from the first pair
    of the next map) until the specification names the pair.
    """

    def __init__(self, regs, rate_lag=0):
        self.rate_lag = rate_lag
        self.state = 0
        self.dumps = 0
        self.records = []
        self.start(regs)
        self.state = 0

    def start(self, regs):
        self.code = ca_sign(regs[0x18] & 0x3F)
        self.wait = regs[0x19] & 0xFFFF
        self.carr_base = regs[0x1A]
        self.code_base = regs[0x1B]
        self.carr_rate = self.carr_base & MASK32
        self.code_rate = self.code_base & MASK32
        self.old_rates = None
        self.old_count = 0
        self.carr_int = 0
        self.code_int = 0
        self.carr_phase = 0
        self.code_pos = 0
        self.code_started = False
        self.good_run = 0
        self.bad_run = 0
        self.state = 1
        self.dumps = 0
        self.clear_sums()

    def clear_sums(self):
        self.sums = np.zeros(6, dtype=np.int64)

    def run(self, dir_i, dir_q, first):
        """Take pairs; dir_i and dir_q are values of consecutive pairs from pair first."""
        if self.state == 0:
            return
        position = 0
        total = len(dir_i)
        while position < total:
            if self.old_count > 0:
                length = min(self.old_count, total - position)
                carr_rate, code_rate = self.old_rates
                self.old_count -= length
            else:
                length = total - position
                carr_rate, code_rate = self.carr_rate, self.code_rate
            self._run_chunk(dir_i[position:position + length], dir_q[position:position + length],
                            carr_rate, code_rate)
            position += length

    def _run_chunk(self, dir_i, dir_q, carr_rate, code_rate):
        count = len(dir_i)
        steps = np.arange(count, dtype=np.int64)
        carr = (self.carr_phase + carr_rate * steps) & MASK32
        self.carr_phase = (self.carr_phase + carr_rate * count) & MASK32
        y_i, y_q = rotate(dir_i, dir_q, carr >> 29)

        # pairs still waiting for the code to start add nothing
        waiting = min(self.wait, count)
        self.wait -= waiting
        running = count - waiting
        if running == 0:
            return
        y_i = y_i[waiting:]
        y_q = y_q[waiting:]
        period = CA_LENGTH << 32
        pos = (self.code_pos + code_rate * steps[:running]) % period
        self.code_pos = (self.code_pos + code_rate * running) % period
        chip = pos >> 32
        half = (pos >> 31) & 1
        early = self.code[(chip + half) % CA_LENGTH]
        prompt = self.code[chip]
        late = self.code[(chip - 1 + half) % CA_LENGTH].copy()
        # the late replica has no previous chip until the first half chip has passed
        if not self.code_started:
            unborn = np.cumsum((chip != 0) | (half != 0)) == 0
            late[unborn] = 0
            self.code_started = not bool(unborn.all())
        self.sums += np.array([
            (early * y_i).sum(), (early * y_q).sum(),
            (prompt * y_i).sum(), (prompt * y_q).sum(),
            (late * y_i).sum(), (late * y_q).sum(),
        ])

    def dump(self, regs, last_pair):
        if self.state == 0:
            return None
        early_i, early_q, prompt_i, prompt_q, late_i, late_q = (int(v) for v in self.sums)
        self.clear_sums()
        gains = regs[0x1C]
        kp_c = gains & 0x1F
        ki_c = (gains >> 8) & 0x1F
        kp_d = (gains >> 16) & 0x1F
        ki_d = (gains >> 24) & 0x1F

        # discriminators
        early = abs(early_i) + abs(early_q)
        late = abs(late_i) + abs(late_q)
        code_error = early - late
        carr_error = prompt_q if prompt_i >= 0 else -prompt_q

        # loop filters
        self.old_rates = (self.carr_rate, self.code_rate)
        self.old_count = self.rate_lag
        self.carr_int = (self.carr_int + (carr_error >> ki_c)) & MASK32
        self.carr_rate = (regs[0x1A] + self.carr_int + (carr_error >> kp_c)) & MASK32
        self.code_int = (self.code_int + (code_error >> ki_d)) & MASK32
        self.code_rate = (regs[0x1B] + self.code_int + (code_error >> kp_d)) & MASK32

        # lock
        threshold = regs[0x1D] & 0xFFFFFF
        good = abs(prompt_i) >= threshold and abs(prompt_i) >= 2 * abs(prompt_q)
        if self.state == 1:
            self.good_run = self.good_run + 1 if good else 0
            if self.good_run >= 4:
                self.state = 2
                self.good_run = 0
                self.bad_run = 0
        else:
            self.bad_run = 0 if good else self.bad_run + 1
            if self.bad_run >= 4:
                self.state = 1
                self.good_run = 0
                self.bad_run = 0
        self.dumps = min(self.dumps + 1, 255)
        record = Dump(self.state, self.dumps, self.carr_rate, self.code_rate, prompt_i, prompt_q,
                      early, late, last_pair)
        self.records.append(record)
        return record


# sample FIFO

def fifo_take(arrival_times, core_period, depth=FIFO_DEPTH, sync_stages=2, slot=2):
    """Which pairs the chip takes and which it drops, for pairs arriving at arrival_times (ns).

    A pair that arrives when the write side sees the FIFO full is dropped. The write side sees a
    read only after sync_stages sample periods, and the core sees a write after sync_stages core
    periods and takes at most one pair per slot core cycles. Returns (taken, dropped) index arrays.
    The exact pair at which the first drop comes depends on clock phases that no bench controls,
    so this answers how many pairs drop and roughly when, not which.
    """
    arrival_times = np.asarray(arrival_times, dtype=float)
    sample_period = arrival_times[1] - arrival_times[0] if len(arrival_times) > 1 else core_period
    read_times = []
    taken = []
    dropped = []
    next_slot = 0.0
    seen = 0
    for index, time in enumerate(arrival_times):
        # reads the write side can see at this edge
        limit = time - sync_stages * sample_period
        while seen < len(read_times) and read_times[seen] <= limit:
            seen += 1
        if len(taken) - seen >= depth:
            dropped.append(index)
            continue
        visible = time + sync_stages * core_period
        slot_time = max(next_slot, np.ceil(visible / core_period) * core_period)
        read_times.append(slot_time)
        next_slot = slot_time + slot * core_period
        taken.append(index)
    return np.array(taken, dtype=np.int64), np.array(dropped, dtype=np.int64)


# chip

@dataclass
class MapResult:
    index: int
    first_pair: int
    last_pair: int
    epoch: int
    settings: Settings
    restart: bool
    drops: int
    sub_i: np.ndarray = field(repr=False)
    sub_q: np.ndarray = field(repr=False)
    power: np.ndarray = field(repr=False)
    power_saturated: bool = False
    delays: np.ndarray = field(repr=False, default=None)
    rot_index: np.ndarray = field(repr=False, default=None)


@dataclass
class Frame:
    sequence: int
    epoch: int
    flags: int
    avg_m: int
    drops: int
    maps: tuple
    complete_cycle: int
    start_cycle: int
    data: bytes = field(repr=False)


@dataclass
class Result:
    maps: list
    frames: list
    dumps: list
    dropped_averages: int
    final_epoch: int


def run(pairs, writes, lanes=32, landing=1, transform_latency=TRANSFORM_LATENCY_MAX,
        rate_lag=0, drop_pairs=None):
    """Run the chip over pairs (taken pairs, pair 0 first) and host writes.

    writes: list of (trigger, address, data); trigger None is a write during the initial soft
    reset. A write with trigger t lands after pair t + landing has been taken.
    drop_pairs: for each dropped pair, the index of the first pair taken after the drop reaches
    the core.
    """
    pairs = np.asarray(pairs, dtype=np.int64)
    dir_i, dir_q, ref_i, ref_q = decode_pairs(pairs)
    direct_code = (pairs >> 4) & 0xF
    lags = 2 * lanes

    # set-up writes in soft reset
    regs = reset_registers()
    timed = []
    for trigger, address, data in writes:
        if trigger is None:
            if address in WRITABLE:
                regs[address] = data & MASK32
        else:
            timed.append((trigger + landing, address, data & MASK32))
    if regs[0x01] & CTRL_SOFT_RESET:
        raise ValueError("set-up must end with SOFT_RESET cleared")
    timed.sort(key=lambda item: item[0])
    shadow = {address: regs[address] for address in SHADOWED}
    active = Settings.from_registers(regs)
    epoch = 0
    pending = False
    wf_events = [(0, bool(regs[0x01] & CTRL_WF_ENABLE))]

    tracker = Tracker(regs, rate_lag)
    if regs[0x01] & CTRL_TRK_ENABLE:
        tracker.start(regs)

    dly_nco = ModelNco(*active.dly)
    rot_nco = ModelNco(*active.rot)

    chain_i = np.ones(lags + len(pairs), dtype=np.int64)
    chain_q = np.ones(lags + len(pairs), dtype=np.int64)
    drops_before = np.zeros(len(pairs) + 1, dtype=np.int64)
    if drop_pairs is not None:
        np.add.at(drops_before, np.asarray(drop_pairs, dtype=np.int64), 1)
    drop_total = np.concatenate([[0], np.cumsum(drops_before)])

    maps = []
    write_index = 0
    first = 0
    restart = True

    def land_writes(upto):
        """Apply the writes that land before pair upto is taken."""
        nonlocal write_index, pending
        while write_index < len(timed) and timed[write_index][0] < upto:
            at, address, data = timed[write_index]
            write_index += 1
            if address == 0x04:
                pending = pending or bool(data & 1)
            elif address in SHADOWED:
                if not pending:
                    shadow[address] = data
            elif address == 0x01:
                if data & CTRL_SOFT_RESET:
                    raise ValueError("soft reset in mid-run is not modelled")
                enabling = bool(data & CTRL_TRK_ENABLE) and not regs[0x01] & CTRL_TRK_ENABLE
                regs[0x01] = data
                wf_events.append(((at + 1) * CYCLES_PER_PAIR, bool(data & CTRL_WF_ENABLE)))
                control.append("start" if enabling else "stop" if not data & CTRL_TRK_ENABLE else "")
            elif address in WRITABLE:
                regs[address] = data

    def tracker_control():
        for action in control:
            if action == "start":
                tracker.start(regs)
            elif action == "stop":
                tracker.state = 0
        control.clear()

    control = []

    while first + MAP_SUBSUMS * active.sub_len <= len(pairs):
        settings = active
        length = MAP_SUBSUMS * settings.sub_len
        last = first + length - 1

        # model NCOs
        delays = np.empty(length, dtype=np.int64)
        rot_index = np.empty(length, dtype=np.int64)
        for sub in range(MAP_SUBSUMS):
            span = slice(sub * settings.sub_len, (sub + 1) * settings.sub_len)
            delays[span] = dly_nco.run(settings.sub_len) >> 20
            rot_index[span] = rot_nco.run(settings.sub_len) >> 29
            if sub < MAP_SUBSUMS - 1:
                dly_nco.step()
                rot_nco.step()

        # writes landing during the map; the tracker is split where CTRL changes
        position = first
        while position <= last:
            land_writes(position)
            tracker_control()
            end = last
            if write_index < len(timed):
                end = min(last, max(timed[write_index][0], position))
            tracker.run(dir_i[position:end + 1], dir_q[position:end + 1], position)
            position = end + 1

        # delay line and rotation
        c_codes = delay_line(direct_code, delays, first)
        chain_i[lags + first:lags + last + 1] = SAMPLE_VALUE[c_codes >> 2]
        chain_q[lags + first:lags + last + 1] = SAMPLE_VALUE[c_codes & 3]
        y_i, y_q = rotate(ref_i[first:last + 1], ref_q[first:last + 1], rot_index)

        # lanes and drain
        acc_i, acc_q = lane_sums(y_i, y_q, chain_i, chain_q, first, settings.sub_len, lags)
        sub_i = sat16(acc_i >> settings.sub_shift)
        sub_q = sat16(acc_q >> settings.sub_shift)
        power, power_saturated = scaled_power(sub_i, sub_q, settings.pwr_shift)
        drops = int(drop_total[last + 1] - drop_total[first])
        maps.append(MapResult(len(maps), first, last, epoch, settings, restart, drops,
                              sub_i, sub_q, power, power_saturated, delays, rot_index))

        tracker.dump(regs, last)

        # map boundary
        restart = False
        if pending:
            for address in SHADOWED:
                regs[address] = shadow[address]
            active = Settings.from_registers(regs)
            dly_nco.load(*active.dly)
            rot_nco.load(*active.rot)
            epoch = (epoch + 1) & 0xFF
            pending = False
            restart = True
        else:
            dly_nco.step()
            rot_nco.step()
        first = last + 1

    frames, dropped = build_frames(maps, lanes, wf_events, transform_latency)
    return Result(maps, frames, tracker.records, dropped, epoch)


def wf_enabled_from(wf_events, cycle):
    """First core cycle at or after cycle at which WF_ENABLE is 1, or None."""
    state = False
    for time, value in sorted(wf_events, key=lambda event: event[0]):
        if time <= cycle:
            state = value
        elif state:
            return cycle
        elif value:
            return time
    return cycle if state else None


def build_frames(maps, lanes, wf_events, transform_latency):
    """Average the maps and turn completed averages into frames, dropping those that find the
    readout half busy."""
    frame_bytes = HEADER_BYTES + 2 * lanes * MAP_SUBSUMS * 2
    frames = []
    dropped = 0
    drop_flag = False
    busy_until = -1
    sequence = 0
    average = None
    members = []
    saturated = False
    for item in maps:
        if item.restart or average is None:
            average = None
            members = []
            saturated = False
        saturated |= item.power_saturated
        if average is None:
            average = item.power.copy()
        else:
            total = average + item.power
            saturated |= bool((total > FULL32).any())
            average = np.minimum(total, FULL32)
        members.append(item)
        if len(members) < item.settings.avg_m:
            continue

        # average complete
        complete = (item.last_pair + 1) * CYCLES_PER_PAIR + transform_latency
        busy = busy_until is None or busy_until > complete
        if busy:
            dropped += 1
            drop_flag = True
        else:
            start = wf_enabled_from(wf_events, max(complete, busy_until) + FRAME_START_LATENCY)
            bins = average >> item.settings.out_shift
            clipped = bool((bins > 0xFFFF).any())
            bins = np.minimum(bins, 0xFFFF)
            drops = sum(m.drops for m in members)
            flags = (int(saturated) | (int(clipped) << 1) | (int(drops > 0) << 2)
                     | (int(drop_flag) << 3))
            header = bytes([FRAME_START, (2 * lanes) & 0xFF, sequence & 0xFF, item.epoch, flags,
                            item.settings.avg_m, min(drops, 0xFFFF) >> 8, min(drops, 0xFFFF) & 0xFF])
            body = bins.astype(">u2").tobytes()
            data = header + body
            assert len(data) == frame_bytes
            frames.append(Frame(sequence, item.epoch, flags, item.settings.avg_m, drops,
                                tuple(m.index for m in members), complete, start, data))
            drop_flag = False
            sequence += 1
            busy_until = None if start is None else start + frame_bytes * CYCLES_PER_BYTE
        average = None
        members = []
        saturated = False
    sent = [f for f in frames if f.start_cycle is not None]
    return sent, dropped
