# Tap store tests

import random

from ilvaite_hrc_model import Core, TapStore, bit_location, pack, unpack


def test_bit_location():
    assert bit_location(5, 0) == (0, 10, 0)
    assert bit_location(5, 127) == (0, 11, 63)
    assert bit_location(5, 128) == (1, 10, 0)
    assert bit_location(5, 383) == (2, 11, 63)


def test_packing_two_taps():
    accumulators = [0] * 24
    accumulators[0] = 0x123456
    accumulators[23] = -1
    bits = pack(accumulators, 2)
    assert bits & 0xFFFF == 0x1234
    assert bits >> 368 == 0xFFFF

    store = TapStore(taps=2)
    store.save(5, accumulators)
    assert store.memory[0][10] == 0x1234
    assert store.memory[2][11] == 0xFFFF << 48
    assert unpack(bits, 2)[0] == 0x123400
    assert unpack(bits, 2)[23] == -256


def test_packing_three_taps():
    # component 12 is bits 129 to 120 and crosses from macro 0 into macro 1
    accumulators = [0] * 36
    accumulators[12] = 0x7FFFFF
    accumulators[35] = -1
    store = TapStore(taps=3)
    store.save(5, accumulators)
    assert store.memory[0][10] == 0
    assert store.memory[0][11] == 0xFF << 56
    assert store.memory[1][10] == 0x1
    assert store.memory[2][11] == 0x3FF << 30
    assert store.read_set(5) >> 360 == 0

    # lower accumulator bits come back as zero
    restored = store.restore(5)
    assert restored[12] == 0x1FF << 14
    assert restored[35] == -(1 << 14)
    assert unpack(pack([0x123456] * 36, 3), 3)[0] == 0x48 << 14


def test_packing_one_tap_leaves_upper_bits_zero():
    store = TapStore(taps=1)
    store.save(0, [-1] * 12)
    assert store.memory[0][0] == (1 << 64) - 1
    assert store.memory[1][1] == 0
    assert store.memory[2][0] == 0
    assert store.memory[2][1] == 0


def test_round_trip():
    rng = random.Random(7)
    for taps in (1, 2, 3):
        accumulators = [rng.randint(-(1 << 23), (1 << 23) - 1) for _ in range(12 * taps)]
        low = 8 if taps < 3 else 14
        assert unpack(pack(accumulators, taps), taps) == [a >> low << low for a in accumulators]


def test_never_saved_set():
    store = TapStore(taps=2, seed=9)
    assert store.read_set(3) != 0
    assert store.restore(3) == [0] * 24
    assert store.read_stored(3, 4) == 0

    # one word written into a never-saved set zeroes the rest
    store.write_stored(3, 4, 0xCAFE0001)
    assert store.valid[3]
    assert [store.read_stored(3, w) for w in range(12)] == [0] * 4 + [0xCAFE0001] + [0] * 7
    assert store.valid_register(0) == 1 << 3

    # a later word keeps the first
    store.write_stored(3, 0, 0x12345678)
    assert store.read_stored(3, 4) == 0xCAFE0001
    assert store.restore(3)[0] == 0x567800
    assert store.restore(3)[1] == 0x123400


def test_band_change():
    core = Core(taps=2)
    core.accumulators = [0x123456] * 24
    core.write_band(7)
    assert core.band == 7
    assert core.accumulators == [0] * 24
    assert core.store.valid[0]
    assert not core.store.valid[7]
    assert core.store.valid_register(0) == 1

    core.accumulators = [-0x100001] * 24
    core.write_band(0)
    assert core.accumulators == [0x123400] * 24
    assert core.store.valid_register(0) == 1 | 1 << 7
    assert core.store.restore(7) == [-0x100100] * 24

    # writing its own value saves and restores nothing
    core.accumulators[0] = 0x55
    core.write_band(0)
    assert core.accumulators[0] == 0x55


def test_tap_command_saves_first():
    core = Core(taps=3)
    core.band = 40
    core.accumulators = [0x123456] * 36
    core.tap_command(3)
    assert core.accumulators == [0x120000] * 36
    assert core.store.valid_register(1) == 1 << 8


def test_window_and_live_registers():
    core = Core(taps=2)
    core.store_set = 12
    assert core.read_stored(0) == 0
    core.write_stored(11, 0xFFFF0000)
    assert core.store.memory[2][25] == 0xFFFF0000 << 32
    core.write_live(3, 0x800001)
    assert core.read_live(3) == 0xFF800001
    core.write_live(4, 0x7FFFFF)
    assert core.read_live(4) == 0x7FFFFF

    # a core reset clears the flags and the taps, and the memory keeps its data
    core.core_reset()
    assert core.read_live(4) == 0
    assert core.store.valid_register(0) == 0
    assert core.read_stored(11) == 0
    assert core.store.memory[2][25] == 0xFFFF0000 << 32


def test_configuration_reset_keeps_taps_and_band():
    core = Core(taps=2)
    core.write_ctrl(3)
    core.mu = 6
    core.write_delay(300)
    core.write_band(9)
    core.accumulators = [0x2345] * 24
    core.cfg_reset()
    assert (core.corr_en, core.adapt_en, core.mu, core.aligner.delay, core.band) == (0, 0, 0, 16, 9)
    assert core.accumulators == [0x2345] * 24
    assert core.store.valid_register(0) == 1
