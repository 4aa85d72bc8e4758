# LMS tests

import random

import pytest

from ilvaite_hrc_model import Core, sat24, tap_moves, update, update_terms
from ilvaite_hrc_model.samplepath import component_index


def word(x12_i, x12_q, signs, zero=0):
    value = (x12_i & 0xFFF) | (x12_q & 0xFFF) << 12 | 1 << 30 | zero << 31
    for k, (sign_i, sign_q) in enumerate(signs):
        value |= int(sign_i < 0) << (24 + 2 * k) | int(sign_q < 0) << (25 + 2 * k)
    return value


def moves_of(accumulators, k, t, taps):
    return tuple(accumulators[component_index(k, j, t, part, taps)] for j in range(2) for part in range(2))


# e = (100 - 40, 300 + 80) = (60, 380), A = 440 << 2 = 1760, B = -320 << 2 = -1280
@pytest.mark.parametrize("signs, expected", [
    ((1, 1), (1760, 1280, -1280, 1760)),
    ((1, -1), (-1280, 1760, 1760, 1280)),
    ((-1, 1), (1280, -1760, -1760, -1280)),
    ((-1, -1), (-1760, -1280, 1280, -1760)),
])
def test_update_table_rows(signs, expected):
    assert update_terms(60, 380, 2) == (1760, -1280)
    for k in range(3):
        accumulators = [0] * 12
        row = [(1, 1)] * 3
        row[k] = signs
        update(accumulators, 1, 2, 100, 300, [word(10, -20, row)])
        assert moves_of(accumulators, k, 0, 1) == expected
        for other in {0, 1, 2} - {k}:
            assert moves_of(accumulators, other, 0, 1) == (1760, 1280, -1280, 1760)


def test_table_is_error_times_conjugate_sign():
    rng = random.Random(6)
    for _ in range(500):
        e = complex(rng.randint(-16000, 16000), rng.randint(-16000, 16000))
        for sign_i in (1, -1):
            for sign_q in (1, -1):
                direct = e * complex(sign_i, sign_q).conjugate()
                conjugate = e * complex(sign_i, -sign_q).conjugate()
                term_a, term_b = update_terms(int(e.real), int(e.imag), 0)
                moves = tap_moves(term_a, term_b, sign_i, sign_q)
                assert moves == (direct.real, direct.imag, conjugate.real, conjugate.imag)


def test_zero_mark_skips_position():
    taps = 2
    accumulators = [0] * 24
    references = [word(10, -20, [(1, 1)] * 3), word(0, 0, [(1, 1)] * 3, zero=1)]
    update(accumulators, taps, 0, 100, 300, references)
    for k in range(3):
        assert moves_of(accumulators, k, 0, taps) == (440, 320, -320, 440)
        assert moves_of(accumulators, k, 1, taps) == (0, 0, 0, 0)

    # the error always comes from sample m, even when m itself is silent
    # e = (96, 300), A = 396, B = -204, and row (-1, -1) at t = 1
    accumulators = [0] * 24
    references = [word(1, 0, [(1, 1)] * 3, zero=1), word(500, 500, [(-1, -1)] * 3)]
    update(accumulators, taps, 0, 100, 300, references)
    for k in range(3):
        assert moves_of(accumulators, k, 0, taps) == (0, 0, 0, 0)
        assert moves_of(accumulators, k, 1, taps) == (-396, -204, 204, -396)


def test_saturation():
    assert sat24((1 << 23) + 5) == (1 << 23) - 1
    assert sat24(-(1 << 23) - 5) == -(1 << 23)

    # A = (8191 + 8191) << 7 = 2096896, pushed onto 2^23 - 10
    accumulators = [(1 << 23) - 10] * 12
    update(accumulators, 1, 7, 8191, 8191, [word(0, 0, [(1, 1)] * 3)])
    assert accumulators[component_index(0, 0, 0, 0, 1)] == (1 << 23) - 1
    assert accumulators[component_index(0, 1, 0, 1, 1)] == (1 << 23) - 1
    # B = 0 leaves h.Q and g.I where they were
    assert accumulators[component_index(0, 0, 0, 1, 1)] == (1 << 23) - 10

    accumulators = [-(1 << 23) + 10] * 12
    update(accumulators, 1, 7, 8191, 8191, [word(0, 0, [(-1, -1)] * 3)])
    assert accumulators[component_index(2, 0, 0, 0, 1)] == -(1 << 23)


def paired_core():
    core = Core(taps=2)
    core.write_delay(16)
    core.mu = 0
    core.write_ctrl(2)
    for _ in range(200):
        core.sample(1, 400, 400)
    # the marker word has zero error
    assert core.word(0, 1, 1600, 1600) == 200 - 16
    assert core.accumulators == [0] * 24
    return core


def test_no_update_rules():
    # adaptation off stops every word and clears the origin
    core = paired_core()
    core.write_ctrl(0)
    assert core.word(1, 0, 4000, 0) is None
    assert core.accumulators == [0] * 24
    assert core.aligner.origin is None

    # words paired with the 16 samples after a restore make no update
    core = paired_core()
    core.tap_command(2)
    assert core.restore_index == 200
    for _ in range(30):
        core.sample(1, 400, 400)
    assert core.word(8, 0, 4000, 0) == 200
    assert core.word(15, 0, 4000, 0) == 214
    assert core.accumulators == [0] * 24
    # e = (2400, -1600) and b0 = (100, -100) takes row (+1, -1), so h.I moves by B = 4000
    assert core.word(16, 0, 4000, 0) == 216
    assert core.accumulators[0] == 4000
