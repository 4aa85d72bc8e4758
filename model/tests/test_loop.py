# LMS loop test

import random

import pytest

from ilvaite_hrc_model import Core, SamplePath
from ilvaite_hrc_model.samplepath import component_index, tap_value

DELAY = 40
FRAME = 512


def true_accumulators(taps):
    # third-harmonic residue on basis 1, direct tap 0 and the last conjugate tap
    accumulators = [0] * (12 * taps)
    for (j, t), (value_i, value_q) in {(0, 0): (60, -30), (1, taps - 1): (12, 7)}.items():
        accumulators[component_index(1, j, t, 0, taps)] = value_i << 14
        accumulators[component_index(1, j, t, 1, taps)] = value_q << 14
    return accumulators


@pytest.mark.parametrize("taps", [1, 2, 3])
def test_lms_converges_on_third_harmonic(taps):
    rng = random.Random(11)
    core = Core(taps)
    core.nco3_word = 0x15555555
    core.nco5_word = 0x2E147AE1
    core.mu = 5
    core.write_delay(DELAY)
    core.write_ctrl(3)
    chain = SamplePath(taps)
    target = true_accumulators(taps)
    observed = {}
    errors = []

    print()
    for n in range(9000):
        tx_i, tx_q = rng.randint(-1400, 1400), rng.randint(-1400, 1400)
        step = core.sample(1, tx_i, tx_q)
        leak = chain.step(1, tx_i, tx_q, target, core.nco3_word, core.nco5_word).residue

        # observe the DAC output plus the residue that the LO folds back, with some noise
        obs_i = 4 * (step.dac_i + leak[0]) + rng.randint(-6, 6)
        obs_q = 4 * (step.dac_q + leak[1]) + rng.randint(-6, 6)
        observed[n] = (obs_i, obs_q, tx_i, tx_q)

        # deliver the observation of sample m once D samples have followed it
        m = core.path.index - DELAY
        if m >= 0 and m % 2 == 0:
            count = m // 2
            obs_i, obs_q, x12_i, x12_q = observed.pop(m)
            paired = core.word(count, count % FRAME == 0, obs_i, obs_q)
            if paired is not None:
                assert paired == m
                errors.append((obs_i - 4 * x12_i) ** 2 + (obs_q - 4 * x12_q) ** 2)
        if n % 3000 == 2999:
            print(f"sample {n + 1}: {len(errors)} words paired")

    first = sum(errors[:200]) / 200
    last = sum(errors[-1000:]) / 1000
    print(f"mean squared error {first:.0f} at the start, {last:.1f} at the end")
    assert last < first / 100

    learned = [tap_value(a) for a in core.accumulators]
    expected = [tap_value(a) for a in target]
    print("learned taps ", learned)
    print("expected taps", expected)
    assert all(abs(a - b) <= 1 for a, b in zip(learned, expected))
    assert core.aligner.steps == 0
