# Schedule generator and issue-rule emulation

import heapq
import math
import random
import sys
from collections import Counter

from .matrix import COLUMNS, Schedule, hazard_pins, hazard_rows, test_matrix

LAG = 18
LAYER_SPACING = 32
LOAD_INTERVAL = 16
DECISION_DELAY = 12
COLUMN_FILL = 16
COMMIT_DELAY = 2
STAGING_ENTRIES = 2
ITERATION_TARGET = 720
CODEWORD_TARGET = 2950
ORDER_SEED = 5
ORDER_TRIALS = 400

RULES = ("rule1", "rule2", "rule3", "rule4", "rule5", "load")


def even_up(value):
    return value + (value & 1)


class Loader:
    """Staging of the next codeword and its commits in the free bank cycles."""

    def __init__(self, mode):
        self.mode = mode
        self.loaded = {0: 0}
        self.codeword = None
        self.chances = []

    def start(self, codeword, time):
        self.codeword = codeword
        self.committed = 0
        self.fill_end = time
        self.ready = []
        self.entry_free = [time] * STAGING_ENTRIES
        self.refill()

    def refill(self):
        while len(self.ready) < STAGING_ENTRIES and self.committed + len(self.ready) < COLUMNS:
            start = max(self.fill_end, self.entry_free.pop(0))
            self.fill_end = start + COLUMN_FILL
            self.ready.append(self.fill_end + COMMIT_DELAY)

    def commit(self, time):
        self.ready.pop(0)
        self.committed += 1
        self.entry_free.append(time + 1)
        if self.committed == COLUMNS:
            self.loaded[self.codeword] = time + 1
            self.codeword = None
        else:
            self.refill()

    def advance(self, now):
        while self.chances and self.chances[0] <= now:
            time = heapq.heappop(self.chances)
            if self.codeword is not None and self.ready and self.ready[0] <= time:
                self.commit(time)

    def offer(self, time):
        if self.mode == "stream":
            heapq.heappush(self.chances, time)

    def staged(self, now):
        """A column waits in staging, so a load gap is due."""
        if self.mode == "always":
            return True
        if self.mode == "none":
            return False
        self.advance(now)
        return self.codeword is not None and bool(self.ready) and self.ready[0] <= now

    def loaded_time(self, codeword, now):
        """Cycle at which the codeword is loaded, once the decode has no more reads to give."""
        if self.mode != "stream":
            return 0
        self.advance(now)
        while codeword not in self.loaded:
            # idle banks: each staged column commits as soon as it is ready
            self.commit(max(self.ready[0], now))
        return self.loaded[codeword]


class Emulation:
    """Issue timing of a run of codewords under the controller's rules."""

    def __init__(self, layers, early_termination=False, load="none", cap=None):
        self.layers = layers
        self.early_termination = early_termination
        self.loader = Loader(load)
        self.cap = cap

    def run(self, codewords, iterations):
        loader = self.loader
        t = 0
        previous = None
        pending = {}
        stalls = Counter()
        since_gap = 0
        self.iteration_starts = []
        self.codeword_starts = []
        self.trace = []
        iteration_last_write = None
        if codewords > 1:
            loader.start(1, 0)

        for codeword in range(codewords):
            for iteration in range(iterations):
                for index, layer in enumerate(self.layers):
                    size = len(layer)
                    first = None
                    reads = []
                    gaps = []
                    for pos, column in enumerate(layer):
                        # A marked column is issued in the cycle after its write of half 1,
                        # and rule 1 stalls ahead of the layer, so its gaps stay out of the stream.
                        needs = [("issue", t), ("rule2", pending.get(column, -math.inf) + 2)]
                        if pos == 0 and previous is not None:
                            needs.append(("rule3", previous[0] + LAYER_SPACING))
                            needs.append(("rule1", previous[1] + previous[2] - (2 * size - 1)))
                        if pos == 0 and index == 0 and iteration > 0 and self.early_termination:
                            needs.append(("rule5", iteration_last_write + DECISION_DELAY + 1))
                        if pos == 0 and index == 0 and iteration == 0 and codeword > 0:
                            needs.append(("load", loader.loaded_time(codeword, t) + 1))
                            cap_reached = self.cap is None or iterations == self.cap
                            if self.early_termination and not cap_reached:
                                needs.append(("rule5", iteration_last_write + DECISION_DELAY + 1))
                        rule, need = max(needs, key=lambda item: item[1])
                        c0 = t + even_up(max(0, need - t))
                        if c0 > t:
                            stalls[rule] += c0 - t
                        if first is None:
                            first = c0
                            if index == 0:
                                self.iteration_starts.append(c0)
                                if iteration == 0:
                                    self.codeword_starts.append(c0)
                        reads.append((column, c0))
                        pending[column] = math.inf
                        t = c0 + 2
                        since_gap += 1

                        if since_gap >= LOAD_INTERVAL and loader.staged(t):
                            gaps.append(t)
                            loader.offer(t + 1)
                            stalls["rule4"] += 2
                            t += 2
                            since_gap = 0

                    last_read = reads[-1][1] + 1
                    for column, c0 in reads:
                        pending[column] = last_read + LAG + (c0 + 1 - first)
                    for gap in gaps:
                        loader.offer(last_read + LAG + (gap - first) + 1)
                    iteration_last_write = last_read + LAG + (last_read - first)
                    previous = (first, last_read, t - first)
                    self.trace.append((codeword, iteration, index, reads, gaps, t - first))

            # this codeword's slot loads codeword + 2 once its last write is done
            if codeword + 2 < codewords:
                loader.advance(t)
                loader.loaded_time(codeword + 1, t)
                loader.start(codeword + 2, iteration_last_write + 1)

        self.stalls = stalls
        self.end = t
        return self


def iteration_cycles(layers, load, early_termination=False, iterations=18):
    """Mean steady-state iteration length, from the third iteration on."""
    run = Emulation(layers, early_termination, load).run(1, iterations)
    starts = run.iteration_starts
    span = starts[-1] - starts[2]
    count = len(starts) - 3
    stalls = {rule: cycles / iterations for rule, cycles in run.stalls.items()}
    return span / count, stalls


def codeword_cycles(layers, iterations, codewords=8):
    run = Emulation(layers, False, "stream").run(codewords, iterations)
    starts = run.codeword_starts
    return (starts[-1] - starts[3]) / (codewords - 4), run


# Schedule generation

def place(columns, release, due, pins):
    """Earliest deadline first among the released columns, else the earliest released."""
    placed = []
    left = set(columns) - set(pins.values())
    for slot in range(len(columns)):
        if slot in pins:
            placed.append(pins[slot])
            continue
        ready = [c for c in left if release[c] <= slot]
        if ready:
            column = min(ready, key=lambda c: (due[c], c))
        else:
            column = min(left, key=lambda c: (release[c], due[c], c))
        placed.append(column)
        left.remove(column)
    return placed


def order_columns(rows, order, passes=4, pins=None):
    """Orders each layer so that no column is read before the write-back it needs."""
    count = len(order)
    pins = pins or [{} for _ in order]
    layers = [sorted(rows[r]) for r in order]
    # a column written at position p is free again about LAG / 2 + 1 positions
    # into the next layer
    reach = LAG // 2 + 1
    for _ in range(passes):
        for i in range(count):
            before = {c: p for p, c in enumerate(layers[i - 1])}
            two_back = {c: p for p, c in enumerate(layers[i - 2])}
            after = {c: p for p, c in enumerate(layers[(i + 1) % count])}
            release = {}
            due = {}
            for c in layers[i]:
                if c in before:
                    release[c] = before[c] + reach
                elif c in two_back:
                    release[c] = two_back[c] + reach - len(layers[i - 1])
                else:
                    release[c] = 0
                due[c] = after[c] - reach if c in after else len(layers[i])
            layers[i] = place(layers[i], release, due, pins[i])
    return layers


def schedule_cost(rows, order):
    layers = order_columns(rows, order)
    plain, _ = iteration_cycles(layers, "none", iterations=6)
    loaded, _ = iteration_cycles(layers, "always", iterations=6)
    return plain + loaded


def order_layers(rows, seed=ORDER_SEED, trials=ORDER_TRIALS):
    """Layer order with the smallest layer last, improved by random swaps."""
    rng = random.Random(seed)
    count = len(rows)
    last = min(range(count), key=lambda r: (len(rows[r]), r))
    order = [r for r in range(count) if r != last] + [last]
    cost = schedule_cost(rows, order)
    for _ in range(trials):
        a, b = rng.sample(range(count - 1), 2)
        trial = list(order)
        trial[a], trial[b] = trial[b], trial[a]
        trial_cost = schedule_cost(rows, trial)
        if trial_cost < cost:
            order, cost = trial, trial_cost
    return order


def generate(rows):
    order = order_layers(rows)
    layers = order_columns(rows, order)
    return Schedule([[(c, rows[r][c], 0) for c in layer] for r, layer in zip(order, layers)])


def hazard_schedule():
    """Hazard matrix in its own layer order, free columns placed as for the test matrix."""
    rows = hazard_rows()
    order = list(range(len(rows)))
    layers = order_columns(rows, order, pins=hazard_pins())
    return rows, Schedule([[(c, rows[r][c], 0) for c in layer] for r, layer in zip(order, layers)])


def columns_of(schedule):
    return [[c for c, _, _ in layer] for layer in schedule.layers]


def report(schedule, out=sys.stdout):
    layers = columns_of(schedule)
    plain, plain_stalls = iteration_cycles(layers, "none")
    loaded, loaded_stalls = iteration_cycles(layers, "always")
    decided, decided_stalls = iteration_cycles(layers, "none", early_termination=True)
    per_codeword, run = codeword_cycles(layers, 4)
    per_codeword5, _ = codeword_cycles(layers, 5)
    circulants = schedule.circulants()

    print(f"layer sizes in schedule order: {schedule.sizes()}", file=out)
    print(f"circulants: {circulants}, beats an iteration: {2 * circulants}", file=out)
    print("", file=out)
    print("steady-state iteration        cycles  stall cycles an iteration by rule 1 to 5", file=out)
    for name, cycles, stalls in (("no load pending", plain, plain_stalls),
                                 ("load always pending", loaded, loaded_stalls),
                                 ("early termination on", decided, decided_stalls)):
        cells = "".join(f"{stalls.get(rule, 0):7.1f}" for rule in RULES[:5])
        print(f"{name:28s}{cycles:8.1f}{cells}", file=out)
    print("", file=out)
    print(f"cycles per codeword at 4 iterations: {per_codeword:.1f}", file=out)
    print(f"cycles per codeword at 5 iterations: {per_codeword5:.1f}", file=out)
    print(f"difference (one iteration as the testbench measures it): {per_codeword5 - per_codeword:.1f}",
          file=out)
    stalls = ", ".join(f"{rule} {cycles}" for rule, cycles in sorted(run.stalls.items()))
    print(f"stall cycles over the 8-codeword run at 4 iterations: {stalls}", file=out)
    print("", file=out)

    iteration_figure = math.ceil(loaded)
    codeword_figure = math.ceil(per_codeword)
    print(f"FIGURE model_cycles_per_iteration {iteration_figure}", file=out)
    print(f"FIGURE model_cycles_per_codeword {codeword_figure}", file=out)
    met = True
    if iteration_figure > ITERATION_TARGET:
        print(f"MISS cycles per iteration by {iteration_figure - ITERATION_TARGET}", file=out)
        met = False
    if codeword_figure > CODEWORD_TARGET:
        print(f"MISS cycles per codeword by {codeword_figure - CODEWORD_TARGET}", file=out)
        met = False
    return met


def hazard_report(schedule, out=sys.stdout):
    layers = columns_of(schedule)
    for early in (False, True):
        run = Emulation(layers, early, "none").run(1, 3)
        stalls = ", ".join(f"{rule} {cycles}" for rule, cycles in sorted(run.stalls.items()))
        mode = "on" if early else "off"
        print(f"hazard schedule, 3 iterations, early termination {mode}: {run.end} cycles, "
              f"stalls {stalls}", file=out)


def main():
    print("building the test matrix")
    rows = test_matrix()
    print("ordering layers and circulants")
    schedule = generate(rows)
    met = report(schedule)
    print("")
    _, hazard = hazard_schedule()
    hazard_report(hazard)
    sys.exit(0 if met else 1)


if __name__ == "__main__":
    main()
