# Sample path

import math
from collections import deque
from dataclasses import dataclass

from .fixedpoint import clamp12, round10, sat511
from .refline import reference_word

CHAIN_LATENCY = 10
PHASE_MODULUS = 1 << 32


def round_half_away(value):
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


QUARTER_TABLE = tuple(round_half_away(511 * math.sin(2 * math.pi * (a + 0.5) / 1024)) for a in range(256))


def sine(index):
    quadrant, a = index >> 8, index & 255
    return (QUARTER_TABLE[a], QUARTER_TABLE[255 - a], -QUARTER_TABLE[a], -QUARTER_TABLE[255 - a])[quadrant]


def cosine(index):
    return sine((index + 256) % 1024)


def phase(word, n):
    return (word * n) % PHASE_MODULUS


def phase_index(word, n):
    return phase(word, n) >> 22


def rotate(x, s, c):
    return (sat511((x[0] * c - x[1] * s + 256) >> 9),
            sat511((x[0] * s + x[1] * c + 256) >> 9))


def bases(x12, n, nco3_word, nco5_word):
    """Return x10 and the three bases of sample n.

    The word given for an NCO is the one in effect for this sample. The
    hardware reloads a changed word within 64 core cycles of the register
    write, and the rotated bases of the samples in between are unspecified,
    so a testbench must mask them when it compares.
    """
    x10 = (round10(x12[0]), round10(x12[1]))
    rotated = []
    for word in (nco3_word, nco5_word):
        p = phase_index(word, n)
        rotated.append(rotate(x10, sine(p), cosine(p)))
    return x10, ((x10[0], -x10[1]), rotated[0], rotated[1])


def component_index(k, j, t, part, taps):
    return ((k * 2 + j) * taps + t) * 2 + part


def tap_value(accumulator):
    return accumulator >> 14


def fir_output(k, history, values, taps):
    """Return y[k] at full precision from the basis history, newest first."""
    y_i = y_q = 0
    for t in range(taps):
        b_i, b_q = history[t][k]
        h_i = values[component_index(k, 0, t, 0, taps)]
        h_q = values[component_index(k, 0, t, 1, taps)]
        g_i = values[component_index(k, 1, t, 0, taps)]
        g_q = values[component_index(k, 1, t, 1, taps)]

        # add h * b and g * conj(b)
        y_i += h_i * b_i - h_q * b_q + g_i * b_i + g_q * b_q
        y_q += h_i * b_q + h_q * b_i + g_q * b_i - g_i * b_q
    return y_i, y_q


def residue(total):
    return (total + 256) >> 9


@dataclass
class Step:
    index: int
    dac_valid: int
    dac_i: int
    dac_q: int
    reference: int
    residue: tuple
    # CLIPS saturation count
    clipped: int = 0


class SamplePath:
    """Sample path from the input pins to the DAC pins, one call per sample.

    Sample n leaves at the pins CHAIN_LATENCY core cycles after it entered.
    The taps are applied to the sample of the same call. In the hardware an
    accumulator change reaches the FIR within 4 core cycles, so a testbench
    that compares outputs during adaptation must allow for that lag. The
    history is kept whether correction is on or not, while the hardware's FIR
    history goes stale with its clock gate closed. The first 16 outputs after
    CORR_EN rises are unspecified for that reason.
    """

    def __init__(self, taps=2):
        self.taps = taps
        self.reset()

    def reset(self):
        self.index = 0
        self.history = deque([((0, 0),) * 3] * self.taps, maxlen=self.taps)

    def step(self, tx_valid, tx_i, tx_q, accumulators, nco3_word=0, nco5_word=0, corr_en=1):
        n = self.index
        self.index += 1

        # take the input, zero when not valid
        x12 = (tx_i, tx_q) if tx_valid else (0, 0)
        x10, basis = bases(x12, n, nco3_word, nco5_word)
        self.history.appendleft(basis)

        # sum the three FIRs and round
        values = [tap_value(a) for a in accumulators]
        total_i = total_q = 0
        for k in range(3):
            y_i, y_q = fir_output(k, self.history, values, self.taps)
            total_i += y_i
            total_q += y_q
        r12 = (residue(total_i), residue(total_q))

        # subtract when correction is on
        clipped = 0
        if corr_en:
            wide = (x12[0] - r12[0], x12[1] - r12[1])
            dac = (clamp12(wide[0]), clamp12(wide[1]))

            # flag a clamp on I or Q for CLIPS
            clipped = int(dac != wide)
        else:
            dac = x12
        return Step(n, int(bool(tx_valid)), dac[0], dac[1], reference_word(tx_valid, x12, x10, basis), r12, clipped)
