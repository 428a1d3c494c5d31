#!/usr/bin/env python3
# Flat timing of the whole hierarchy
import argparse
import concurrent.futures
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layouts  # noqa: E402
import netlist  # noqa: E402

CORNERS = ["SS", "FF"]
MODES = ["func", "shift"]
# Tie cells and unloaded outputs have no parasitics in a partition's own extraction
UNANNOTATED_LIMIT = 100


def slow_libraries(partition_views):
    lib_dir = os.path.join(layouts.PLATFORM, "lib", "NLDM")
    files = []
    for flavour in ("RVT", "LVT", "SLVT"):
        files += [os.path.join(lib_dir, "asap7sc7p5t_%s" % name) for name in (
            "INVBUF_%s_SS_nldm_220122.lib.gz" % flavour, "SIMPLE_%s_SS_nldm_211120.lib.gz" % flavour,
            "AO_%s_SS_nldm_211120.lib.gz" % flavour, "OA_%s_SS_nldm_211120.lib.gz" % flavour,
            "SEQ_%s_SS_nldm_220123.lib" % flavour)]
    files.append(os.path.join(lib_dir, "fakeram7_128x64.lib"))
    return files + partition_views


def view_of(layout, corner):
    return os.path.join(layouts.layout_dir(layout), "abstract", "%s_%s.lib" % (layout, corner))


def run_session(name, environment, out):
    """One corner and one mode in a session of its own."""
    env = dict(os.environ)
    env.update(environment)
    log = os.path.join(out, "%s.log" % name)
    command = shlex.split(os.environ.get("STA_RUN", "sta -no_init -exit"))
    with open(log, "w") as handle:
        result = subprocess.run(command + [os.path.join(layouts.ROOT, "scripts", "flat_timing.tcl")], env=env,
                                stdout=handle, stderr=subprocess.STDOUT, cwd=layouts.ROOT)
    with open(log) as handle:
        text = handle.read()
    return name, result.returncode, text, log


def parse(text):
    figures = {kind: (float(wns), float(tns)) for kind, wns, tns in
               re.findall(r"^figure (max|min) wns (\S+) tns (\S+)", text, re.M)}
    routes = [(kind, float(slack), int(count), route) for kind, slack, count, route in
              re.findall(r"^route (max|min) (\S+) (\d+) (.+)$", text, re.M)]
    crossing = re.findall(r"^crossing (max|min) (\S+) (\S+) (\S+) \((.+)\)$", text, re.M)
    for kind, slack, start, end in re.findall(r"^worst (max|min) (\S+) (\S+) (\S+)$", text, re.M):
        figures.setdefault("worst_" + kind, (slack, start, end))
    unannotated = dict((group, int(count)) for group, count in re.findall(r"^unannotated (\S+) (\d+)", text, re.M))
    return figures, routes, crossing, unannotated


def main():
    parser = argparse.ArgumentParser(description="Flat timing of the top with every partition's routed netlist.")
    parser.add_argument("--corners", default="SS,FF")
    parser.add_argument("--modes", default="func,shift")
    parser.add_argument("--stage", help="the top's database (final or place); default final, else place")
    parser.add_argument("--spef", action="append", default=[],
                        help="INSTANCE=FILE puts another parasitics file on a partition copy (a bad input)")
    parser.add_argument("--no-views", action="store_true", help="skip the run through the partitions' views")
    parser.add_argument("--jobs", type=int, default=2, help="sessions side by side, one thread each")
    parser.add_argument("--out", help="work folder (default build/checks/flat_timing, "
                                      "build/checks/eco/flat_timing for the ECO)")
    parser.add_argument("--revision", choices=layouts.REVISIONS, default="base",
                        help="eco reads the ECO's slice layouts, with the base's crossbar and top")
    arguments = parser.parse_args()
    layouts.use_revision(arguments.revision)

    out = os.path.abspath(arguments.out or layouts.out_dir("flat_timing"))
    os.makedirs(out, exist_ok=True)
    print("flat timing: ldpc_dec with every partition, commit %s" % layouts.git_commit())
    if layouts.revision != "base":
        print("  revision: " + layouts.describe_revision())
    faults = []

    # Databases
    db, stage = layouts.database("ldpc_dec", arguments.stage)
    if not db:
        print("flat timing: FAIL, the top has no database")
        return 1
    routed = stage == "final"
    tree = stage not in ("floorplan", "global_place", "place", "scan")
    print("  " + layouts.describe("ldpc_dec", db, stage))
    part_dbs = {}
    for partition in layouts.PARTITIONS:
        part_db, part_stage = layouts.database(partition, "final")
        spef = os.path.join(layouts.layout_dir(partition), "final.spef")
        if not part_db or not os.path.exists(spef):
            print("flat timing: FAIL, %s has no routed database or parasitics" % partition)
            return 1
        part_dbs[partition] = part_db
        print("  " + layouts.describe(partition, part_db, part_stage) + ", parasitics written %s" % layouts.stamp(spef))

    # Netlists
    netlists = [layouts.write_netlist("ldpc_dec", db, out)]
    for partition in layouts.PARTITIONS:
        netlists.append(layouts.write_netlist(partition, part_dbs[partition], out))
    top = netlist.read(netlists[0])["ldpc_dec"]
    copies = sorted((name, master) for name, (master, pins) in top.instances.items() if master in layouts.PARTITIONS)
    overrides = dict(entry.split("=", 1) for entry in arguments.spef)
    partitions = []
    for instance, layout in copies:
        spef = overrides.get(instance, os.path.join(layouts.layout_dir(layout), "final.spef"))
        partitions += [instance, layout, spef]
        print("  copy %s: %s, parasitics %s" % (instance, layout, os.path.relpath(spef, layouts.ROOT)))
    if len(copies) != 5:
        faults.append("the top holds %d partition copies, not 5" % len(copies))

    # Parasitics of the top: extracted once routed, else estimated from placement
    if routed:
        top_spef = os.path.join(layouts.layout_dir("ldpc_dec"), "final.spef")
        if not os.path.exists(top_spef):
            print("flat timing: FAIL, the routed top has no final.spef")
            return 1
        print("  top parasitics: extracted, %s" % os.path.relpath(top_spef, layouts.ROOT))
    else:
        top_spef = os.path.join(out, "ldpc_dec.estimated.spef")
        views = [view_of(layout, "SS") for layout in layouts.PARTITIONS]
        code = layouts.run_pnr(os.path.join(layouts.ROOT, "scripts", "estimate_spef.tcl"), {
            "ESTIMATE_DB": db, "ESTIMATE_SPEF": top_spef, "ESTIMATE_LIBS": " ".join(slow_libraries(views)),
            "ESTIMATE_SDC": os.path.join(layouts.ROOT, "constraints", "ldpc_dec.func.sdc")},
            os.path.join(out, "estimate.log"))
        if code or not os.path.exists(top_spef):
            print("flat timing: FAIL, the top's parasitics could not be estimated (see %s/estimate.log)" % out)
            return 1
        print("  top parasitics: ESTIMATED from placement (the top is not routed); %s" % (
            "clocks propagated through the top's tree" if tree else
            "no tree at the top, so clocks are ideal at the top and propagated inside each partition"))

    # Sessions: one corner and one mode each, flat and through the views
    sessions = []
    for mode in arguments.modes.split(","):
        for corner in arguments.corners.split(","):
            base = {"FLAT_CORNER": corner, "FLAT_MODE": mode, "FLAT_TREE": "1" if tree else "0",
                    "FLAT_SDC": os.path.join(layouts.ROOT, "constraints", "ldpc_dec.%s.sdc" % mode),
                    "FLAT_TOP_SPEF": top_spef, "FLAT_PARTITIONS": " ".join("{%s}" % item for item in partitions),
                    "PLATFORM_DIR": layouts.PLATFORM}
            flat = dict(base, FLAT_VIEWS="0", FLAT_NETLISTS=" ".join(netlists), FLAT_VIEW_LIBS="")
            sessions.append(("flat_%s_%s" % (mode, corner), flat))
            if not arguments.no_views:
                libs = " ".join(view_of(layout, corner) for layout in layouts.PARTITIONS)
                through_views = dict(base, FLAT_VIEWS="1", FLAT_NETLISTS=netlists[0], FLAT_VIEW_LIBS=libs)
                sessions.append(("views_%s_%s" % (mode, corner), through_views))
    print("  %d sessions, %d side by side" % (len(sessions), arguments.jobs))

    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = [pool.submit(run_session, name, environment, out) for name, environment in sessions]
        for future in concurrent.futures.as_completed(futures):
            name, code, text, log = future.result()
            figures, routes, crossing, unannotated = parse(text)
            results[name] = (figures, routes, crossing)
            state = "done" if code == 0 and "flat timing: done" in text else "FAILED (code %d)" % code
            print("  session %s %s; log %s" % (name, state, os.path.relpath(log, layouts.ROOT)))
            if state != "done":
                faults.append("session %s did not finish" % name)
                print("\n".join("      " + line for line in text.strip().splitlines()[-6:]))
            if unannotated:
                print("    drivers without parasitics: %s" % ", ".join("%s %d" % item for item in sorted(unannotated.items())))
            for group, count in unannotated.items():
                if group != "top" and count > UNANNOTATED_LIMIT:
                    faults.append("%s: %d drivers of %s without parasitics" % (name, count, group))

    # Figures side by side
    print("\n  %-6s %-6s %-5s %-22s %-22s" % ("mode", "corner", "check", "flat WNS / TNS (ps)", "views WNS / TNS (ps)"))
    for mode in arguments.modes.split(","):
        for corner in arguments.corners.split(","):
            for kind in (["max"] if corner == "SS" else []) + ["min"]:
                row = []
                for prefix in ("flat", "views"):
                    figures = results.get("%s_%s_%s" % (prefix, mode, corner), ({}, [], []))[0]
                    row.append("%.1f / %.1f" % figures[kind] if kind in figures else "not run")
                print("  %-6s %-6s %-5s %-22s %-22s" % (mode, corner, "setup" if kind == "max" else "hold",
                                                        row[0], row[1]))
                flat_figures = results.get("flat_%s_%s" % (mode, corner), ({}, [], []))[0]
                if kind not in flat_figures:
                    faults.append("no %s figure for flat %s %s" % (kind, mode, corner))
                elif flat_figures[kind][0] < 0:
                    faults.append("flat %s %s %s WNS %.1f ps" % (mode, corner, "setup" if kind == "max" else "hold",
                                                                 flat_figures[kind][0]))

    # Worst path of each session, wherever it lies
    print()
    for name in sorted(results):
        figures = results[name][0]
        for kind in ("max", "min"):
            if "worst_" + kind in figures:
                slack, start, end = figures["worst_" + kind]
                print("  %-16s worst %s %7s ps  %s -> %s" % (name, "setup" if kind == "max" else "hold ", slack,
                                                              start, end))

    # Worst slack of the paths across each partition edge
    for mode in arguments.modes.split(","):
        for corner in arguments.corners.split(","):
            for prefix in ("flat", "views"):
                name = "%s_%s_%s" % (prefix, mode, corner)
                if name not in results:
                    continue
                figures, routes, crossing = results[name]
                print("\n  %s: worst paths across partition edges" % name)
                for kind, slack, start, end, route in crossing[:5]:
                    print("    %s %8s ps  %s -> %s" % ("setup" if kind == "max" else "hold ", slack, start, end))
                for kind, slack, count, route in sorted(routes, key=lambda item: item[1])[:8]:
                    print("    %s worst %8.1f ps over %4d endpoints: %s" % ("setup" if kind == "max" else "hold ",
                                                                          slack, count, route))

    if faults:
        print()
        for fault in faults:
            print("  fault: " + fault)
        print("flat timing: FAIL%s" % ("" if routed else " (%s top, estimated top parasitics)" % stage))
        return 1
    print("flat timing: PASS%s" % ("" if routed else " (%s top, estimated top parasitics)" % stage))
    return 0


if __name__ == "__main__":
    sys.exit(main())
