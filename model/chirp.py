import numpy as np


def chirp_cycles(time, period, low, slope, first_start=0.0, phase=0.0):
    """Phase in cycles of a chirp train that starts a ramp every period samples (period may be fractional).

    low is the frequency at a ramp start in cycles per sample and slope its rise in cycles per
    sample squared. The phase is continuous across ramp starts, as in a radar's synthesizer, and
    is returned modulo 1.
    """
    time = np.asarray(time, dtype=np.float64)
    ramp = np.floor((time - first_start) / period)
    since = time - (first_start + ramp * period)
    per_ramp = np.mod(low * period + slope * period * period / 2, 1.0)
    ramp_phase = np.mod(ramp * per_ramp, 1.0)
    return np.mod(phase + ramp_phase + low * since + slope * since * since / 2, 1.0)


def sawtooth(length, period, low, slope, amplitude=1800.0, first_start=0.0, phase=0.0):
    """12-bit I and Q of the chirp train for samples 0 to length - 1."""
    angle = 2 * np.pi * chirp_cycles(np.arange(length), period, low, slope, first_start, phase)
    i = np.clip(np.round(amplitude * np.cos(angle)), -2048, 2047).astype(np.int64)
    q = np.clip(np.round(amplitude * np.sin(angle)), -2048, 2047).astype(np.int64)
    return i, q
