# Layouts, their databases and netlists
import datetime
import os
import shlex
import subprocess

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BUILD = os.path.join(ROOT, "build")
OUT = os.path.join(BUILD, "checks")
PLATFORM = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms", "asap7")
PARTITIONS = ["ldpc_slice_ns", "ldpc_slice_we", "ldpc_xbar"]
LAYOUTS = PARTITIONS + ["ldpc_dec"]
# Layouts that the ECO re-made; the rest of its revision is the base's
ECO_LAYOUTS = ["ldpc_slice_ns", "ldpc_slice_we"]
REVISIONS = ["base", "eco"]
revision = "base"
SRAM_MODELS = sorted(os.path.join(ROOT, "models", name) for name in os.listdir(os.path.join(ROOT, "models"))
                     if name.endswith(".v"))


def level_of(layout):
    return "ldpc_slice" if layout.startswith("ldpc_slice_") else layout


def use_revision(name):
    global revision
    revision = name


def layout_dir(layout, of_revision=None):
    if (of_revision or revision) == "eco" and layout in ECO_LAYOUTS:
        return os.path.join(BUILD, "eco", layout)
    return os.path.join(BUILD, level_of(layout), layout)


def out_dir(*parts):
    """Work folder of a check, under eco/ for the ECO revision."""
    return os.path.join(OUT, *(["eco"] if revision == "eco" else []) + list(parts))


def describe_revision():
    if revision == "base":
        return "base"
    return "%s (%s from build/eco, every other layout the base's)" % (revision, ", ".join(ECO_LAYOUTS))


def stamp(path):
    return datetime.datetime.utcfromtimestamp(os.path.getmtime(path)).strftime("%Y-%m-%d %H:%M:%S UTC")


def database(layout, stage=None):
    """The routed database of a layout, else its placed one; the stage read is returned too."""
    stages = [stage] if stage else ["final", "place"]
    for name in stages:
        path = os.path.join(layout_dir(layout), "%s.odb" % name)
        if os.path.exists(path):
            return path, name
    return None, None


def describe(layout, path, stage):
    state = "routed" if stage == "final" else "%s stage, NOT routed" % stage
    return "%s: %s (%s, written %s)" % (layout, os.path.relpath(path, ROOT), state, stamp(path))


def pnr_command():
    command = os.environ.get("PNR_RUN")
    if not command:
        raise SystemExit("PNR_RUN is not set: run this through make, which takes it from the tools' make include")
    return shlex.split(command)


def run_pnr(script, environment, log):
    """Run a Tcl script in the layout tool; the log keeps its output."""
    env = dict(os.environ, PLATFORM_DIR=PLATFORM)
    env.update(environment)
    with open(log, "w") as handle:
        result = subprocess.run(pnr_command() + [script], env=env, stdout=handle, stderr=subprocess.STDOUT,
                                cwd=ROOT)
    return result.returncode


def write_netlist(layout, db, out_dir):
    """Write the netlist of a database; its module bears the layout's name."""
    os.makedirs(out_dir, exist_ok=True)
    path = os.path.join(out_dir, "%s.v" % layout)
    log = os.path.join(out_dir, "%s.netlist.log" % layout)
    code = run_pnr(os.path.join(ROOT, "scripts", "write_netlist.tcl"),
                   {"NETLIST_DB": db, "NETLIST_OUT": path}, log)
    if code or not os.path.exists(path):
        raise RuntimeError("could not write the netlist of %s (see %s)" % (db, log))
    return path


def git_commit():
    result = subprocess.run(["git", "-C", ROOT, "rev-parse", "--short", "HEAD"], capture_output=True, text=True)
    dirty = subprocess.run(["git", "-C", ROOT, "status", "--porcelain", "--untracked-files=no"],
                           capture_output=True, text=True).stdout.strip()
    return result.stdout.strip() + (" with local changes" if dirty else "")
