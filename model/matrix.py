# Parity-check matrices and schedules

import random

BLOCK = 256
LAYERS = 12
COLUMNS = 69
INFO_COLUMNS = 57
POSITIONS = COLUMNS * BLOCK
INFO_POSITIONS = INFO_COLUMNS * BLOCK
SCHEDULE_ENTRIES = 384
MAX_LAYER = 32

TEST_SEED = 20261219
HAZARD_SEED = 77


def parity_columns(row):
    """Staircase columns of block row `row`, shift 0."""
    if row == 0:
        return [INFO_COLUMNS]
    return [INFO_COLUMNS + row - 1, INFO_COLUMNS + row]


class Schedule:
    """Layers in processing order, each a list of (column, shift, row_flag)."""

    def __init__(self, layers):
        self.layers = [[(int(c), int(s), int(f)) for c, s, f in layer] for layer in layers]

    @classmethod
    def from_rows(cls, rows, order=None):
        order = range(len(rows)) if order is None else order
        return cls([[(c, rows[r][c], 0) for c in rows[r]] for r in order])

    def sizes(self):
        return [len(layer) for layer in self.layers]

    def circulants(self):
        return sum(self.sizes())

    def with_row_flags(self, flagged):
        """Copy with ROW_FLAG set on the layers whose schedule index is in `flagged`."""
        return Schedule([[(c, s, int(i in flagged)) for c, s, _ in layer]
                         for i, layer in enumerate(self.layers)])

    def entries(self):
        words = []
        for layer in self.layers:
            for pos, (column, shift, flag) in enumerate(layer):
                last = int(pos == len(layer) - 1)
                words.append(column | shift << 7 | last << 15 | flag << 16)
        words += [0] * (SCHEDULE_ENTRIES - len(words))
        return words

    @classmethod
    def from_entries(cls, words):
        layers = []
        layer = []
        for word in words:
            layer.append((word & 0x7F, word >> 7 & 0xFF, word >> 16 & 1))
            if word >> 15 & 1:
                layers.append(layer)
                layer = []
                if len(layers) == LAYERS:
                    break
        schedule = cls(layers)
        schedule.validate()
        return schedule

    def validate(self):
        if len(self.layers) != LAYERS:
            raise ValueError(f"schedule has {len(self.layers)} layers, not {LAYERS}")
        if self.circulants() > SCHEDULE_ENTRIES:
            raise ValueError("schedule longer than 384 entries")
        for index, layer in enumerate(self.layers):
            columns = [c for c, _, _ in layer]
            if not 2 <= len(layer) <= MAX_LAYER:
                raise ValueError(f"layer {index} holds {len(layer)} circulants")
            if len(set(columns)) != len(columns):
                raise ValueError(f"layer {index} names a column twice")
            if max(columns) >= COLUMNS:
                raise ValueError(f"layer {index} names column {max(columns)}")
        named = {c for layer in self.layers for c, _, _ in layer}
        missing = sorted(set(range(COLUMNS)) - named)
        if missing:
            raise ValueError(f"no layer names column {missing[0]}")

    def __eq__(self, other):
        return isinstance(other, Schedule) and self.layers == other.layers


def four_cycles(rows):
    """Pairs of block rows whose common columns close a 4-cycle."""
    found = []
    for a in range(len(rows)):
        for b in range(a + 1, len(rows)):
            seen = {}
            for c in rows[a].keys() & rows[b].keys():
                d = (rows[a][c] - rows[b][c]) % BLOCK
                if d in seen:
                    found.append((a, b, seen[d], c))
                seen[d] = c
    return found


def draw_shifts(rows, rng):
    """Random information shifts, redrawn until the base graph has no 4-cycle."""
    for row in rows:
        for c in row:
            if c < INFO_COLUMNS:
                row[c] = rng.randrange(BLOCK)
    for _ in range(10000):
        cycles = four_cycles(rows)
        if not cycles:
            return
        for a, _, first, second in cycles:
            column = second if second < INFO_COLUMNS else first
            rows[a][column] = rng.randrange(BLOCK)
    raise RuntimeError("no shifts without 4-cycles found")


def assign_columns(info_sizes, degrees, rng, fixed=(), forbidden=()):
    """Spread each information column over `degrees[c]` block rows of free capacity."""
    members = [set() for _ in info_sizes]
    room = list(info_sizes)
    for column, row in fixed:
        members[row].add(column)
        room[row] -= 1
    need = [degrees[c] - sum(c in m for m in members) for c in range(INFO_COLUMNS)]
    for column in sorted(range(INFO_COLUMNS), key=lambda c: (-need[c], rng.random())):
        rows = [r for r in range(len(info_sizes))
                if room[r] > 0 and column not in members[r] and (column, r) not in forbidden]
        rows.sort(key=lambda r: (-room[r], rng.random()))
        if len(rows) < need[column]:
            return None
        for r in rows[:need[column]]:
            members[r].add(column)
            room[r] -= 1
    if any(room):
        return None
    return members


def spread_degrees(total, count, rng, low, high):
    degrees = [low] * count
    while sum(degrees) < total:
        c = rng.randrange(count)
        if degrees[c] < high:
            degrees[c] += 1
    return degrees


def build_rows(sizes, rng, fixed=(), forbidden=()):
    info_sizes = [size - len(parity_columns(r)) for r, size in enumerate(sizes)]
    for _ in range(100):
        degrees = spread_degrees(sum(info_sizes), INFO_COLUMNS, rng, 3, 8)
        members = assign_columns(info_sizes, degrees, rng, fixed, forbidden)
        if members is not None:
            break
    else:
        raise RuntimeError("columns do not fit the layer sizes")
    rows = []
    for r, columns in enumerate(members):
        row = {c: 0 for c in sorted(columns)}
        for c in parity_columns(r):
            row[c] = 0
        rows.append(row)
    draw_shifts(rows, rng)
    return rows


def test_matrix(seed=TEST_SEED):
    """Block rows of the test matrix, each a dict column -> shift."""
    rng = random.Random(seed)
    sizes = [24] * 4 + [23] * 8
    rng.shuffle(sizes)
    return build_rows(sizes, rng)


# Hazard matrix, in schedule order. Layer 4 (32) is followed by layer 5 (12), and
# layer 5 by one that starts only 32 cycles after it. Column 10 sits at position 22
# of layer 1 and position 0 of layer 3, and column 20 at position 20 of layer 7 and
# position 0 of layer 9, neither in the layer between. Column 30 is the last read
# of layer 11 and the first of layer 0.
HAZARD_SIZES = [20, 24, 22, 24, 32, 12, 24, 22, 24, 22, 24, 10]
HAZARD_PINS = [(10, 1, 22), (10, 3, 0), (20, 7, 20), (20, 9, 0), (30, 11, 9), (30, 0, 0)]
HAZARD_EXCLUDED = [(10, 2), (20, 8)]


def hazard_rows(seed=HAZARD_SEED):
    rng = random.Random(seed)
    fixed = [(c, r) for c, r, _ in HAZARD_PINS]
    return build_rows(HAZARD_SIZES, rng, fixed, set(HAZARD_EXCLUDED))


def hazard_pins():
    """Pinned positions of each layer, as dicts position -> column."""
    pins = [dict() for _ in HAZARD_SIZES]
    for column, layer, pos in HAZARD_PINS:
        pins[layer][pos] = column
    return pins
