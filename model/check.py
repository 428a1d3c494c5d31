# Model self-check

import copy
import os
import sys

import numpy as np

from . import channel
from .cases import CASES_DIR, SINGLE_ERROR_POSITION, Registers, define_cases, expected_output, test_schedule
from .decoder import MESSAGE_MAX, Decoder
from .frontend import SCALE_MAX, frame, llr_table, noise_estimate, table_of_scale
from .matrix import INFO_POSITIONS, LAYERS, SCHEDULE_ENTRIES, Schedule
from .schedule import LAG, LAYER_SPACING, Emulation, codeword_cycles, columns_of, hazard_schedule

failures = []


def expect(condition, message):
    if not condition:
        failures.append(message)
        print(f"  FAIL {message}", flush=True)
    return condition


def layer_pairs(schedule):
    return [[(c, s) for c, s, _ in layer] for layer in schedule.layers]


def check_encoder(rows, schedule, name):
    rng = channel.make_rng(f"check/{name}")
    for _ in range(3):
        word = channel.encode(rows, channel.random_bits(rng, INFO_POSITIONS))
        expect(not channel.syndrome(layer_pairs(schedule), word).any(), f"{name}: codeword fails H")
    word[1000] ^= 1
    expect(channel.syndrome(layer_pairs(schedule), word).any(), f"{name}: a flipped bit passes H")


def check_schedule(schedule, name):
    words = schedule.entries()
    expect(len(words) == SCHEDULE_ENTRIES, f"{name}: schedule is not 384 entries")
    ends = [e for e, word in enumerate(words) if word >> 15 & 1]
    expect(len(ends) == LAYERS, f"{name}: {len(ends)} layer ends")
    expect(not any(words[ends[-1] + 1:]), f"{name}: entries after the last layer end")
    expect(Schedule.from_entries(words) == schedule, f"{name}: entries do not read back")

    # Take column 0 out of every layer: the check must refuse the rest
    pruned = Schedule([[entry for entry in layer if entry[0] != 0] for layer in schedule.layers])
    try:
        Schedule.from_entries(pruned.entries())
        refusal = "none"
    except ValueError as error:
        refusal = str(error)
    expect(refusal == "no layer names column 0", f"{name}: schedule without column 0 refused with {refusal}")


def check_hazards(schedule):
    layers = columns_of(schedule)
    sizes = schedule.sizes()
    count = len(layers)
    expect(any(sizes[i] == 32 and sizes[i + 1] == 12 for i in range(count - 1)),
           "hazard schedule: no layer of 32 followed by one of 12")
    expect(min(sizes) <= 12, "hazard schedule: no layer of at most 12")
    two_back = [c for i in range(1, count - 1) for c in layers[i + 1][:1]
                if c in layers[i - 1][20:] and c not in layers[i]]
    expect(two_back, "hazard schedule: no column late in layer N - 1 and first in layer N + 1")
    wrap = [c for c in layers[0][:1] if c in layers[-1][-2:]]
    expect(wrap, "hazard schedule: no column late in the last layer and first in the first")


def check_noise_free(rows, schedule):
    rng = channel.make_rng("check/noise-free")
    word = channel.encode(rows, channel.random_bits(rng, INFO_POSITIONS))
    llr = np.where(word == 0, 20, -20)
    result = Decoder(schedule, 1, 12, True).decode(llr)
    expect(result.iterations == 1 and result.passed, "noise-free codeword does not pass in one iteration")
    expect((result.bits == word[:INFO_POSITIONS]).all(), "noise-free codeword decodes wrongly")


class Layers:
    """Schedule of (column, shift, row flag) layers, as the decoder reads it."""

    def __init__(self, layers):
        self.layers = layers


def clipped_posterior_run(message_max, iterations):
    """Column 0 at channel LLR +8 in four layers, each closed by one more column of
    LLR 8, 15, 29 and 31, all bits 0 and offset 1: the first iteration sends column 0
    the messages 7, 14, 28 and 30 with a clamp of 31, and its posterior saturates.

    Returns the messages to column 0 after the first iteration, the posterior of
    column 0 after each iteration, and the first iteration with a negative posterior.
    """
    layers = Layers([[(0, 0, 0), (1 + k, 0, 0)] for k in range(4)])
    llr = np.repeat([8, 8, 15, 29, 31], 256)
    engine = Decoder(layers, offset=1, early_termination=False, message_max=message_max)
    messages = None
    column0 = []
    flipped_at = None
    for progress in engine.run(llr):
        if progress.iterations == 1:
            messages = [int(state.message(0, progress.edge_signs[2 * k])[0]) for k, state in enumerate(progress.states)]
        column0.append(int(progress.posterior[0]))
        if flipped_at is None and (progress.posterior < 0).any():
            flipped_at = progress.iterations
        if progress.iterations == iterations:
            break
    return messages, column0, flipped_at


def check_clipped_posteriors():
    # The plan's clamp first: the check must see the flip it guards against
    messages, column0, flipped_at = clipped_posterior_run(31, 50)
    expect(messages == [7, 14, 28, 30], f"clamp 31: first-iteration messages {messages}")
    expect(column0[:2] == [31, -25], f"clamp 31: posterior of column 0 {column0[:2]}, not 31 then -25")
    expect(flipped_at == 2, f"clamp 31: no correct bit flipped (first flip {flipped_at})")
    print(f"  clamp 31: messages {messages}, column 0 after iterations 1 and 2: {column0[:2]}, "
          f"a correct bit flips in iteration {flipped_at}", flush=True)

    messages, column0, flipped_at = clipped_posterior_run(MESSAGE_MAX, 50)
    expect(messages == [7, 10, 10, 10], f"clamp {MESSAGE_MAX}: first-iteration messages {messages}")
    expect(flipped_at is None, f"clamp {MESSAGE_MAX}: a correct bit flips in iteration {flipped_at}")
    print(f"  clamp {MESSAGE_MAX}: messages {messages}, column 0 between {min(column0)} and {max(column0)} "
          f"over 50 iterations, no bit flips", flush=True)


def check_llr_table():
    # S1 = 84, S2 = 512, D = 1136, scale = floor(64 * 84 * 16 / 1136) = 75
    levels = [7] * 8 + [5] * 4 + [-3] * 2 + [1] * 2
    table, estimate = llr_table(levels, 64)
    expect(estimate == (84, 512, 1136, 75), f"noise estimate {estimate}")
    expect([table[v] for v in (1, 3, 5, 7)] == [5, 14, 23, 31], "LLR table at gain 64")
    expect([table[-v] for v in (1, 3, 5, 7)] == [-5, -14, -23, -31], "LLR table is not odd")

    # S1 = 110, S2 = 760, D = 60: scale 29 at gain 1, 4095 at gain 255
    levels = [7] * 15 + [5]
    table, estimate = llr_table(levels, 1)
    expect(estimate[3] == 29 and [table[v] for v in (1, 3, 5, 7)] == [2, 5, 9, 13], "LLR table at gain 1")
    _, estimate = llr_table(levels, 255)
    expect(estimate[3] == 4095, "scale is not capped at 4095")

    # D = 0 takes the largest scale
    table, estimate = llr_table([-7] * 16, 64)
    expect(estimate == (112, 784, 0, 4095) and table[1] == 31, "LLR table with D = 0")


def check_front_end():
    # P + S = 14,592 leaves the 3,072 parity positions, 192 beats a codeword,
    # and a 16-sample preamble gives the table of the first hand example.
    puncture = 14528
    shorten = 64
    preamble = [7, 7, 7, 7, 7, 7, 7, 7, 5, 5, 5, 5, -3, -3, 1, 1]
    codes = [(v + 7) // 2 for v in preamble]
    beats = [(0, 0, [7] * 16), (1, 0, codes)]
    beats += [(0, 0, [6] * 16)] * 192
    beats += [(0, 0, [1] * 16)] * 99 + [(0, 1, [1] * 16)]
    beats += [(0, 0, [0] * 16)] * 3
    beats += [(1, 0, codes)] + [(0, 0, [3] * 16)] * 50
    beats += [(1, 1, codes)]
    codewords = frame(beats, 4, 64, puncture, shorten)

    expect(len(codewords) == 3, f"front end gives {len(codewords)} codewords, not 3")
    if len(codewords) != 3:
        return
    full, cut_by_eob, cut_by_sob = codewords
    parity = INFO_POSITIONS
    expect(not full.truncated and cut_by_eob.truncated and cut_by_sob.truncated, "truncated flags")
    expect((full.llr[:puncture] == 0).all(), "punctured positions are not 0")
    expect((full.llr[puncture:parity] == 31).all(), "shortened positions are not +31")
    expect((full.llr[parity:] == 23).all(), "received positions of the full codeword")
    expect((cut_by_eob.llr[parity:parity + 1600] == -23).all(), "received part of the rx_eob codeword")
    expect((cut_by_eob.llr[parity + 1600:] == 0).all(), "missing part of the rx_eob codeword")
    expect((cut_by_eob.llr[puncture:parity] == 31).all(), "shortened part of the rx_eob codeword")
    expect((cut_by_sob.llr[parity:parity + 800] == -5).all(), "received part of the rx_sob codeword")
    expect((cut_by_sob.llr[parity + 800:] == 0).all(), "missing part of the rx_sob codeword")
    expect([c.burst for c in codewords] == [0, 0, 1], "burst numbers")


def check_emulation(schedule, name):
    """Re-checks the emulated issue timing against the rules it claims to hold."""
    run = Emulation(columns_of(schedule), False, "stream").run(3, 4)
    half0_parity = run.trace[0][3][0][1] & 1
    previous = None
    written = {}
    write_cycles = set()
    writes = set()
    reads = set()
    for _, _, _, layer_reads, gaps, length in run.trace:
        first = layer_reads[0][1]
        last = layer_reads[-1][1] + 1
        for column, c0 in layer_reads:
            expect(c0 & 1 == half0_parity, f"{name}: read of half 0 at odd phase")
            expect(c0 >= written.get(column, -1), f"{name}: column {column} read at {c0} before its write")
        if previous is not None:
            expect(first - previous[0] >= LAYER_SPACING, f"{name}: layers start {first - previous[0]} apart")
            expect(last >= previous[1] + previous[2], f"{name}: write-back streams overlap at {last}")
        for column, c0 in layer_reads:
            for half in (0, 1):
                cycle = last + LAG + (c0 + half - first)
                expect(cycle not in write_cycles, f"{name}: two writes in cycle {cycle}")
                write_cycles.add(cycle)
                writes.add((cycle, half))
                reads.add((c0 + half, half))
            written[column] = last + LAG + (c0 + 1 - first)
        previous = (first, last, length)
    clashes = reads & writes
    expect(not clashes, f"{name}: read and write of one bank in one cycle ({len(clashes)})")


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]


def check_case(name, segments):
    folder = os.path.join(CASES_DIR, name)
    meta = read_hex(os.path.join(folder, "meta.hex"))
    regs = read_hex(os.path.join(folder, "regs.hex"))
    rx = read_hex(os.path.join(folder, "rx.hex"))
    dec = read_hex(os.path.join(folder, "dec.hex"))
    expect(meta[0] == len(segments), f"{name}: {meta[0]} segments on file")
    registers = Registers()
    replayed = []
    reg_at = rx_at = dec_at = 0
    for index in range(meta[0]):
        count_regs, count_rx, count_dec = meta[1 + 3 * index:4 + 3 * index]
        pairs = regs[reg_at:reg_at + 2 * count_regs]
        writes = [(word & 0xFFFF, data, word >> 16) for word, data in zip(pairs[0::2], pairs[1::2])]
        immediate = [write for write in writes if not write[2]]
        deferred = writes[len(immediate):]
        expect(immediate == writes[:len(immediate)], f"{name}: segment {index} defers a write ahead of an immediate one")
        expect(immediate[0][0] == 0x4 and not immediate[0][1] & 1, f"{name}: segment {index} does not start with RUN = 0")
        expect(immediate[-1][0] == 0x4 and immediate[-1][1] & 1, f"{name}: segment {index} does not end with RUN = 1")
        expect([w[2] for w in deferred] == sorted(w[2] for w in deferred), f"{name}: segment {index} deferred writes out of order")
        before = copy.deepcopy(registers)
        lines, results = expected_output(registers, writes, rx[rx_at:rx_at + count_rx])
        replayed.append((before, writes, rx[rx_at:rx_at + count_rx], lines, results))
        on_file = dec[dec_at:dec_at + count_dec]
        mismatches = [j for j, (a, b) in enumerate(zip(lines, on_file)) if a != b]
        expect(len(lines) == len(on_file), f"{name}: segment {index} has {len(on_file)} beats, model {len(lines)}")
        expect(not mismatches, f"{name}: segment {index} differs first at beat {mismatches[:1]}")
        status = " ".join(f"{r.iterations}{'P' if r.passed else 'F'}{'T' if r.truncated else ''}" for r in results)
        print(f"  {name} segment {index}: {len(on_file)} beats, codewords {status}", flush=True)
        reg_at += 2 * count_regs
        rx_at += count_rx
        dec_at += count_dec
    expect(reg_at == len(regs) and rx_at == len(rx) and dec_at == len(dec), f"{name}: files longer than meta.hex")
    return replayed


class LeakedOffset(Decoder):
    """A decoder whose last layer at the cap closes with another offset."""

    leaked = 0

    def close(self, state, min1, min2, index, sign_product, layer, iteration):
        offset = self.offset
        if layer == len(self.layers) - 1 and iteration == self.max_iter:
            self.offset = self.leaked
        super().close(state, min1, min2, index, sign_product, layer, iteration)
        self.offset = offset


def table_without_bit22(levels, gain):
    """LLR table of a front end that loses bit 22 of the product LLR_GAIN S1."""
    s1, s2, d, _ = noise_estimate(levels, gain)
    product = gain * s1 & ~(1 << 22)
    scale = SCALE_MAX if d == 0 else min(product * len(levels) // d, SCALE_MAX)
    return table_of_scale(scale), (s1, s2, d, scale)


def differing_beats(lines, other, first=0, last=None):
    last = len(lines) if last is None else last
    return [j for j in range(first, last) if j >= len(other) or lines[j] != other[j]]


def check_directed(cases, replayed):
    # A codeword corrected in its last iteration fails its status
    before, writes, rx, lines, results = replayed["early_term"][1]
    schedule = cases["early_term"][1].schedule
    late = results[0]
    valid = not channel.syndrome(layer_pairs(schedule), late.word).any()
    expect(late.iterations == 3 and not late.passed and valid,
           f"early_term segment 1: codeword 0 is {late.iterations} iterations, passed {late.passed}, parity {valid}")
    print(f"  early_term segment 1 codeword 0: PASSED 0 after {late.iterations} iterations, "
          f"final hard decisions satisfy every parity row: {valid}", flush=True)

    # The offset written during codeword 1 must not reach its last layer
    before, writes, rx, lines, results = replayed["offset"][2]
    beats = len(lines) // len(results)
    old = copy.deepcopy(before)
    LeakedOffset.leaked = writes[-1][1]
    leaked, _ = expected_output(old, writes, rx, decoder_class=LeakedOffset)
    changed = differing_beats(lines, leaked, beats, 2 * beats)
    expect(changed, "offset segment 2: codeword 1 decodes the same with the new offset in its last layer")
    print(f"  offset segment 2: the new offset in codeword 1's last layer changes {len(changed)} of its beats",
          flush=True)

    # The large product of the code_params preamble must reach the table
    before, writes, rx, lines, results = replayed["code_params"][2]
    cut, _ = expected_output(copy.deepcopy(before), writes, rx, table_function=table_without_bit22)
    changed = differing_beats(lines, cut)
    expect(changed, "code_params segment 2: losing bit 22 of LLR_GAIN S1 changes no output beat")
    print(f"  code_params segment 2: losing bit 22 of LLR_GAIN S1 changes {len(changed)} output beats", flush=True)

    # The wrong bit in column 68 must outlast every iteration, alone
    before, writes, rx, lines, results = replayed["single_error"][0]
    schedule = cases["single_error"][0].schedule
    stuck, clean = results
    repaired = stuck.word.copy()
    repaired[SINGLE_ERROR_POSITION] ^= 1
    alone = not channel.syndrome(layer_pairs(schedule), repaired).any()
    expect(not stuck.passed and stuck.iterations == 12 and alone and clean.passed,
           f"single_error segment 0: codeword 0 is {stuck.iterations} iterations, passed {stuck.passed}, "
           f"only the injected bit wrong {alone}; codeword 1 passed {clean.passed}")
    print(f"  single_error segment 0: codeword 0 fails {stuck.iterations} iterations with only the injected bit "
          f"wrong: {alone}, codeword 1 passes: {clean.passed}", flush=True)


def main():
    rows, schedule = test_schedule()
    hazard_rows, hazard = hazard_schedule()

    print("check encoder against H", flush=True)
    check_encoder(rows, schedule, "test matrix")
    check_encoder(hazard_rows, hazard, "hazard matrix")

    print("check schedules", flush=True)
    check_schedule(schedule, "test schedule")
    check_schedule(hazard, "hazard schedule")
    sizes = schedule.sizes()
    expect(sizes[-1] == min(sizes), "smallest layer is not last")
    expect(sum(sizes) == 280 and max(sizes) <= 32, f"test matrix sizes {sizes}")
    check_hazards(hazard)

    print("check noise-free decoding", flush=True)
    check_noise_free(rows, schedule)

    print("check clipped posteriors", flush=True)
    check_clipped_posteriors()

    print("check LLR table", flush=True)
    check_llr_table()

    print("check front end", flush=True)
    check_front_end()

    print("check issue timing", flush=True)
    check_emulation(schedule, "test schedule")
    check_emulation(hazard, "hazard schedule")
    cycles, _ = codeword_cycles(columns_of(schedule), 4)
    print(f"  cycles per codeword at 4 iterations: {cycles:.0f}", flush=True)

    print("check cases", flush=True)
    cases = define_cases()
    replayed = {}
    for name, segments in cases.items():
        if expect(os.path.isdir(os.path.join(CASES_DIR, name)), f"case {name} is missing"):
            replayed[name] = check_case(name, segments)

    print("check what the directed segments show", flush=True)
    check_directed(cases, replayed)

    if failures:
        print(f"model check FAILED: {len(failures)} problem(s)")
        sys.exit(1)
    print("model check passed")


if __name__ == "__main__":
    main()
