# Aligner tests

import pytest

from ilvaite_hrc_model import Aligner, Core, clamp_delay, fifo_word

ENOUGH = 10**6


def set_origin(aligner, index=5000, count=1000):
    assert aligner.word(index, count, 1, ENOUGH) == index - aligner.delay
    return index - aligner.delay


def test_setting():
    aligner = Aligner(taps=2, delay=100)
    assert aligner.word(4990, 995, 0, ENOUGH) is None
    assert aligner.origin is None
    origin = set_origin(aligner)
    assert origin == 4900
    assert aligner.origin_register() == 1 << 31 | 4900 % 1024
    assert aligner.word(5002, 1001, 0, ENOUGH) == 4902
    assert aligner.word(5020, 1010, 0, ENOUGH) == 4920


def test_setting_waits_for_written_samples():
    # D + TAPS + 15 = 100 + 2 + 15 = 117
    aligner = Aligner(taps=2, delay=100)
    assert aligner.word(5000, 1000, 1, 116) is None
    assert aligner.origin is None
    assert aligner.word(5004, 1002, 1, 117) == 4904


def test_gap_before_marker_keeps_pairing():
    aligner = Aligner(taps=2, delay=100)
    set_origin(aligner)

    # words 1001 to 1089 pass, then obs_valid is low for ten cycles before the next marker
    for count in range(1001, 1090):
        assert aligner.word(5000 + 2 * (count - 1000), count, 0, ENOUGH) == 4900 + 2 * (count - 1000)
    assert aligner.word(5200, 1100, 1, ENOUGH) == 5100
    assert aligner.origin == 5100
    assert aligner.word(5202, 1101, 0, ENOUGH) == 5102

    # a word lost to a full FIFO moves nothing either
    assert aligner.word(5220, 1110, 0, ENOUGH) == 5120
    assert aligner.steps == 0


def test_count_wraps():
    aligner = Aligner(taps=2, delay=100)
    set_origin(aligner, index=5000, count=131000)
    # (500 - 131000) mod 2^17 = 572
    assert aligner.word(5000 + 1144, 500, 1, ENOUGH) == 4900 + 1144
    assert aligner.word(5000 + 1146, 501, 0, ENOUGH) == 4900 + 1146


def test_late_word_keeps_prediction():
    aligner = Aligner(taps=2, delay=100)
    set_origin(aligner)
    # one marker leaves the FIFO a cycle late
    assert aligner.word(5201, 1100, 1, ENOUGH) == 5100
    assert aligner.run == 1
    assert aligner.word(5400, 1200, 1, ENOUGH) == 5300
    assert aligner.run == 0


@pytest.mark.parametrize("offset", [1, -1])
def test_four_in_a_row(offset):
    aligner = Aligner(taps=2, delay=100)
    set_origin(aligner)
    origin = 4900
    print()
    for marker in range(1, 4):
        origin += 200
        assert aligner.word(5000 + 200 * marker + offset, 1000 + 100 * marker, 1, ENOUGH) == origin
        print(f"marker {marker}: origin {aligner.origin}, run {aligner.run}")
    assert aligner.steps == 0

    # the fourth marker on the same side moves the origin by one
    origin += 200 + offset
    assert aligner.word(5800 + offset, 1400, 1, ENOUGH) == origin
    assert aligner.steps == 1
    assert aligner.run == 0
    assert aligner.word(5802, 1401, 0, ENOUGH) == origin + 2
    print(f"marker 4: origin {aligner.origin}, steps {aligner.steps}")


def test_run_cleared_by_equal_or_opposite_marker():
    aligner = Aligner(taps=2, delay=100)
    set_origin(aligner)

    # above, above, above, equal, above: no step
    for marker, offset in enumerate([1, 1, 1, 0, 1], start=1):
        aligner.word(5000 + 200 * marker + offset, 1000 + 100 * marker, 1, ENOUGH)
    assert aligner.origin == 4900 + 1000
    assert aligner.steps == 0

    # below three times, above once, then below four times: one step down
    for marker, offset in enumerate([-1, -1, -1, 1, -1, -1, -1, -1], start=6):
        aligner.word(5000 + 200 * marker + offset, 1000 + 100 * marker, 1, ENOUGH)
    assert aligner.origin == 4900 + 200 * 13 - 1
    assert aligner.steps == 1


def test_steps_restart_when_set():
    aligner = Aligner(taps=2, delay=100)
    set_origin(aligner)
    for marker in range(1, 5):
        aligner.word(5000 + 200 * marker + 1, 1000 + 100 * marker, 1, ENOUGH)
    assert aligner.steps == 1
    aligner.write_delay(100)
    assert aligner.origin is None
    assert aligner.origin_register() == 0
    set_origin(aligner, index=9000, count=3000)
    assert aligner.steps == 0


@pytest.mark.parametrize("written, kept", [(0, 16), (15, 16), (16, 16), (500, 500), (1000, 1000),
                                           (1001, 1000), (1023, 1000), (1029, 16), (0xFFFFFFFF, 1000)])
def test_delay_clamp(written, kept):
    assert clamp_delay(written) == kept


def test_fifo_word():
    assert fifo_word(-1, 1, 0x1FFFF, 1) == 0x3FFFF << 28 | 1 << 14 | 0x3FFF


def test_core_clears_origin():
    core = Core(taps=2)
    core.write_delay(40)
    core.write_ctrl(2)

    # D + TAPS + 15 = 57 samples must be written first
    for _ in range(56):
        core.sample(1, 100, 100)
    assert core.word(10, 1, 0, 0) is None
    core.sample(1, 100, 100)
    assert core.word(10, 1, 0, 0) == 57 - 40

    # each of these clears it, and the rise of ADAPT_EN restarts the written count
    core.write_delay(40)
    assert core.aligner.origin is None
    assert core.word(11, 1, 0, 0) == 57 - 40
    core.obs_reset()
    assert core.aligner.origin is None
    assert core.word(12, 1, 0, 0) == 57 - 40
    core.write_ctrl(0)
    core.write_ctrl(2)
    assert core.word(13, 1, 0, 0) is None
    core.core_reset()
    assert core.path.index == 0
    assert core.word(14, 1, 0, 0) is None
