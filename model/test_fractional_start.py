import math

import numpy as np

import egs_model
from chirp import chirp_cycles
from egs_model import EgsModel

SLOPE = 1e-5
DELAY = 1000
PERIOD = 90000.5
LOW = -0.45
FIRST_START = 1000.0
CHIRPS = 6
RCS = 65535
OFFSET = 20000
WINDOW = 512
BOUND = 1e-3

MODEL = EgsModel({"detect_threshold": 64, "min_dwell": 1024})
TABLE = egs_model.read_table()
SWITCH = MODEL.latency["SWITCH_LATENCY"]
INCREMENT = egs_model.increment(round(SLOPE * 2**40), DELAY * 16, 0)


def true_start(chirp):
    return FIRST_START + chirp * PERIOD


def rx(samples):
    angle = 2 * np.pi * chirp_cycles(samples, PERIOD, LOW, SLOPE, FIRST_START)
    return np.round(1800 * np.cos(angle)).astype(np.int64), np.round(1800 * np.sin(angle)).astype(np.int64)


def detected_start(chirp):
    """Ramp start that the model's detector declares for this chirp, and its start fraction in samples."""
    first = math.floor(true_start(chirp)) - 64
    samples = np.arange(first, first + 128)
    rx_i, rx_q = rx(samples)
    result = MODEL.run(rx_i, rx_q, np.ones(len(samples), dtype=bool))
    assert len(result["starts"]) == 1
    return first + result["starts"][0], result["chirps"][0]["fraction"] / 256


def echo_phase_error(chirp, origin):
    """Phase in cycles of the echo against the ideal delayed chirp, with the delay term restarted at origin."""
    samples = np.arange(math.floor(true_start(chirp)) + OFFSET, math.floor(true_start(chirp)) + OFFSET + WINDOW)
    phase = np.round((samples - origin) * float(INCREMENT)).astype(np.int64) & egs_model.PHASE_MASK
    sine, cosine = egs_model.sine_cosine(phase, TABLE)
    rx_i, rx_q = rx(samples)
    tx_i, tx_q = egs_model.mix(rx_i, rx_q, np.ones(WINDOW, dtype=bool), egs_model.scale(cosine, RCS), egs_model.scale(sine, RCS))
    ideal = np.exp(2j * np.pi * chirp_cycles(samples - DELAY, PERIOD, LOW, SLOPE, FIRST_START))
    return np.angle(np.sum((tx_i + 1j * tx_q) * np.conj(ideal))) / (2 * np.pi)


def chirp_to_chirp_errors(origins):
    errors = [echo_phase_error(chirp, origin) for chirp, origin in enumerate(origins)]
    return [(later - earlier + 0.5) % 1.0 - 0.5 for earlier, later in zip(errors, errors[1:])]


def sweep_start(start, period=1100.37, low=-0.30, high=0.33):
    """Declared start and fraction for one true start on a steep ramp, detected at the reset threshold."""
    samples = np.arange(int(start) + 300)
    angle = 2 * np.pi * chirp_cycles(samples, period, low, (high - low) / period, start - period)
    rx_i = np.round(1800 * np.cos(angle)).astype(np.int64)
    rx_q = np.round(1800 * np.sin(angle)).astype(np.int64)
    result = EgsModel({"min_dwell": 64}).run(rx_i, rx_q, np.ones(len(samples), dtype=bool))
    plan = [plan for plan in result["chirps"] if plan["start"] > start - 4][0]
    return plan["start"], plan["fraction"] / 256


def test_fraction_against_the_true_start():
    # A true start early in its sample leaves a small fall at the sample that spans it, so the
    # start is declared one sample late. Both cases occur in the sweep.
    late = 0
    for step in range(50):
        start = 1000.0 + step / 50
        declared, fraction = sweep_start(start)
        late += declared - start > 1
        assert abs(fraction - (declared - start)) < 1.5 / 256, f"start {start}: declared {declared}, fraction {fraction}"
    assert 5 <= late <= 45


def test_fraction_formula_and_its_zero_cases():
    early = np.array([100, 100, 100, 50, -100, -100, -100])
    valid = np.ones(len(early), dtype=bool)
    assert egs_model.start_fraction(early, valid, 3) == 256 * 50 // 200
    assert egs_model.start_fraction(early, valid, 4) == 256 * 250 // 200
    assert egs_model.start_fraction(early, valid, 5) == egs_model.FRACTION_LIMIT
    assert egs_model.start_fraction(early, valid, 1) == 0
    assert egs_model.start_fraction(early, valid, 6) == 0
    valid[4] = False
    assert egs_model.start_fraction(early, valid, 3) == 0
    assert egs_model.start_fraction(-early, np.ones(len(early), dtype=bool), 3) == 0
    assert egs_model.start_fraction(np.array([0, 100, 120, 120, -100]), np.ones(5, dtype=bool), 3) == 0


def test_fraction_slope_rounds_and_saturates():
    assert egs_model.fraction_slope(1000, 128) == 500
    assert egs_model.fraction_slope(3, 128) == 2
    assert egs_model.fraction_slope(-3, 128) == -1
    assert egs_model.fraction_slope(2**31 - 1, 511) == 2**31 - 1
    assert egs_model.fraction_slope(-(2**31), 511) == -(2**31)
    assert egs_model.fraction_slope(-(2**31), 256) == -(2**31)


def test_ideal_fractional_start_meets_the_bound():
    origins = [true_start(chirp) + SWITCH for chirp in range(CHIRPS)]
    assert max(abs(change) for change in chirp_to_chirp_errors(origins)) < BOUND


def test_chirp_to_chirp_echo_phase():
    origins = [start + SWITCH - fraction for start, fraction in map(detected_start, range(CHIRPS))]
    changes = chirp_to_chirp_errors(origins)
    assert max(abs(change) for change in changes) < BOUND, f"chirp-to-chirp echo phase changes {[round(change, 4) for change in changes]} cycle"
