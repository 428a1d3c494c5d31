#!/usr/bin/env python3
# Clock insertion delay and skew of every routed layout
import argparse
import concurrent.futures
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan  # noqa: E402
import layouts  # noqa: E402


def settings_of(level):
    """The level's setup and backend settings."""
    values = check_floorplan.read_settings(level)
    backend = os.path.join(layouts.ROOT, "flow", level, "backend.tcl")
    if os.path.exists(backend):
        with open(backend) as handle:
            for line in handle:
                match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
                if match:
                    values.setdefault(match.group(1), match.group(2))
    return values


def macro_libraries(layout, corner):
    level = layouts.level_of(layout)
    masters = check_floorplan.read_settings(level).get("macro_masters", [])
    masters = [masters] if isinstance(masters, str) else masters
    files = [os.path.join(layouts.PLATFORM, "lib", "NLDM", "%s.lib" % master) for master in masters]
    if level == "ldpc_dec":
        files += [os.path.join(layouts.layout_dir(partition), "abstract", "%s_%s.lib" % (partition, corner))
                  for partition in layouts.PARTITIONS]
    return files


def session(layout, corner, db, spef, out):
    level = layouts.level_of(layout)
    log = os.path.join(out, "%s_%s.log" % (layout, corner))
    code = layouts.run_pnr(os.path.join(layouts.ROOT, "scripts", "clock_skew.tcl"), {
        "SKEW_CORNER": corner, "SKEW_DB": db, "SKEW_LIBS": " ".join(macro_libraries(layout, corner)),
        "SKEW_SDC": os.path.join(layouts.ROOT, "constraints", "%s.func.sdc" % level),
        "SKEW_SPEF": spef}, log)
    with open(log) as handle:
        text = handle.read()
    return layout, corner, code, text, log


def parse(text):
    """Sinks, latency range and skew of each clock, flip-flops, SRAMs and partitions apart."""
    figures = {}
    for clock, kind, sinks, low, high, skew in re.findall(
            r"^latency (\S+) (flop|macro|partition) (\d+) (\S+) (\S+) (\S+)", text, re.M):
        figures[(clock, kind)] = (int(sinks), float(low), float(high), float(skew))
    return figures


def main():
    parser = argparse.ArgumentParser(description="Clock insertion delay and skew of the routed layouts.")
    parser.add_argument("--layout", action="append", choices=layouts.LAYOUTS)
    parser.add_argument("--corners", default="SS,FF")
    parser.add_argument("--db", action="append", default=[],
                        help="LAYOUT=FILE reads another routed database, with the final.spef beside it")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--out", help="work folder (default build/checks/clock_skew)")
    arguments = parser.parse_args()
    out = os.path.abspath(arguments.out or os.path.join(layouts.OUT, "clock_skew"))
    os.makedirs(out, exist_ok=True)
    print("clock skew: commit %s; latency at the registers' clock pins, without derates" % layouts.git_commit())

    faults = []
    jobs = []
    overrides = dict(entry.split("=", 1) for entry in arguments.db)
    for layout in arguments.layout or layouts.LAYOUTS:
        db, stage = (os.path.abspath(overrides[layout]), "final") if layout in overrides else layouts.database(layout)
        if stage != "final":
            faults.append("%s has no routed database, so no clock tree to measure" % layout)
            print("  %s: %s" % (layout, "no database" if not db else layouts.describe(layout, db, stage)
                                + ": no clock tree, not measured"))
            continue
        # The parasitics beside the database: another database never takes the base's
        spef = os.path.join(os.path.dirname(db), "final.spef")
        if not os.path.exists(spef):
            faults.append("%s: no parasitics %s beside the database" % (layout, os.path.relpath(spef, layouts.ROOT)))
            print("  %s: no parasitics beside %s, not measured" % (layout, db))
            continue
        print("  " + layouts.describe(layout, db, stage) + ", parasitics " + os.path.relpath(spef, layouts.ROOT))
        for corner in arguments.corners.split(","):
            jobs.append((layout, corner, db, spef))

    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = [pool.submit(session, layout, corner, db, spef, out) for layout, corner, db, spef in jobs]
        for future in concurrent.futures.as_completed(futures):
            layout, corner, code, text, log = future.result()
            figures = parse(text)
            if code or "clock skew: done" not in text or not figures:
                faults.append("%s %s: the session failed (see %s)" % (layout, corner, log))
            results[(layout, corner)] = figures

    print("\n  %-14s %-8s %-6s %-6s %6s %18s %9s %7s" % ("layout", "clock", "corner", "sinks", "count",
                                                         "insertion (ps)", "skew (ps)", "limit"))
    for layout, corner, db, spef in jobs:
        limit = float(settings_of(layouts.level_of(layout)).get("clock_max_skew", 0) or 0)
        for (clock, kind), (sinks, low, high, skew) in sorted(results.get((layout, corner), {}).items()):
            if kind == "flop":
                verdict = "ok" if limit and skew <= limit else "FAIL"
                if verdict != "ok":
                    faults.append("%s %s %s: skew %.1f ps at the flip-flops, over %.0f" % (layout, clock, corner,
                                                                                          skew, limit))
            else:
                verdict = "reported"
            print("  %-14s %-8s %-6s %-6s %6d %8.1f to %6.1f %9.1f %7.0f %s"
                  % (layout, clock, corner, {"flop": "flops", "macro": "SRAMs"}.get(kind, "blocks"), sinks, low, high, skew,
                     limit, verdict))
    for fault in faults:
        print("  fault: " + fault)
    print("clock skew: %s" % ("FAIL, %d fault(s)" % len(faults) if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
