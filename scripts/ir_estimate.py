#!/usr/bin/env python3
"""Own estimate of the top's static drop with each partition's current spread over its pins.

The sign-off puts a hardened partition's whole current on one node at the partition's
centre. A partition draws its current through its M6 supply pins, which the top's M7
straps join with one via array at every crossing. This estimate solves the top's supply
grid from M4 to M9 as a resistor network, fed at the M9 supply pins (the bumps land on
them), with these loads:

  spread  each partition's current shared equally by the M6-M7 via arrays on its pins,
          the schedule SRAM's by the M4-M5 via arrays on its pins, and each of the top's
          own cells' at the M4 end of the nearest rail stack (the default);
  point   each partition's and the SRAM's current on the top of the single via array
          nearest its centre, close to where the sign-off places it (for comparison, and
          the bad input).

A partition's cells drop by the top grid's drop at its pins plus the drop of the
partition's own whole run, which is fed at ideal pins; the two are added. The top's own
cells are judged at the top of their rail stacks: the M1 and M2 rails and the stacked vias
below M4 are not modelled. Powers are the sign-off's: each partition's from its own run,
the top's cells' and the SRAM's from the top run's instance table.
"""
import argparse
import json
import math
import os
import re
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layouts  # noqa: E402

# Sheet resistance in ohm a square: the platform's resistance per um at each layer's
# default width (M4 to M7); M8 and M9, which the platform leaves without, take M7's.
SHEET = {"M4": 0.487, "M5": 0.463, "M6": 0.380, "M7": 0.401, "M8": 0.401, "M9": 0.401}
# One cut of each via layer, in ohm, from the platform's via resistances
CUT = {("M4", "M5"): 11.8, ("M5", "M6"): 11.8, ("M6", "M7"): 8.2, ("M7", "M8"): 8.2, ("M8", "M9"): 6.3}
NETS = ("VDD", "VSS")


def read_grid(path):
    grid = {"wire": [], "via": [], "pin": [], "block": [], "cell": []}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            kind = fields[0] if fields else ""
            try:
                if kind == "wire" or kind == "pin":
                    grid[kind].append((fields[1], fields[2]) + tuple(float(v) for v in fields[3:7]))
                elif kind == "via":
                    grid[kind].append((fields[1], fields[2], fields[3], float(fields[4]), float(fields[5]),
                                       int(fields[6])))
                elif kind == "block":
                    grid[kind].append((fields[1].replace("\\", ""), fields[2]) + tuple(float(v) for v in fields[3:7]))
                elif kind == "cell":
                    grid[kind].append((fields[1].replace("\\", ""), float(fields[2]), float(fields[3])))
                else:
                    raise ValueError("unknown record")
                if kind in ("wire", "via", "pin") and fields[1] not in NETS:
                    raise ValueError("unknown net")
            except (ValueError, IndexError):
                raise SystemExit("ir_estimate: %s line %d is not understood: %s" % (path, number, line.strip()))
    for kind in ("wire", "via", "pin", "block", "cell"):
        if not grid[kind]:
            raise SystemExit("ir_estimate: %s holds no %s record" % (path, kind))
    return grid


def read_powers(table):
    """Instance power in W from the sign-off's instance table."""
    powers = {}
    with open(table) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            raise SystemExit("ir_estimate: %s has an unknown header: %s" % (table, header))
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise SystemExit("ir_estimate: %s line %d is not understood" % (table, number))
            powers[fields[0]] = float(fields[-1])
    return powers


def run_power(run):
    """A whole run's power figure in mW, from its report."""
    path = os.path.join(run, "report.json")
    if not os.path.exists(path):
        raise SystemExit("ir_estimate: no report %s" % path)
    with open(path) as handle:
        report = json.load(handle)
    figures = report.get("figures", {})
    for key in ("power_mw", "ir_drop_pct"):
        if key not in figures:
            raise SystemExit("ir_estimate: %s gives no %s" % (path, key))
    return float(figures["power_mw"]), float(figures["ir_drop_pct"]), report.get("verdict", "?")


class Network:
    def __init__(self):
        self.index = {}
        self.where = []
        self.edges = []

    def node(self, layer, x, y):
        key = (layer, round(x * 1000), round(y * 1000))
        if key not in self.index:
            self.index[key] = len(self.where)
            self.where.append(key)
        return self.index[key]

    def edge(self, a, b, ohms):
        if a != b:
            self.edges.append((a, b, 1.0 / max(ohms, 1e-6)))


def build(grid, net):
    network = Network()
    vias = [v for v in grid["via"] if v[0] == net]
    lower = []
    for _, low, high, x, y, cuts in vias:
        if (low, high) not in CUT:
            raise SystemExit("ir_estimate: no cut resistance for a via from %s to %s" % (low, high))
        a = network.node(low, x, y)
        b = network.node(high, x, y)
        network.edge(a, b, CUT[(low, high)] / cuts)
        lower.append((low, x, y, a, b))
    # Nodes along each wire, joined in order
    keys = np.array([(k[1], k[2]) for k in network.where], dtype=np.int64)
    layers = np.array([k[0] for k in network.where])
    joined = 0
    for wire in (w for w in grid["wire"] if w[0] == net):
        _, layer, x0, y0, x1, y1 = wire
        if layer not in SHEET:
            continue
        inside = np.nonzero((layers == layer) & (keys[:, 0] >= round(x0 * 1000)) & (keys[:, 0] <= round(x1 * 1000))
                            & (keys[:, 1] >= round(y0 * 1000)) & (keys[:, 1] <= round(y1 * 1000)))[0]
        if len(inside) < 2:
            continue
        horizontal = (x1 - x0) >= (y1 - y0)
        width = (y1 - y0) if horizontal else (x1 - x0)
        axis = 0 if horizontal else 1
        order = inside[np.argsort(keys[inside, axis])]
        for a, b in zip(order[:-1], order[1:]):
            length = abs(keys[b, axis] - keys[a, axis]) / 1000.0
            network.edge(int(a), int(b), SHEET[layer] * max(length, 1e-3) / width)
            joined += 1
    # Sources: M9 nodes on the net's pins
    sources = set()
    for _, layer, x0, y0, x1, y1 in (p for p in grid["pin"] if p[0] == net):
        inside = np.nonzero((layers == layer) & (keys[:, 0] >= round(x0 * 1000)) & (keys[:, 0] <= round(x1 * 1000))
                            & (keys[:, 1] >= round(y0 * 1000)) & (keys[:, 1] <= round(y1 * 1000)))[0]
        sources.update(int(i) for i in inside)
    if not sources:
        raise SystemExit("ir_estimate: %s has no node on its supply pins" % net)
    return network, lower, sources


def solve(network, sources, loads, volts):
    """Drop at each node in V: conductance matrix by conjugate gradients, Jacobi preconditioned."""
    count = len(network.where)
    edges = np.array(network.edges)
    a = edges[:, 0].astype(np.int64)
    b = edges[:, 1].astype(np.int64)
    g = edges[:, 2]
    fixed = np.zeros(count, dtype=bool)
    fixed[list(sources)] = True
    current = np.zeros(count)
    for node, amps in loads.items():
        current[node] += amps
    diagonal = np.bincount(a, g, count) + np.bincount(b, g, count)
    free = ~fixed
    if np.any(free & (diagonal == 0)):
        raise SystemExit("ir_estimate: %d nodes are joined to nothing" % int(np.sum(free & (diagonal == 0))))

    def apply(x):
        x = np.where(fixed, 0.0, x)
        y = diagonal * x - np.bincount(a, g * x[b], count) - np.bincount(b, g * x[a], count)
        return np.where(fixed, 0.0, y)

    rhs = np.where(fixed, 0.0, current)
    x = np.zeros(count)
    r = rhs.copy()
    inverse = np.where(free, 1.0 / np.where(diagonal > 0, diagonal, 1.0), 0.0)
    z = inverse * r
    p = z.copy()
    rz = r @ z
    target = 1e-10 * math.sqrt(rhs @ rhs)
    for step in range(20000):
        q = apply(p)
        alpha = rz / (p @ q)
        x += alpha * p
        r -= alpha * q
        if math.sqrt(r @ r) < target:
            break
        z = inverse * r
        rz_new = r @ z
        p = z + (rz_new / rz) * p
        rz = rz_new
    else:
        raise SystemExit("ir_estimate: the solver did not converge in 20000 steps")
    # A load on an island with no path to a source leaves the system singular, and the
    # loop above then ends without converging, which is an error
    return x, step + 1


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--db", default=os.path.join(layouts.layout_dir("ldpc_dec"), "final.odb"))
    parser.add_argument("--run", default=os.path.join(layouts.BUILD, "signoff", "ldpc_dec"),
                        help="the top's sign-off run, for the cells' power")
    parser.add_argument("--partition-run", action="append", default=[],
                        help="MASTER=FOLDER: a partition's own whole run (default build/signoff/MASTER)")
    parser.add_argument("--model", choices=("spread", "point"), default="spread")
    parser.add_argument("--volts", type=float, default=0.63, help="supply of the power's corner (SS)")
    parser.add_argument("--limit", type=float, help="bound in %% of the supply (default the top's locked limit)")
    parser.add_argument("--out", default=os.path.join(layouts.OUT, "ir_estimate"))
    args = parser.parse_args()

    limit = args.limit
    if limit is None:
        with open(os.path.join(layouts.ROOT, "signoff", "ldpc_dec.limits.toml")) as handle:
            match = re.search(r"^ir_drop_pct\s*=\s*([0-9.]+)", handle.read(), re.M)
        if not match:
            raise SystemExit("ir_estimate: no ir_drop_pct in the top's limits")
        limit = float(match.group(1))
    os.makedirs(args.out, exist_ok=True)
    if not os.path.exists(args.db):
        raise SystemExit("ir_estimate: no database %s" % args.db)
    dump = os.path.join(args.out, "grid.txt")
    log = os.path.join(args.out, "grid.log")
    if layouts.run_pnr(os.path.join(layouts.ROOT, "scripts", "ir_grid.tcl"), {"IR_DB": args.db, "IR_OUT": dump}, log):
        raise SystemExit("ir_estimate: the grid dump failed (see %s)" % log)
    grid = read_grid(dump)
    table = os.path.join(args.run, "power", "instances.tsv")
    if not os.path.exists(table):
        raise SystemExit("ir_estimate: no instance power table %s" % table)
    powers = read_powers(table)
    runs = dict(item.split("=", 1) for item in args.partition_run)
    partitions = {}
    for name, master, *box in grid["block"]:
        if master in layouts.PARTITIONS:
            run = runs.get(master, os.path.join(layouts.BUILD, "signoff", master))
            milliwatts, own_drop, verdict = run_power(run)
            partitions[name] = (master, box, milliwatts / 1000.0, own_drop, run, verdict)
    # Four slices and the crossbar
    if len(partitions) != 5:
        raise SystemExit("ir_estimate: %d partitions found, 5 expected" % len(partitions))
    srams = {name: (master, box, powers.get(name)) for name, master, *box in grid["block"]
             if master not in layouts.PARTITIONS}
    for name, (_, _, watts) in srams.items():
        if watts is None:
            raise SystemExit("ir_estimate: no power for %s in %s" % (name, table))

    print("ir_estimate: %s, %s loads, %.3f V, limit %.2f %%" % (os.path.relpath(args.db, layouts.ROOT), args.model,
                                                               args.volts, limit))
    for name, (master, box, watts, own, run, verdict) in sorted(partitions.items()):
        print("  %s %s: %.1f mW from %s (%s), its own drop %.2f %%" % (name, master, watts * 1000,
                                                                      os.path.relpath(run, layouts.ROOT), verdict, own))
    worst = 0.0
    lines = []
    for net in NETS:
        network, lower, sources = build(grid, net)
        loads = {}
        inside_of = {}
        # Partitions at the M6 ends of their M6-M7 vias, the SRAM at the M4 ends of its M4-M5 vias
        targets = [(name, box, watts, "M6") for name, (_, box, watts, *_rest) in partitions.items()] + \
                  [(name, box, watts, "M4") for name, (_, box, watts) in srams.items()]
        for name, box, watts, layer in targets:
            nodes = [(x, y, node) for low, x, y, node, _ in lower
                     if low == layer and box[0] <= x <= box[2] and box[1] <= y <= box[3]]
            if not nodes:
                raise SystemExit("ir_estimate: %s has no %s via on %s" % (name, layer, net))
            if args.model == "point":
                # The whole current on the upper end of the via nearest the centre
                cx, cy = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
                x, y, _ = min(nodes, key=lambda n: (n[0] - cx) ** 2 + (n[1] - cy) ** 2)
                nodes = [(x, y, upper) for low, vx, vy, _, upper in lower if low == layer and (vx, vy) == (x, y)]
            share = watts / args.volts / len(nodes)
            for _, _, node in nodes:
                loads[node] = loads.get(node, 0.0) + share
            inside_of[name] = [node for _, _, node in nodes]
        # The top's own cells at the M4 end of the nearest rail stack, found in buckets of 6 um
        stacks = [(x, y, node) for low, x, y, node, _ in lower if low == "M4"]
        stack_nodes = set(node for _, _, node in stacks)
        for name in inside_of.values():
            stack_nodes.difference_update(name)
        stacks = [s for s in stacks if s[2] in stack_nodes]
        buckets = {}
        for x, y, node in stacks:
            buckets.setdefault((int(x // 6), int(y // 6)), []).append((x, y, node))
        cell_nodes = {}
        missing = 0
        for name, x, y in grid["cell"]:
            watts = powers.get(name)
            if watts is None:
                missing += 1
                continue
            if watts == 0.0:
                continue
            best = None
            for dx in (-1, 0, 1):
                for dy in (-1, 0, 1):
                    for sx, sy, node in buckets.get((int(x // 6) + dx, int(y // 6) + dy), ()):
                        distance = (sx - x) ** 2 + (sy - y) ** 2
                        if best is None or distance < best[0]:
                            best = (distance, node)
            if best is None:
                raise SystemExit("ir_estimate: cell %s at %.1f %.1f has no rail stack within 6 um" % (name, x, y))
            loads[best[1]] = loads.get(best[1], 0.0) + watts / args.volts
            cell_nodes.setdefault(best[1], []).append(name)
        if missing > len(grid["cell"]) // 100:
            raise SystemExit("ir_estimate: %d of %d cells have no power in %s" % (missing, len(grid["cell"]), table))
        drop, steps = solve(network, sources, loads, args.volts)
        total = sum(loads.values())
        print("%s: %d nodes, %d edges, %d source nodes, %.1f mA, solved in %d steps; %d cells without power"
              % (net, len(network.where), len(network.edges), len(sources), total * 1000, steps, missing))
        for name, nodes in sorted(inside_of.items()):
            top = max(drop[n] for n in nodes)
            own = partitions[name][3] if name in partitions else 0.0
            pct = 100.0 * top / args.volts + own
            worst = max(worst, pct)
            kind = "own drop %.2f %% added" % own if name in partitions else "SRAM"
            lines.append("%s %-26s %.2f mV at its pins, %.2f %% (%s)" % (net, name, top * 1000, pct, kind))
            print("  " + lines[-1])
        if cell_nodes:
            node = max(cell_nodes, key=lambda n: drop[n])
            pct = 100.0 * drop[node] / args.volts
            worst = max(worst, pct)
            layer, x, y = network.where[node]
            lines.append("%s top cells: %.2f mV, %.2f %% at the rail stack at %.2f %.2f (%s)"
                         % (net, drop[node] * 1000, pct, x / 1000, y / 1000, cell_nodes[node][0]))
            print("  " + lines[-1])
    with open(os.path.join(args.out, "ir_estimate.txt"), "w") as handle:
        handle.write("model %s, worst %.2f %%, limit %.2f %%\n" % (args.model, worst, limit))
        handle.write("\n".join(lines) + "\n")
    verdict = "PASS" if worst <= limit else "FAIL"
    print("ir_estimate: %s, worst %.2f %% of the supply against %.2f %% (%s loads)" % (verdict, worst, limit, args.model))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
