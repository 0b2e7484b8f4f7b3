import math

MASK32 = (1 << 32) - 1


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return min(max(value, low), high)


def sat16(value):
    return saturate(value, 16)


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


# SINE TABLE

def _half_away(value):
    return math.floor(value + 0.5) if value >= 0 else -math.floor(-value + 0.5)


SINE_TABLE = [_half_away(2047 * math.sin(math.pi / 2 * k / 64)) for k in range(65)]
SINE_TABLE.append(SINE_TABLE[64])


def sine(phase):
    phase &= MASK32
    quadrant = phase >> 30
    x = (phase >> 20) & 0x3FF
    if quadrant in (1, 3):
        q = 1024 - x
    else:
        q = x
    k = q >> 4
    r = q & 15
    m = SINE_TABLE[k] + (((SINE_TABLE[k + 1] - SINE_TABLE[k]) * r) >> 4)
    return m if quadrant < 2 else -m


def cosine(phase):
    return sine(phase + (1 << 30))


# COMPLEX GAIN

def complex_gain(i, q, gain, phase_offset):
    c = cosine(phase_offset << 22)
    s = sine(phase_offset << 22)
    gc = (gain * c) >> 11
    gs = (gain * s) >> 11
    return sat16((i * gc - q * gs) >> 11), sat16((i * gs + q * gc) >> 11)


# INTERPOLATION

def interpolate(current, previous, fraction):
    return tuple(((16 - fraction) * a + fraction * b) >> 4 for a, b in zip(current, previous))


# MIXER

def mix(envelope, phase):
    i, q = envelope
    return (i * cosine(phase) - q * sine(phase)) >> 11


# DAC FORMAT

OFFSET_BINARY = 0x80008000


def offset_binary(word):
    """A DAC word of two 16-bit samples with each sample's sign bit inverted."""
    return word ^ OFFSET_BINARY


# COEFFICIENT WORD

def coefficient_fields(word):
    return {
        "gain": (word >> 20) & 0xFFF,
        "phase": (word >> 10) & 0x3FF,
        "delay": (word >> 4) & 0x3F,
        "fraction": word & 0xF,
    }


def coefficient_word(gain, phase, delay, fraction):
    assert 0 <= gain < 4096 and 0 <= phase < 1024 and 0 <= delay < 64 and 0 <= fraction < 16
    return (gain << 20) | (phase << 10) | (delay << 4) | fraction


# IIR SECTION

class IirSection:
    def __init__(self):
        self.coefficients = (0, 0, 0, 0, 0)
        self.clear()

    def clear(self):
        self.x1 = 0
        self.u1_history = [0, 0]
        self.u2_1 = 0
        self.y_history = [0, 0, 0, 0]

    def step(self, x):
        b0, b1, a1, a2, a4 = self.coefficients
        u1 = sat16(x + ((a1 * self.x1) >> 14))
        u2 = sat16(u1 + ((a2 * self.u1_history[1]) >> 14))
        v = sat16((b0 * u2 + b1 * self.u2_1) >> 14)
        y = sat16(v + ((a4 * self.y_history[3]) >> 14))
        self.x1 = x
        self.u1_history = [u1, self.u1_history[0]]
        self.u2_1 = u2
        self.y_history = [y] + self.y_history[:3]
        return y


# CALIBRATION CORRELATOR

def correlate(ftw, settle, pairs):
    """Sums of one point over the window's sample pairs, with the saturation flag."""
    low = -(1 << 31)
    high = (1 << 31) - 1
    phase = (2 * ftw * settle) & MASK32
    total_i = 0
    total_q = 0
    flagged = False
    for z0, z1 in pairs:
        for z, p in ((z0, phase), (z1, phase + ftw)):
            total_i += (z * cosine(p)) >> 7
            total_q += (z * sine(p)) >> 7
            if not low <= total_i <= high or not low <= total_q <= high:
                flagged = True
                total_i = min(max(total_i, low), high)
                total_q = min(max(total_q, low), high)
        phase = (phase + 2 * ftw) & MASK32
    return total_i, total_q, flagged
