#!/usr/bin/env python3
# Unknown control outputs and AXI answers after reset
import argparse
import glob
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layouts  # noqa: E402

BENCH = os.path.join(layouts.ROOT, "tests", "unit", "check_reset_x.sv")
PHASES = 3
WATCHED = 600 * PHASES
ACCESSES = 4 * PHASES


def rtl_files():
    files = []
    for pattern in ("models/*.v", "rtl/common/*.sv", "rtl/slice/*.sv", "rtl/xbar/*.sv", "rtl/top/*.sv"):
        files += sorted(glob.glob(os.path.join(layouts.ROOT, pattern)))
    return files


def synth_netlist(layout):
    """Netlist from synthesis, as the Makefile writes it: a folder of its own for each slice layout."""
    folder = os.path.join(layouts.BUILD, layouts.level_of(layout), "synth")
    if layout != layouts.level_of(layout):
        folder = os.path.join(folder, layout)
    return os.path.join(folder, "%s.v" % layout)


def gate_files(out, replaced):
    """Synthesized netlists of the top and each partition layout, with the kit's cell models."""
    netlists = [replaced.get(layout) or synth_netlist(layout) for layout in ["ldpc_dec"] + layouts.PARTITIONS]
    for path in netlists:
        if not os.path.exists(path):
            raise RuntimeError("no synthesized netlist %s" % path)
        print("  netlist %s (written %s)" % (os.path.relpath(path, layouts.ROOT), layouts.stamp(path)))
    models = os.path.join(out, "cells.v")
    command = [sys.executable, os.path.join(layouts.ROOT, "scripts", "cell_models.py"), "--out", models]
    for path in netlists:
        command += ["--netlist", path]
    for path in layouts.SRAM_MODELS:
        command += ["--module", os.path.basename(path)[:-2]]
    if subprocess.run(command).returncode:
        raise RuntimeError("the cell models do not cover the netlists")
    return [models] + layouts.SRAM_MODELS + netlists


def main():
    parser = argparse.ArgumentParser(description="Both resets, then each alone: the control outputs must stay known, "
                                                 "and a write and a read after each reset must answer OKAY.")
    parser.add_argument("--view", choices=["rtl", "gates"], required=True)
    parser.add_argument("--skip-reset", choices=["core", "axi"], help="leave one reset high, to see the check fail")
    parser.add_argument("--unmapped-access", action="store_true",
                        help="send the accesses to an unmapped address, which answers DECERR, to see the check fail")
    parser.add_argument("--out", help="work folder (default build/checks/reset_x/VIEW)")
    parser.add_argument("--netlist", action="append", default=[], metavar="LAYOUT=PATH",
                        help="another synthesized netlist for one layout of the gate view")
    arguments = parser.parse_args()
    replaced = dict(item.split("=", 1) for item in arguments.netlist)
    for layout in replaced:
        if layout not in ["ldpc_dec"] + layouts.PARTITIONS:
            parser.error("no layout %s" % layout)

    out = os.path.abspath(arguments.out or os.path.join(layouts.OUT, "reset_x", arguments.view))
    os.makedirs(out, exist_ok=True)
    print("reset X check: %s of ldpc_dec, commit %s" % ("RTL" if arguments.view == "rtl" else "synthesized netlists",
                                                       layouts.git_commit()))
    try:
        files = rtl_files() if arguments.view == "rtl" else gate_files(out, replaced)
    except RuntimeError as error:
        print("reset X check: FAIL, %s" % error)
        return 1
    files.append(BENCH)
    listing = os.path.join(out, "files.f")
    with open(listing, "w") as handle:
        handle.write("\n".join(files) + "\n")

    simulator = shlex.split(os.environ.get("SIM_RUN", ""))
    if not simulator:
        print("reset X check: FAIL, SIM_RUN is not set (run through make)")
        return 1
    plusargs = ["+skip_%s_reset" % arguments.skip_reset] if arguments.skip_reset else []
    if arguments.unmapped_access:
        plusargs.append("+unmapped_access")
    log = os.path.join(out, "sim.log")
    print("  simulating %d files in the four-state simulator; log %s" % (len(files), os.path.relpath(log, layouts.ROOT)))
    with open(log, "w") as handle:
        result = subprocess.run(simulator + ["-f", listing, "--top", "check_reset_x"] + plusargs,
                                stdout=handle, stderr=subprocess.STDOUT, cwd=out)
    with open(log) as handle:
        text = handle.read()
    for line in text.splitlines():
        if re.match(r"(resets|cycle|access|outputs|result)", line):
            print("  " + line)
    match = re.search(r"^result: (\d+) cycles checked, (\d+) unknown values, (\d+) accesses, (\d+) bad responses",
                      text, re.M)
    if result.returncode or not match:
        print("\n".join("    " + line for line in text.strip().splitlines()[-10:]))
        print("reset X check %s: FAIL, the simulation ended with code %d%s"
              % (arguments.view, result.returncode, "" if match else " and no result"))
        return 1
    cycles, unknown, accesses, bad = (int(value) for value in match.groups())
    if unknown or cycles != WATCHED:
        print("reset X check %s: FAIL, %d unknown values in %d cycles" % (arguments.view, unknown, cycles))
        return 1
    if bad or accesses != ACCESSES:
        print("reset X check %s: FAIL, %d of %d accesses not answered OKAY with the data written"
              % (arguments.view, bad, accesses))
        return 1
    print("reset X check %s: PASS, no control output unknown in %d cycles after %d resets, and %d accesses answered OKAY"
          % (arguments.view, cycles, PHASES, accesses))
    return 0


if __name__ == "__main__":
    sys.exit(main())
