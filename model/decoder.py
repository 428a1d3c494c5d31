# Layered offset min-sum decoder

import numpy as np

from .matrix import BLOCK, INFO_POSITIONS

LLR_MAX = 31

# Largest check-message magnitude. It keeps small what a posterior saturated at
# 31 loses at each layer; with 31 the decode collapsed (specification, Quantization).
MESSAGE_MAX = 10
SEARCH_START = 63
ROWS = np.arange(BLOCK)


def max_iterations(field):
    return min(max(field, 1), 12)


def sign(value):
    """1 for a negative value, so 0 counts as positive."""
    return (value < 0).astype(np.int64)


def signed(magnitude, negative):
    return np.where(negative == 1, -magnitude, magnitude)


class CheckState:
    """Closed state of every row of one layer, magnitudes after the offset."""

    def __init__(self):
        self.min1 = np.zeros(BLOCK, dtype=np.int64)
        self.min2 = np.zeros(BLOCK, dtype=np.int64)
        self.index = np.zeros(BLOCK, dtype=np.int64)
        self.sign = np.zeros(BLOCK, dtype=np.int64)

    def message(self, pos, edge_sign):
        magnitude = np.where(self.index == pos, self.min2, self.min1)
        return signed(magnitude, self.sign ^ edge_sign)


class Result:
    def __init__(self, bits, iterations, passed, truncated, shorten, word):
        self.bits = bits
        self.iterations = iterations
        self.passed = passed
        self.truncated = truncated
        self.shorten = shorten
        self.word = word

    @property
    def status(self):
        return self.iterations | int(self.passed) << 4 | int(self.truncated) << 5


class Progress:
    """Decoder state after an iteration."""

    def __init__(self, iterations, passed, posterior, states, edge_signs):
        self.iterations = iterations
        self.passed = passed
        self.posterior = posterior
        self.states = states
        self.edge_signs = edge_signs


class Decoder:
    def __init__(self, schedule, offset=1, max_iter=12, early_termination=True, message_max=None,
                 hold_saturated=False):
        self.layers = [[(c, s) for c, s, _ in layer] for layer in schedule.layers]
        self.offset = offset & 7
        self.max_iter = max_iterations(max_iter)
        self.early_termination = early_termination
        self.message_max = MESSAGE_MAX if message_max is None else message_max
        self.hold_saturated = hold_saturated

    def run(self, llr):
        """Iterates without a cap, yielding the state after each iteration."""
        posterior = np.array(llr, dtype=np.int64)
        states = [CheckState() for _ in self.layers]
        edge_signs = {}
        iterations = 0
        while True:
            iterations += 1
            passed = self.iteration(posterior, states, edge_signs, iterations)
            yield Progress(iterations, passed, posterior, states, edge_signs)

    def decode(self, llr, truncated=False, shorten=0):
        for progress in self.run(llr):
            if progress.passed and self.early_termination:
                break
            if progress.iterations == self.max_iter:
                break
        word = sign(progress.posterior).astype(np.uint8)
        bits = word[:INFO_POSITIONS - shorten]
        return Result(bits, progress.iterations, progress.passed, truncated, shorten, word)

    def close(self, state, min1, min2, index, sign_product, layer, iteration):
        """Stores a layer's closed state, offset applied and clamped."""
        state.min1 = np.minimum(np.maximum(min1 - self.offset, 0), self.message_max)
        state.min2 = np.minimum(np.maximum(min2 - self.offset, 0), self.message_max)
        state.index = index
        state.sign = sign_product

    def iteration(self, posterior, states, edge_signs, count):
        first = count == 1
        parity_fail = False
        changed = False
        edge = 0
        for layer_number, (layer, state) in enumerate(zip(self.layers, states)):
            min1 = np.full(BLOCK, SEARCH_START)
            min2 = np.full(BLOCK, SEARCH_START)
            index = np.zeros(BLOCK, dtype=np.int64)
            sign_product = np.zeros(BLOCK, dtype=np.int64)
            parity = np.zeros(BLOCK, dtype=np.int64)
            fifo = []

            # read side, circulants in position order
            for pos, (column, shift) in enumerate(layer):
                address = column * BLOCK + (ROWS + shift) % BLOCK
                p = posterior[address]

                # step 1: old message
                if first:
                    r_old = np.zeros(BLOCK, dtype=np.int64)
                else:
                    r_old = state.message(pos, edge_signs[edge])

                # step 2: extrinsic message and edge sign
                q = p - r_old
                if self.hold_saturated:
                    # A posterior read at +/-31 stands for at least that much, so Q keeps
                    # it rather than shrink by an old message the saturation has lost.
                    q = np.where(np.abs(p) == LLR_MAX, p, q)
                edge_signs[edge] = sign(q)

                # step 3: row search, sign product and row parity
                magnitude = np.abs(q)
                below1 = magnitude < min1
                below2 = ~below1 & (magnitude < min2)
                min2 = np.where(below1, min1, np.where(below2, magnitude, min2))
                index = np.where(below1, pos, index)
                min1 = np.where(below1, magnitude, min1)
                sign_product ^= sign(q)
                parity ^= sign(p)

                fifo.append((address, q, sign(p), edge))
                edge += 1

            # step 4: layer close
            self.close(state, min1, min2, index, sign_product, layer_number, count)
            parity_fail |= bool(parity.any())

            # step 5: write-back
            for pos, (address, q, old_sign, number) in enumerate(fifo):
                r_new = state.message(pos, edge_signs[number])
                p_new = np.clip(q + r_new, -LLR_MAX, LLR_MAX)
                changed |= bool((sign(p_new) != old_sign).any())
                posterior[address] = p_new

        return not parity_fail and not changed


def output_beats(result):
    """Decoded beats of 64 bits, bit i of beat j being position 64j + i."""
    bits = result.bits.reshape(-1, 64).astype(np.uint64)
    weights = np.uint64(1) << np.arange(64, dtype=np.uint64)
    return [int(word) for word in (bits * weights).sum(axis=1, dtype=np.uint64)]
