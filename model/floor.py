# Error floor of the quantized decoder

import argparse
import sys
from multiprocessing import Pool

import numpy as np

from . import channel, decoder
from .convergence import PREAMBLE, PUNCTURE, SHORTEN, noisy_word
from .frontend import assemble, level, llr_table, sent_positions
from .matrix import BLOCK, COLUMNS, INFO_POSITIONS, test_matrix
from .schedule import generate

GAIN = 12
OFFSET = 1
CAP = 12
CHUNK = 50

# Variants: base, clampN (message clamp N), holdN (clamp N, Q held where the posterior saturates)
VARIANTS = ["base", "clamp12", "hold11", "hold12", "hold13", "hold14", "hold15", "hold16", "hold20", "hold31"]

HIGH_POINTS = [9.0, 10.0]
LOW_POINTS = [3.5, 4.0, 4.5, 5.0]

# Injected single errors: column 68 has one check row, 57 to 67 two, 8 three
INJECT_COLUMNS = [68, 57, 62, 67, 8]
INJECT_ROWS = [0, 97, 255]

_rows = None
_schedule = None


def setup():
    global _rows, _schedule
    if _rows is None:
        _rows = test_matrix()
        _schedule = generate(_rows)
    return _rows, _schedule


def degrees(rows):
    return {column: sum(column in row for row in rows) for column in range(COLUMNS)}


def options(variant):
    if variant == "base":
        return {}
    for prefix, hold in (("clamp", False), ("hold", True)):
        if variant.startswith(prefix):
            return {"message_max": int(variant[len(prefix):]), "hold_saturated": hold}
    raise ValueError(f"unknown variant {variant}")


def make_decoder(schedule, variant):
    return decoder.Decoder(schedule, offset=OFFSET, max_iter=CAP, **options(variant))


def decode_chunk(job):
    """Decodes one chunk of noisy codewords with every variant, on the same codewords."""
    ebn0_db, chunk, words, seed, variants = job
    rows, schedule = setup()
    column_degree = degrees(rows)
    rng = channel.make_rng(f"floor/{seed}/{ebn0_db}/{chunk}")
    counts = {v: {"words": 0, "failed": 0, "undetected": 0, "bit_errors": 0, "iterations": 0,
                  "failure_degrees": []} for v in variants}
    for _ in range(words):
        bits, llr = noisy_word(rng, rows, GAIN, ebn0_db)
        for variant in variants:
            result = make_decoder(schedule, variant).decode(llr, shorten=SHORTEN)
            wrong = int((result.bits != bits[:INFO_POSITIONS - SHORTEN]).sum())
            count = counts[variant]
            count["words"] += 1
            count["bit_errors"] += wrong
            if result.passed and not wrong:
                count["iterations"] += result.iterations
                continue
            count["failed"] += 1
            count["undetected"] += int(result.passed)
            positions = np.flatnonzero(result.word != bits)
            count["failure_degrees"].append(sorted({column_degree[p // BLOCK] for p in positions})
                                            if len(positions) <= 4 else ["many"])
    return ebn0_db, chunk, counts


def clean_word(rng, rows):
    """A noise-free codeword and its channel LLRs, after a noise-free preamble."""
    info = channel.random_bits(rng, INFO_POSITIONS)
    info[INFO_POSITIONS - SHORTEN:] = 0
    bits = channel.encode(rows, info)
    codes = channel.slice_samples(channel.transmit(rng, bits[sent_positions(PUNCTURE, SHORTEN)], None))
    preamble = channel.slice_samples(channel.transmit(rng, channel.random_bits(rng, PREAMBLE), None))
    table, _ = llr_table([level(c) for c in preamble], GAIN)
    return bits, assemble(np.array([table[level(c)] for c in codes]), PUNCTURE, SHORTEN)


def inject(job):
    """Decodes a clean codeword with one position's LLR turned to the wrong sign."""
    variant, column, row, magnitude, seed = job
    rows, schedule = setup()
    rng = channel.make_rng(f"floor/inject/{seed}/{column}/{row}")
    bits, llr = clean_word(rng, rows)
    position = column * BLOCK + row
    llr = llr.copy()
    llr[position] = magnitude if bits[position] else -magnitude
    result = make_decoder(schedule, variant).decode(llr, shorten=SHORTEN)
    corrected = result.passed and not (result.word != bits).any()
    output_right = not (result.bits != bits[:INFO_POSITIONS - SHORTEN]).any()
    return variant, column, row, magnitude, corrected, result.iterations, output_right


def gain_table(ebn0_db, seed):
    """Front end's table at GAIN from a noisy preamble at Eb/N0."""
    rng = channel.make_rng(f"floor/table/{seed}/{ebn0_db}")
    codes = channel.slice_samples(channel.transmit(rng, channel.random_bits(rng, 512), ebn0_db))
    table, _ = llr_table([level(c) for c in codes], GAIN)
    return table


def run_points(pool, points, words, seed, variants):
    jobs = []
    for point in points:
        for chunk in range(0, words, CHUNK):
            jobs.append((point, chunk // CHUNK, min(CHUNK, words - chunk), seed, variants))
    totals = {point: {v: None for v in variants} for point in points}
    done = 0
    for point, chunk, counts in pool.imap_unordered(decode_chunk, jobs):
        done += 1
        for variant, count in counts.items():
            total = totals[point][variant]
            if total is None:
                totals[point][variant] = count
            else:
                for key, value in count.items():
                    total[key] += value
        summary = ", ".join(f"{v} {totals[point][v]['failed']}/{totals[point][v]['words']}" for v in variants)
        print(f"  [{done}/{len(jobs)}] {point} dB chunk {chunk}: failed {summary}", flush=True)
    return totals


def print_points(title, totals, variants):
    print(title)
    print(f"{'Eb/N0':>6} {'variant':>8} {'words':>6} {'failed':>7} {'undetected':>10} {'bit errors':>10} "
          f"{'mean iter':>9}  failure column degrees")
    for point, by_variant in totals.items():
        for variant in variants:
            t = by_variant[variant]
            passed = t["words"] - t["failed"]
            mean = t["iterations"] / passed if passed else 0.0
            shapes = {}
            for shape in t["failure_degrees"]:
                key = "+".join(str(d) for d in shape) or "none"
                shapes[key] = shapes.get(key, 0) + 1
            described = ", ".join(f"{k} x{n}" for k, n in sorted(shapes.items())) or "-"
            print(f"{point:6.2f} {variant:>8} {t['words']:6d} {t['failed']:7d} {t['undetected']:10d} "
                  f"{t['bit_errors']:10d} {mean:9.2f}  {described}", flush=True)


def main(argv):
    parser = argparse.ArgumentParser(prog="python3 -m model.floor")
    parser.add_argument("--high-words", type=int, default=2000)
    parser.add_argument("--low-words", type=int, default=400)
    parser.add_argument("--high", default=",".join(str(p) for p in HIGH_POINTS))
    parser.add_argument("--low", default=",".join(str(p) for p in LOW_POINTS))
    parser.add_argument("--variants", default=",".join(VARIANTS))
    parser.add_argument("--seed", type=int, default=18)
    parser.add_argument("--processes", type=int, default=4)
    parser.add_argument("--skip", default="", help="parts to leave out: inject, high, low")
    args = parser.parse_args(argv)
    variants = args.variants.split(",")
    skip = set(filter(None, args.skip.split(",")))
    rows, _ = setup()
    column_degree = degrees(rows)
    print(f"LLR_GAIN {GAIN}, offset {OFFSET}, cap {CAP}, early termination, seed {args.seed}, "
          f"variants {', '.join(variants)}", flush=True)
    for point in sorted(set(HIGH_POINTS) | {float(p) for p in args.high.split(",")}):
        table = gain_table(point, args.seed)
        print(f"  table at {point} dB: " + ", ".join(f"level {v} -> {table[v]}" for v in (1, 3, 5, 7)))

    with Pool(min(4, args.processes)) as pool:
        # single errors in clean codewords
        if "inject" not in skip:
            magnitudes = sorted({int(abs(v)) for point in HIGH_POINTS for v in gain_table(point, args.seed).values()})
            jobs = [(v, c, r, m, args.seed) for v in variants for c in INJECT_COLUMNS
                    for r in INJECT_ROWS for m in magnitudes]
            print(f"injected single errors: {len(jobs)} decodes, magnitudes {magnitudes}", flush=True)
            outcome = {}
            for variant, column, row, magnitude, corrected, iterations, output_right in pool.imap(inject, jobs):
                outcome.setdefault((variant, column, magnitude), []).append((corrected, output_right))
                state = "corrected" if corrected else "NOT corrected"
                print(f"  {variant} column {column} row {row} LLR {-magnitude}: {state} after {iterations} "
                      f"iterations, information bits {'right' if output_right else 'WRONG'}", flush=True)
            print("injected single errors, codewords corrected of those decoded, and (w) those whose "
                  "information bits came out wrong")
            print(f"{'variant':>8} {'column':>6} {'rows':>4} " + " ".join(f"{'LLR -' + str(m):>8}" for m in magnitudes))
            for variant in variants:
                for column in INJECT_COLUMNS:
                    cells = []
                    for magnitude in magnitudes:
                        results = outcome[(variant, column, magnitude)]
                        wrong = sum(not right for _, right in results)
                        cells.append(f"{sum(c for c, _ in results)}/{len(results)}" + (f" {wrong}w" if wrong else ""))
                    print(f"{variant:>8} {column:6d} {column_degree[column]:4d} "
                          + " ".join(f"{c:>8}" for c in cells), flush=True)

        if "high" not in skip:
            points = [float(p) for p in args.high.split(",")]
            print(f"high Eb/N0: {args.high_words} codewords at {points} dB", flush=True)
            totals = run_points(pool, points, args.high_words, args.seed, variants)
            print_points("high Eb/N0", totals, variants)

        if "low" not in skip:
            points = [float(p) for p in args.low.split(",")]
            print(f"waterfall: {args.low_words} codewords at {points} dB", flush=True)
            totals = run_points(pool, points, args.low_words, args.seed, variants)
            print_points("waterfall", totals, variants)


if __name__ == "__main__":
    main(sys.argv[1:])
