#!/usr/bin/env python3
# Utilization, SLVT share and channels of each layout
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan  # noqa: E402
import layouts  # noqa: E402

SLVT_LIMIT = 0.28
CHANNEL_LIMIT = 12.0


def layout_def(layout, stage=None):
    """The final DEF of a layout, else its placed one, with the stage read."""
    for name in [stage] if stage else ["final", "place"]:
        path = os.path.join(layouts.layout_dir(layout), "%s.def" % name)
        if os.path.exists(path):
            return path, name
    return None, None


def cell_areas(design, masters):
    """Standard-cell area (no taps, fill or decap), its SLVT part, and the area of blocks and macros."""
    cells = slvt = blocks = 0.0
    counted = 0
    unknown = []
    for component in design["components"]:
        master = masters.get(component["master"])
        if master is None:
            unknown.append(component["master"])
            continue
        width, height = master["size"]
        if master["class"].startswith("BLOCK"):
            blocks += width * height
        elif master["class"] == "CORE" or master["class"].startswith("CORE TIE"):
            cells += width * height
            counted += 1
            if component["master"].endswith("_ASAP7_75t_SL"):
                slvt += width * height
    return cells, slvt, blocks, counted, unknown


def channels(design, masters):
    """Gap between every two partitions that face each other with nothing between them."""
    boxes = []
    for component in design["components"]:
        if component["master"] in layouts.PARTITIONS:
            boxes.append((component["name"].replace("\\", ""), check_floorplan.box_of(component, masters)))
    found = []
    for index, (name, box) in enumerate(boxes):
        for other, other_box in boxes[index + 1:]:
            low_x, high_x = max(box[0], other_box[0]), min(box[2], other_box[2])
            low_y, high_y = max(box[1], other_box[1]), min(box[3], other_box[3])
            if high_x > low_x and high_y <= low_y:
                gap, facing, between = low_y - high_y, high_x - low_x, [low_x, high_y, high_x, low_y]
            elif high_y > low_y and high_x <= low_x:
                gap, facing, between = low_x - high_x, high_y - low_y, [high_x, low_y, low_x, high_y]
            elif high_x > low_x and high_y > low_y:
                found.append((name, other, -1.0, 0.0))
                continue
            else:
                continue
            if any(check_floorplan.overlaps(between, third) for third_name, third in boxes
                   if third_name not in (name, other)):
                continue
            found.append((name, other, gap, facing))
    return found


def check(layout, stage, faults, only, override=None):
    level = layouts.level_of(layout)
    def_path, stage_read = (override, "given") if override else layout_def(layout, stage)
    if not def_path:
        faults.append("%s: no final or placed DEF" % layout)
        print("%s: no DEF" % layout)
        return
    state = {"final": "routed", "place": "placed, NOT routed"}.get(stage_read, "given on the command line")
    print("%s: %s (%s, written %s)" % (layout, os.path.relpath(def_path, layouts.ROOT), state,
                                      layouts.stamp(def_path)))
    settings = check_floorplan.read_settings(level)
    masters = check_floorplan.read_lef_sizes(check_floorplan.lef_files(layout))
    design = check_floorplan.read_def(def_path)
    cells, slvt, blocks, counted, unknown = cell_areas(design, masters)
    if unknown:
        faults.append("%s: %d instances of masters without a LEF size (%s)" % (layout, len(unknown),
                                                                                " ".join(sorted(set(unknown))[:4])))

    # Each target in turn
    if "utilization" in only:
        check_utilization(layout, level, design, settings, cells, blocks, counted, faults)
    if "slvt" in only:
        check_slvt(layout, cells, slvt, faults)
    if "channels" in only and level == "ldpc_dec":
        check_channels(design, masters, faults)


def check_utilization(layout, level, design, settings, cells, blocks, counted, faults):
    """Standard-cell area over the core that macros and partitions leave free."""
    die = design["die"]
    margin = float(settings["core_margin"])
    core = (die[2] - die[0] - 2 * margin) * (die[3] - die[1] - 2 * margin)
    free = core - blocks
    utilization = cells / free
    target = float(settings["utilization_target"])
    tolerance = float(settings["utilization_tolerance"])
    line = ("  utilization %.1f %% (%d cells, %.1f um2 over %.1f um2 free of %.1f um2 core)"
            % (100 * utilization, counted, cells, free, core))
    if level == "ldpc_dec":
        print(line + ", reported only")
    else:
        verdict = abs(utilization - target) <= tolerance
        print(line + ", target %.0f %% +- %.0f: %s" % (100 * target, 100 * tolerance, "ok" if verdict else "FAIL"))
        if not verdict:
            faults.append("%s: utilization %.1f %% is off the target %.0f %% by more than %.0f points"
                          % (layout, 100 * utilization, 100 * target, 100 * tolerance))


def check_slvt(layout, cells, slvt, faults):
    share = slvt / cells if cells else 1.0
    verdict = share <= SLVT_LIMIT
    print("  SLVT share %.1f %% (%.1f of %.1f um2), limit %.0f %%: %s"
          % (100 * share, slvt, cells, 100 * SLVT_LIMIT, "ok" if verdict else "FAIL"))
    if not verdict:
        faults.append("%s: SLVT share %.1f %% over %.0f %%" % (layout, 100 * share, 100 * SLVT_LIMIT))


def check_channels(design, masters, faults):
    found = channels(design, masters)
    if len(found) < 8:
        faults.append("top: %d facing partition pairs found, 8 expected" % len(found))
    for first, second, gap, facing in sorted(found):
        verdict = 0 <= gap <= CHANNEL_LIMIT
        print("  channel %-20s %-20s %6.2f um wide, facing %6.1f um: %s"
              % (first, second, gap, facing, "ok" if verdict else "FAIL"))
        if not verdict:
            faults.append("top: channel between %s and %s is %.2f um" % (first, second, gap))


def main():
    parser = argparse.ArgumentParser(description="Utilization, SLVT share and channels of the layouts.")
    parser.add_argument("--layout", action="append", choices=layouts.LAYOUTS)
    parser.add_argument("--stage", help="DEF to read (final or place); default final, else place")
    parser.add_argument("--only", default="utilization,slvt,channels",
                        help="comma-separated: utilization, slvt, channels (the last at the top alone)")
    parser.add_argument("--def", dest="defs", action="append", default=[],
                        help="LAYOUT=FILE reads another DEF for a layout")
    arguments = parser.parse_args()
    only = arguments.only.split(",")
    overrides = dict(entry.split("=", 1) for entry in arguments.defs)
    print("layout targets (%s): commit %s" % (", ".join(only), layouts.git_commit()))
    faults = []
    for layout in arguments.layout or (["ldpc_dec"] if only == ["channels"] else layouts.LAYOUTS):
        check(layout, arguments.stage, faults, only, overrides.get(layout))
    for fault in faults:
        print("  fault: " + fault)
    print("layout targets (%s): %s" % (", ".join(only), "FAIL, %d fault(s)" % len(faults) if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
