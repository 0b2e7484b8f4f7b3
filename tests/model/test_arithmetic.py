import math
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2]))

from model.arithmetic import (SINE_TABLE, IirSection, complex_gain, correlate,  # noqa: E402
                              cosine, sine)

QUARTER = 1 << 30
STEP = 1 << 20


# SINE TABLE

def test_sine_known_points():
    assert SINE_TABLE[0] == 0
    assert SINE_TABLE[32] == 1447
    assert SINE_TABLE[64] == 2047
    assert SINE_TABLE[65] == 2047
    assert sine(0) == 0
    assert sine(QUARTER // 2) == 1447
    assert sine(QUARTER) == 2047
    assert sine(2 * QUARTER) == 0
    assert sine(3 * QUARTER) == -2047
    assert cosine(0) == 2047
    assert cosine(2 * QUARTER) == -2047
    # Linear correction between entries 0 and 1 (T[1] = 50).
    assert SINE_TABLE[1] == 50
    assert sine(8 * STEP) == 25


def test_sine_symmetry():
    for x in range(1024):
        p = x * STEP
        assert sine(p) == sine(2 * QUARTER - p) or x == 0
        assert sine(p + 2 * QUARTER) == -sine(p)
        assert sine(-p) == -sine(p)
        assert cosine(p) == cosine(-p)
        # Bits below 20 are not used.
        assert sine(p + STEP - 1) == sine(p)


def test_sine_quarter_boundaries():
    below = SINE_TABLE[63] + (((SINE_TABLE[64] - SINE_TABLE[63]) * 15) >> 4)
    assert sine(QUARTER - STEP) == below
    assert sine(QUARTER) == 2047
    assert sine(QUARTER + STEP) == below
    assert sine(2 * QUARTER - STEP) == SINE_TABLE[0] + ((SINE_TABLE[1] * 1) >> 4)
    assert sine(2 * QUARTER + STEP) == -sine(STEP)
    assert sine(4 * QUARTER - STEP) == -sine(STEP)
    previous = -1
    for x in range(1025):
        value = sine(x * STEP)
        assert value >= previous
        assert abs(value - 2047 * math.sin(math.pi / 2 * x / 1024)) <= 1.5
        previous = value


def test_complex_gain():
    assert complex_gain(32767, 0, 2048, 0) == ((32767 * 2047) >> 11, 0)
    i, q = complex_gain(10000, 0, 2048, 256)
    assert abs(i) <= 1 and abs(q - 10000) <= 8
    assert complex_gain(32767, 0, 4095, 0) == (32767, 0)
    assert complex_gain(-32768, -32768, 4095, 0) == (-32768, -32768)


# IIR SECTION

def float_section(coefficients, samples):
    b0, b1, a1, a2, a4 = (c / 16384 for c in coefficients)
    x1 = 0.0
    u1_history = [0.0, 0.0]
    u2_1 = 0.0
    y_history = [0.0] * 4
    out = []
    for x in samples:
        u1 = x + a1 * x1
        u2 = u1 + a2 * u1_history[1]
        v = b0 * u2 + b1 * u2_1
        y = v + a4 * y_history[3]
        x1 = x
        u1_history = [u1, u1_history[0]]
        u2_1 = u2
        y_history = [y] + y_history[:3]
        out.append(y)
    return out


def direct_section(pole, b0, b1, samples):
    out = []
    x1 = 0.0
    y1 = 0.0
    for x in samples:
        y = b0 * x + b1 * x1 + pole * y1
        x1 = x
        y1 = y
        out.append(y)
    return out


def test_iir_impulse_response():
    for pole, b0, b1 in ((0.5, 0.5, 0.25), (-0.6, 0.7, 0.3), (0.9, 0.1, 0.0), (-0.15, 1.15, 0.0)):
        coefficients = [round(c * 16384) for c in (b0, b1, pole, pole ** 2, pole ** 4)]
        section = IirSection()
        section.coefficients = tuple(coefficients)
        impulse = [10000] + [0] * 199
        fixed = [section.step(x) for x in impulse]
        floating = float_section(coefficients, impulse)
        bound = 6 / (1 - abs(coefficients[4]) / 16384)
        assert max(abs(a - b) for a, b in zip(fixed, floating)) <= bound
        # The look-ahead form is the first-order section 1 / (1 - a z^-1).
        direct = direct_section(pole, b0, b1, impulse)
        assert max(abs(a - b) for a, b in zip(fixed, direct)) <= bound + 10000 * 1e-3


def test_iir_saturates_in_the_loop():
    section = IirSection()
    section.coefficients = (8192, 0, 14746, 13271, 10750)
    out = [section.step(8000) for _ in range(400)]
    assert out[-1] == 32767


# CALIBRATION CORRELATOR

def test_correlator_pure_tone():
    amplitude = 1500
    theta = 0.7
    for ftw, settle in ((0x01000000, 10), (0x12345678, 333), (0xF0000000, 0)):
        pairs = []
        for n in range(2 * 4000):
            phase = 2 * math.pi * ((2 * settle * ftw + n * ftw) % (1 << 32)) / (1 << 32)
            pairs.append(round(amplitude * math.cos(phase + theta)))
        pairs = list(zip(pairs[0::2], pairs[1::2]))
        total_i, total_q, flagged = correlate(ftw, settle, pairs)
        assert not flagged
        scale = len(pairs) * 2 * amplitude * 2047 / 128 / 2
        assert abs(total_i - scale * math.cos(theta)) <= 0.01 * scale
        assert abs(total_q + scale * math.sin(theta)) <= 0.01 * scale


def test_correlator_saturation_flag():
    total_i, total_q, flagged = correlate(0, 0, [(-2048, -2048)] * 32767)
    assert (total_i, total_q, flagged) == (-2146369568, 0, False)
    total_i, total_q, flagged = correlate(0, 0, [(-2048, -2048)] * 32800)
    assert flagged and total_i == -(1 << 31)
