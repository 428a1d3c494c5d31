#!/usr/bin/env python3
# Hand-off reports and manifest
import argparse
import hashlib
import json
import os
import shutil
import subprocess
import sys

TIMING_REPORTS = ["setup", "hold", "max_slew", "max_capacitance", "max_fanout", "max_skew", "min_period",
                  "min_pulse_width"]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def holds(path, text):
    try:
        with open(path, errors="replace") as handle:
            return text in handle.read()
    except OSError:
        return False


def reports(args):
    run = args.run.rstrip("/")
    level = args.level

    # List every report that the hand-off needs
    wanted = [("report.json", None)]
    for mode in args.modes:
        for corner in args.corners:
            folder = f"timing/{mode}/{corner}"
            wanted += [(f"{folder}/{name}.rpt", None) for name in TIMING_REPORTS]
            wanted.append((f"{folder}/sta.log", "SCRIPT FINISHED"))
    for net in args.nets:
        wanted.append((f"ir/{net}.log", "Worstcase IR drop"))

    # Fail on any that is missing or that its run did not finish
    if not os.path.isdir(run):
        print(f"handoff {level}: missing {run}, the level's sign-off run, with all {len(wanted)} of its reports")
        return 1
    missing = [name for name, _ in wanted if not os.path.isfile(os.path.join(run, name))]
    unfinished = [name for name, text in wanted
                  if text and name not in missing and not holds(os.path.join(run, name), text)]
    for name in missing:
        print(f"handoff {level}: missing {run}/{name}")
    for name in unfinished:
        print(f"handoff {level}: unfinished {run}/{name}")
    if missing or unfinished:
        print(f"handoff {level}: {len(missing)} sign-off reports missing and {len(unfinished)} unfinished in {run}")
        return 1

    # Match the run to the GDS that is handed off
    if not os.path.isfile(args.gds):
        print(f"handoff {level}: missing {args.gds}")
        return 1
    with open(os.path.join(run, "report.json")) as handle:
        report = json.load(handle)
    read = report.get("inputs", {}).get(args.gds)
    same = read == sha256(args.gds)
    if same:
        source = "read this GDS"
    elif read:
        source = f"read another {args.gds} (sha256 {read[:12]})"
    else:
        source = f"did not read {args.gds}"
    if not same and not args.any_gds:
        print(f"handoff {level}: the sign-off run in {run} {source}")
        return 1

    summary = (f"level {level}: sign-off run {report.get('name')} in {run}, verdict {report.get('verdict')}, "
               f"{source}")
    if not args.out:
        print(f"handoff {level}: {len(wanted)} sign-off reports there; {summary}")
        return 0

    # Copy the reports, and a line that names the run
    if os.path.isdir(args.out):
        shutil.rmtree(args.out)
    copied = [name for name, _ in wanted if name.endswith(".rpt") or name.startswith("ir/")]
    for name in copied:
        target = os.path.join(args.out, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copyfile(os.path.join(run, name), target)
    with open(os.path.join(args.out, "run.txt"), "w") as handle:
        handle.write(summary + "\n")
    print(f"handoff {level}: {len(copied)} reports copied; {summary}")
    return 0


def git(*command):
    return subprocess.run(["git", *command], capture_output=True, text=True, check=True).stdout.strip()


def manifest(args):
    folder = args.dir
    print(f"handoff {args.revision}: manifest of {folder}")

    # Every expected view must be there
    missing = [name for name in args.expect if not os.path.isfile(os.path.join(folder, name))]
    for name in missing:
        print(f"handoff {args.revision}: missing {folder}/{name}")
    if missing:
        return 1

    # Hash every file of the revision
    files = []
    for root, _, names in os.walk(folder):
        for name in names:
            path = os.path.relpath(os.path.join(root, name), folder)
            if path != "MANIFEST.txt":
                files.append(path)
    files.sort()
    lines = [f"{sha256(os.path.join(folder, path))}  {path}" for path in files]

    # Commit of the sources, and the sign-off run of each level
    commit = git("rev-parse", "HEAD")
    changed = len([line for line in git("status", "--porcelain", "--untracked-files=no").splitlines() if line])
    header = [f"# hand-off views, revision {args.revision}",
              f"# commit {commit}" + (f", {changed} tracked files differ from it in the work tree" if changed else "")]
    for path in files:
        if path.endswith("/reports/run.txt"):
            with open(os.path.join(folder, path)) as handle:
                header.append("# " + handle.read().strip())
    header.append("# sha256 and path from this folder; grep -v '^#' MANIFEST.txt | sha256sum -c checks them")

    with open(os.path.join(folder, "MANIFEST.txt.part"), "w") as handle:
        handle.write("\n".join(header + lines) + "\n")
    os.replace(os.path.join(folder, "MANIFEST.txt.part"), os.path.join(folder, "MANIFEST.txt"))
    print(f"handoff {args.revision}: {len(files)} files in {folder}/MANIFEST.txt at commit {commit[:12]}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Sign-off reports and manifest of the hand-off views")
    commands = parser.add_subparsers(dest="command", required=True)

    copy = commands.add_parser("reports", help="check and copy the timing and drop reports of a sign-off run")
    copy.add_argument("--level", required=True)
    copy.add_argument("--run", required=True, help="folder of the sign-off run")
    copy.add_argument("--gds", required=True, help="GDS that is handed off, as the run names it")
    copy.add_argument("--out", help="folder to copy them to; without it they are only checked")
    copy.add_argument("--modes", nargs="+", default=["func", "shift"])
    copy.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    copy.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    copy.add_argument("--any-gds", action="store_true", help="accept a run of another GDS, and say so")

    listing = commands.add_parser("manifest", help="write MANIFEST.txt of a revision")
    listing.add_argument("--revision", required=True)
    listing.add_argument("--dir", required=True)
    listing.add_argument("--expect", nargs="*", default=[], help="files that must be there, from the folder")

    args = parser.parse_args()
    return reports(args) if args.command == "reports" else manifest(args)


if __name__ == "__main__":
    sys.exit(main())
