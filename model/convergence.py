# Convergence of the quantized decoder

import sys

import numpy as np

from . import channel, decoder
from .frontend import assemble, level, llr_table, sent_positions
from .matrix import INFO_POSITIONS, test_matrix
from .schedule import generate

PUNCTURE = 256
SHORTEN = 128
PREAMBLE = 512


def noisy_word(rng, rows, gain, ebn0_db):
    """A random codeword and its channel LLRs at the reset CODE, with its own preamble."""
    info = channel.random_bits(rng, INFO_POSITIONS)
    info[INFO_POSITIONS - SHORTEN:] = 0
    bits = channel.encode(rows, info)
    sent = bits[sent_positions(PUNCTURE, SHORTEN)]
    codes = channel.slice_samples(channel.transmit(rng, sent, ebn0_db))
    preamble = channel.slice_samples(channel.transmit(rng, channel.random_bits(rng, PREAMBLE), ebn0_db))
    table, _ = llr_table([level(c) for c in preamble], gain)
    llr = assemble(np.array([table[level(c)] for c in codes]), PUNCTURE, SHORTEN)
    return bits, llr


def run(gain, ebn0_db, words, message_max=decoder.MESSAGE_MAX, seed=7):
    """Decodes `words` codewords; returns (passed, mean iterations of those passed)."""
    rows = test_matrix()
    schedule = generate(rows)
    rng = channel.make_rng(seed)
    passed = []
    for _ in range(words):
        bits, llr = noisy_word(rng, rows, gain, ebn0_db)
        result = decoder.Decoder(schedule, offset=1, max_iter=12, message_max=message_max).decode(llr, shorten=SHORTEN)
        if result.passed and not (result.bits != bits[:INFO_POSITIONS - SHORTEN]).any():
            passed.append(result.iterations)
    mean = sum(passed) / len(passed) if passed else 0.0
    return len(passed), mean


def main(argv):
    gain = int(argv[0]) if argv else 16
    message_max = int(argv[1]) if len(argv) > 1 else decoder.MESSAGE_MAX
    words = int(argv[2]) if len(argv) > 2 else 4
    points = [float(x) for x in argv[3].split(",")] if len(argv) > 3 else [3.5, 4, 5, 6, 8, 10, 12]
    print(f"LLR_GAIN {gain}, message clamp {message_max}, {words} codewords a point", flush=True)
    for ebn0_db in points:
        count, mean = run(gain, ebn0_db, words, message_max)
        print(f"Eb/N0 {ebn0_db} dB: {count} of {words} passed, mean iterations {mean:.1f}", flush=True)


if __name__ == "__main__":
    main(sys.argv[1:])
