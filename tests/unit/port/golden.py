# ============================================================================
# golden.py  Port datapath golden, written from the specification
# ============================================================================

import math
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))
import gen_tables  # noqa: E402

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

TAPS = 3

SINE_QUARTER = [round(2047 * math.sin(2 * math.pi * (r + 0.5) / 1024)) for r in range(256)]
TWIDDLE_COS = [round(4096 * math.cos(2 * math.pi * m / 16)) for m in range(10)]
TWIDDLE_SIN = [round(4096 * math.sin(2 * math.pi * m / 16)) for m in range(10)]


def coefficients(taps):
    return gen_tables.coefficients(taps)


# ----------------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------------

TIES = {}


def rhe(x, s):
    q = x >> s
    r = x - (q << s)
    half = 1 << (s - 1)
    if r > half:
        return q + 1
    if r < half:
        return q
    TIES[s] = TIES.get(s, 0) + 1
    return q + (q & 1)


def sat14(x):
    return max(-8192, min(8191, x))


def bitrev(value, bits):
    result = 0
    for b in range(bits):
        if value >> b & 1:
            result |= 1 << (bits - 1 - b)
    return result


def fits(x, bits):
    return -(1 << (bits - 1)) <= x < (1 << (bits - 1))


# ----------------------------------------------------------------------------
# Slot mixer
# ----------------------------------------------------------------------------

def sine(k):
    q = k >> 8
    r = k & 255
    return [SINE_QUARTER[r], SINE_QUARTER[255 - r], -SINE_QUARTER[r], -SINE_QUARTER[255 - r]][q]


def cosine(k):
    return sine((k + 256) % 1024)


def mixer(i, q, phase):
    k = phase >> 22
    out_i = rhe(i * cosine(k) - q * sine(k), 6)
    out_q = rhe(i * sine(k) + q * cosine(k), 6)
    assert fits(out_i, 14) and fits(out_q, 14)
    return out_i, out_q


# ----------------------------------------------------------------------------
# Channel input
# ----------------------------------------------------------------------------

def channel_input(slots):
    """slots: list of (active, channel, i, q); returns x(t) for t = 0 to 15."""
    x = []
    for t in range(16):
        sum_i = sum(s[2] for s in slots if s[0] and s[1] == bitrev(t, 4))
        sum_q = sum(s[3] for s in slots if s[0] and s[1] == bitrev(t, 4))
        x.append((sum_i, sum_q))
    return x


# ----------------------------------------------------------------------------
# Inverse FFT
# ----------------------------------------------------------------------------

def times_j(value):
    return (-value[1], value[0])


def butterfly(y, span, rotate_bit):
    out = list(y)
    for t in range(16):
        if t & span:
            continue
        a = y[t]
        b = y[t + span]
        if rotate_bit is not None and t >> rotate_bit & 1:
            b = times_j(b)
        out[t] = (a[0] + b[0], a[1] + b[1])
        out[t + span] = (a[0] - b[0], a[1] - b[1])
    return out


def ifft16(x, rounded=True):
    y = butterfly(x, 1, None)
    assert all(fits(v, 17) for p in y for v in p)
    y = butterfly(y, 2, 0)
    assert all(fits(v, 18) for p in y for v in p)
    twiddled = []
    for t in range(16):
        m = bitrev(t >> 2, 2) * (t & 3)
        c = TWIDDLE_COS[m]
        s = TWIDDLE_SIN[m]
        a, b = y[t]
        if rounded:
            twiddled.append((rhe(a * c - b * s, 12), rhe(a * s + b * c, 12)))
        else:
            w = complex(math.cos(2 * math.pi * m / 16), math.sin(2 * math.pi * m / 16))
            z = complex(a, b) * w
            twiddled.append((z.real, z.imag))
    y = twiddled
    if rounded:
        assert all(fits(v, 19) for p in y for v in p)
    y = butterfly(y, 4, None)
    y = butterfly(y, 8, 2)
    if not rounded:
        return y
    assert all(fits(v, 21) for p in y for v in p)
    v = [(rhe(a, 4), rhe(b, 4)) for a, b in y]
    assert all(fits(c, 17) for p in v for c in p)
    return v


# ----------------------------------------------------------------------------
# Polyphase filter and gain
# ----------------------------------------------------------------------------

def polyphase(history, depth, taps):
    """history[t] is the inverse FFT output of frame m - t; taps beyond depth count as zero."""
    h = coefficients(taps)
    p = []
    for n in range(16):
        acc_i = 0
        acc_q = 0
        for t in range(min(taps, depth + 1)):
            acc_i += h[n + 16 * t] * history[t][n][0]
            acc_q += h[n + 16 * t] * history[t][n][1]
        p.append((rhe(acc_i, 13), rhe(acc_q, 13)))
        assert fits(p[-1][0], 19) and fits(p[-1][1], 19)
    return p


def port_gain(p, gain):
    return sat14(rhe(p * gain, 10))


# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------

class Port:
    """Frame-level model of rcx_port."""

    def __init__(self, taps=TAPS):
        self.taps = taps
        self.phase = [0, 0, 0, 0]
        self.history = [[(0, 0)] * 16 for _ in range(taps)]
        self.depth = 0

    def frame(self, f):
        """f: dict with valid, restart, enable[4], slot_restart[4], sample[4] as (i, q),
        channel[4], freq[4], gain. Returns 16 (valid, i, q)."""
        slots = []
        for s in range(4):
            if f["valid"] and f["enable"][s] and f["slot_restart"][s]:
                self.phase[s] = 0
            active = f["valid"] and f["enable"][s]
            if active:
                i, q = f["sample"][s]
                out_i, out_q = mixer(i, q, self.phase[s])
                self.phase[s] = (self.phase[s] + f["freq"][s]) % (1 << 32)
            else:
                out_i, out_q = 0, 0
            slots.append((active, f["channel"][s], out_i, out_q))
        v = ifft16(channel_input(slots))
        self.depth = 0 if f["restart"] else min(self.depth + 1, self.taps - 1)
        self.history = [v] + self.history[:-1]
        p = polyphase(self.history, self.depth, self.taps)
        if not f["valid"]:
            return [(0, 0, 0)] * 16
        return [(1, port_gain(a, f["gain"]), port_gain(b, f["gain"])) for a, b in p]


# ----------------------------------------------------------------------------
# Self-check
# ----------------------------------------------------------------------------

def self_check():
    assert SINE_QUARTER == gen_tables.sine_quarter()
    assert (TWIDDLE_COS, TWIDDLE_SIN) == gen_tables.twiddles()
    assert [rhe(x, 1) for x in (-3, -2, -1, 0, 1, 2, 3)] == [-2, -1, 0, 0, 0, 1, 2]
    assert [rhe(x, 2) for x in (-6, -2, 2, 6, 5, 7)] == [-2, 0, 0, 2, 1, 2]
    import cmath
    import random
    rng = random.Random(5)
    for _ in range(20):
        spectrum = [complex(rng.randint(-30000, 30000), rng.randint(-30000, 30000)) for _ in range(16)]
        x = [(spectrum[bitrev(t, 4)].real, spectrum[bitrev(t, 4)].imag) for t in range(16)]
        y = ifft16(x, rounded=False)
        for n in range(16):
            ref = sum(spectrum[k] * cmath.exp(2j * math.pi * k * n / 16) for k in range(16))
            assert abs(complex(*y[n]) - ref) < 1e-6 * 16 * 60000
    print("golden self-check passed")


if __name__ == "__main__":
    self_check()
