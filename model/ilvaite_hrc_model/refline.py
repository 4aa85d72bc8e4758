# Reference line

from dataclasses import dataclass

from .fixedpoint import signed

BANKS = 4
BANK_WORDS = 128
LINE_SAMPLES = 1024


def reference_word(tx_valid, x12, x10, basis):
    word = (x12[0] & 0xFFF) | (x12[1] & 0xFFF) << 12
    for k, (b_i, b_q) in enumerate(basis):
        word |= int(b_i < 0) << (24 + 2 * k)
        word |= int(b_q < 0) << (25 + 2 * k)
    word |= int(bool(tx_valid)) << 30
    word |= int(x10 == (0, 0)) << 31
    return word


@dataclass
class Reference:
    x12_i: int
    x12_q: int
    signs: tuple
    valid: int
    zero: int


def unpack_reference(word):
    signs = tuple((-1 if word >> (24 + 2 * k) & 1 else 1, -1 if word >> (25 + 2 * k) & 1 else 1) for k in range(3))
    return Reference(signed(word, 12), signed(word >> 12, 12), signs, word >> 30 & 1, word >> 31 & 1)


def location(n):
    return (n // 2) % BANKS, (n // 8) % BANK_WORDS, n % 2


class ReferenceLine:
    """Four banks of 128 words of 64 bits, the even sample in the lower half.

    The hardware writes a pair of samples into one bank every two cycles. The
    model writes each half on its own, which leaves the same bank contents
    once the pair is complete.
    """

    def __init__(self):
        self.banks = [[0] * BANK_WORDS for _ in range(BANKS)]

    def write(self, n, word):
        bank, address, half = location(n)
        shift = 32 * half
        old = self.banks[bank][address]
        self.banks[bank][address] = old & ~(0xFFFFFFFF << shift) | word << shift

    def read(self, n):
        bank, address, half = location(n)
        return self.banks[bank][address] >> (32 * half) & 0xFFFFFFFF
