# Ilvaite-HRC reference model

from .aligner import Aligner, clamp_delay, fifo_word
from .core import Core
from .fixedpoint import clamp12, round10, sat24, sat511, signed
from .lms import ADAPT_LATENCY, tap_moves, update, update_terms
from .refline import ReferenceLine, location, reference_word, unpack_reference
from .samplepath import CHAIN_LATENCY, QUARTER_TABLE, SamplePath, bases, cosine, phase, rotate, sine
from .tapstore import TapStore, bit_location, pack, unpack
