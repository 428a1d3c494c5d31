# Burst framing and LLR table

import numpy as np

from .matrix import INFO_POSITIONS, POSITIONS

SAMPLES_PER_BEAT = 16
LLR_MAX = 31
SCALE_MAX = 4095


def level(code):
    return 2 * code - 7


def pre_log2_used(pre_log2):
    return min(max(pre_log2, 4), 12)


def noise_estimate(levels, gain):
    """S1, S2, D and scale from the preamble levels."""
    length = len(levels)
    s1 = sum(abs(v) for v in levels)
    s2 = sum(v * v for v in levels)
    d = s2 * length - s1 * s1
    if d == 0:
        scale = SCALE_MAX
    else:
        scale = min(gain * s1 * length // d, SCALE_MAX)
    return s1, s2, d, scale


def table_of_scale(scale):
    """Map from level (-7 to +7, odd) to LLR for one scale."""
    table = {}
    for v in (1, 3, 5, 7):
        llr = min(LLR_MAX, (scale * v + 8) // 16)
        table[v] = llr
        table[-v] = -llr
    return table


def llr_table(levels, gain):
    """Map from level (-7 to +7, odd) to LLR, with the estimate that made it."""
    s1, s2, d, scale = noise_estimate(levels, gain)
    return table_of_scale(scale), (s1, s2, d, scale)


def sent_positions(puncture, shorten):
    """Codeword positions that carry received samples, in order."""
    positions = np.arange(POSITIONS)
    punctured = positions < puncture
    shortened = (positions >= INFO_POSITIONS - shorten) & (positions < INFO_POSITIONS)
    return positions[~punctured & ~shortened]


def assemble(llrs, puncture, shorten):
    """Decoder input of one codeword from its received LLRs (fewer when truncated)."""
    word = np.zeros(POSITIONS, dtype=np.int64)
    word[INFO_POSITIONS - shorten:INFO_POSITIONS] = LLR_MAX
    places = sent_positions(puncture, shorten)
    word[places[:len(llrs)]] = llrs
    return word


class Codeword:
    def __init__(self, llr, truncated, puncture, shorten, burst):
        self.llr = llr
        self.truncated = truncated
        self.puncture = puncture
        self.shorten = shorten
        self.burst = burst


def frame(beats, pre_log2, gain, puncture, shorten, table_function=None):
    """Codewords of a beat stream of (sob, eob, 16 codes), as the front end forms them."""
    table_function = table_function or llr_table
    codewords = []
    state = "idle"
    burst = -1
    preamble = []
    samples = []
    table = None
    length = 1 << pre_log2_used(pre_log2)
    codeword_samples = POSITIONS - puncture - shorten

    def close(truncated):
        llrs = np.array([table[level(code)] for code in samples], dtype=np.int64)
        word = assemble(llrs, puncture, shorten)
        codewords.append(Codeword(word, truncated, puncture, shorten, burst))

    for sob, eob, codes in beats:
        # rx_sob closes any open codeword and restarts the burst
        if sob:
            if state == "codeword" and samples:
                close(True)
            state = "preamble"
            burst += 1
            preamble = []
            samples = []

        if state == "preamble":
            preamble += [level(code) for code in codes]
            if len(preamble) == length:
                table, _ = table_function(preamble, gain)
                state = "codeword"
        elif state == "codeword":
            samples += list(codes)
            if len(samples) == codeword_samples:
                close(False)
                samples = []

        if eob:
            if state == "codeword" and samples:
                close(True)
            state = "idle"
            samples = []
    return codewords
