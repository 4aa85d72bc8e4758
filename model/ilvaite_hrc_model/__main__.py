# Model vectors

import argparse

from .core import Core
from .fixedpoint import round10
from .refline import location
from .samplepath import QUARTER_TABLE, component_index


def main():
    parser = argparse.ArgumentParser(prog="python3 -m ilvaite_hrc_model")
    parser.add_argument("--taps", type=int, default=2, choices=(1, 2, 3))
    parser.add_argument("--samples", type=int, default=12)
    arguments = parser.parse_args()

    # print the table ends and rounding
    print("T[0..3] =", QUARTER_TABLE[:4], " T[252..255] =", QUARTER_TABLE[-4:])
    for x12 in (2047, -2048, 1, -2, -3, 6):
        print(f"round10({x12}) = {round10(x12)}")

    # set one tap per basis and run a ramp
    core = Core(arguments.taps)
    core.write_ctrl(3)
    core.nco3_word = 0x15555555
    core.nco5_word = 0x0CCCCCCD
    core.accumulators[component_index(0, 0, 0, 0, arguments.taps)] = 40 << 14
    core.accumulators[component_index(1, 0, 0, 1, arguments.taps)] = -25 << 14
    core.accumulators[component_index(2, 1, 0, 0, arguments.taps)] = 17 << 14
    print(" n   tx_i   tx_q  dac_i  dac_q  reference  bank word half")
    for n in range(arguments.samples):
        tx_i = 1800 - 331 * n
        tx_q = -1500 + 257 * n
        step = core.sample(1, tx_i, tx_q)
        bank, word, half = location(n)
        print(f"{n:2d} {tx_i:6d} {tx_q:6d} {step.dac_i:6d} {step.dac_q:6d}   {step.reference:08x}"
              f"  {bank:4d} {word:4d} {half:4d}")


if __name__ == "__main__":
    main()
