#!/usr/bin/env python3
"""Front-end unit bench data: bursts, expected assembled beats and LLR tables.

Writes generated files into the folder given as the first argument. The expected
data comes from the model's framing (model/frontend.py).
"""

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", ".."))

from model import frontend  # noqa: E402
from model.matrix import POSITIONS  # noqa: E402

BEATS_PER_CODEWORD = POSITIONS // 16


def codes_from_levels(rng, count, sigma, magnitude=None):
    """Slicer codes of random bits through Gaussian noise, or one fixed magnitude."""
    codes = []
    for _ in range(count):
        if magnitude is not None:
            v = magnitude if rng.getrandbits(1) else -magnitude
            codes.append((v + 7) // 2)
            continue
        x = (5.0 if rng.getrandbits(1) else -5.0) + rng.gauss(0.0, sigma)
        codes.append(min(7, max(0, int(round((x + 7.0) / 2.0)))))
    return codes


def beats_of(codes, sob=False, eob=False):
    """Beats of 16 codes, with the burst markers on the first and last beat."""
    beats = []
    for b in range(len(codes) // 16):
        beats.append([b == 0 and sob, False, codes[16 * b:16 * b + 16]])
    if eob:
        beats[-1][1] = True
    return beats


class Segment:
    def __init__(self, name, pre_log2, gain, puncture_reg, shorten_reg, stall_check):
        self.name = name
        self.pre_log2 = pre_log2
        self.gain = gain
        self.puncture_reg = puncture_reg
        self.shorten_reg = shorten_reg
        self.stall_check = stall_check
        self.beats = []       # [sob, eob, codes, last beat of the first preamble]
        self.tables = []

    @property
    def length(self):
        return 1 << frontend.pre_log2_used(self.pre_log2)

    @property
    def samples(self):
        return POSITIONS - 16 * self.puncture_reg - 64 * self.shorten_reg

    def burst(self, rng, sigma, codeword_beats, preamble_beats=None, magnitude=None, eob=True):
        """A burst with its preamble and the given number of codeword beats."""
        pre_beats = self.length // 16 if preamble_beats is None else preamble_beats
        preamble = codes_from_levels(rng, 16 * pre_beats, sigma, magnitude)
        beats = beats_of(preamble, sob=True)
        for b in beats:
            b.append(False)
        # the stall is measured after the first preamble only, where nothing is in flight
        if pre_beats == self.length // 16 and (codeword_beats > 0 or not eob):
            beats[-1][3] = not self.beats
            table, _ = frontend.llr_table([frontend.level(c) for c in preamble], self.gain)
            self.tables.append(table)
        data = codes_from_levels(rng, 16 * codeword_beats, sigma)
        for b in beats_of(data):
            b.append(False)
            beats.append(b)
        if eob:
            beats[-1][1] = True
        self.beats += beats

    def idle_beats(self, rng, count):
        """Beats outside any burst, to be dropped."""
        for _ in range(count):
            self.beats.append([False, False, codes_from_levels(rng, 16, 2.0), False])

    def expected(self):
        stream = [(sob, eob, codes) for sob, eob, codes, _ in self.beats]
        words = frontend.frame(stream, self.pre_log2, self.gain,
                               16 * self.puncture_reg, 64 * self.shorten_reg)
        out = []
        for cw in words:
            for b in range(BEATS_PER_CODEWORD):
                data = 0
                for i in range(16):
                    data |= (int(cw.llr[16 * b + i]) & 0x3F) << (6 * i)
                last = b == BEATS_PER_CODEWORD - 1
                flags = (self.shorten_reg << 2) | (int(cw.truncated) << 1) | int(last)
                out.append((flags << 96) | data)
        return out, len(words)


def table_word(table):
    word = 0
    for code in range(8):
        word |= (table[frontend.level(code)] & 0x3F) << (6 * code)
    return word


def main():
    folder = sys.argv[1]
    rng = random.Random(1104)
    segments = []

    # reset values, two whole codewords, the second ending the burst
    s = Segment("reset values", 9, 0x40, 16, 2, True)
    cw = s.samples // 16
    s.burst(rng, 2.0, 2 * cw)
    segments.append(s)

    # short preamble, no puncturing or shortening, truncation by rx_eob, idle beats,
    # a burst ending in its preamble, truncation by rx_sob, then a whole codeword
    s = Segment("truncations", 4, 200, 0, 0, True)
    cw = s.samples // 16
    s.burst(rng, 1.5, 300)
    s.idle_beats(rng, 5)
    s.burst(rng, 1.5, 0, preamble_beats=1)
    s.burst(rng, 2.5, cw + 700, eob=False)
    s.burst(rng, 2.5, cw)
    segments.append(s)

    # longest preamble of one magnitude (D = 0), heavy puncturing and shortening
    s = Segment("saturated scale", 12, 0x10, 500, 100, False)
    cw = s.samples // 16
    s.burst(rng, 2.0, cw, magnitude=7)
    segments.append(s)

    # zero gain, a preamble cut short by rx_eob, a codeword of one beat, a one-beat burst
    s = Segment("edge bursts", 5, 0, 0, 228, True)
    cw = s.samples // 16
    s.burst(rng, 1.0, 0, preamble_beats=1)
    s.burst(rng, 1.0, 1)
    s.beats.append([True, True, codes_from_levels(rng, 16, 1.0), False])
    s.burst(rng, 3.0, cw)
    segments.append(s)

    # largest gain and a noisy channel, preamble ending with rx_eob, then two codewords
    s = Segment("noisy", 6, 255, 32, 0, True)
    cw = s.samples // 16
    s.burst(rng, 4.0, 0)
    s.burst(rng, 4.0, 2 * cw)
    segments.append(s)

    meta = [len(segments)]
    rx_lines = []
    fe_lines = []
    table_lines = []
    for seg in segments:
        out, words = seg.expected()
        meta += [seg.pre_log2, seg.gain, seg.puncture_reg, seg.shorten_reg,
                 int(seg.stall_check), len(seg.beats), len(out), len(seg.tables)]
        for sob, eob, codes, mark in seg.beats:
            data = 0
            for i, c in enumerate(codes):
                data |= c << (3 * i)
            rx_lines.append((int(mark) << 50) | (int(eob) << 49) | (int(sob) << 48) | data)
        fe_lines += out
        table_lines += [table_word(t) for t in seg.tables]
        print(f"segment {seg.name}: {len(seg.beats)} input beats, {words} codewords, "
              f"{len(seg.tables)} tables")

    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "meta.hex"), "w") as f:
        f.write("".join(f"{v:x}\n" for v in meta))
    with open(os.path.join(folder, "rx.hex"), "w") as f:
        f.write("".join(f"{v:013x}\n" for v in rx_lines))
    with open(os.path.join(folder, "fe.hex"), "w") as f:
        f.write("".join(f"{v:027x}\n" for v in fe_lines))
    with open(os.path.join(folder, "table.hex"), "w") as f:
        f.write("".join(f"{v:012x}\n" for v in table_lines))


if __name__ == "__main__":
    main()
