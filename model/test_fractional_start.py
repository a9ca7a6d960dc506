import math

import numpy as np
import pytest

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
    """Ramp start that the model's detector declares for this chirp, from samples around it."""
    first = math.floor(true_start(chirp)) - 64
    samples = np.arange(first, first + 128)
    rx_i, rx_q = rx(samples)
    starts = MODEL.run(rx_i, rx_q, np.ones(len(samples), dtype=bool))["starts"]
    assert len(starts) == 1
    return first + starts[0]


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


def test_ideal_fractional_start_meets_the_bound():
    origins = [true_start(chirp) + SWITCH for chirp in range(CHIRPS)]
    assert max(abs(change) for change in chirp_to_chirp_errors(origins)) < BOUND


@pytest.mark.xfail(strict=True, raises=AssertionError, reason="fractional ramp start is not built; listed in signoff/pending as fractional_start")
def test_chirp_to_chirp_echo_phase():
    origins = [detected_start(chirp) + SWITCH for chirp in range(CHIRPS)]
    changes = chirp_to_chirp_errors(origins)
    assert max(abs(change) for change in changes) < BOUND, f"chirp-to-chirp echo phase changes {[round(change, 4) for change in changes]} cycle"
