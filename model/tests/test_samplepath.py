# Sample path tests

import random

import pytest

from ilvaite_hrc_model import CHAIN_LATENCY, QUARTER_TABLE, SamplePath, bases, cosine, phase, rotate, round10, sine
from ilvaite_hrc_model.samplepath import component_index, fir_output, phase_index, residue


@pytest.mark.parametrize("x12, x10", [(2047, 511), (-2048, -511), (1, 0), (-2, 0), (-3, -1), (2, 1), (2044, 511), (-2045, -511)])
def test_rounding(x12, x10):
    assert round10(x12) == x10


def test_table_ends():
    # round(511 sin(pi/1024)) = round(1.568) and round(511 cos(pi/1024)) = round(510.998)
    assert QUARTER_TABLE[0] == 2
    assert QUARTER_TABLE[1] == 5
    assert QUARTER_TABLE[255] == 511
    assert max(QUARTER_TABLE) == 511
    assert sine(0) == 2
    assert cosine(0) == 511
    assert sine(1023) == -2
    assert sine(512) == -2
    assert cosine(512) == -511


def test_table_symmetry():
    for p in range(1024):
        assert sine(1023 - p) == -sine(p)
        assert cosine(1023 - p) == cosine(p)
        assert sine((p + 512) % 1024) == -sine(p)
        assert sine(511 - p if p < 512 else 1535 - p) == sine(p)


def test_rotation_by_quarter_turn():
    # p = 256 gives s = T[255] = 511 and c = -T[0] = -2
    assert (sine(256), cosine(256)) == (511, -2)
    # I = (-1022 + 256) >>> 9 = -2, Q = (261121 + 256) >>> 9 = 510
    assert rotate((511, 0), 511, -2) == (-2, 510)
    # I = (-261121 + 256) >>> 9 = -510, Q = (-1022 + 256) >>> 9 = -2
    assert rotate((0, 511), 511, -2) == (-510, -2)

    # sample 1 at word 2^30 lands on p = 256
    x10, basis = bases((2044, 0), 1, 1 << 30, 0)
    assert x10 == (511, 0)
    assert basis[1] == (-2, 510)

    # word 0 stays at p = 0, with s = 2 and c = 511
    assert basis[2] == (510, 2)


def test_rotation_saturates():
    # p = 128 gives s = T[128] = 362 and c = T[127] = 360, so Q = 325156 >>> 9 = 635
    assert (sine(128), cosine(128)) == (362, 360)
    assert rotate((450, 450), 362, 360) == (-2, 511)


def test_conjugate_basis():
    rng = random.Random(3)
    for _ in range(200):
        x12 = (rng.randint(-2048, 2047), rng.randint(-2048, 2047))
        x10, basis = bases(x12, rng.randint(0, 10**6), rng.getrandbits(32), rng.getrandbits(32))
        assert basis[0] == (x10[0], -x10[1])


def test_rotation_conjugate_symmetry():
    # Rotating conj(x) by -p gives conj of x rotated by p, except that the
    # half-up rounding moves Q by one at an exact tie.
    rng = random.Random(4)
    for _ in range(5000):
        x = (rng.randint(-511, 511), rng.randint(-511, 511))
        p = rng.randint(0, 1023)
        s, c = sine(p), cosine(p)
        forward = rotate(x, s, c)
        mirrored = rotate((x[0], -x[1]), sine(1023 - p), cosine(1023 - p))
        assert mirrored[0] == forward[0]
        if (x[0] * s + x[1] * c) % 512 == 256 and abs(x[0] * s + x[1] * c) < 511 * 512:
            assert mirrored[1] == -forward[1] + 1
        else:
            assert mirrored[1] == -forward[1]


def test_fir_conjugate_symmetry():
    # Swapping h with conj(g) conjugates y exactly
    rng = random.Random(5)
    taps = 3
    for _ in range(100):
        history = [tuple((rng.randint(-511, 511), rng.randint(-511, 511)) for _ in range(3)) for _ in range(taps)]
        values = [rng.randint(-512, 511) for _ in range(12 * taps)]
        swapped = list(values)
        for k in range(3):
            for t in range(taps):
                h = component_index(k, 0, t, 0, taps)
                g = component_index(k, 1, t, 0, taps)
                swapped[h], swapped[h + 1] = values[g], -values[g + 1]
                swapped[g], swapped[g + 1] = values[h], -values[h + 1]
        for k in range(3):
            y_i, y_q = fir_output(k, history, values, taps)
            assert fir_output(k, history, swapped, taps) == (y_i, -y_q)


def test_residue_rounding():
    assert [residue(s) for s in (255, 256, 767, 768, -256, -257, -768, -769)] == [0, 1, 1, 2, 0, -1, -1, -2]


def test_single_tap_residue():
    # x12 = (400, -6) gives x10 = (100, -1), b0 = (100, 1)
    # h[0][0] = (3, 0) gives S = (300, 3), r12 = (1, 0)
    path = SamplePath(taps=1)
    accumulators = [0] * 12
    accumulators[component_index(0, 0, 0, 0, 1)] = 3 << 14
    step = path.step(1, 400, -6, accumulators)
    assert step.residue == (1, 0)
    assert (step.dac_i, step.dac_q) == (399, -6)

    # a tap of -512 gives r12 = -x10 and lower bits of the accumulator are ignored
    accumulators[component_index(0, 0, 0, 0, 1)] = (-512 << 14) + 0x3FFF
    step = path.step(1, 2047, 0, accumulators)
    assert step.residue == (-511, 0)
    assert (step.dac_i, step.dac_q) == (2047, 0)


def test_correction_off_and_invalid():
    path = SamplePath(taps=2)
    accumulators = [200 << 14] * 24
    step = path.step(1, -1000, 700, accumulators, 0x12345678, 0x9ABCDEF0, corr_en=0)
    assert (step.dac_valid, step.dac_i, step.dac_q) == (1, -1000, 700)

    # an invalid sample enters as zero and still sees the residue of the history
    step = path.step(0, 1500, 1500, accumulators, 0x12345678, 0x9ABCDEF0, corr_en=1)
    assert step.dac_valid == 0
    assert step.residue != (0, 0)
    assert (step.dac_i, step.dac_q) == (max(-2048, min(2047, -step.residue[0])), max(-2048, min(2047, -step.residue[1])))
    assert CHAIN_LATENCY == 10


def test_history_and_reset():
    # a direct tap at t = 1 repeats the previous basis 0 sample
    path = SamplePath(taps=2)
    accumulators = [0] * 24
    accumulators[component_index(0, 0, 1, 0, 2)] = -512 << 14
    assert path.step(1, 800, 0, accumulators).residue == (0, 0)
    assert path.step(1, 0, 0, accumulators).residue == (-200, 0)
    path.reset()
    assert path.index == 0
    assert path.step(1, 0, 0, accumulators).residue == (0, 0)


def test_phase_across_word_changes():
    first, second = 0x0A3D70A4, 0x7FFFFFFF
    words = [first] * 300 + [second] * 137 + [first] * 300
    path = SamplePath(taps=1)
    accumulators = [0] * 12
    accumulators[component_index(1, 0, 0, 0, 1)] = -512 << 14
    print()
    for n, word in enumerate(words):
        step = path.step(1, 1000, -600, accumulators, word, 0)
        p = phase_index(word, n)
        expected = rotate((250, -150), sine(p), cosine(p))
        assert step.residue == (-expected[0], -expected[1])
    print(f"checked {len(words)} samples over two word changes")

    # the accumulated phase of the first word lands where W * n does
    accumulated = 0
    for n in range(len(words)):
        assert accumulated == phase(first, n)
        accumulated = (accumulated + first) % (1 << 32)
