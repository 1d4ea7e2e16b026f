import dataclasses

import numpy as np

# FIXED PARAMETERS

SUB_ADCS = 8
SEGMENTS = 64
CODE_MAX = 1023
IDEAL_SLOPE = 0x800
SAMPLES_PER_WORD = 4

DIFF_COEFFICIENTS = {
    5: (8, -1),
    7: (45, -9, 1),
    9: (672, -168, 32, -3),
    11: (2100, -600, 150, -25, 2),
}
DIFF_GAIN = {5: 12, 7: 60, 9: 840, 11: 2520}
SKEW_SHIFT = {5: 17, 7: 19, 9: 23, 11: 24}
ROUND_SEED = 0x1B4F39C2D
ROUND_MASK = (1 << 33) - 1

OFFSET_LIMITS = (-(1 << 15), (1 << 15) - 1)
SLOPE_LIMITS = (0, (1 << 12) - 1)
SKEW_LIMITS = (-(1 << 11), (1 << 11) - 1)
COUNT_LIMIT = (1 << 16) - 1
SUM_LIMITS = (-(1 << 15), (1 << 15) - 1)
RATIO_ACC_LIMITS = (0, (1 << 32) - 1)
OFFSET_ACC_LIMITS = (-(1 << 27), (1 << 27) - 1)


@dataclasses.dataclass
class Settings:
    diff_taps: int = 7
    table_en: bool = False                  # CTRL bits 3:0
    skew_en: bool = False
    gain_en: bool = False
    offset_en: bool = False
    align: int = 0
    knee_lo: int = 0x3C0
    knee_shift: int = 2
    gain_ratio: int = 0x8000
    offset_b: int = 0
    ovl_lo: int = 0x100
    ovl_mid: int = 0x200
    window_log2: int = 12
    min_hits: int = 8
    ofs_step: int = 4
    slope_step: int = 1
    skew_step: int = 1
    skew_rounding: str = "random"           # "floor" in release 1.0
    lms_timeout: int = 0x1000
    gain_shift: int = 8
    offset_shift: int = 8

    @property
    def half_taps(self):
        return (self.diff_taps - 1) // 2

    @property
    def knee_hi(self):
        return self.knee_lo + 4 * (1 << self.knee_shift)

    def register_writes(self):
        lms_cfg = (self.window_log2 | self.min_hits << 8 | self.ofs_step << 16
                   | self.slope_step << 20 | self.skew_step << 24)
        ctrl = (int(self.table_en) | int(self.skew_en) << 1 | int(self.gain_en) << 2
                | int(self.offset_en) << 3)
        return [
            (0x0001, ctrl),
            (0x0003, self.align & 7),
            (0x0004, self.knee_lo | self.knee_shift << 16),
            (0x0006, self.gain_ratio),
            (0x0007, self.offset_b & 0xFFF),
            (0x0008, self.ovl_lo | self.ovl_mid << 16),
            (0x0009, lms_cfg),
            (0x000A, self.lms_timeout),
            (0x000B, self.gain_shift | self.offset_shift << 8),
        ]


@dataclasses.dataclass
class Stream:
    code: np.ndarray
    over_range: np.ndarray
    ideal: np.ndarray = None                # analog input at the nominal instants, own codes

    def __len__(self):
        return len(self.code)

    def words(self):
        code = self.code.reshape(-1, SAMPLES_PER_WORD).astype(np.int64)
        flag = self.over_range.reshape(-1, SAMPLES_PER_WORD).astype(np.int64)
        data = np.zeros(len(code), dtype=np.int64)
        for lane in range(SAMPLES_PER_WORD):
            data |= (code[:, lane] | flag[:, lane] << 10) << (11 * lane)
        frame = (np.arange(len(code)) % 2 == 0)
        return frame, data

    @classmethod
    def from_words(cls, frame, data):
        frame = np.asarray(frame, dtype=bool)
        if not np.array_equal(frame, np.arange(len(frame)) % 2 == 0):
            raise ValueError("stream must start on a frame word and alternate")
        data = np.asarray(data, dtype=np.int64)
        lanes = [(data >> (11 * lane)) & 0x7FF for lane in range(SAMPLES_PER_WORD)]
        sample = np.stack(lanes, axis=1).ravel()
        return cls(code=sample & CODE_MAX, over_range=(sample >> 10).astype(bool))


def sub_adc_of(count):
    return np.arange(count) % SUB_ADCS


def ideal_tables():
    offset = np.tile(256 * np.arange(SEGMENTS, dtype=np.int64), (SUB_ADCS, 1))
    slope = np.full((SUB_ADCS, SEGMENTS), IDEAL_SLOPE, dtype=np.int64)
    return offset, slope


# DATAPATH

def correct(code, sub_adc, offset, slope):
    segment = code >> 4
    fraction = code & 15
    return offset[sub_adc, segment] + ((slope[sub_adc, segment] * fraction) >> 7)


def padded_slice(values, start, stop):
    length = len(values)
    result = np.zeros(stop - start, dtype=np.int64)
    low = max(start, 0)
    high = min(stop, length)
    if high > low:
        result[low - start:high - start] = values[low:high]
    return result


def differentiate(y, start, stop, diff_taps):
    half = (diff_taps - 1) // 2
    window = padded_slice(y, start - half, stop + half)
    count = stop - start
    result = np.zeros(count, dtype=np.int64)
    for index, coefficient in enumerate(DIFF_COEFFICIENTS[diff_taps], start=1):
        later = window[half + index:half + index + count]
        earlier = window[half - index:half - index + count]
        result += coefficient * (later - earlier)
    return result


def round_states(words):
    states = np.empty(words, dtype=np.int64)
    state = ROUND_SEED
    for word in range(words):
        states[word] = state
        state = ((state << 1) & ROUND_MASK) | (((state >> 32) ^ (state >> 19)) & 1)
    return states


# Sample n of a run is in lane n % 4 of word n // 4. Lane k of A takes byte k of that word's
# state, lane k of B byte (k + 2) % 4.
def rounding_terms(length, converter, diff_taps):
    sample = np.arange(length)
    states = round_states((length + SAMPLES_PER_WORD - 1) // SAMPLES_PER_WORD)
    byte = (sample % SAMPLES_PER_WORD + 2 * converter) % SAMPLES_PER_WORD
    term = (states[sample // SAMPLES_PER_WORD] >> (8 * byte)) & 0xFF
    shift = SKEW_SHIFT[diff_taps]
    return (term << (shift - 8)) + (1 << (shift - 9))


def skew_correct(y, d, coefficient, diff_taps, rounding=0):
    return y - ((coefficient * d + rounding) >> SKEW_SHIFT[diff_taps])


def blend_weight(za, over_a, settings):
    weight = np.clip((za - 16 * settings.knee_lo) >> settings.knee_shift, 0, 64)
    return np.where(over_a, 64, weight)


def fuse(za, zb, over_a, over_b, settings, gain_ratio, offset_b):
    scaled_b = ((zb - offset_b) * gain_ratio) >> 11
    weight = blend_weight(za, over_a, settings)
    fused = za + (((scaled_b - za) * weight) >> 6)
    out = np.clip((fused + 8) >> 4, 0, 16383)
    both_clipped = over_a & over_b
    return out | both_clipped.astype(np.int64) << 14 | (weight != 0).astype(np.int64) << 15


def pack_output(fields):
    fields = fields.reshape(-1, SAMPLES_PER_WORD).astype(np.uint64)
    words = np.zeros(len(fields), dtype=np.uint64)
    for lane in range(SAMPLES_PER_WORD):
        words |= fields[:, lane] << np.uint64(16 * lane)
    return words


def align_delays(align):
    align = max(-3, min(3, align))
    return max(0, -align), max(0, align)


def delayed(values, delay, fill=0):
    if delay == 0:
        return values
    head = np.full(delay, fill, dtype=values.dtype)
    return np.concatenate([head, values[:len(values) - delay]])


# ESTIMATOR DECISIONS

def zero_sum_directions(counts):
    counts = np.asarray(counts)
    high = np.array([np.sum(counts >= value) - 1 <= 3 for value in counts])
    low = np.array([np.sum(counts <= value) - 1 <= 3 for value in counts])
    if high.sum() != 4 or low.sum() != 4:
        return None
    return high.astype(int) - low.astype(int)


def saturating_sum(increments, limits, total=0):
    low, high = limits
    running = total + np.cumsum(increments)
    if len(running) == 0:
        return total
    if running.max() <= high and running.min() >= low:
        return int(running[-1])
    for step in increments:
        total = min(high, max(low, total + int(step)))
    return total


def step(value, direction, amount, limits):
    return int(min(limits[1], max(limits[0], value + direction * amount)))


@dataclasses.dataclass
class ConverterState:
    offset: np.ndarray = None
    slope: np.ndarray = None
    skew: np.ndarray = None
    pointer: int = 0
    windows: int = 0
    skew_hits_held: np.ndarray = None       # skew counts of the group's earlier windows
    skew_held: np.ndarray = None

    def __post_init__(self):
        if self.offset is None:
            self.offset, self.slope = ideal_tables()
        if self.skew is None:
            self.skew = np.zeros(SUB_ADCS, dtype=np.int64)
        if self.skew_held is None:
            self.skew_hits_held = np.zeros(SUB_ADCS, dtype=np.int64)
            self.skew_held = np.zeros(SUB_ADCS, dtype=np.int64)


@dataclasses.dataclass
class Window:
    pointer: int
    start: int                              # first counted sample
    stop: int
    post: int                               # sample time of the posting
    resume: int                             # sample time counting resumes
    hits: np.ndarray
    ofs: np.ndarray
    slp: np.ndarray
    skw_hits: np.ndarray
    skw: np.ndarray
    offset_directions: np.ndarray
    slope_directions: np.ndarray
    skew_directions: np.ndarray
    offset_before: np.ndarray
    offset_after: np.ndarray
    slope_before: np.ndarray
    slope_after: np.ndarray
    skew_after: np.ndarray
    timeouts: int


@dataclasses.dataclass
class ConverterResult:
    y: np.ndarray
    d: np.ndarray
    z: np.ndarray
    windows: list
    state: ConverterState


def differentiator_wait(diff_taps):
    half = (diff_taps - 1) // 2
    return (3 + half) // 4 + 1                # lane 3 waits for sample n + H, plus one cycle


# ESTIMATOR LOOP

def run_converter(stream, settings, state=None, converter=0):
    state = state or ConverterState()
    code = stream.code.astype(np.int64)
    length = len(code)
    sub_adc = sub_adc_of(length)
    segment = code >> 4
    slope_sign = np.where(code & 8, 1, -1)
    diff_taps = settings.diff_taps
    half = settings.half_taps

    # exclusion
    excluded = stream.over_range | (code == 0) | (code == CODE_MAX)
    countable = np.zeros(length, dtype=bool)
    countable[1:-1] = ~excluded[:-2] & ~excluded[1:-1] & ~excluded[2:]
    skew_countable = np.zeros(length, dtype=bool)
    skew_countable[3:-3] = ~np.lib.stride_tricks.sliding_window_view(excluded, 7).any(axis=1)
    skew_gate = 1 << (SKEW_SHIFT[diff_taps] - 7)

    # sample-time lags from table read to z and to the counters
    window_samples = SAMPLES_PER_WORD << max(4, min(20, settings.window_log2))
    skew_lag = SAMPLES_PER_WORD * (2 + differentiator_wait(diff_taps) + 2)
    count_lag = skew_lag + 2 * SAMPLES_PER_WORD
    timeout_samples = SAMPLES_PER_WORD * settings.lms_timeout

    y = np.zeros(length, dtype=np.int64)
    d = np.zeros(length, dtype=np.int64)
    z = np.zeros(length, dtype=np.int64)
    if settings.skew_rounding == "random":
        rounding = rounding_terms(length, converter, diff_taps)
    elif settings.skew_rounding == "floor":
        rounding = np.zeros(length, dtype=np.int64)
    else:
        raise ValueError(f"unknown skew rounding {settings.skew_rounding}")
    progress = {"y": 0, "z": 0}
    held_reads = []

    def fill_y(stop):
        stop = min(stop, length)
        begin = progress["y"]
        if stop <= begin:
            return
        y[begin:stop] = correct(code[begin:stop], sub_adc[begin:stop], state.offset, state.slope)
        for read, old_offset, old_slope in list(held_reads):
            if read < stop:
                fraction = code[read] & 15
                y[read] = old_offset + ((old_slope * fraction) >> 7)
                held_reads.remove((read, old_offset, old_slope))
        progress["y"] = stop

    def fill_z(stop):
        stop = min(stop, length)
        begin = progress["z"]
        if stop <= begin:
            return
        d[begin:stop] = differentiate(y, begin, stop, diff_taps)
        coefficient = state.skew[sub_adc[begin:stop]]
        z[begin:stop] = skew_correct(y[begin:stop], d[begin:stop], coefficient, diff_taps, rounding[begin:stop])
        progress["z"] = stop

    windows = []
    start = 0
    while True:
        stop = start + window_samples
        # The decision sequence starts with an idle word for the skew counts, which run a cycle late.
        post = stop + count_lag + SAMPLES_PER_WORD
        if post > length:
            break
        fill_y(post)
        fill_z(post - skew_lag)

        # counts
        span = slice(start, stop)
        centre = z[span]
        error = np.sign(2 * centre - padded_slice(z, start - 1, stop - 1) - z[start + 1:stop + 1])
        counted = countable[span]
        pointer = state.pointer
        in_segment = counted & (segment[span] == pointer)
        skew_error = np.sign(16 * centre - 9 * (padded_slice(z, start - 1, stop - 1) + padded_slice(z, start + 1, stop + 1))
                             + padded_slice(z, start - 3, stop - 3) + padded_slice(z, start + 3, stop + 3))
        large = (d[span] < -skew_gate) | (d[span] >= skew_gate)
        skew_counted = skew_countable[span] & large
        derivative_sign = np.sign(d[span])
        lanes = sub_adc[span]
        table_lanes = lanes[in_segment]
        table_error = error[in_segment]
        table_slope = table_error * slope_sign[span][in_segment]
        skew_lanes = lanes[skew_counted]
        skew_product = skew_error[skew_counted] * derivative_sign[skew_counted]
        hits = np.minimum(np.bincount(table_lanes, minlength=SUB_ADCS), COUNT_LIMIT)
        skw_hits = np.minimum(np.bincount(skew_lanes, minlength=SUB_ADCS), COUNT_LIMIT)
        if window_samples // SUB_ADCS <= SUM_LIMITS[1]:
            ofs = np.bincount(table_lanes, table_error, SUB_ADCS).astype(np.int64)
            slp = np.bincount(table_lanes, table_slope, SUB_ADCS).astype(np.int64)
            skw = np.bincount(skew_lanes, skew_product, SUB_ADCS).astype(np.int64)
        else:
            ofs = np.array([saturating_sum(table_error[table_lanes == sub], SUM_LIMITS)
                            for sub in range(SUB_ADCS)])
            slp = np.array([saturating_sum(table_slope[table_lanes == sub], SUM_LIMITS)
                            for sub in range(SUB_ADCS)])
            skw = np.array([saturating_sum(skew_product[skew_lanes == sub], SUM_LIMITS)
                            for sub in range(SUB_ADCS)])

        # The skew counts run over a group of four windows and are decided at the end of the last.
        group_end = state.windows & 3 == 3
        skew_hits_total = np.minimum(state.skew_hits_held + skw_hits, COUNT_LIMIT)
        if 4 * window_samples // SUB_ADCS <= SUM_LIMITS[1]:
            skew_total = state.skew_held + skw
        else:
            skew_total = np.array([saturating_sum(skew_product[skew_lanes == sub], SUM_LIMITS,
                                                  int(state.skew_held[sub]))
                                   for sub in range(SUB_ADCS)])
        if group_end:
            state.skew_hits_held = np.zeros(SUB_ADCS, dtype=np.int64)
            state.skew_held = np.zeros(SUB_ADCS, dtype=np.int64)
        else:
            state.skew_hits_held = skew_hits_total
            state.skew_held = skew_total

        # decisions
        # CTRL gates only the steps. Windows, postings and the pointer run either way.
        no_step = np.zeros(SUB_ADCS, dtype=int)
        table_ready = settings.table_en and hits.min() >= settings.min_hits
        skew_ready = settings.skew_en and group_end and skew_hits_total.min() >= settings.min_hits
        ranked = zero_sum_directions(ofs) if table_ready else None
        offset_directions = -ranked if ranked is not None else no_step
        ranked = zero_sum_directions(slp) if table_ready else None
        slope_directions = -ranked if ranked is not None else no_step
        ranked = zero_sum_directions(skew_total) if skew_ready else None
        skew_directions = ranked if ranked is not None else no_step

        # posting
        offset_before = state.offset[:, pointer].copy()
        slope_before = state.slope[:, pointer].copy()
        for sub in range(SUB_ADCS):
            state.offset[sub, pointer] = step(offset_before[sub], offset_directions[sub],
                                              settings.ofs_step, OFFSET_LIMITS)
            state.slope[sub, pointer] = step(slope_before[sub], slope_directions[sub],
                                             settings.slope_step, SLOPE_LIMITS)
            state.skew[sub] = step(state.skew[sub], skew_directions[sub],
                                   settings.skew_step, SKEW_LIMITS)

        # The model writes the stepped entry at posting. The lane read that matches
        # the pending update still sees the old entry, so that one sample is held.
        limit = min(length, post + timeout_samples)
        matches = post + np.flatnonzero(segment[post:limit] == pointer)
        write_times = []
        timeouts = 0
        for sub in range(SUB_ADCS):
            reads = matches[sub_adc[matches] == sub]
            if len(reads):
                read = int(reads[0])
                held_reads.append((read, int(offset_before[sub]), int(slope_before[sub])))
                write_times.append((read // SAMPLES_PER_WORD + 1) * SAMPLES_PER_WORD)
            else:
                timeouts += 1
                write_times.append((post // SAMPLES_PER_WORD + settings.lms_timeout + 3)
                                   * SAMPLES_PER_WORD)
        resume = max(write_times) + SAMPLES_PER_WORD

        windows.append(Window(
            pointer=pointer, start=start, stop=stop, post=post, resume=resume,
            hits=hits, ofs=ofs, slp=slp, skw_hits=skw_hits, skw=skw,
            offset_directions=offset_directions, slope_directions=slope_directions,
            skew_directions=skew_directions,
            offset_before=offset_before, offset_after=state.offset[:, pointer].copy(),
            slope_before=slope_before, slope_after=state.slope[:, pointer].copy(),
            skew_after=state.skew.copy(), timeouts=timeouts))
        state.pointer = (pointer + 1) % SEGMENTS
        state.windows = (state.windows + 1) & 0xFFFF
        start = resume - count_lag

    fill_y(length)
    fill_z(length)
    return ConverterResult(y=y, d=d, z=z, windows=windows, state=state)


# GAIN RATIO AND B OFFSET

@dataclasses.dataclass
class GainResult:
    ratio: np.ndarray                       # GAIN_RATIO in force for each pair
    offset: np.ndarray                      # OFFSET_B in force for each pair
    ratio_acc: int
    offset_acc: int


def track_gain(za, zb, code_a, code_b, over_a, over_b, settings, block=2048):
    pairs = len(za)
    cycles = pairs // SAMPLES_PER_WORD
    level = za >> 4
    eligible = (~over_a & ~over_b & (code_a != 0) & (code_a != CODE_MAX)
                & (code_b != 0) & (code_b != CODE_MAX)
                & (level >= settings.ovl_lo) & (level < settings.knee_lo))
    high_level = eligible & (level >= settings.ovl_mid)
    low_level = eligible & ~high_level

    ratio_acc = settings.gain_ratio << 16
    offset_acc = settings.offset_b << 16
    if not (settings.gain_en or settings.offset_en):
        busy = np.zeros(0, dtype=np.int64)
    else:
        busy = np.flatnonzero(eligible[:cycles * SAMPLES_PER_WORD]
                              .reshape(cycles, SAMPLES_PER_WORD).any(axis=1))
    changes = [(0, ratio_acc >> 16, offset_acc >> 16)]
    ratio_shift = settings.gain_shift
    offset_shift = settings.offset_shift

    # The RTL takes sB from a register a few cycles behind the accumulator. The model
    # uses the value in force for the pair, because one step is 1/256 of a register LSB.
    position = 0
    while position < len(busy):
        ratio = ratio_acc >> 16
        offset = offset_acc >> 16
        chunk = busy[position:position + block]
        samples = (chunk[:, None] * SAMPLES_PER_WORD + np.arange(SAMPLES_PER_WORD)).ravel()
        scaled_b = ((zb[samples] - offset) * ratio) >> 11
        error = np.sign(za[samples] - scaled_b).reshape(-1, SAMPLES_PER_WORD)
        high_sum = (error * high_level[samples].reshape(-1, SAMPLES_PER_WORD)).sum(axis=1)
        low_sum = (error * low_level[samples].reshape(-1, SAMPLES_PER_WORD)).sum(axis=1)
        ratio_step = (high_sum << ratio_shift) if settings.gain_en else np.zeros_like(high_sum)
        offset_step = -(low_sum << offset_shift) if settings.offset_en else np.zeros_like(low_sum)
        ratio_path = ratio_acc + np.cumsum(ratio_step)
        offset_path = offset_acc + np.cumsum(offset_step)

        # stop at the first cycle that changes a register field or saturates
        moved = ((ratio_path >> 16) != ratio) | ((offset_path >> 16) != offset) \
            | (ratio_path < RATIO_ACC_LIMITS[0]) | (ratio_path > RATIO_ACC_LIMITS[1]) \
            | (offset_path < OFFSET_ACC_LIMITS[0]) | (offset_path > OFFSET_ACC_LIMITS[1])
        first = np.flatnonzero(moved)
        if len(first) == 0:
            ratio_acc = int(ratio_path[-1])
            offset_acc = int(offset_path[-1])
            position += len(chunk)
            continue
        index = int(first[0])
        ratio_acc = int(min(RATIO_ACC_LIMITS[1], max(RATIO_ACC_LIMITS[0], ratio_path[index])))
        offset_acc = int(min(OFFSET_ACC_LIMITS[1], max(OFFSET_ACC_LIMITS[0], offset_path[index])))
        changes.append((int(chunk[index]) + 1, ratio_acc >> 16, offset_acc >> 16))
        position += index + 1

    starts = np.array([change[0] for change in changes], dtype=np.int64)
    cycle_of_pair = np.arange(pairs) // SAMPLES_PER_WORD
    selected = np.searchsorted(starts, cycle_of_pair, side="right") - 1
    ratio = np.array([change[1] for change in changes], dtype=np.int64)[selected]
    offset = np.array([change[2] for change in changes], dtype=np.int64)[selected]
    return GainResult(ratio=ratio, offset=offset, ratio_acc=ratio_acc, offset_acc=offset_acc)


# TOP LEVEL

@dataclasses.dataclass
class Result:
    a: ConverterResult
    b: ConverterResult
    gain: GainResult
    za: np.ndarray                          # paired at fusion, after the ALIGN shift
    zb: np.ndarray
    fields: np.ndarray
    words: np.ndarray

    @property
    def out(self):
        return self.fields & 0x3FFF


def run(stream_a, stream_b, settings, state_a=None, state_b=None):
    result_a = run_converter(stream_a, settings, state_a, 0)
    result_b = run_converter(stream_b, settings, state_b, 1)

    # ALIGN at fusion input
    delay_a, delay_b = align_delays(settings.align)
    za = delayed(result_a.z, delay_a)
    zb = delayed(result_b.z, delay_b)
    # A sample from before the start has no edge mark, which code 1 gives it.
    code_a = delayed(stream_a.code.astype(np.int64), delay_a, 1)
    code_b = delayed(stream_b.code.astype(np.int64), delay_b, 1)
    over_a = delayed(stream_a.over_range, delay_a, False)
    over_b = delayed(stream_b.over_range, delay_b, False)

    gain = track_gain(za, zb, code_a, code_b, over_a, over_b, settings)
    fields = fuse(za, zb, over_a, over_b, settings, gain.ratio, gain.offset)
    return Result(a=result_a, b=result_b, gain=gain, za=za, zb=zb,
                  fields=fields, words=pack_output(fields))


# STIMULUS

@dataclasses.dataclass
class Mismatch:
    offset: tuple = (0.0,) * SUB_ADCS       # codes
    gain: tuple = (1.0,) * SUB_ADCS
    skew: tuple = (0.0,) * SUB_ADCS         # sample periods, positive is late


@dataclasses.dataclass
class Scene:
    length: int
    baseline: float                         # A codes
    times: np.ndarray
    amplitudes: np.ndarray
    width: float
    shape: str = "gauss"
    decay: float = 8.0
    evaluated: dict = dataclasses.field(default_factory=dict, repr=False)

    def pulse(self, offset):
        if self.shape == "gauss":
            return np.exp(-0.5 * (offset / self.width) ** 2)
        rise = self.width
        late = np.maximum(offset, 0.0)
        peak_time = rise * self.decay / (self.decay - rise) * np.log(self.decay / rise)
        peak = np.exp(-peak_time / self.decay) - np.exp(-peak_time / rise)
        return np.where(offset > 0, (np.exp(-late / self.decay) - np.exp(-late / rise)) / peak, 0.0)

    def reach(self):
        if self.shape == "gauss":
            return int(np.ceil(5 * self.width)) + 1
        return int(np.ceil(12 * self.decay)) + 1

    def evaluate(self, skew):
        key = tuple(float(value) for value in skew)
        if key not in self.evaluated:
            self.evaluated[key] = self.evaluate_at(np.asarray(key))
        return self.evaluated[key]

    def evaluate_at(self, skew, chunk=1024):
        reach = self.reach()
        span = np.arange(-reach, reach + 1)
        total = np.zeros(self.length + 2 * reach)
        for first in range(0, len(self.times), chunk):
            times = self.times[first:first + chunk]
            index = np.floor(times).astype(np.int64)[:, None] + span
            instant = index + skew[index % SUB_ADCS]
            contribution = self.amplitudes[first:first + chunk, None] * self.pulse(instant - times[:, None])
            low = index.min()
            summed = np.bincount((index - low).ravel(), contribution.ravel())
            total[low + reach:low + reach + len(summed)] += summed
        return self.baseline + total[reach:reach + self.length]


def lidar_scene(length, rng, spacing=24.0, amplitude=(40.0, 1000.0), width=3.0,
                baseline=20.0, shape="gauss", decay=8.0):
    count = rng.poisson(length / spacing)
    times = np.sort(rng.uniform(0, length, count))
    amplitudes = rng.uniform(amplitude[0], amplitude[1], count)
    return Scene(length=length, baseline=baseline, times=times, amplitudes=amplitudes,
                 width=width, shape=shape, decay=decay)


def sample(scene, rng, divide=1.0, mismatch=None, noise=0.5):
    mismatch = mismatch or Mismatch()
    analog = scene.evaluate(mismatch.skew) / divide
    lane = sub_adc_of(scene.length)
    gain = np.asarray(mismatch.gain)[lane]
    offset = np.asarray(mismatch.offset)[lane]
    value = gain * analog + offset + rng.normal(0.0, noise, scene.length)
    over_range = (value >= CODE_MAX + 0.5) | (value < -0.5)
    code = np.clip(np.floor(value + 0.5), 0, CODE_MAX).astype(np.int64)
    ideal = scene.evaluate(np.zeros(SUB_ADCS)) / divide
    return Stream(code=code, over_range=over_range, ideal=ideal)


def converter_pair(scene, rng, mismatch_a=None, mismatch_b=None, noise_a=0.5, noise_b=0.5):
    stream_a = sample(scene, rng, 1.0, mismatch_a, noise_a)
    stream_b = sample(scene, rng, 16.0, mismatch_b, noise_b)
    return stream_a, stream_b
