# Tap store

import random

from .fixedpoint import signed

SETS = 64
SET_BITS = 384
MACROS = 3
MACRO_WORDS = 128
STORED_WORDS = 12
WORD_MASK = (1 << 64) - 1


def field_layout(taps):
    """Return the width of a stored component and the accumulator bit under its LSB."""
    return (16, 8) if taps < 3 else (10, 14)


def pack(accumulators, taps):
    width, low = field_layout(taps)
    bits = 0
    for c, accumulator in enumerate(accumulators):
        bits |= (accumulator >> low & ((1 << width) - 1)) << (width * c)
    return bits


def unpack(bits, taps):
    width, low = field_layout(taps)
    return [signed(bits >> (width * c), width) << low for c in range(12 * taps)]


def bit_location(s, b):
    return b // 128, 2 * s + (b % 128) // 64, b % 64


class TapStore:
    """Three single-port macros of 128 words of 64 bits and 64 valid flags.

    The macros power up with arbitrary data, which the model fills from a
    seeded generator so that a read that skips the valid flag shows up.
    Save and restore take no time here. The hardware is busy for some tens of
    core cycles, and words that arrive then make no update.
    """

    def __init__(self, taps=2, seed=1):
        self.taps = taps
        generator = random.Random(seed)
        self.memory = [[generator.getrandbits(64) for _ in range(MACRO_WORDS)] for _ in range(MACROS)]
        self.valid = [False] * SETS

    def reset(self):
        self.valid = [False] * SETS

    def read_set(self, s):
        bits = 0
        for macro in range(MACROS):
            for half in range(2):
                bits |= self.memory[macro][2 * s + half] << (128 * macro + 64 * half)
        return bits

    def write_set(self, s, bits):
        for macro in range(MACROS):
            for half in range(2):
                self.memory[macro][2 * s + half] = bits >> (128 * macro + 64 * half) & WORD_MASK

    def save(self, s, accumulators):
        self.write_set(s, pack(accumulators, self.taps))
        self.valid[s] = True

    def restore(self, s):
        if not self.valid[s]:
            return [0] * (12 * self.taps)
        return unpack(self.read_set(s), self.taps)

    def read_stored(self, s, w):
        if not self.valid[s]:
            return 0
        return self.read_set(s) >> (32 * w) & 0xFFFFFFFF

    def write_stored(self, s, w, value):
        bits = self.read_set(s) if self.valid[s] else 0
        bits = bits & ~(0xFFFFFFFF << (32 * w)) | (value & 0xFFFFFFFF) << (32 * w)
        self.write_set(s, bits)
        self.valid[s] = True

    def valid_register(self, high):
        return sum(1 << s for s in range(32) if self.valid[32 * high + s])
