import math

import numpy as np
import pytest

import egs_model

TABLE = egs_model.read_table()
LIMIT_DBC = -80.0
RCS_VALUES = (2048, 5000, 23170, 46341, 65535)

FRACTIONS = (1 / 7, 1 / 4, 1 / 13, 1 / 2, 3 / 97, 1 / 1021, 1 / 3, 2 / 5)

# One increment for each period from 2^20 down to 4 samples. Odd multiples of one power of two
# permute the same set of samples, so they share one spectrum up to the order of its bins.
COHERENT_INCREMENTS = tuple(
    ((round(FRACTIONS[shift % len(FRACTIONS)] * (1 << (32 - shift))) | 1) << shift) & egs_model.PHASE_MASK
    for shift in range(12, 31)
)

# Increments with low bits set, measured with the tone removed and a window.
WINDOWED_INCREMENTS = (
    0x12345679,
    0x3FFFF001,
    0x40000FFF,
    0x24924925,
    0x13B13B14,
    0x00012345,
    0x7FFFFFFF,
    0x9E3779B9,
)
WINDOWED_LENGTH = 1 << 18

worst = {"level": -math.inf}


def tone(increment, length, table):
    phase = (np.arange(length, dtype=np.int64) * increment) & egs_model.PHASE_MASK
    return egs_model.sine_cosine(phase, table)


def scaled(sine, cosine, rcs):
    return egs_model.scale(cosine, rcs) + 1j * egs_model.scale(sine, rcs)


def coherent_spurs(increment, table):
    """Largest spur in dBc for each RCS value, over one period of the output."""
    length = (1 << 32) // math.gcd(increment, 1 << 32)
    tone_bin = increment * length >> 32
    sine, cosine = tone(increment, length, table)
    levels = []
    for rcs in RCS_VALUES:
        spectrum = np.abs(np.fft.fft(scaled(sine, cosine, rcs)))
        carrier = spectrum[tone_bin]
        spectrum[tone_bin] = 0.0
        spur = spectrum.max()
        levels.append(20 * math.log10(spur / carrier) if spur > 0 else -math.inf)
    return levels


def residual_spur(signal, increment):
    """Largest spur in dBc of the residual after a least-squares fit of the exact tone."""
    length = len(signal)
    reference = np.exp(2j * np.pi * ((np.arange(length) * increment) % (1 << 32)) / 2.0**32)
    amplitude = np.sum(np.conj(reference) * signal) / length
    window = np.blackman(length)
    spectrum = np.abs(np.fft.fft((signal - amplitude * reference) * window, 2 * length)) / window.sum()
    return 20 * math.log10(spectrum.max() / abs(amplitude))


def windowed_spurs(increment, table):
    sine, cosine = tone(increment, WINDOWED_LENGTH, table)
    return [residual_spur(scaled(sine, cosine, rcs), increment) for rcs in RCS_VALUES]


def record(level, increment, rcs):
    if level > worst["level"]:
        worst.update(level=level, increment=increment, rcs=rcs)


def check(levels, increment):
    for rcs, level in zip(RCS_VALUES, levels):
        record(level, increment, rcs)
    level, rcs = max(zip(levels, RCS_VALUES))
    assert level <= LIMIT_DBC, f"spur {level:.1f} dBc at increment {increment:#010x} rcs {rcs}"


@pytest.mark.parametrize("increment", COHERENT_INCREMENTS, ids=lambda value: f"{value:#010x}")
def test_coherent_spurs(increment):
    check(coherent_spurs(increment, TABLE), increment)


@pytest.mark.parametrize("increment", WINDOWED_INCREMENTS, ids=lambda value: f"{value:#010x}")
def test_windowed_spurs(increment):
    check(windowed_spurs(increment, TABLE), increment)


def test_residual_method_sees_a_known_spur():
    increment = 0x12345679
    time = np.arange(WINDOWED_LENGTH)
    carrier = 30000 * np.exp(2j * np.pi * ((time * increment) % (1 << 32)) / 2.0**32)
    spur = 30000 * 10 ** (-85 / 20) * np.exp(2j * np.pi * 0.3173 * time)
    assert residual_spur(np.round(carrier + spur), increment) == pytest.approx(-85, abs=0.5)


def test_worst_spur(capsys):
    if "increment" not in worst:
        pytest.skip("no spur case ran")
    with capsys.disabled():
        print(f"\nworst spur {worst['level']:.1f} dBc at increment {worst['increment']:#010x} rcs {worst['rcs']}")
    assert worst["level"] <= LIMIT_DBC
