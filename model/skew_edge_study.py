import argparse

import numpy as np

import sogamoso_model as model

LATE_SUB_ADC = 5
WINDOWS = 1600
TRACK_WINDOWS = 640


# SCENE OF THE BENCH'S test=skew_live

def live_scene(length, rng, converter, lag):
    spacing = 32.0
    width = 2.5
    slots = int(length / spacing) + 5
    centres = (np.arange(-2, slots - 2) + 0.5 * rng.uniform(size=slots)) * spacing
    heights = 9000.0 * rng.uniform(size=slots) ** 4
    sample = np.arange(length)
    skew = np.zeros(model.SUB_ADCS)
    skew[LATE_SUB_ADC] = lag
    instant = sample + skew[sample % model.SUB_ADCS]
    value = np.full(length, 30.0)
    nearest = np.floor(instant / spacing).astype(np.int64)
    for step in range(-2, 3):
        slot = nearest + step + 2
        argument = (instant - centres[slot]) / width
        value += np.where(np.abs(argument) < 6.0, heights[slot] * np.exp(-0.5 * argument ** 2), 0.0)
    if converter == 1:
        value /= 16.0
    value += 0.6 * (2.0 * rng.uniform(size=length) - 1.0)
    code = np.floor(value + 0.5).astype(np.int64)
    return model.Stream(code=np.clip(code, 0, model.CODE_MAX), over_range=code > model.CODE_MAX)


def settings(skew_step):
    return model.Settings(diff_taps=5, window_log2=7, min_hits=8, skew_step=skew_step, lms_timeout=8,
                          skew_en=True)


def expected_coefficient(lag):
    return lag * 2 ** model.SKEW_SHIFT[5] / model.DIFF_GAIN[5] * 7 / 8


# STATISTIC AT FIXED COEFFICIENTS
# Mean and spread of the late sub-ADC's count against the mean of the other seven, per window,
# from the design's counts and from the two-point error taken on every sample of the same z.

def fixed_point_table(converter, lag, seed):
    stream = live_scene(800 * 4 * 150, np.random.default_rng(seed), converter, lag)
    sub_adc = np.arange(len(stream)) % model.SUB_ADCS
    code = stream.code
    excluded = stream.over_range | (code == 0) | (code == model.CODE_MAX)
    countable = np.zeros(len(stream), dtype=bool)
    countable[1:-1] = ~excluded[:-2] & ~excluded[1:-1] & ~excluded[2:]
    expected = expected_coefficient(lag)
    rows = []
    for fraction in (0.0, 0.5, 1.0):
        coefficient = int(round(fraction * expected))
        state = model.ConverterState()
        state.skew = np.full(model.SUB_ADCS, -round(coefficient / 7), dtype=np.int64)
        state.skew[LATE_SUB_ADC] = coefficient
        result = model.run_converter(stream, settings(0), state=state, converter=converter)
        z = result.z
        product = np.zeros(len(z), dtype=np.int64)
        product[1:-1] = np.sign(2 * z[1:-1] - z[:-2] - z[2:]) * np.sign(result.d[1:-1])
        two_point = []
        design = []
        for window in result.windows:
            span = slice(window.start, window.stop)
            chosen = countable[span]
            counts = np.bincount(sub_adc[span][chosen], product[span][chosen], model.SUB_ADCS)
            two_point.append(counts[LATE_SUB_ADC] - np.delete(counts, LATE_SUB_ADC).mean())
            design.append(window.skw[LATE_SUB_ADC] - np.delete(window.skw, LATE_SUB_ADC).mean())
        for name, deviations in (("two-point", np.array(two_point)), ("design", np.array(design))):
            rows.append((fraction, coefficient, name, deviations.mean(), deviations.std()))
    return rows


# CLOSED LOOP

def bench_verdict(trace, expected):
    inside = (trace >= 0.5 * expected) & (trace <= 1.5 * expected)
    if not inside[:TRACK_WINDOWS].any():
        return False, -1, None
    first = int(np.argmax(inside))
    return bool(inside[first:].all()), first, int(trace[first:].min())


def closed_loop(converter, lag, seed):
    stream = live_scene(WINDOWS * 4 * 150, np.random.default_rng(seed), converter, lag)
    result = model.run_converter(stream, settings(8), converter=converter)
    return np.array([window.skew_after[LATE_SUB_ADC] for window in result.windows])[:WINDOWS]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seeds", type=int, default=20)
    arguments = parser.parse_args()

    print("statistic per window at fixed coefficients, B lagging 0.1 sample (seed 11)")
    print("  coefficient   statistic   mean   sd   mean/sd")
    for fraction, coefficient, name, mean, spread in fixed_point_table(1, 0.1, 11):
        print(f"  {coefficient:5d} ({fraction:.1f})   {name:9s}   {mean:6.2f} {spread:5.2f} {mean / spread:6.2f}")

    for converter, lag in ((1, 0.1), (0, 0.05)):
        expected = expected_coefficient(lag)
        name = "AB"[converter]
        print(f"closed loop, {name} lagging {lag} sample, expected {expected:.0f}, band {0.5 * expected:.0f} "
              f"to {1.5 * expected:.0f}, seeds 1 to {arguments.seeds}")
        passed = 0
        for seed in range(1, arguments.seeds + 1):
            trace = closed_loop(converter, lag, seed)
            ok, first, lowest = bench_verdict(trace, expected)
            passed += ok
            print(f"  {name}, seed {seed:2d}: first in band {first:4d}, lowest after {lowest}, "
                  f"at {TRACK_WINDOWS} {trace[TRACK_WINDOWS - 1]}, at {WINDOWS} {trace[-1]}, "
                  f"{'pass' if ok else 'FAIL'}")
        print(f"  {name}: {passed} of {arguments.seeds} seeds pass")

if __name__ == "__main__":
    main()
