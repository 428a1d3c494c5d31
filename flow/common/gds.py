#!/usr/bin/env python3
# GDS merge of a routed layout
import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the kit's cell layouts")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the kit")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and macros")
    parser.add_argument("--abstract", nargs="*", default=[],
                        help="macros that the kit gives as LEF only; they are drawn from their LEF")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the DEF with the kit's layer map, taking each cell from its GDS where there
    # is one. The LEF paths are given in full, since the technology file's count from
    # the DEF's folder.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.macro_layout_files = args.gds
    config.macro_resolution_mode = 0
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    print(f"read {args.def_file}: top cell {top.name}, {layout.cells()} cells")

    # Every cell below the top must have drawn shapes beyond pins and labels, unless it
    # is one of the LEF-only macros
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
        if not any(name.startswith(macro) for macro in args.abstract):
            empty.append(name)
    abstract = sorted(name for name in used if any(name.startswith(m) for m in args.abstract))
    if abstract:
        print(f"drawn from LEF alone, as the kit gives no layout: {' '.join(abstract)}")
    if empty:
        print(f"error: {len(empty)} masters have no layout, such as {' '.join(empty[:5])}")
        return 1

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    layout.write(args.out, save)
    print(f"wrote {args.out}: {len(used)} masters, {sum(used.values())} instances")
    return 0


if __name__ == "__main__":
    sys.exit(main())
