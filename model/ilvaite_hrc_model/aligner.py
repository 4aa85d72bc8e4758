# Aligner

COUNT_MODULUS = 1 << 17
TRACKING_RUN = 4
SETTING_MARGIN = 15


def clamp_delay(value):
    """Return the alignment delay kept for a write of ALIGN_DELAY.

    The register field is bits 9:0, so the written value is cut to those bits
    first and then clamped to 16 through 1,000. A write of 1,029 therefore
    gives 16, not 1,000.
    """
    return min(1000, max(16, value & 0x3FF))


def fifo_word(obs_i, obs_q, count, frame):
    return (obs_i & 0x3FFF) | (obs_q & 0x3FFF) << 14 | (count % COUNT_MODULUS) << 28 | int(bool(frame)) << 45


class Aligner:
    """Pairs observation words with reference samples.

    Sample indices are plain integers counted from the last core reset, so the
    sampled origin and the prediction are compared without wrap.
    """

    def __init__(self, taps=2, delay=16):
        self.taps = taps
        self.delay = delay
        self.steps = 0
        self.clear()

    def clear(self):
        self.origin = None
        self.last_count = None
        self.run = 0

    def write_delay(self, value):
        self.delay = clamp_delay(value)
        self.clear()

    def setting_allowed(self, written):
        return written >= self.delay + self.taps + SETTING_MARGIN

    def word(self, index, count, frame, written):
        """Return the sample paired with one word, or None when it is discarded.

        index is W, the sample that the input register captures at the edge
        at which the word is registered. written is the number of samples
        written to the reference line since the later of the core reset and
        the rise of ADAPT_EN. The caller clears the aligner while ADAPT_EN
        is low, so no origin is set then.

        A marker on the other side of the prediction clears the run and counts
        as the first of a run in its own direction, so four markers in a row
        on one side always make a step.
        """
        sampled = index - self.delay

        # set the origin at the first allowed marker
        if self.origin is None:
            if not frame or not self.setting_allowed(written):
                return None
            self.origin = sampled
            self.last_count = count
            self.run = 0
            self.steps = 0
            return self.origin

        # predict at a marker and track four in a row
        if frame:
            predicted = self.origin + 2 * ((count - self.last_count) % COUNT_MODULUS)
            direction = (sampled > predicted) - (sampled < predicted)
            if direction == 0 or self.run * direction < 0:
                self.run = direction
            else:
                self.run += direction
            self.origin = predicted
            if abs(self.run) == TRACKING_RUN:
                self.origin += direction
                self.run = 0
                self.steps = (self.steps + 1) & 0xFFFF
            self.last_count = count

        return self.origin + 2 * ((count - self.last_count) % COUNT_MODULUS)

    def origin_register(self):
        if self.origin is None:
            return 0
        return 1 << 31 | self.origin % 1024
