# LMS update

from .fixedpoint import sat24
from .refline import unpack_reference
from .samplepath import component_index

ADAPT_LATENCY = 5
RESTORE_GUARD = 16

# sign pair of the basis, then the moves of h.I, h.Q, g.I and g.Q as (term, sign)
UPDATE_TABLE = {
    (1, 1): (("A", 1), ("B", -1), ("B", 1), ("A", 1)),
    (1, -1): (("B", 1), ("A", 1), ("A", 1), ("B", -1)),
    (-1, 1): (("B", -1), ("A", -1), ("A", -1), ("B", 1)),
    (-1, -1): (("A", -1), ("B", 1), ("B", -1), ("A", -1)),
}


def error(obs_i, obs_q, x12_i, x12_q):
    return obs_i - 4 * x12_i, obs_q - 4 * x12_q


def update_terms(error_i, error_q, mu):
    return (error_i + error_q) << mu, (error_i - error_q) << mu


def tap_moves(term_a, term_b, sign_i, sign_q):
    terms = {"A": term_a, "B": term_b}
    return tuple(sign * terms[name] for name, sign in UPDATE_TABLE[sign_i, sign_q])


def update(accumulators, taps, mu, obs_i, obs_q, references):
    """Apply one word to the accumulators in place.

    references holds the reference words of samples m, m - 1, ... m - TAPS + 1.
    The caller checks the rules that stop a word as a whole.
    """
    paired = unpack_reference(references[0])
    term_a, term_b = update_terms(*error(obs_i, obs_q, paired.x12_i, paired.x12_q), mu)

    for t in range(taps):
        reference = unpack_reference(references[t])

        # skip a silent or invalid sample
        if reference.zero:
            continue

        for k in range(3):
            moves = tap_moves(term_a, term_b, *reference.signs[k])
            for j in range(2):
                for part in range(2):
                    c = component_index(k, j, t, part, taps)
                    accumulators[c] = sat24(accumulators[c] + moves[2 * j + part])
