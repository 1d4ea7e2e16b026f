import numpy as np
import pytest

import sogamoso_model as model

DIFFERENTIATORS = {
    5: ((8, -1), 12, 17),
    7: ((45, -9, 1), 60, 19),
    9: ((672, -168, 32, -3), 840, 23),
    11: ((2100, -600, 150, -25, 2), 2520, 24),
}


# HELPERS

def floor_shift(value, amount):
    return value // (1 << amount)


def rounding_reference(length, converter, skew_shift):
    terms = []
    state = 0x1B4F39C2D
    for index in range(length):
        if index and index % 4 == 0:
            feedback = ((state >> 32) ^ (state >> 19)) & 1
            state = ((state << 1) | feedback) & (2 ** 33 - 1)
        byte = (index % 4 + 2 * converter) % 4
        terms.append(((state >> (8 * byte)) & 255) * 2 ** (skew_shift - 8) + 2 ** (skew_shift - 9))
    return terms


def scalar_reference(stream_a, stream_b, tables, skews, settings):
    coefficients, _, skew_shift = DIFFERENTIATORS[settings.diff_taps]

    def corrected(stream, converter):
        values = []
        for index, code in enumerate(stream.code.tolist()):
            offset, slope = tables[converter][index % 8][code >> 4]
            values.append(offset + floor_shift(slope * (code & 15), 7))
        return values

    def skew_corrected(values, converter):
        length = len(values)

        def at(index):
            return values[index] if 0 <= index < length else 0

        rounding = rounding_reference(length, converter, skew_shift)
        result = []
        for index in range(length):
            derivative = sum(coefficient * (at(index + tap) - at(index - tap))
                             for tap, coefficient in enumerate(coefficients, start=1))
            product = skews[converter][index % 8] * derivative + rounding[index]
            result.append(values[index] - floor_shift(product, skew_shift))
        return result

    za = skew_corrected(corrected(stream_a, 0), 0)
    zb = skew_corrected(corrected(stream_b, 1), 1)
    delay_a = max(0, -settings.align)
    delay_b = max(0, settings.align)
    fields = []
    for position in range(len(za)):
        index_a = position - delay_a
        index_b = position - delay_b
        value_a = za[index_a] if index_a >= 0 else 0
        value_b = zb[index_b] if index_b >= 0 else 0
        flag_a = bool(stream_a.over_range[index_a]) if index_a >= 0 else False
        flag_b = bool(stream_b.over_range[index_b]) if index_b >= 0 else False
        scaled = floor_shift((value_b - settings.offset_b) * settings.gain_ratio, 11)
        if flag_a:
            weight = 64
        else:
            weight = min(64, max(0, floor_shift(value_a - 16 * settings.knee_lo, settings.knee_shift)))
        fused = value_a + floor_shift((scaled - value_a) * weight, 6)
        out = min(16383, max(0, floor_shift(fused + 8, 4)))
        fields.append(out | int(flag_a and flag_b) << 14 | int(weight != 0) << 15)
    return fields


def random_state(rng):
    offset, slope = model.ideal_tables()
    offset = offset + rng.integers(-40, 41, offset.shape)
    slope = slope + rng.integers(-60, 61, slope.shape)
    offset[rng.integers(0, 8), rng.integers(0, 64)] = -32768
    slope[rng.integers(0, 8), rng.integers(0, 64)] = 4095
    skew = rng.integers(-2048, 2048, 8)
    return model.ConverterState(offset=offset, slope=slope, skew=skew)


def table_list(state):
    return [[(int(state.offset[sub, segment]), int(state.slope[sub, segment]))
             for segment in range(64)] for sub in range(8)]


def pulse_pair(length, seed, mismatch_a=None, mismatch_b=None, **scene):
    rng = np.random.default_rng(seed)
    lidar = model.lidar_scene(length, rng, **scene)
    stream_a, stream_b = model.converter_pair(lidar, rng, mismatch_a, mismatch_b)
    return lidar, stream_a, stream_b


def expected_entries(offset, gain):
    offset = np.asarray(offset, dtype=float)
    gain = np.asarray(gain, dtype=float)
    scale = 1.0 / np.mean(1.0 / gain)
    shift = scale * np.mean(offset / gain)
    first_code = 16 * np.arange(64)
    ideal_offset = 16 * (scale * (first_code[None, :] - offset[:, None]) / gain[:, None] + shift)
    ideal_slope = np.repeat((0x800 * scale / gain)[:, None], 64, axis=1)
    return ideal_offset, ideal_slope


def replay_tables(windows, sweep_end):
    offset, slope = model.ideal_tables()
    offset = offset.astype(float)
    slope = slope.astype(float)
    snapshots = []
    for window in windows:
        offset[:, window.pointer] = window.offset_after
        slope[:, window.pointer] = window.slope_after
        if window.pointer == sweep_end:
            snapshots.append((offset.copy(), slope.copy()))
    return snapshots


def skew_lsb_per_period(diff_taps):
    return 2 ** model.SKEW_SHIFT[diff_taps] / model.DIFF_GAIN[diff_taps]


def skew_residual(result, lidar, stream, sub, mean_skew, samples):
    reference = 16 * lidar.evaluate([mean_skew] * 8)
    lane = np.arange(len(stream)) % 8
    chosen = samples & (lane == sub) & (stream.ideal > 60) & (stream.ideal < 1000)
    before = np.sqrt(np.mean((result.y - reference)[chosen] ** 2)) / 16
    after = np.sqrt(np.mean((result.z - reference)[chosen] ** 2)) / 16
    return before, after


# DATAPATH

def test_differentiator_constants():
    for taps, (coefficients, gain, shift) in DIFFERENTIATORS.items():
        assert model.DIFF_COEFFICIENTS[taps] == coefficients
        assert model.DIFF_GAIN[taps] == gain == 2 * sum(tap * value for tap, value in enumerate(coefficients, 1))
        assert model.SKEW_SHIFT[taps] == shift

        # maximally flat, so exact on a polynomial of degree 2H
        half = len(coefficients)
        position = np.arange(-12, 13, dtype=np.int64)
        for power in range(1, 2 * half + 1):
            derivative = model.differentiate(position ** power, 6, 19, taps)
            exact = gain * power * position[6:19] ** (power - 1)
            assert np.array_equal(derivative, exact), (taps, power)

        lsb = gain / 2 ** shift
        print(f"DIFF_TAPS {taps}: skew LSB {lsb:.3e} sample periods, {lsb / 4.5e9 * 1e12:.4f} ps")
        assert 0.8e-4 < lsb < 1.6e-4


@pytest.mark.parametrize("taps", [5, 7, 9, 11])
def test_datapath_matches_scalar_form(taps):
    rng = np.random.default_rng(100 + taps)
    length = 400
    codes = rng.integers(0, 1024, (2, length))
    codes[:, 40:48] = 1023
    codes[:, 60:64] = 0
    flags = rng.random((2, length)) < 0.1
    stream_a = model.Stream(code=codes[0], over_range=flags[0])
    stream_b = model.Stream(code=codes[1], over_range=flags[1])
    state_a = random_state(rng)
    state_b = random_state(rng)
    tables = [table_list(state_a), table_list(state_b)]
    skews = [state_a.skew.tolist(), state_b.skew.tolist()]

    mismatches = 0
    for align in (-3, -1, 0, 2, 3):
        settings = model.Settings(diff_taps=taps, align=align, knee_lo=int(rng.integers(300, 1000)),
                                  knee_shift=int(rng.integers(0, 8)), gain_ratio=int(rng.integers(0, 65536)),
                                  offset_b=int(rng.integers(-2048, 2048)))
        result = model.run(stream_a, stream_b, settings,
                           model.ConverterState(state_a.offset.copy(), state_a.slope.copy(), state_a.skew.copy()),
                           model.ConverterState(state_b.offset.copy(), state_b.slope.copy(), state_b.skew.copy()))
        expected = scalar_reference(stream_a, stream_b, tables, skews, settings)
        mismatches += int(np.sum(result.fields != np.array(expected)))
        words = result.words
        assert int(words[3]) == sum(int(expected[12 + lane]) << (16 * lane) for lane in range(4))
    print(f"DIFF_TAPS {taps}: {5 * length} fused samples, {mismatches} differ from the scalar form")
    assert mismatches == 0


def test_input_word_packing():
    stream = model.Stream(code=np.array([1, 2, 1023, 4, 5, 6, 7, 8]),
                          over_range=np.array([0, 0, 1, 0, 0, 0, 0, 1], dtype=bool))
    frame, data = stream.words()
    assert frame.tolist() == [True, False]
    assert int(data[0]) == 1 | 2 << 11 | (1023 | 1 << 10) << 22 | 4 << 33
    assert int(data[1]) == 5 | 6 << 11 | 7 << 22 | (8 | 1 << 10) << 33
    unpacked = model.Stream.from_words(frame, data)
    assert np.array_equal(unpacked.code, stream.code)
    assert np.array_equal(unpacked.over_range, stream.over_range)
    with pytest.raises(ValueError):
        model.Stream.from_words([True, True], data)


# ZERO-SUM RULE

def test_zero_sum_decision_rule():
    cases = [
        ([5, 4, 3, 2, 1, 0, -1, -2], [1, 1, 1, 1, -1, -1, -1, -1]),
        ([9, 9, 3, 2, 1, 0, -1, -1], [1, 1, 1, 1, -1, -1, -1, -1]),
        ([5, 4, 3, 2, 2, 0, -1, -2], None),
        ([0] * 8, None),
        ([7, 7, 7, 7, 7, 7, 7, 8], None),
    ]
    for counts, expected in cases:
        directions = model.zero_sum_directions(counts)
        if expected is None:
            assert directions is None, counts
        else:
            assert directions.tolist() == expected, counts


# BACKGROUND ESTIMATION STUDIES

def test_dr2_known_skew_settles():
    length = 1 << 21
    skew = [0.0] * 8
    skew[3] = 0.04
    lidar, stream_a, _ = pulse_pair(length, 2, model.Mismatch(skew=tuple(skew)),
                                    spacing=8.0, width=5.0, amplitude=(40.0, 900.0))
    settings = model.Settings(window_log2=10, lms_timeout=64, skew_step=4, table_en=True, skew_en=True)
    result = model.run_converter(stream_a, settings)

    expected = (skew[3] - np.mean(skew)) * skew_lsb_per_period(7)
    trace = np.array([window.skew_after for window in result.windows])
    settled = trace[len(trace) // 2:, 3]
    late = np.arange(length) > 3 * length // 4
    before, after = skew_residual(result, lidar, stream_a, 3, np.mean(skew), late)
    print(f"windows {len(trace)}, expected k3 {expected:.0f}, k3 every 40 windows {trace[::40, 3].tolist()}")
    print(f"second half k3 mean {settled.mean():.0f} min {settled.min()} max {settled.max()}, "
          f"largest |k| over the run {np.abs(trace).max()}, final {trace[-1].tolist()}")
    print(f"sub-ADC 3 residual against the common sampling instant: {before:.2f} codes before, "
          f"{after:.2f} codes in the last quarter")
    assert abs(settled.mean() - expected) < 0.2 * expected
    assert np.abs(trace).max() < 2 * expected
    assert after < 0.5 * before


def test_dr3_ideal_tables_hold_their_mean():
    for shape, scene in (("gauss", dict(width=5.0)), ("exponential", dict(width=1.5, decay=8.0))):
        _, stream_a, _ = pulse_pair(1 << 21, 3, spacing=10.0, amplitude=(40.0, 1000.0), shape=shape, **scene)
        settings = model.Settings(window_log2=12, lms_timeout=64, table_en=True)
        result = model.run_converter(stream_a, settings)
        state = result.state
        ideal_offset, ideal_slope = model.ideal_tables()

        visited = sorted({window.pointer for window in result.windows})
        mean_offset_error = np.abs(state.offset.mean(axis=0) - ideal_offset[0]).max() / settings.ofs_step
        mean_slope_error = np.abs(state.slope.mean(axis=0) - ideal_slope[0]).max() / settings.slope_step
        spread_offset = np.abs(state.offset - ideal_offset).max() / settings.ofs_step
        decided = sum(int(np.any(window.offset_directions)) for window in result.windows)
        ratios = [window.ofs.sum() / window.hits.sum() for window in result.windows if window.hits.sum() > 100]
        print(f"{shape}: {len(result.windows)} windows over segments {visited[0]} to {visited[-1]}, "
              f"{decided} with offset steps")
        print(f"  common error bias (ofs / hits, mean over windows) {np.mean(ratios):+.2f}, "
              f"range {np.min(ratios):+.2f} to {np.max(ratios):+.2f}")
        print(f"  mean of the eight tables off the ideal line: offset {mean_offset_error:.3f} steps, "
              f"slope {mean_slope_error:.3f} steps; largest single entry {spread_offset:.0f} offset steps")
        assert decided > len(result.windows) // 2
        assert mean_offset_error <= 1.0
        assert mean_slope_error <= 1.0


def test_dr3_mismatched_tables_converge():
    offsets = (1.5, -1.0, 0.5, -0.5, 0.0, 1.0, -1.5, 0.0)
    gains = (1.004, 0.997, 1.0, 1.002, 0.998, 1.0, 0.999, 1.001)
    _, stream_a, _ = pulse_pair(6 << 20, 3, model.Mismatch(offset=offsets, gain=gains),
                                spacing=10.0, width=6.0, amplitude=(40.0, 1000.0))
    settings = model.Settings(window_log2=12, lms_timeout=64, ofs_step=8, table_en=True)
    result = model.run_converter(stream_a, settings)

    target_offset, target_slope = expected_entries(offsets, gains)
    inner = slice(2, 56)

    def offset_error(table):
        return np.sqrt(np.mean((table - target_offset)[:, inner] ** 2))

    def slope_error(table):
        return np.sqrt(np.mean((table - target_slope)[:, inner] ** 2))

    start_offset, start_slope = model.ideal_tables()
    errors = [offset_error(start_offset)]
    slopes = [slope_error(start_slope)]
    for offset, slope in replay_tables(result.windows, 63):
        errors.append(offset_error(offset))
        slopes.append(slope_error(slope))
    print(f"{len(result.windows)} windows, offset error per sweep (1/16 code rms, segments 2 to 55): "
          f"{[round(float(value), 1) for value in errors]}")
    print(f"slope error per sweep (LSB rms): {[round(float(value), 1) for value in slopes]}")
    print(f"mean of the eight tables off the ideal line: "
          f"{np.abs(result.state.offset.mean(axis=0) - start_offset[0]).max():.2f} (1/16 code)")
    assert len(errors) >= 6
    assert errors[-1] < 0.65 * errors[0]
    assert all(later < earlier + settings.ofs_step for earlier, later in zip(errors, errors[1:]))


def test_dr8_clipped_pulses():
    _, stream_a, _ = pulse_pair(1 << 21, 8, spacing=16.0, width=4.0, amplitude=(100.0, 1400.0),
                                    baseline=6.0)
    settings = model.Settings(window_log2=9, lms_timeout=64, table_en=True)
    result = model.run_converter(stream_a, settings)
    ideal_offset, ideal_slope = model.ideal_tables()

    clipped = int(stream_a.over_range.sum())
    largest_move = 0
    for segment in (0, 63):
        visits = [window for window in result.windows if window.pointer == segment]
        moves = [int(np.abs(window.offset_after - window.offset_before).max()) // settings.ofs_step
                 for window in visits]
        slope_moves = [int(np.abs(window.slope_after - window.slope_before).max()) // settings.slope_step
                       for window in visits]
        deviation = np.abs(result.state.offset[:, segment] - ideal_offset[0, segment]).max()
        mean_shift = abs(result.state.offset[:, segment].mean() - ideal_offset[0, segment])
        hits = [int(window.hits.min()) for window in visits]
        print(f"segment {segment}: {len(visits)} windows, fewest hits per window {hits}, "
              f"offset moves {moves} steps, slope moves {slope_moves} steps, "
              f"final largest entry deviation {deviation} (1/16 code), mean shift {mean_shift}")
        largest_move = max(largest_move, max(moves), max(slope_moves))
        assert len(visits) >= 3
        assert mean_shift <= settings.ofs_step
        assert deviation <= len(visits) * settings.ofs_step
    # exclusion rule, counted independently of the model
    bad = stream_a.over_range | (stream_a.code == 0) | (stream_a.code == 1023)
    clean = np.zeros(len(stream_a), dtype=bool)
    clean[1:-1] = ~(bad[:-2] | bad[1:-1] | bad[2:])
    skew_clean = np.zeros(len(stream_a), dtype=bool)
    skew_clean[3:-3] = ~(bad[:-6] | bad[1:-5] | bad[2:-4] | bad[3:-3] | bad[4:-2] | bad[5:-1] | bad[6:])
    lane = np.arange(len(stream_a)) % 8
    segment = stream_a.code >> 4
    for window in result.windows:
        span = slice(window.start, window.stop)
        inside = clean[span] & (segment[span] == window.pointer)
        assert np.array_equal(window.hits, np.bincount(lane[span][inside], minlength=8))
        gate = 1 << (model.SKEW_SHIFT[settings.diff_taps] - 7)
        large = (result.d[span] < -gate) | (result.d[span] >= gate)
        inside = skew_clean[span] & large
        assert np.array_equal(window.skw_hits, np.bincount(lane[span][inside], minlength=8))

    z = result.z
    error = np.sign(2 * z[1:-1] - z[:-2] - z[2:])
    at_full_scale = stream_a.code[1:-1] == 1023
    print(f"{clipped} of {len(stream_a)} A samples over range; the {int(at_full_scale.sum())} samples at "
          f"code 1023 are left out, and their mean sign(e) would be {error[at_full_scale].mean():+.2f}")
    assert clipped > len(stream_a) // 50
    assert largest_move <= 1


def test_quiet_segment_keeps_entries():
    _, stream_a, _ = pulse_pair(1 << 19, 4, spacing=40.0, width=3.0, amplitude=(5.0, 60.0))
    settings = model.Settings(window_log2=8, lms_timeout=64, table_en=True, skew_en=True)
    result = model.run_converter(stream_a, settings)
    ideal_offset, ideal_slope = model.ideal_tables()

    pointers = [window.pointer for window in result.windows]
    seen = set((stream_a.code >> 4).tolist())
    empty = [window for window in result.windows if window.pointer not in seen]
    starved = [window for window in result.windows if window.hits.min() < settings.min_hits]
    periods = np.diff([window.start for window in result.windows]) // 4
    empty_segments = sorted({window.pointer for window in empty})
    print(f"{len(result.windows)} windows, pointer wrapped {pointers.count(0) - 1} times, "
          f"codes seen in segments {min(seen)} to {max(seen)}, {len(starved)} windows below MIN_HITS")
    print(f"{len(empty)} windows on empty segments, all updates by time-out: "
          f"{all(window.timeouts == 8 for window in empty)}; "
          f"window period {periods.min()} to {periods.max()} cycles")
    assert pointers == [index % 64 for index in range(len(pointers))]
    assert pointers.count(0) >= 2
    assert result.state.windows == len(result.windows)
    assert len(empty) > 40
    for window in starved:
        assert np.array_equal(window.offset_after, window.offset_before)
        assert np.array_equal(window.slope_after, window.slope_before)
    assert all(window.timeouts == 8 for window in empty)
    assert np.array_equal(result.state.offset[:, empty_segments], ideal_offset[:, empty_segments])
    assert np.array_equal(result.state.slope[:, empty_segments], ideal_slope[:, empty_segments])
    assert periods.max() <= (1 << settings.window_log2) + settings.lms_timeout + 16


def test_skew_steps_toward_injected_skew():
    skew = (0.0, 0.0, 0.03, 0.0, 0.0, 0.0, -0.03, 0.0)
    lidar, stream_a, _ = pulse_pair(1 << 20, 6, model.Mismatch(skew=skew),
                                    spacing=8.0, width=5.0, amplitude=(40.0, 900.0))
    settings = model.Settings(window_log2=10, lms_timeout=64, skew_step=4, skew_en=True)
    result = model.run_converter(stream_a, settings)

    trace = np.array([window.skew_after for window in result.windows])
    steps = np.diff(np.vstack([np.zeros(8, dtype=np.int64), trace]), axis=0)
    # the first 40 decisions, one for each group of four windows
    early = slice(0, 160)
    toward_late = int(np.sum(steps[early, 2] > 0)) - int(np.sum(steps[early, 2] < 0))
    toward_early = int(np.sum(steps[early, 6] < 0)) - int(np.sum(steps[early, 6] > 0))
    expected = np.array(skew) * skew_lsb_per_period(7)
    samples = np.arange(len(stream_a)) > len(stream_a) // 2
    late_before, late_after = skew_residual(result, lidar, stream_a, 2, 0.0, samples)
    early_before, early_after = skew_residual(result, lidar, stream_a, 6, 0.0, samples)
    print(f"expected k2 {expected[2]:.0f}, k6 {expected[6]:.0f}; after 160 windows k2 {trace[159, 2]}, "
          f"k6 {trace[159, 6]}; final {trace[-1].tolist()}")
    print(f"net steps toward the skew in the first 160 windows: sub-ADC 2 {toward_late}, sub-ADC 6 {toward_early}")
    print(f"residual sub-ADC 2 {late_before:.2f} -> {late_after:.2f} codes, "
          f"sub-ADC 6 {early_before:.2f} -> {early_after:.2f} codes")
    assert toward_late > 10 and toward_early > 10
    assert trace[159, 2] > 0 > trace[159, 6]
    assert trace[-1, 2] > 0 > trace[-1, 6]
    assert late_after < 0.6 * late_before and early_after < 0.6 * early_before


def test_common_b_offset_goes_to_offset_b():
    offset_b_codes = 2.0
    length = 1 << 20
    _, stream_a, stream_b = pulse_pair(length, 5, None, model.Mismatch(offset=(offset_b_codes,) * 8),
                                       spacing=24.0, width=4.0, amplitude=(40.0, 4000.0))
    settings = model.Settings(window_log2=12, lms_timeout=64, table_en=True, gain_en=True, offset_en=True)
    result = model.run(stream_a, stream_b, settings)

    ratio = result.gain.ratio / 2048.0
    offset = result.gain.offset
    strong = stream_a.over_range
    error = result.out - stream_a.ideal
    first = np.arange(length) < length // 8
    last = np.arange(length) >= 3 * length // 4
    expected = 16 * offset_b_codes
    table_shift = np.abs(result.b.state.offset.mean(axis=0) - model.ideal_tables()[0][0]).max()
    print(f"OFFSET_B {offset[0]} -> {offset[-1]} (expected {expected:.0f}), "
          f"GAIN_RATIO {ratio[0]:.4f} -> {ratio[-1]:.4f}, range {ratio.min():.4f} to {ratio.max():.4f}")
    print(f"strong returns ({int(strong.sum())} samples): mean error {error[strong & first].mean():+.2f} LSB "
          f"in the first eighth, {error[strong & last].mean():+.2f} LSB in the last quarter "
          f"(rms {np.sqrt(np.mean(error[strong & last] ** 2)):.2f})")
    print(f"B tables' mean off the ideal line {table_shift:.2f} (1/16 code)")
    assert abs(offset[-1] - expected) <= 2
    assert abs(ratio[-1] - 16.0) < 0.05
    assert abs(error[strong & last].mean()) < 3.0
    assert table_shift <= settings.ofs_step


def test_skew_counts_follow_cubic_error_and_gate():
    _, stream_a, _ = pulse_pair(1 << 17, 9, spacing=20.0, width=3.0, amplitude=(60.0, 1200.0), baseline=10.0)
    skew = np.array([40, -40, 0, 120, 0, -80, 0, -40])
    state = model.ConverterState(skew=skew.copy())
    settings = model.Settings(diff_taps=5, window_log2=8, lms_timeout=64, skew_en=True, skew_step=0)
    result = model.run_converter(stream_a, settings, state=state)

    # counted independently of the model
    z = result.z
    d = result.d
    bad = stream_a.over_range | (stream_a.code == 0) | (stream_a.code == 1023)
    clean = np.zeros(len(z), dtype=bool)
    clean[3:-3] = ~np.array([bad[shift:len(z) - 6 + shift] for shift in range(7)]).any(axis=0)
    error = np.zeros(len(z), dtype=np.int64)
    error[3:-3] = np.sign(16 * z[3:-3] - 9 * (z[2:-4] + z[4:-2]) + z[:-6] + z[6:])
    large = (d < -1024) | (d > 1023)
    product = error * np.sign(d)
    lane = np.arange(len(z)) % 8
    gated = 0
    for window in result.windows:
        span = slice(window.start, window.stop)
        inside = clean[span] & large[span]
        assert np.array_equal(window.skw_hits, np.bincount(lane[span][inside], minlength=8))
        assert np.array_equal(window.skw, np.bincount(lane[span][inside], product[span][inside], 8))
        gated += int(np.sum(clean[span] & ~large[span]))
    print(f"{len(result.windows)} windows, {gated} clean samples left out by the gate")
    assert gated > 0

    # steps only after the last window of each group of four
    settings = model.Settings(diff_taps=5, window_log2=8, lms_timeout=64, skew_en=True, skew_step=4)
    result = model.run_converter(stream_a, settings, state=model.ConverterState(skew=skew.copy()))
    moved = np.array([np.any(window.skew_directions != 0) for window in result.windows])
    index = np.arange(len(moved))
    assert not moved[index % 4 != 3].any()
    assert moved[index % 4 == 3].sum() > len(moved) // 8


def test_live_b_skew_tracks_within_band():
    import skew_edge_study as study

    expected = study.expected_coefficient(0.1)
    verdicts = []
    for seed in range(1, 11):
        trace = study.closed_loop(1, 0.1, seed)
        ok, first, lowest = study.bench_verdict(trace, expected)
        verdicts.append(ok)
        print(f"seed {seed}: first in band {first}, lowest after {lowest}, at window 1600 {trace[-1]}")
    assert sum(verdicts) >= 9


# REGISTER VIEW AND VECTORS

def test_settings_match_register_reset_values():
    settings = model.Settings()
    writes = dict(settings.register_writes())
    reset = {0x0001: 0, 0x0003: 0, 0x0004: 0x000203C0, 0x0006: 0x8000, 0x0007: 0,
             0x0008: 0x02000100, 0x0009: 0x0114080C, 0x000A: 0x1000, 0x000B: 0x00000808}
    assert writes == reset
    assert settings.knee_hi == 0x3D0
    assert dict(model.Settings(align=-3, offset_b=-21).register_writes())[0x0003] == 5
    assert model.align_delays(-4) == (3, 0)


def test_vector_files_are_current():
    import pathlib
    import make_vectors

    folder = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
    for name, (align, seed) in make_vectors.CASES.items():
        path = folder / f"{name}.txt"
        assert path.exists(), f"{path} is missing, run model/make_vectors.py"
        expected = make_vectors.case_lines(align, seed, 7, make_vectors.WORDS)
        assert path.read_text().splitlines() == expected, f"{path} is stale, run model/make_vectors.py"
