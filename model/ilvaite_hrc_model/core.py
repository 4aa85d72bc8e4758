# Core domain

from .aligner import Aligner
from .fixedpoint import signed
from .lms import RESTORE_GUARD, update
from .refline import ReferenceLine
from .samplepath import SamplePath
from .tapstore import TapStore

# CLIPS saturation count
CLIPS_LIMIT = 0xFFFF


class Core:
    """The core domain with its register values, one call per sample or word.

    Register writes take effect at once, between two samples. Save and
    restore are instantaneous, so the rule that stops updates while the tap
    store is busy never applies here.
    """

    def __init__(self, taps=2, seed=1):
        self.taps = taps
        self.store = TapStore(taps, seed)
        self.aligner = Aligner(taps)
        self.path = SamplePath(taps)
        self.cfg_reset()
        self.core_reset()

    def cfg_reset(self):
        """Return the configuration registers to their defaults.

        BAND is core-domain state and keeps its value, so the live taps still
        belong to the set that it names. The CLIPS count is
        core-domain state too and is kept.
        """
        self.corr_en = 0
        self.adapt_en = 0
        self.aligner.clear()
        self.mu = 0
        self.nco3_word = 0
        self.nco5_word = 0
        self.aligner.delay = 16
        self.store_set = 0

    def core_reset(self):
        self.path.reset()
        self.line = ReferenceLine()
        self.aligner = Aligner(self.taps, self.aligner.delay)
        self.store.reset()
        self.accumulators = [0] * (12 * self.taps)
        self.band = 0
        self.written = 0
        self.restore_index = None
        self.obs_words = 0

        # CLIPS saturation count
        self.clips = 0

    def obs_reset(self):
        self.aligner.clear()

    # registers
    def write_ctrl(self, value):
        adapt_en = value >> 1 & 1
        if adapt_en and not self.adapt_en:
            self.aligner.clear()
            self.written = 0
        self.corr_en = value & 1
        self.adapt_en = adapt_en

    def write_delay(self, value):
        self.aligner.write_delay(value)

    def write_band(self, value):
        value &= 0x3F
        if value != self.band:
            self.store.save(self.band, self.accumulators)
            self.band = value
            self.restore(value)

    def tap_command(self, value):
        if value & 1:
            self.store.save(self.band, self.accumulators)
        if value & 2:
            self.restore(self.band)

    def restore(self, s):
        self.accumulators = self.store.restore(s)
        self.restore_index = self.path.index

    def write_live(self, c, value):
        self.accumulators[c] = signed(value, 24)

    def read_live(self, c):
        return self.accumulators[c] & 0xFFFFFFFF

    def write_stored(self, w, value):
        self.store.write_stored(self.store_set, w, value)

    def read_stored(self, w):
        return self.store.read_stored(self.store_set, w)

    # CLIPS saturation count
    def read_clips(self):
        """Return the saturation count and clear it.

        The read acts between two calls of sample(). The sample of the next
        call is the one that the DAC interface takes at the take edge, so it
        is the first of the next count.
        """
        count = self.clips
        self.clips = 0
        return count

    # CLIPS saturation count
    def write_clips(self, value):
        """Ignore a write of the read-only CLIPS register."""

    # sample and word
    def sample(self, tx_valid, tx_i, tx_q):
        step = self.path.step(tx_valid, tx_i, tx_q, self.accumulators, self.nco3_word, self.nco5_word, self.corr_en)
        if self.adapt_en:
            self.line.write(step.index, step.reference)
            self.written += 1

        # count a saturated valid output for CLIPS
        if step.dac_valid and step.clipped:
            self.clips = min(self.clips + 1, CLIPS_LIMIT)
        return step

    def word(self, count, frame, obs_i, obs_q, index=None):
        """Take one observation word and return its paired sample, or None.

        index defaults to the sample that the next call of sample() takes,
        which is the one the input register captures when the word is
        registered. A restore is taken to finish just before that sample
        enters, so words paired with it or any of the next 15 make no update.
        """
        self.obs_words += 1
        if index is None:
            index = self.path.index
        if not self.adapt_en:
            self.aligner.clear()
            return None
        m = self.aligner.word(index, count, frame, self.written)

        # apply the word unless something stops it
        if m is None:
            return m
        if self.restore_index is not None and m < self.restore_index + RESTORE_GUARD:
            return m
        references = [self.line.read(m - t) for t in range(self.taps)]
        update(self.accumulators, self.taps, self.mu, obs_i, obs_q, references)
        return m
