import numpy as np

import standard as std

STATES = 64


def _trellis():
    """Predecessors and branch outputs. A state holds a_(i-1) in bit 5 down to a_(i-6) in bit 0."""
    previous = np.zeros((STATES, 2), dtype=np.int64)
    signs = np.zeros((STATES, 2, 4))
    for state in range(STATES):
        bit = state >> 5
        for choice in range(2):
            before = ((state & 31) << 1) | choice
            previous[state, choice] = before
            register = [bit] + [(before >> (5 - delay)) & 1 for delay in range(6)]
            for branch, taps in enumerate(std.GENERATOR_TAPS):
                out = 0
                for tap, value in zip(taps, register):
                    out ^= tap & value
                signs[state, choice, branch] = 1 - 2 * out
    return previous, signs


PREVIOUS, SIGNS = _trellis()


def depuncture(coded, profile, table=None):
    """Soft values of the whole mother codeword, 0 where a bit was not sent."""
    mask = profile.mask(table).astype(bool)
    mother = np.zeros(len(mask))
    mother[mask] = coded[:mask.sum()]
    return mother.reshape(-1, 4)


def viterbi(mother, info_bits):
    """Maximum-likelihood path from state 0 to state 0. Positive soft values mean bit 0."""
    steps = len(mother)
    metric = np.full(STATES, -1e18)
    metric[0] = 0.0
    decisions = np.zeros((steps, STATES), dtype=np.uint8)
    for step in range(steps):
        branch = SIGNS @ mother[step]
        candidates = metric[PREVIOUS] + branch
        choice = np.argmax(candidates, axis=1)
        decisions[step] = choice
        metric = candidates[np.arange(STATES), choice]
    state = 0
    bits = np.zeros(steps, dtype=np.uint8)
    for step in range(steps - 1, -1, -1):
        bits[step] = state >> 5
        state = PREVIOUS[state, decisions[step, state]]
    return bits[:info_bits]


def viterbi_windowed(mother, info_bits):
    """The decoder's own rule: integer costs, start metrics 0 and 48, the even predecessor on a tie,
    and windows of 32 bits traced back from step min(32w + 223, I + 5) starting in state 0."""
    steps = len(mother)
    soft = np.asarray(mother, dtype=np.int64)
    bit_of = (1 - SIGNS.astype(np.int64)) // 2
    metric = np.full(STATES, 48, dtype=np.int64)
    metric[0] = 0
    decisions = np.zeros((steps, STATES), dtype=np.int64)
    for step in range(steps):
        cost = np.where(bit_of == 0, np.maximum(-soft[step], 0), np.maximum(soft[step], 0)).sum(axis=2)
        candidates = metric[PREVIOUS] + cost
        choice = (candidates[:, 1] < candidates[:, 0]).astype(np.int64)
        decisions[step] = choice
        metric = candidates[np.arange(STATES), choice]
    bits = np.zeros(info_bits, dtype=np.uint8)
    for window in range(info_bits // 32):
        state = 0
        for step in range(min(32 * window + 223, info_bits + 5), 32 * window - 1, -1):
            if step < 32 * window + 32:
                bits[step] = state >> 5
            state = PREVIOUS[state, decisions[step, state]]
    return bits


def decode(coded, profile, table=None, windowed=False):
    mother = depuncture(coded, profile, table)
    if windowed:
        return viterbi_windowed(mother, profile.info_bits)
    return viterbi(mother, profile.info_bits)


def decode_fic(soft_codeword, table=None, windowed=False):
    """Three FIBs of 256 bits from one FIC codeword of soft values."""
    bits = decode(soft_codeword, std.FIC_PROFILE, table, windowed) ^ std.prbs(std.FIC_INFO_BITS)
    return [bits[256 * index:256 * index + 256] for index in range(3)]


def decode_msc(soft_frame, profile, table=None, windowed=False):
    return decode(soft_frame, profile, table, windowed) ^ std.prbs(profile.info_bits)


def words(bits):
    """32-bit words with the first bit in bit 31."""
    packed = np.packbits(np.asarray(bits, dtype=np.uint8)).reshape(-1, 4)
    return [int.from_bytes(bytes(row), "big") for row in packed]
