# Reference line tests

from ilvaite_hrc_model import ReferenceLine, bases, location, reference_word, unpack_reference


def test_bank_mapping():
    expected = [(0, 0, 0), (0, 0, 1), (1, 0, 0), (1, 0, 1), (2, 0, 0),
                (2, 0, 1), (3, 0, 0), (3, 0, 1), (0, 1, 0), (0, 1, 1)]
    assert [location(n) for n in range(10)] == expected
    assert location(1023) == (3, 127, 1)
    assert location(1024) == (0, 0, 0)


def test_reference_word_fields():
    # x12 = (-1, 5) rounds to x10 = (0, 1), so the zero mark is clear
    # b0 = (0, -1), and at p = 0 both rotated bases are (0, (511 + 256) >>> 9) = (0, 1)
    x12 = (-1, 5)
    x10, basis = bases(x12, 0, 0, 0)
    assert basis == ((0, -1), (0, 1), (0, 1))
    word = reference_word(1, x12, x10, basis)
    assert word & 0xFFFFFF == 0x005FFF
    assert word >> 24 & 0x3F == 0b000010
    assert word >> 30 == 0b01

    reference = unpack_reference(word)
    assert (reference.x12_i, reference.x12_q) == (-1, 5)
    assert reference.signs == ((1, -1), (1, 1), (1, 1))


def test_zero_mark():
    # x12 in -2 to 1 rounds to zero, and a zero basis counts as positive
    x10, basis = bases((1, -2), 7, 0x40000000, 0x12345678)
    word = reference_word(1, (1, -2), x10, basis)
    assert word == 0xC0000000 | 0xFFE001

    x10, basis = bases((0, 0), 7, 0, 0)
    assert reference_word(0, (0, 0), x10, basis) == 0x80000000


def test_line_halves():
    line = ReferenceLine()
    for n in range(1030):
        line.write(n, n * 7 + 1)
    assert line.banks[0][0] == (1025 * 7 + 1) << 32 | (1024 * 7 + 1)
    assert line.read(6) == 6 * 7 + 1
    assert line.read(1029) == 1029 * 7 + 1
    assert line.read(5) == 1029 * 7 + 1
