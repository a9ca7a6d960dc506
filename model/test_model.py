import math

import numpy as np

import egs_model
import quarter_wave_table
from chirp import sawtooth
from egs_model import EgsModel

RNG_SEED = 20240


# CONSTANTS

def test_cordic_angles_follow_their_formula():
    expected = [round(math.atan(2.0**-i) / (2 * math.pi) * 2**20) for i in range(14)]
    assert list(egs_model.CORDIC_ANGLES) == expected


def test_slope_scale_follows_its_formula():
    for shift, value in egs_model.SLOPE_SCALE.items():
        length = 1 << shift
        assert value == round(6 * 2 ** (3 * shift + 14) / (length * (length * length - 1)))


def test_latencies_come_from_the_package():
    latency = egs_model.read_package()
    assert latency["SWITCH_LATENCY"] == latency["TOP_SWITCH_LATENCY"] + latency["PARTITION_SWITCH_LATENCY"]
    assert latency["RX_TO_TX_LATENCY"] == latency["PARTITION_TONE_LATENCY"] + latency["TOP_TONE_LATENCY"]
    assert latency["SWITCH_LATENCY"] <= 32
    assert latency["RX_TO_TX_LATENCY"] <= 20


def test_table_file_matches_its_generator():
    amplitude, _, table = quarter_wave_table.choose_amplitude()
    assert quarter_wave_table.LOW_AMPLITUDE <= amplitude <= quarter_wave_table.HIGH_AMPLITUDE
    assert np.array_equal(table, egs_model.read_table())


# FREQUENCY ESTIMATE

def test_cordic_against_atan2():
    rng = np.random.default_rng(RNG_SEED)
    magnitude = rng.uniform(2.0**12, 2.0**23, 4000)
    angle = rng.uniform(-math.pi, math.pi, 4000)
    angle[:8] = [0, math.pi / 2, -math.pi / 2, math.pi - 1e-6, -math.pi + 1e-6, math.pi / 4, 3 * math.pi / 4, -3 * math.pi / 4]
    real = np.round(magnitude * np.cos(angle)).astype(np.int64)
    imaginary = np.round(magnitude * np.sin(angle)).astype(np.int64)
    fine, coarse, early = egs_model.cordic(real, imaginary)
    truth = np.arctan2(imaginary, real) / (2 * math.pi)
    fine_error = (fine / 2.0**16 - truth + 0.5) % 1.0 - 0.5
    coarse_error = (coarse / 2.0**8 - truth + 0.5) % 1.0 - 0.5
    early_error = (early / 2.0**16 - truth + 0.5) % 1.0 - 0.5
    assert np.abs(fine_error).max() <= 3 * 2.0**-16
    assert np.abs(coarse_error).max() <= 6 * 2.0**-8
    assert np.abs(early_error).max() <= 24 * 2.0**-16


def test_products_are_exact_and_gated():
    real, imaginary, valid = egs_model.products([100, -2048, 7, 5], [-3, -2048, 9, 1], [True, True, False, True])
    assert list(real) == [0, 100 * -2048 + -3 * -2048, 0, 0]
    assert list(imaginary) == [0, -2048 * 100 - (-2048) * -3, 0, 0]
    assert list(valid) == [False, True, False, False]


# SLOPE FIT AND SMOOTHING

def test_slope_of_a_linear_ramp():
    estimates = [100 + 3 * i for i in range(32)]
    assert egs_model.fit_slope(estimates, 5) == 50331600
    rng = np.random.default_rng(RNG_SEED)
    for shift in range(5, 11):
        length = 1 << shift
        rise = int(rng.integers(-2000, 2000)) / length
        start = -int(rise * length / 2)
        estimates = [start + round(rise * i) for i in range(length)]
        exact = np.polyfit(np.arange(length), estimates, 1)[0] * 2**24
        assert abs(egs_model.fit_slope(estimates, shift) - exact) <= abs(exact) * 2e-5 + 1


def test_slope_saturates():
    assert egs_model.fit_slope([-32768 + 2048 * i for i in range(32)], 5) == 2**31 - 1
    assert egs_model.fit_slope([32767 - 2048 * i for i in range(32)], 5) == -(2**31)


def test_smoothing_rounds_halves_up():
    assert egs_model.smooth(0, 3, 1) == 2
    assert egs_model.smooth(0, -3, 1) == -1
    assert egs_model.smooth(10, 13, 2) == 11
    assert egs_model.smooth(10, 12, 2) == 11
    assert egs_model.smooth(10, 8, 2) == 10
    assert egs_model.smooth(-7, 1000, 0) == 1000
    assert egs_model.smooth(2**31 - 1, -(2**31), 7) == 2**31 - 1 - 2**25


# TARGET ARITHMETIC

def test_increment_rounding_and_wrap():
    assert egs_model.increment(2**20, 1600, 5) == 409605
    assert egs_model.increment(1, 2048, 0) == 1
    assert egs_model.increment(-1, 2048, 0) == 0
    assert egs_model.increment(0, 65535, -1) == 0xFFFFFFFF
    assert egs_model.increment(-(2**31), 65535, 0) == (-(2**31) * 65535 // 4096) & 0xFFFFFFFF


def test_sine_cosine_against_math_sin():
    table = egs_model.read_table()
    rng = np.random.default_rng(RNG_SEED)
    phase = np.concatenate((rng.integers(0, 2**32, 200000), np.arange(0, 2**32, 2**22), np.arange(0, 2**32, 2**30) - 1))
    phase &= 0xFFFFFFFF
    sine, cosine = egs_model.sine_cosine(phase, table)
    angle = 2 * np.pi * phase / 2.0**32
    amplitude = 32766.75
    assert np.abs(sine - amplitude * np.sin(angle)).max() <= 2
    assert np.abs(cosine - amplitude * np.cos(angle)).max() <= 2


def test_rcs_scaling_rounds():
    assert egs_model.scale(np.array([32766, -32766, 1, -1, 3]), 2048).tolist() == [16383, -16383, 1, 0, 2]
    assert egs_model.scale(np.array([32767]), 65535).tolist() == [round(32767 * 65535 / 4096)]


def test_mixer_rounds_and_saturates():
    tx_i, tx_q = egs_model.mix(np.array([1000, 2047, -2048, 1, 1, 7]), np.array([-500, 0, 0, 0, 0, 7]),
                               np.array([True, True, True, True, True, False]),
                               np.array([300000, 8388607, 8388607, 65536, -65536, 99999]),
                               np.array([100000, 0, 0, 0, 0, 99999]))
    assert tx_i.tolist() == [1907, 8191, -8192, 1, 0, 0]
    assert tx_q.tolist() == [-1907, 0, 0, 0, 0, 0]


# RAMP DETECTION

def detector_model(threshold=64, dwell=2000):
    return EgsModel({"detect_threshold": threshold, "min_dwell": dwell, "segment_shift": 6})


def test_ramp_detector_on_a_sawtooth():
    period = 3000
    rx_i, rx_q = sawtooth(20000, period, -0.4, 0.8 / period, first_start=100.5)
    valid = np.ones(20000, dtype=bool)
    result = detector_model().run(rx_i, rx_q, valid)
    assert result["starts"] == [101 + period * m for m in range(7)]
    assert result["status"]["ramp_count"] == 7
    assert result["status"]["ramp_period"] == period
    assert result["status"]["chirp_index"] == 6


def test_ramp_detector_threshold_and_dwell():
    period = 3000
    rx_i, rx_q = sawtooth(20000, period, -0.4, 0.8 / period, first_start=100.5)
    valid = np.ones(20000, dtype=bool)
    assert detector_model(threshold=250).run(rx_i, rx_q, valid)["starts"] == []
    assert detector_model(dwell=4000).run(rx_i, rx_q, valid)["starts"] == [101, 6101, 12101, 18101]
    assert detector_model(dwell=4000).run(rx_i, rx_q, valid, [(5000, "config", "min_dwell", 1000)])["starts"] == [101, 6101, 9101, 12101, 15101, 18101]


def test_gap_never_starts_a_ramp_and_drops_its_segment():
    period = 3000
    rx_i, rx_q = sawtooth(9500, period, -0.4, 0.8 / period, first_start=100.5)
    valid = np.ones(9500, dtype=bool)
    valid[687:707] = False
    valid[3684] = False
    valid[3812] = False
    model = EgsModel({"detect_threshold": 16, "min_dwell": 500, "segment_shift": 6, "smooth_shift": 1})
    result = model.run(rx_i, rx_q, valid)

    # the zero samples of the gaps look like a fall unless ev gates them
    coarse = result["coarse"]
    for gap in (slice(687, 710), slice(3684, 3687), slice(3812, 3815)):
        assert (coarse[gap.start - 1:gap.stop - 1] - coarse[gap]).max() > 16
    assert result["starts"] == [101, 3101, 6101, 9101]

    first_ramp, second_ramp = result["profiles"][:2]
    assert first_ramp["fits"][9] is None and not first_ramp["valid"][9]
    assert first_ramp["fits"][10] is not None and first_ramp["valid"][10]
    assert second_ramp["fits"][9] is None and not second_ramp["valid"][9]
    assert second_ramp["fits"][11] is None and second_ramp["valid"][11]
    assert second_ramp["slopes"][11] == first_ramp["slopes"][11]
    assert result["status"]["fit_dropped"] == 3


def test_fit_windows_skip_the_start_sample():
    period = 1024
    slope = 0.8 / period
    rx_i, rx_q = sawtooth(6000, period, -0.4, slope, first_start=100.5)
    model = EgsModel({"detect_threshold": 64, "min_dwell": 900, "segment_shift": 5})
    result = model.run(rx_i, rx_q, np.ones(6000, dtype=bool))
    assert result["starts"] == [101 + period * m for m in range(6)]

    # the reset at 100.5 leaves sample 101's estimate between the two frequencies
    frequency = result["frequency"]
    assert frequency[100] - frequency[101] > 0.1 * 2**16 and frequency[101] - frequency[102] > 0.1 * 2**16

    # a ramp of exactly 32 segments has 31 complete fit windows
    first = result["profiles"][0]
    assert first["count"] == 31 and sorted(first["fits"]) == list(range(31))
    assert first["fits"][0] == egs_model.fit_slope(frequency[102:134], 5)
    for profile in result["profiles"][:-1]:
        assert abs(profile["fits"][0] / 2**40 - slope) < 0.01 * slope


# TRACKER AND SEQUENCER

def run_chirps(config, length=15000, period=3000.0, events=None, rcs=30000, free_writes="early"):
    rx_i, rx_q = sawtooth(length, period, -0.4, 0.8 / period, first_start=100.5)
    model = EgsModel(config)
    for entry in range(256):
        model.load_entry(0, entry, 1000 + entry, 16 * 40, rcs)
        model.load_entry(1, entry, -50000, 16 * 300 + entry, rcs)
    return model, model.run(rx_i, rx_q, np.ones(length, dtype=bool), events, free_writes=free_writes)


def test_tracker_writes_raw_then_smoothed():
    base = {"detect_threshold": 64, "min_dwell": 2000, "segment_shift": 6, "smooth_shift": 2}
    _, result = run_chirps(base)
    first, second, third = result["profiles"][:3]
    assert first["complete"] == 46
    for segment in range(first["complete"]):
        assert first["slopes"][segment] == first["fits"][segment]
        assert second["slopes"][segment] == egs_model.smooth(first["fits"][segment], second["fits"][segment], 2)
        assert third["slopes"][segment] == egs_model.smooth(second["slopes"][segment], third["fits"][segment], 2)
    assert first["select"] == 0 and second["select"] == 1 and third["select"] == 0


def test_sequencer_schedule():
    base = {"detect_threshold": 64, "min_dwell": 2000, "segment_shift": 6, "smooth_shift": 2, "target_enable": 3}
    model, result = run_chirps(base)
    switch = model.latency["SWITCH_LATENCY"]
    starts = result["starts"]
    chirp0, chirp1 = result["chirps"][:2]
    assert chirp0["schedule"] == [(starts[0] + switch, 0)]
    front = result["profiles"][0]
    assert front["count"] == (3000 - 1) // 64
    expected = [(starts[1] + switch, int(front["slopes"][0]))]
    expected += [(starts[1] + switch + 64 * j, int(front["slopes"][j])) for j in range(1, front["count"])]
    assert chirp1["schedule"] == expected


def test_ramp_after_one_without_complete_segments_is_doppler_only():
    rx_i, rx_q = sawtooth(5000, 1000, -0.4, 0.8 / 1000, first_start=100.5)
    model = EgsModel({"detect_threshold": 64, "min_dwell": 900, "segment_shift": 10, "target_enable": 1})
    for entry in range(4):
        model.load_entry(0, entry, 777, 16 * 100, 30000)
    result = model.run(rx_i, rx_q, np.ones(5000, dtype=bool), [(1500, "config", "segment_shift", 5)])
    assert result["starts"] == [101, 1101, 2101, 3101, 4101]
    assert [profile["shift"] for profile in result["profiles"][:3]] == [10, 10, 5]
    assert [profile["complete"] for profile in result["profiles"][:3]] == [0, 0, 31]
    chirp2 = result["chirps"][2]
    assert chirp2["schedule"] == [(chirp2["first_sample"], 0)]
    phase = result["phase"][0, chirp2["first_sample"]:chirp2["end_sample"]]
    assert np.all((phase[1:] - phase[:-1]) & 0xFFFFFFFF == 777)
    assert len(result["chirps"][3]["schedule"]) == 31
    assert any("shorter than 2^k + 64" in warning for warning in result["warnings"])


def test_accumulators_at_chirp_start_and_enable():
    base = {"detect_threshold": 64, "min_dwell": 2000, "segment_shift": 6, "smooth_shift": 2, "target_enable": 1}
    model, result = run_chirps(base, events=[(4000, "enable", 3)])
    starts = result["starts"]
    switch = model.latency["SWITCH_LATENCY"]
    phase, dphase, active = result["phase"], result["dphase"], result["active"]
    s0, s1, s2 = (start + switch for start in starts[:3])
    assert not active[0, s0 - 1] and active[0, s0]
    assert phase[0, s0] == 0 and dphase[0, s0] == 0
    assert dphase[0, s1] == (1000 * (s1 - s0)) & 0xFFFFFFFF
    assert phase[0, s1] == dphase[0, s1]
    assert phase[0, s0 + 1] == egs_model.increment(0, 640, 1000)
    assert not active[1, s1] and not active[1, s2 - 1]
    assert active[1, s2] and phase[1, s2] == 0 and dphase[1, s2] == 0
    assert np.all(result["scaled_cosine"][1, :s2] == 0)
    step = (phase[0, s1 + 1:s1 + 64] - phase[0, s1:s1 + 63]) & 0xFFFFFFFF
    first_increment = egs_model.increment(result["profiles"][0]["slopes"][0], 16 * 40, 1001)
    offset = egs_model.increment(result["chirps"][1]["fraction_slope"], 16 * 40, 0)
    late = model.latency["FRACTION_LATENCY"] - 1
    assert offset != 0
    assert np.all(np.delete(step, late) == first_increment)
    assert step[late] == (first_increment + offset) & 0xFFFFFFFF
    boundary = s1 + 64
    assert (phase[0, boundary + 1] - phase[0, boundary]) & 0xFFFFFFFF == egs_model.increment(result["profiles"][0]["slopes"][1], 640, 1001)


def test_entry_write_before_chirp_start_is_played():
    base = {"detect_threshold": 64, "min_dwell": 2000, "segment_shift": 6, "smooth_shift": 2, "target_enable": 1}
    model, result = run_chirps(base, events=[(3000, "entry", 0, 1, 5555, 16 * 40, 30000), (3500, "entry", 0, 1, 6666, 16 * 40, 30000)])
    assert result["starts"][1] == 3101
    assert result["chirps"][1]["entries"][0][0] == 5555
    assert model.entry(0, 1)[0] == 6666
    assert result["warnings"] == []


def test_free_entry_write_plays_one_whole_entry():
    base = {"detect_threshold": 64, "min_dwell": 2000, "segment_shift": 6, "smooth_shift": 2, "target_enable": 1}
    old = (1001, 16 * 40, 30000)
    new = (5555, 16 * 61, 20000)
    events = [(3105, "entry", 0, 1) + new]
    results = {}
    for order in ("early", "late"):
        model, results[order] = run_chirps(base, events=events, free_writes=order)
        assert any("table write near chirp 1" in warning for warning in results[order]["warnings"])
        assert model.entry(0, 1) == new
    early, late = results["early"], results["late"]
    assert early["starts"][1] + egs_model.read_package()["TOP_SWITCH_LATENCY"] == 3112
    assert early["chirps"][1]["entries"][0] == new
    assert late["chirps"][1]["entries"][0] == old
    chirp = early["chirps"][1]
    first_slope = chirp["schedule"][0][1]
    for result, (doppler, delay, rcs) in ((early, new), (late, old)):
        step = (result["phase"][0, chirp["first_sample"] + 1] - result["phase"][0, chirp["first_sample"]]) & 0xFFFFFFFF
        assert step == egs_model.increment(first_slope, delay, doppler)
        assert result["dphase"][0, chirp["first_sample"] + 1] == (result["dphase"][0, chirp["first_sample"]] + doppler) & 0xFFFFFFFF
    with_new = run_chirps(base, events=[(3112 - egs_model.FREE_ORDER_WINDOW, "entry", 0, 1) + new])[1]
    with_old = run_chirps(base, events=[(3113, "entry", 0, 1) + new])[1]
    assert np.array_equal(early["tx_i"], with_new["tx_i"]) and np.array_equal(early["tx_q"], with_new["tx_q"])
    assert np.array_equal(late["tx_i"], with_old["tx_i"]) and np.array_equal(late["tx_q"], with_old["tx_q"])


def test_sums_and_top_level_mix():
    base = {"detect_threshold": 64, "min_dwell": 2000, "segment_shift": 6, "smooth_shift": 2, "target_enable": 3}
    model, result = run_chirps(base)
    assert np.array_equal(result["partition_cosine"][0], result["scaled_cosine"][:4].sum(axis=0))
    assert np.array_equal(result["combined_sine"], result["scaled_sine"].sum(axis=0))
    rx_i, rx_q = sawtooth(15000, 3000.0, -0.4, 0.8 / 3000, first_start=100.5)
    sample = result["chirps"][2]["first_sample"] + 100
    c, s = int(result["combined_cosine"][sample]), int(result["combined_sine"][sample])
    expected_i = (int(rx_i[sample]) * c + int(rx_q[sample]) * s + 2**16) >> 17
    assert result["tx_i"][sample] == max(-8192, min(8191, expected_i))


def test_two_segment_ramp_before_a_change_to_32_samples_warns():
    flagged = []
    for period in (133.0, 140.0):
        rx_i, rx_q = sawtooth(1200, period, -0.4, 0.8 / period, first_start=100.5)
        model = EgsModel({"detect_threshold": 64, "min_dwell": 100, "segment_shift": 6, "target_enable": 1})
        result = model.run(rx_i, rx_q, np.ones(1200, dtype=bool), [(int(100.5 + 2.5 * period), "config", "segment_shift", 5)])
        starts = result["starts"]
        assert [profile["shift"] for profile in result["profiles"][:5]] == [6, 6, 6, 5, 5]
        assert {second - first for first, second in zip(starts, starts[1:])} == {int(period)}
        flagged.append([warning for warning in result["warnings"] if "next ramp has k = 5" in warning])
    assert flagged[0] == [f"ramp 2 at {101 + 2 * 133} is 133 samples, within 2N + 10, and the next ramp has k = 5"]
    assert flagged[1] == []
