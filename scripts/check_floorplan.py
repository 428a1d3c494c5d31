#!/usr/bin/env python3
# Floorplan check of placed layouts
import argparse
import gzip
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = os.environ.get(
    "PLATFORM_DIR",
    os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))

# DEF orientations that keep a macro upright (R0, R180, MY, MX)
UPRIGHT = {"N", "S", "FN", "FS"}
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
SLICE_SIDES = {"north": 0, "east": 1, "south": 2, "west": 3}
LAYOUTS = ["ldpc_slice_ns", "ldpc_slice_we", "ldpc_xbar", "ldpc_dec"]


def level_of(layout):
    return "ldpc_slice" if layout.startswith("ldpc_slice_") else layout


def read_settings(level):
    """Simple `set name value` and `set name(key) value` lines of a settings file."""
    settings = {}
    path = os.path.join(ROOT, "flow", level, "setup.tcl")
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)(?:\((\w+)\))?\s+(.+?)\s*$", line)
            if not match:
                continue
            name, key, value = match.groups()
            value = value.strip()
            if value.startswith("{") and value.endswith("}"):
                value = value[1:-1].split()
            if key:
                settings.setdefault(name, {})[key] = value
            else:
                settings[name] = value
    return settings


def read_lef_sizes(paths):
    """Size, class and first pin shape of every macro in the given LEF files."""
    masters = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            name = None
            pin = None
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "size": (0.0, 0.0), "pins": {}}
                elif name and words[0] == "CLASS" and not pin:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "RECT" and pin not in masters[name]["pins"]:
                    masters[name]["pins"][pin] = tuple(float(word) for word in words[1:5])
                elif name and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


def read_def(path):
    """Die, components, pins and the layers of routed shapes of a DEF."""
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design = {"die": die, "components": [], "pins": [], "blockages": [],
              "special_layers": set(), "net_layers": set()}

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    for statement in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          statement, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            design["components"].append(
                {"name": name, "master": master, "x": int(x) / units, "y": int(y) / units,
                 "orient": orient})
        elif re.search(r"-\s+\S+\s+\S+", statement):
            name = re.search(r"-\s+(\S+)", statement).group(1)
            design["components"].append({"name": name, "master": None})

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    for statement in section.group(1).split(";"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", statement)
        if not name:
            continue
        special = "+ SPECIAL" in statement
        layers = re.findall(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                            statement)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        pin = {"name": name.group(1), "special": special,
               "layers": sorted({layer[0] for layer in layers}), "placed": bool(place)}
        if place:
            pin["x"] = int(place.group(1)) / units
            pin["y"] = int(place.group(2)) / units
        design["pins"].append(pin)

    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if section:
        for rect in re.findall(r"PLACEMENT\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                               section.group(1)):
            design["blockages"].append([int(v) / units for v in rect])

    for key, name in (("special_layers", "SPECIALNETS"), ("net_layers", "NETS")):
        section = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
        if section:
            design[key] = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(M\d|Pad)\b", section.group(1)))
    return design


def box_of(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return [component["x"], component["y"], component["x"] + width, component["y"] + height]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grow(box, margin):
    return [box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin]


class Check:
    def __init__(self, layout):
        self.layout = layout
        self.faults = []

    def fail(self, text):
        self.faults.append(text)

    def step(self, name, count_before):
        new = self.faults[count_before:]
        print("  %-24s %s" % (name, "ok" if not new else "%d fault(s)" % len(new)))
        for fault in new[:8]:
            print("      " + fault)
        if len(new) > 8:
            print("      ... and %d more" % (len(new) - 8))


def edge_of(pin, die, tolerance=0.1):
    left, bottom, right, top = die
    if abs(pin["y"] - bottom) <= tolerance:
        return "bottom", pin["x"]
    if abs(pin["y"] - top) <= tolerance:
        return "top", pin["x"]
    if abs(pin["x"] - left) <= tolerance:
        return "left", pin["y"]
    if abs(pin["x"] - right) <= tolerance:
        return "right", pin["y"]
    return None, None


def bus_of(name):
    return re.sub(r"\[\d+\]$", "", name)


def check_utilization(check, design, masters, settings):
    die = design["die"]
    margin = float(settings["core_margin"])
    core = [die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin]
    free = (core[2] - core[0]) * (core[3] - core[1])
    cells = 0.0
    for component in design["components"]:
        master = masters.get(component["master"])
        if master is None:
            check.fail("no LEF size for %s (%s)" % (component["name"], component["master"]))
            continue
        width, height = master["size"]
        if master["class"].startswith("BLOCK"):
            free -= width * height
        elif master["class"] == "CORE" or master["class"].startswith("CORE TIE"):
            cells += width * height
    # Placed cells still lack scan, the clock tree and repair, so they may stand up to
    # the placed margin below the routed target
    target = float(settings["utilization_target"])
    tolerance = float(settings["utilization_tolerance"])
    below = float(settings.get("placed_utilization_margin", tolerance))
    utilization = cells / free if free > 0 else float("inf")
    print("  utilization %.3f (cells %.1f um2 over %.1f um2 free), placed range %.2f to %.2f"
          % (utilization, cells, free, target - below, target + tolerance))
    if not target - below <= utilization <= target + tolerance:
        check.fail("utilization %.3f is outside %.2f to %.2f"
                   % (utilization, target - below, target + tolerance))
    return core


def check_macros(check, design, masters, settings, core, legal):
    halo = float(settings.get("macro_halo", 0.0))
    macros = []
    for component in design["components"]:
        master = masters.get(component["master"] or "")
        if master and master["class"].startswith("BLOCK"):
            macros.append((component, box_of(component, masters)))
    for component, box in macros:
        if component["orient"] not in UPRIGHT:
            check.fail("%s is turned by 90 degrees (%s)" % (component["name"], component["orient"]))
        if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
            check.fail("%s lies outside the core" % component["name"])
        for other, other_box in macros:
            if other is not component and overlaps(grow(box, halo), other_box):
                check.fail("%s lies in the keep-out of %s" % (other["name"], component["name"]))
    # No standard cell inside a macro's keep-out, once the cells are legal
    keep_outs = [grow(box, halo) for _, box in macros]
    if keep_outs and not legal:
        print("  cells are not legalized at global placement: their keep-outs are judged on the placed DEF")
    if keep_outs and legal:
        for component in design["components"]:
            master = masters.get(component["master"] or "")
            if not master or master["class"].startswith("BLOCK"):
                continue
            cell = box_of(component, masters)
            for keep_out in keep_outs:
                if overlaps(shrink(cell), keep_out):
                    check.fail("cell %s lies in a macro keep-out" % component["name"])
                    break
    print("  %d macros" % len(macros))
    return macros


def shrink(box, amount=1e-3):
    return [box[0] + amount, box[1] + amount, box[2] - amount, box[3] - amount]


def check_layers(check, design, settings):
    top = LAYERS.index(settings["top_layer"])
    supply = LAYERS.index(settings["supply_layer"])
    for pin in design["pins"]:
        limit = supply if pin["special"] else top
        for layer in pin["layers"]:
            if LAYERS.index(layer) > limit:
                check.fail("pin %s on %s, above %s" % (pin["name"], layer, LAYERS[limit]))
    for layer in design["special_layers"]:
        if LAYERS.index(layer) > supply:
            check.fail("supply wires on %s, above %s" % (layer, settings["supply_layer"]))
    for layer in design["net_layers"]:
        if LAYERS.index(layer) > top:
            check.fail("signal wires on %s, above %s" % (layer, settings["top_layer"]))


def check_slice_pins(check, design, settings, layout):
    die = design["die"]
    edge = settings["pin_edge"][layout]
    length = die[2] - die[0] if edge in ("top", "bottom") else die[3] - die[1]
    span = float(settings["span_length"])
    crossbar_buses = settings["crossbar_buses"][0::2]
    for pin in design["pins"]:
        if pin["special"]:
            continue
        if not pin["placed"]:
            check.fail("pin %s is not placed" % pin["name"])
            continue
        side, position = edge_of(pin, die)
        if side != edge:
            check.fail("pin %s on the %s edge, not the %s" % (pin["name"], side, edge))
            continue
        in_span = length - span <= position <= length
        if bus_of(pin["name"]) in crossbar_buses and not in_span:
            check.fail("crossbar pin %s at %.3f, outside the span from %.3f" % (pin["name"], position, length - span))
        if bus_of(pin["name"]) not in crossbar_buses and in_span:
            check.fail("top pin %s at %.3f, inside the crossbar span" % (pin["name"], position))


def region_of(text):
    edge, span = text.split(":")
    low, high = span.split("-")
    return edge, float(low), float(high)


def check_crossbar_pins(check, design, settings):
    die = design["die"]
    edges = settings["slice_edge"]
    control_edge, low, high = region_of(settings["control_region"])
    for pin in design["pins"]:
        if pin["special"]:
            continue
        if not pin["placed"]:
            check.fail("pin %s is not placed" % pin["name"])
            continue
        side, position = edge_of(pin, die)
        match = re.match(r"(fwd|inv)_(in|out)_(\d)\[", pin["name"])
        if match:
            expected = edges[match.group(3)]
            if side != expected:
                check.fail("pin %s on the %s edge, not the %s" % (pin["name"], side, expected))
        elif side != control_edge or not low - 0.5 <= position <= high + 0.5:
            check.fail("pin %s at %s %.3f, outside %s" % (pin["name"], side, position or 0.0,
                                                        settings["control_region"]))


def check_top_pins(check, design, settings):
    die = design["die"]
    groups = settings["pin_groups"]
    last_group, last_position = -1, -1.0
    ordered = []
    for pin in design["pins"]:
        if pin["special"]:
            continue
        if not pin["placed"]:
            check.fail("pin %s is not placed" % pin["name"])
            continue
        side, position = edge_of(pin, die)
        if side != "bottom":
            check.fail("pin %s on the %s edge, not the bottom" % (pin["name"], side))
            continue
        group = next((index for index, pattern in enumerate(groups)
                      if re.fullmatch(pattern.replace("*", ".*"), pin["name"])), None)
        if group is None:
            check.fail("pin %s belongs to no pin group" % pin["name"])
            continue
        ordered.append((position, group, pin["name"]))
    for position, group, name in sorted(ordered):
        if group < last_group:
            check.fail("pin %s of group %s lies east of group %s" % (name, groups[group], groups[last_group]))
        last_group = max(last_group, group)


def edge_pins(component, masters, side):
    """Extent of a block's pins on one edge, in die coordinates; the block is not turned."""
    width, height = masters[component["master"]]["size"]
    along = []
    for x0, y0, x1, y1 in masters[component["master"]]["pins"].values():
        if side == "north" and y1 >= height - 0.01 or side == "south" and y0 <= 0.01:
            along += [component["x"] + x0, component["x"] + x1]
        elif side == "east" and x1 >= width - 0.01 or side == "west" and x0 <= 0.01:
            along += [component["y"] + y0, component["y"] + y1]
    return (min(along), max(along)) if along else (None, None)


def check_cluster(check, design, masters, settings):
    """Slices face the crossbar across channels no wider than allowed."""
    limit = float(settings["max_channel"])
    span = None
    crossbar = [c for c in design["components"] if c["master"] == "ldpc_xbar"]
    if len(crossbar) != 1:
        check.fail("expected one crossbar, found %d" % len(crossbar))
        return
    xbar = box_of(crossbar[0], masters)
    expected = {"north": ("ldpc_slice_ns", "N"), "south": ("ldpc_slice_ns", "S"),
                "west": ("ldpc_slice_we", "N"), "east": ("ldpc_slice_we", "S")}
    found = {}
    for component in design["components"]:
        if component["master"] not in ("ldpc_slice_ns", "ldpc_slice_we"):
            continue
        box = box_of(component, masters)
        if box[1] >= xbar[3]:
            side, channel = "north", box[1] - xbar[3]
        elif box[3] <= xbar[1]:
            side, channel = "south", xbar[1] - box[3]
        elif box[2] <= xbar[0]:
            side, channel = "west", xbar[0] - box[2]
        elif box[0] >= xbar[2]:
            side, channel = "east", box[0] - xbar[2]
        else:
            check.fail("%s overlaps the crossbar" % component["name"])
            continue
        if side in found:
            check.fail("two slices on the %s side" % side)
        found[side] = component
        master, orient = expected[side]
        if (component["master"], component["orient"]) != (master, orient):
            check.fail("%s side holds %s %s, not %s %s" % (side, component["master"], component["orient"],
                                                           master, orient))
        if channel > limit + 1e-6:
            check.fail("%s channel to the crossbar is %.2f um, over %.1f" % (side, channel, limit))
        # The slice must cover the crossbar's pins on the facing edge, so that each bus
        # crosses the channel straight
        low, high = edge_pins(crossbar[0], masters, side)
        if low is None:
            check.fail("the crossbar has no pins on its %s edge" % side)
            continue
        if side in ("north", "south"):
            cover = min(box[2], high) - max(box[0], low)
        else:
            cover = min(box[3], high) - max(box[1], low)
        print("  %-5s %-28s %-3s channel %.2f um, faces %.1f of the %.1f um of crossbar pins" %
              (side, component["name"], component["orient"], channel, cover, high - low))
        if cover < high - low - 1e-3:
            check.fail("%s slice faces only %.1f um of the crossbar's %.1f um of pins on that edge"
                       % (side, cover, high - low))
    for side in SLICE_SIDES:
        if side not in found:
            check.fail("no slice on the %s side of the crossbar" % side)


def check_layout(layout, def_path, lef_paths):
    legal = not os.path.basename(def_path).startswith("global_place")
    level = level_of(layout)
    settings = read_settings(level)
    check = Check(layout)
    print("%s: %s" % (layout, os.path.relpath(def_path, ROOT)))
    if not os.path.exists(def_path):
        check.fail("no placed DEF at %s" % def_path)
        print("  placed DEF missing")
        return check.faults
    masters = read_lef_sizes(lef_paths)
    design = read_def(def_path)

    count = len(check.faults)
    core = check_utilization(check, design, masters, settings)
    check.step("utilization", count)

    count = len(check.faults)
    if level == "ldpc_slice":
        check_slice_pins(check, design, settings, layout)
    elif level == "ldpc_xbar":
        check_crossbar_pins(check, design, settings)
    else:
        check_top_pins(check, design, settings)
    check.step("pins", count)

    count = len(check.faults)
    check_macros(check, design, masters, settings, core, legal)
    check.step("macros and keep-outs", count)

    count = len(check.faults)
    check_layers(check, design, settings)
    check.step("layers", count)

    if level == "ldpc_dec":
        count = len(check.faults)
        check_cluster(check, design, masters, settings)
        check.step("channels", count)
    return check.faults


def def_of(layout):
    """The layout's placed DEF, or its global placement before that."""
    for stage in ("place", "global_place"):
        path = os.path.join(ROOT, "build", level_of(layout), layout, "%s.def" % stage)
        if os.path.exists(path):
            return path
    return None


def lef_files(layout):
    paths = [os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")]
    paths += [os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_%s_1x_220121a.lef" % f) for f in ("R", "L", "SL")]
    settings = read_settings(level_of(layout))
    masters = settings.get("macro_masters", [])
    if isinstance(masters, str):
        masters = [masters]
    paths += [os.path.join(PLATFORM, "lef", "%s.lef" % m) for m in masters]
    if layout == "ldpc_dec":
        for partition in ("ldpc_slice_ns", "ldpc_slice_we", "ldpc_xbar"):
            paths.append(os.path.join(ROOT, "build", level_of(partition), partition, "abstract",
                                      "%s.lef" % partition))
    return [path for path in paths if os.path.exists(path)]


def main():
    parser = argparse.ArgumentParser(description="Check placed layouts against the floorplan settings.")
    parser.add_argument("--layout", action="append",
                        help="layout name, such as ldpc_slice_ns; may be repeated. Without it, "
                             "every layout that has been placed, at least globally")
    parser.add_argument("--def", dest="def_path",
                        help="placed DEF to check instead of the layout's own (one layout only)")
    arguments = parser.parse_args()
    if arguments.def_path and len(arguments.layout) != 1:
        parser.error("--def takes exactly one --layout")

    layouts = arguments.layout
    if not layouts:
        layouts = [layout for layout in LAYOUTS if def_of(layout)]
        for layout in LAYOUTS:
            if layout not in layouts:
                print("%s: not placed yet, not checked" % layout)
        if not layouts:
            print("no layout has been placed: nothing to check")
            return 1

    failed = 0
    for layout in layouts:
        def_path = arguments.def_path or def_of(layout) or os.path.join(
            ROOT, "build", level_of(layout), layout, "place.def")
        faults = check_layout(layout, def_path, lef_files(layout))
        if faults:
            failed += 1
            print("%s: FAIL, %d fault(s)" % (layout, len(faults)))
        else:
            print("%s: pass" % layout)
    print("%d passed, %d failed" % (len(layouts) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
