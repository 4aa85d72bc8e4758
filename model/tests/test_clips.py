# Saturation count tests

import random

import pytest

from ilvaite_hrc_model import Core, clamp12
from ilvaite_hrc_model.core import CLIPS_LIMIT
from ilvaite_hrc_model.samplepath import component_index

TAPS = 3
LOUD = -512 << 14


def clipping_core(history=False):
    """Return a core with correction on whose residue is -x10 of the current sample.

    The output is then x12 + x10, which clamps at full scale. With history set,
    six more taps of -512 bring the residue of the two previous samples in at
    about three times their x10, enough to clamp an invalid sample whose own
    input is zero.
    """
    core = Core(TAPS)
    core.write_ctrl(1)
    core.accumulators[component_index(0, 1, 0, 0, TAPS)] = LOUD
    if history:
        for t in (1, 2):
            core.accumulators[component_index(0, 1, t, 0, TAPS)] = LOUD
            core.accumulators[component_index(1, 0, t, 0, TAPS)] = LOUD
            core.accumulators[component_index(2, 0, t, 0, TAPS)] = LOUD
    return core


def test_i_only_q_only_and_both_count_once():
    core = clipping_core()
    for tx_i, tx_q, dac in [(2047, 0, (2047, 0)), (0, -2048, (0, -2048)), (2047, -2048, (2047, -2048))]:
        step = core.sample(1, tx_i, tx_q)
        print(f"input ({tx_i}, {tx_q}) gives {(step.dac_i, step.dac_q)}, residue {step.residue}")
        assert (step.dac_i, step.dac_q) == dac
        assert step.clipped == 1
    assert core.read_clips() == 3


def test_unclamped_outputs_not_counted():
    core = clipping_core()

    # stay just inside the clamp, 1636 + 409 = 2045
    for tx_i, tx_q in [(1636, 0), (0, -1636), (1000, 1000), (0, 0)]:
        step = core.sample(1, tx_i, tx_q)
        assert step.clipped == 0
    assert core.read_clips() == 0


def test_invalid_sample_not_counted():
    core = clipping_core(history=True)
    core.sample(1, 2047, 2047)
    core.sample(1, 2047, 2047)
    core.read_clips()

    # the invalid sample clamps on the residue of the two before it
    step = core.sample(0, 2047, 2047)
    print(f"invalid sample: residue {step.residue}, dac ({step.dac_i}, {step.dac_q})")
    assert step.dac_valid == 0
    assert step.clipped == 1
    assert core.read_clips() == 0


def test_correction_off_not_counted():
    core = clipping_core(history=True)
    core.write_ctrl(0)
    for tx_i, tx_q in [(2047, 2047), (-2048, -2048), (2047, -2048)] * 4:
        step = core.sample(1, tx_i, tx_q)
        assert (step.dac_i, step.dac_q) == (tx_i, tx_q)
    assert core.read_clips() == 0

    # the same inputs with correction on do clamp
    core.write_ctrl(1)
    core.sample(1, 2047, 2047)
    assert core.read_clips() == 1


def test_read_clears():
    core = clipping_core()
    for _ in range(5):
        core.sample(1, 2047, 0)
    assert core.read_clips() == 5
    assert core.read_clips() == 0

    core.sample(1, -2048, 0)
    core.sample(1, 100, 0)
    assert core.read_clips() == 1


def test_take_edge_sample_starts_next_count():
    core = clipping_core()
    core.sample(1, 2047, 0)
    core.sample(1, 2047, 0)
    assert core.read_clips() == 2

    # the next call is the sample taken at the take edge
    core.sample(1, 2047, 0)
    assert core.clips == 1
    assert core.read_clips() == 1

    # an unsaturated sample at the take edge leaves the new count at 0
    core.sample(1, 0, 0)
    assert core.clips == 0


def test_count_matches_residue():
    rng = random.Random(7)
    core = clipping_core(history=True)
    expected = 0
    reads = []
    for n in range(3000):
        tx_valid = rng.random() < 0.8
        step = core.sample(tx_valid, rng.randint(-2048, 2047), rng.randint(-2048, 2047))

        # recompute the clamp from the residue
        x12 = (step.reference & 0xFFF, step.reference >> 12 & 0xFFF)
        x12 = tuple(v - 4096 if v >= 2048 else v for v in x12)
        wide = (x12[0] - step.residue[0], x12[1] - step.residue[1])
        if tx_valid and (clamp12(wide[0]), clamp12(wide[1])) != wide:
            expected += 1
        if n % 500 == 499:
            reads.append(core.read_clips())
            assert reads[-1] == expected
            expected = 0
    print("counts per read of 500 samples:", reads)
    assert sum(reads) > 0


def test_count_stops_at_limit():
    core = clipping_core()
    for n in range(CLIPS_LIMIT + 5):
        core.sample(1, 2047, 0)
        if n % 20000 == 19999:
            print(f"{n + 1} saturated samples, count {core.clips}")
    assert core.clips == CLIPS_LIMIT
    assert core.read_clips() == CLIPS_LIMIT

    core.sample(1, 2047, 0)
    assert core.read_clips() == 1


def test_core_reset_clears_cfg_reset_keeps():
    core = clipping_core()
    for _ in range(4):
        core.sample(1, 2047, 0)

    # a configuration reset turns correction off but keeps the count
    core.cfg_reset()
    assert core.corr_en == 0
    core.sample(1, 2047, 0)
    assert core.clips == 4

    core.write_ctrl(1)
    core.sample(1, 2047, 0)
    core.core_reset()
    assert core.read_clips() == 0


@pytest.mark.parametrize("value", [0, 1, 0x1234, 0xFFFFFFFF])
def test_write_ignored(value):
    core = clipping_core()
    for _ in range(3):
        core.sample(1, 2047, 0)
    core.write_clips(value)
    assert core.read_clips() == 3
