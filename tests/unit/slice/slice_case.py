#!/usr/bin/env python3
# Slice unit case generator

import random
import sys
from pathlib import Path

D = 18
RESET_CYCLES = 20
COLUMNS = 16
LAYERS = 12
LLR_MAX = 31
MESSAGE_MAX = 10

# Stimulus fields, most significant first (the bench's packed struct)
STIM_FIELDS = [
    ("rst_n", 1), ("cfg_rst_n", 1),
    ("rd_valid", 1), ("rd_col", 7), ("rd_slot", 1), ("rd_half", 1), ("rd_chk_half", 1),
    ("rd_pos", 5), ("rd_layer", 4), ("rd_layer_start", 1), ("rd_layer_end", 1),
    ("rd_first_iter", 1), ("rd_cw_start", 1), ("rd_edge", 9), ("rd_row_flag", 1),
    ("wb_valid", 1), ("wb_col", 7), ("wb_slot", 1), ("wb_half", 1), ("wb_chk_half", 1),
    ("wb_pos", 5), ("wb_layer_odd", 1), ("wb_hd_buf", 1),
    ("ld_commit", 1), ("ld_half", 1), ("ld_col", 7), ("ld_slot", 1),
    ("ld_valid", 1), ("ld_beat", 2), ("ld_data", 96),
    ("hd_valid", 1), ("hd_buf", 1), ("hd_addr", 8),
    ("cfg_valid", 1), ("cfg_write", 1), ("cfg_addr", 6), ("cfg_wdata", 32),
    ("fwd_rot", 5), ("inv_rot", 5),
]

EXPECT_FIELDS = [
    ("fwd_check", 1), ("fwd_vn", 192),
    ("inv_check", 1), ("inv_chk", 224),
    ("status_check", 1), ("parity_fail", 1), ("hd_change", 1),
    ("hd_check", 1), ("hd_data", 32),
    ("cfg_check", 1), ("cfg_rdata", 32),
]


def pack(fields, values):
    word = 0
    for name, width in fields:
        value = values.get(name, 0)
        assert 0 <= value < 1 << width, (name, value)
        word = word << width | value
    return word


def lanes(values, width):
    word = 0
    for lane, value in enumerate(values):
        word |= (value & ((1 << width) - 1)) << (width * lane)
    return word


class Schedule:
    def __init__(self):
        self.stim = {}
        self.expect = {}

    def drive(self, cycle, **values):
        line = self.stim.setdefault(cycle, {})
        for name, value in values.items():
            assert name not in line, (cycle, name)
            line[name] = value

    def check(self, cycle, **values):
        line = self.expect.setdefault(cycle, {})
        for name, value in values.items():
            assert name not in line, (cycle, name)
            line[name] = value


def search_close(values, offset):
    min1, min2, index = 63, 63, 0
    for pos, magnitude in enumerate(values):
        if magnitude < min1:
            min1, min2, index = magnitude, min1, pos
        elif magnitude < min2:
            min2 = magnitude
    def close(value):
        return min(max(value - offset, 0), MESSAGE_MAX)
    return close(min1), close(min2), index


class Codeword:
    def __init__(self, rng, slot, hard_buffer, layers):
        self.slot = slot
        self.hard_buffer = hard_buffer
        self.layers = layers
        self.llr = [[rng.randint(-LLR_MAX, LLR_MAX) for _ in range(64)] for _ in range(COLUMNS)]
        self.posterior = [list(column) for column in self.llr]
        self.state = {}
        self.edge_sign = {}


def reference_layer(codeword, layer, first, offset, edge_base):
    columns = [column for column, _ in codeword.layers[layer]]
    shifts = [shift for _, shift in codeword.layers[layer]]
    before = [list(codeword.posterior[column]) for column in columns]
    # Row r of a circulant with shift s meets column bit (r + s) mod 64
    reads = [[before[pos][(row + shifts[pos]) % 64] for row in range(64)]
             for pos in range(len(columns))]
    q = []
    for pos, column in enumerate(columns):
        row_q = []
        for row in range(64):
            if first:
                r_old = 0
            else:
                min1, min2, index, sign = codeword.state[layer][row]
                magnitude = min2 if index == pos else min1
                negative = sign ^ codeword.edge_sign[edge_base + pos][row]
                r_old = -magnitude if negative else magnitude
            row_q.append(reads[pos][row] - r_old)
        q.append(row_q)
    state = []
    parity = 0
    for row in range(64):
        min1, min2, index = search_close([abs(q[pos][row]) for pos in range(len(columns))], offset)
        sign = 0
        for pos in range(len(columns)):
            sign ^= int(q[pos][row] < 0)
        row_parity = 0
        for pos in range(len(columns)):
            row_parity ^= int(reads[pos][row] < 0)
        parity |= row_parity
        state.append((min1, min2, index, sign))
    codeword.state[layer] = state
    results = []
    for pos, column in enumerate(columns):
        new = []
        change = []
        signs = []
        for row in range(64):
            min1, min2, index, sign = state[row]
            magnitude = min2 if index == pos else min1
            q_sign = int(q[pos][row] < 0)
            r_new = -magnitude if sign ^ q_sign else magnitude
            p_new = max(-LLR_MAX, min(LLR_MAX, q[pos][row] + r_new))
            new.append(p_new)
            change.append(int((p_new < 0) != (reads[pos][row] < 0)))
            signs.append(q_sign)
        codeword.edge_sign[edge_base + pos] = signs
        for row in range(64):
            codeword.posterior[column][(row + shifts[pos]) % 64] = new[row]
        results.append((before[pos], new, change))
    return results, parity


def beat_lanes(values, half):
    return [values[2 * lane + half] for lane in range(32)]


# The bench rotates the slice's 32 lanes in place of the crossbar, so a circulant is
# 64 rows of this slice with a shift of 0 to 63, and check lane c, half g = h xor b
# meets variable-node lane (c + t + b(1 - h)) mod 32 for s = 2t + b. Cycle t is the
# cycle in which a value is on the port.
def main():
    out = Path(sys.argv[1])
    seed = int(sys.argv[2]) if len(sys.argv) > 2 else 1
    fault = sys.argv[3] if len(sys.argv) > 3 else None
    assert fault in (None, "conflict"), fault
    rng = random.Random(seed)
    schedule = Schedule()

    # Resets, then OFFSET = 2 with a read-back
    for cycle in range(RESET_CYCLES):
        schedule.drive(cycle, rst_n=0, cfg_rst_n=0)
    for cycle in range(RESET_CYCLES, RESET_CYCLES + 8):
        schedule.drive(cycle, rst_n=1, cfg_rst_n=1)
    t = RESET_CYCLES + 4
    schedule.drive(t, cfg_valid=1, cfg_write=0, cfg_addr=0)
    schedule.check(t + 2, cfg_check=1, cfg_rdata=1)
    schedule.drive(t + 1, cfg_valid=1, cfg_write=1, cfg_addr=0, cfg_wdata=0xFFFFFFFA)
    schedule.drive(t + 3, cfg_valid=1, cfg_write=0, cfg_addr=0)
    schedule.check(t + 5, cfg_check=1, cfg_rdata=2)
    schedule.drive(t + 4, cfg_valid=1, cfg_write=0, cfg_addr=5)
    schedule.check(t + 6, cfg_check=1, cfg_rdata=0)

    # Two codewords; layer 11 of the first is long, so that it closes after the second starts
    codewords = []
    for slot in range(2):
        layers = []
        for layer in range(LAYERS):
            size = 14 if (slot, layer) == (0, LAYERS - 1) else rng.randint(2, 6)
            layers.append(rng.sample(range(COLUMNS), size))
        # Every column must be written back at least once
        for column in set(range(COLUMNS)) - {c for layer in layers for c in layer}:
            rng.choice(layers).append(column)
        layers = [[(column, rng.randrange(64)) for column in layer] for layer in layers]
        codewords.append(Codeword(rng, slot, slot, layers))

    # Load both codewords: four beats a column, two staging entries, commits in idle cycles
    t = RESET_CYCLES + 10
    pending = []
    for codeword in codewords:
        for column in range(COLUMNS):
            pending.append((codeword, column))
    staged = []
    while pending or staged:
        if pending and len(staged) < 2:
            codeword, column = pending.pop(0)
            for beat in range(4):
                data = lanes(codeword.llr[column][16 * beat:16 * beat + 16], 6)
                schedule.drive(t, ld_valid=1, ld_beat=beat, ld_data=data)
                t += 1
            staged.append((codeword, column, t - 1))
            continue
        codeword, column, last_beat = staged.pop(0)
        t = max(t, last_beat + 2)
        for half in range(2):
            schedule.drive(t, ld_commit=1, ld_half=half, ld_col=column, ld_slot=codeword.slot)
            t += 1

    # Decode: first the reads (c0 times), then the write-back copies
    busy = {}
    previous_start = None
    previous_end = None
    previous_length = 0
    read_c0 = t + 4
    read_c0 += read_c0 % 2
    iterations = [3, 2]
    offsets = [2, 3]
    offset_write = None
    for number, codeword in enumerate(codewords):
        for iteration in range(iterations[number]):
            edge = 0
            for layer in range(LAYERS):
                columns = codeword.layers[layer]
                start = read_c0
                if previous_start is not None:
                    start = max(start, previous_start + 32, previous_end + 1)
                # Place circulants, with gaps for busy columns and for rule 1 before the last one
                beats = []
                time = start
                for pos, (column, _) in enumerate(columns):
                    while time <= busy.get((codeword.slot, column), -1):
                        time += 2
                    if pos == len(columns) - 1 and previous_end is not None:
                        while time + 1 < previous_end + previous_length:
                            time += 2
                    beats.append((time, pos, column))
                    time += 2
                start = beats[0][0]
                end = beats[-1][0] + 1
                length = end - start + 1
                shift = end + 12 - start
                results, parity = reference_layer(codeword, layer, iteration == 0,
                                                  offsets[number], edge)
                for time, pos, column in beats:
                    reads, new, change = results[pos]
                    shift_t, shift_b = divmod(columns[pos][1], 2)
                    for half in range(2):
                        c0 = time + half
                        check_half = half ^ shift_b
                        rotation = (shift_t + shift_b * (1 - half)) % 32
                        schedule.drive(
                            c0 - 1, rd_valid=1, rd_col=column, rd_slot=codeword.slot,
                            rd_half=half, rd_chk_half=check_half, rd_pos=pos, rd_layer=layer,
                            rd_layer_start=int(pos == 0 and half == 0),
                            rd_layer_end=int(pos == len(columns) - 1 and half == 1),
                            rd_first_iter=int(iteration == 0),
                            rd_cw_start=int(iteration == 0 and layer == 0 and pos == 0 and half == 0),
                            rd_edge=edge + pos, rd_row_flag=rng.randint(0, 1))
                        schedule.drive(c0 + 2, fwd_rot=rotation)
                        schedule.check(c0 + 2, fwd_check=1, fwd_vn=lanes(beat_lanes(reads, half), 6))
                        u0 = c0 + shift
                        schedule.drive(
                            u0 - 1, wb_valid=1, wb_col=column, wb_slot=codeword.slot,
                            wb_half=half, wb_chk_half=check_half, wb_pos=pos,
                            wb_layer_odd=layer % 2, wb_hd_buf=codeword.hard_buffer)
                        schedule.drive(u0 + 3, inv_rot=rotation)
                        flags = beat_lanes(change, check_half)
                        values = [(flag << 6) | (p & 63) for p, flag in
                                  zip(beat_lanes(new, check_half), flags)]
                        schedule.check(u0 + 3, inv_check=1, inv_chk=lanes(values, 7))
                        schedule.check(u0 + 7, hd_change=int(any(flags)))
                    busy[(codeword.slot, column)] = time + 1 + shift + 6
                schedule.check(end + 9, parity_fail=parity)
                if number == 0 and iteration == 1 and layer == 5:
                    offset_write = start
                    # A load commit on a bank read, which the bank must reject
                    if fault == "conflict":
                        schedule.drive(start - 1, ld_commit=1, ld_half=0, ld_col=0, ld_slot=1)
                if number == 1 and iteration == 0 and layer == 0:
                    overlap = previous_end + 7 - start
                edge += len(columns)
                previous_start, previous_end, previous_length = start, end, length
                read_c0 = end + 1

    # OFFSET = 3 while the first codeword decodes
    schedule.drive(offset_write, cfg_valid=1, cfg_write=1, cfg_addr=0, cfg_wdata=3)

    # Read back both hard-decision buffers
    t = max(schedule.stim) + 40
    for codeword in codewords:
        for column in range(COLUMNS):
            for half in range(2):
                signs = [int(p < 0) for p in beat_lanes(codeword.posterior[column], half)]
                schedule.drive(t, hd_valid=1, hd_buf=codeword.hard_buffer, hd_addr=column << 1 | half)
                schedule.check(t + 3, hd_check=1, hd_data=lanes(signs, 1))
                t += 1
    last = t + 10

    # Check the status outputs in every cycle after the reset
    for cycle in range(RESET_CYCLES + 4, last):
        schedule.check(cycle, status_check=1)
    for cycle in range(RESET_CYCLES, last):
        line = schedule.stim.setdefault(cycle, {})
        line.setdefault("rst_n", 1)
        line.setdefault("cfg_rst_n", 1)

    out.mkdir(parents=True, exist_ok=True)
    stim_width = (sum(width for _, width in STIM_FIELDS) + 3) // 4
    expect_width = (sum(width for _, width in EXPECT_FIELDS) + 3) // 4
    with open(out / "stim.hex", "w") as stim, open(out / "expect.hex", "w") as expect:
        for cycle in range(last):
            stim.write(f"{pack(STIM_FIELDS, schedule.stim.get(cycle, {})):0{stim_width}x}\n")
            expect.write(f"{pack(EXPECT_FIELDS, schedule.expect.get(cycle, {})):0{expect_width}x}\n")
    beats = sum(1 for line in schedule.expect.values() if line.get("inv_check"))
    print(f"slice case: seed {seed}, {last} cycles, {beats} write-back beats, "
          f"offset change at cycle {offset_write}, last close of the first codeword "
          f"{overlap} cycles after the second one starts")
    (out / "cycles.txt").write_text(f"{last}\n")


if __name__ == "__main__":
    main()
