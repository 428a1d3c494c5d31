# Model self-check

import os
import sys

import numpy as np

from . import channel
from .cases import CASES_DIR, Registers, define_cases, expected_output, test_schedule
from .decoder import Decoder
from .frontend import frame, llr_table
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
    reg_at = rx_at = dec_at = 0
    for index in range(meta[0]):
        count_regs, count_rx, count_dec = meta[1 + 3 * index:4 + 3 * index]
        pairs = regs[reg_at:reg_at + 2 * count_regs]
        writes = list(zip(pairs[0::2], pairs[1::2]))
        expect(writes[0][0] == 0x4 and not writes[0][1] & 1, f"{name}: segment {index} does not start with RUN = 0")
        expect(writes[-1][0] == 0x4 and writes[-1][1] & 1, f"{name}: segment {index} does not end with RUN = 1")
        lines, results = expected_output(registers, writes, rx[rx_at:rx_at + count_rx])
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
    for name, segments in define_cases().items():
        if expect(os.path.isdir(os.path.join(CASES_DIR, name)), f"case {name} is missing"):
            check_case(name, segments)

    if failures:
        print(f"model check FAILED: {len(failures)} problem(s)")
        sys.exit(1)
    print("model check passed")


if __name__ == "__main__":
    main()
