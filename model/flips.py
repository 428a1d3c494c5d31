# Late flips of decoded words

import sys
from multiprocessing import Pool

from . import channel, decoder
from .convergence import noisy_word
from .matrix import test_matrix
from .schedule import generate

GAIN = 12
CAP = 12


def count_point(job):
    """Decodes `words` codewords for `iterations` iterations without early termination.

    A codeword flips when its whole hard-decision word equals the codeword after
    some iteration and differs from it after a later one.
    """
    ebn0_db, words, iterations, message_max, hold, seed = job
    rows = test_matrix()
    schedule = generate(rows)
    rng = channel.make_rng(f"flips/{seed}/{ebn0_db}")
    counts = {"correct_cap": 0, "flipped_cap": 0, "correct_all": 0, "flipped_all": 0, "passed_cap": 0}
    for _ in range(words):
        bits, llr = noisy_word(rng, rows, GAIN, ebn0_db)
        engine = decoder.Decoder(schedule, offset=1, max_iter=CAP, early_termination=False,
                                 message_max=message_max, hold_saturated=hold)
        correct = []
        passed = False
        for progress in engine.run(llr):
            correct.append(not (decoder.sign(progress.posterior) != bits).any())
            if progress.iterations <= CAP:
                passed |= progress.passed
            if progress.iterations == iterations:
                break
        for limit, name in ((CAP, "cap"), (iterations, "all")):
            seen = correct[:limit]
            first = seen.index(True) if True in seen else None
            counts[f"correct_{name}"] += first is not None
            counts[f"flipped_{name}"] += first is not None and not all(seen[first:])
        counts["passed_cap"] += passed
    return ebn0_db, counts


def main(argv):
    words = int(argv[0]) if argv else 40
    points = [float(x) for x in argv[1].split(",")] if len(argv) > 1 else [2.5, 3.0, 3.5, 4.0]
    iterations = int(argv[2]) if len(argv) > 2 else 30
    message_max = int(argv[3]) if len(argv) > 3 else decoder.MESSAGE_MAX
    hold = bool(int(argv[4])) if len(argv) > 4 else False
    print(f"LLR_GAIN {GAIN}, offset 1, message clamp {message_max}, Q held at a saturated posterior {hold}, "
          f"{words} codewords a point, {iterations} iterations without early termination", flush=True)
    jobs = [(point, words, iterations, message_max, hold, 1) for point in points]
    with Pool(min(4, len(jobs))) as pool:
        results = pool.map(count_point, jobs)
    flipped = 0
    print(f"{'Eb/N0':>6} {'passed by ' + str(CAP):>13} {'correct by ' + str(CAP):>14} {'flipped by ' + str(CAP):>14} "
          f"{'correct by ' + str(iterations):>14} {'flipped by ' + str(iterations):>14}")
    for point, counts in results:
        print(f"{point:6.2f} {counts['passed_cap']:13d} {counts['correct_cap']:14d} {counts['flipped_cap']:14d} "
              f"{counts['correct_all']:14d} {counts['flipped_all']:14d}", flush=True)
        flipped += counts["flipped_all"]
    if flipped:
        print(f"flip check FAILED: {flipped} codewords were correct and later wrong")
    else:
        print("flip check passed: no codeword was correct and later wrong")
    return flipped


if __name__ == "__main__":
    sys.exit(1 if main(sys.argv[1:]) else 0)
