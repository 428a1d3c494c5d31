# Encoder, channel and slicer

import math
import random

import numpy as np

from .matrix import BLOCK, COLUMNS, INFO_COLUMNS, INFO_POSITIONS, POSITIONS, parity_columns

RATE = INFO_COLUMNS / COLUMNS

# Slicer step in units of the signal amplitude. Codes 0 and 7 take everything
# beyond 0.75 of the amplitude, so about 30% of the samples fall on the inner
# levels at 4 dB. Of the steps from 0.15 to 0.35 this one decoded the test
# matrix in the fewest iterations.
SLICER_STEP = 0.25


def rotate(bits, shift):
    """Block of a circulant product: row r takes bit (r + shift) mod 256."""
    return np.roll(bits, -shift)


def encode(rows, info):
    """Codeword of the staircase code for 14,592 information bits."""
    word = np.zeros(POSITIONS, dtype=np.uint8)
    word[:INFO_POSITIONS] = info
    previous = np.zeros(BLOCK, dtype=np.uint8)
    for r, row in enumerate(rows):
        if parity_columns(r)[-1] != INFO_COLUMNS + r:
            raise ValueError("block rows are not in staircase order")
        check = previous.copy()
        for column, shift in row.items():
            if column < INFO_COLUMNS:
                check ^= rotate(word[column * BLOCK:(column + 1) * BLOCK], shift)
        word[(INFO_COLUMNS + r) * BLOCK:(INFO_COLUMNS + r + 1) * BLOCK] = check
        previous = check
    return word


def syndrome(layers, word):
    """Row checks of every layer, given as lists of (column, shift)."""
    checks = []
    for layer in layers:
        check = np.zeros(BLOCK, dtype=np.uint8)
        for column, shift in layer:
            check ^= rotate(word[column * BLOCK:(column + 1) * BLOCK], shift)
        checks.append(check)
    return np.array(checks)


def random_bits(rng, count):
    return np.array([rng.getrandbits(1) for _ in range(count)], dtype=np.uint8)


def awgn(rng, count, sigma):
    """Gaussian noise by Box-Muller on the generator's own uniform stream."""
    pairs = (count + 1) // 2
    u1 = np.array([1.0 - rng.random() for _ in range(pairs)])
    u2 = np.array([rng.random() for _ in range(pairs)])
    radius = np.sqrt(-2.0 * np.log(u1))
    noise = np.concatenate([radius * np.cos(2 * math.pi * u2), radius * np.sin(2 * math.pi * u2)])
    return sigma * noise[:count]


def sigma_for(ebn0_db):
    """Noise deviation at Eb/N0 for unit-amplitude BPSK at the mother-code rate."""
    return math.sqrt(1.0 / (2.0 * RATE * 10 ** (ebn0_db / 10)))


def transmit(rng, bits, ebn0_db):
    """BPSK (bit 0 as +1) through AWGN; None for a noise-free channel."""
    signal = 1.0 - 2.0 * bits.astype(float)
    if ebn0_db is None:
        return signal
    return signal + awgn(rng, len(bits), sigma_for(ebn0_db))


def slice_samples(received, step=SLICER_STEP):
    """3-bit slicer codes 0 (strongest 1) to 7 (strongest 0)."""
    return np.clip(np.floor(received / step + 4), 0, 7).astype(np.int64)


def make_rng(seed):
    return random.Random(seed)
