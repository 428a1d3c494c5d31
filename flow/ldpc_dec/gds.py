#!/usr/bin/env python3
# GDS merge of the routed top with its partitions
import argparse
import os
import re
import sys

import klayout.db as db

KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def partition_layout(name, path, scratch):
    """A partition's GDS, ready to be read over its abstract.

    Every cell but the kit's own and the top takes the layout's name as a prefix, so
    that via cells of the same name in two partitions and the top stay apart.
    """
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"error: {path} has {len(tops)} top cells")
    top = tops[0]
    if top.name != name:
        raise SystemExit(f"error: {path} has top cell {top.name}, not {name}")
    print(f"partition {name}: {path}, {layout.cells()} cells")
    for cell in list(layout.each_cell()):
        if cell.cell_index() != top.cell_index() and not KIT_CELL.search(cell.name):
            cell.name = f"{name}_{cell.name}"
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    layout.write(scratch, save)
    return scratch


def main():
    parser = argparse.ArgumentParser(description="Stream the routed top to GDS with its partitions' layouts")
    parser.add_argument("--partition", nargs="+", required=True, help="LAYOUT=GDS for each hardened partition")
    parser.add_argument("--block-lef", nargs="+", required=True, help="abstracts of the partitions")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the kit")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and blocks")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the kit's cells")
    parser.add_argument("--abstract", nargs="*", default=[], help="macros that the kit gives as LEF only")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the DEF, taking each cell from its GDS where there is one and drawing the
    # partitions from their abstracts for now. LEF and GDS paths are made absolute,
    # since the reader counts relative ones from the DEF's folder.
    partitions = dict(entry.split("=", 1) for entry in args.partition)
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef + args.block_lef]
    config.read_lef_with_def = False
    config.macro_layout_files = [os.path.abspath(path) for path in args.gds]
    config.macro_resolution_mode = 0
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    print(f"read {args.def_file}: top cell {top.name}, {layout.cells()} cells")

    # Every master needs drawn shapes, and each partition the whole of its own layout
    drawn = set()
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        if info.datatype == 0 and info.layer not in (100, 235):
            drawn.add(layer)
    used = {}
    for instance in top.each_inst():
        name = instance.cell.name
        used[name] = used.get(name, 0) + 1
    empty = []
    for name in sorted(used):
        cell = layout.cell(name)
        if any(not cell.bbox_per_layer(layer).empty() for layer in drawn):
            continue
        if name not in partitions and not any(name.startswith(macro) for macro in args.abstract):
            empty.append(name)
    if empty:
        print(f"error: {len(empty)} masters have no layout, such as {' '.join(empty[:5])}")
        return 1

    # Read each partition's own layout over its abstract. A cell of the same name is
    # overwritten, so the kit's cells stay one copy each.
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
    for name, path in partitions.items():
        cell = layout.cell(name)
        if cell is None or name not in used:
            print(f"error: the top places no {name}")
            return 1
        cell.clear()
        layout.read(partition_layout(name, path, f"{args.out}.{name}.gds"), merge)
        os.remove(f"{args.out}.{name}.gds")
        children = sum(1 for _ in cell.each_inst())
        if children < 1000:
            print(f"error: {name} holds {children} instances, so its layout was not taken in")
            return 1
        print(f"partition {name}: {used[name]} placed, {children} instances inside")

    # Each name stands once, and only the top is a top cell
    copies = [cell.name for cell in layout.each_cell() if "$" in cell.name]
    if copies:
        print(f"error: {len(copies)} cells were copied under new names, such as {' '.join(copies[:5])}")
        return 1
    if len(layout.top_cells()) != 1:
        print(f"error: {len(layout.top_cells())} top cells")
        return 1

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    layout.write(args.out, save)
    print(f"wrote {args.out}: {len(used)} masters, {sum(used.values())} instances")
    return 0


if __name__ == "__main__":
    sys.exit(main())
