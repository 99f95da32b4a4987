"""GDS of a routed level: python3 gds_merge.py DEF GDS MAP --lef LEF... --gds GDS..."""

import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("layer_map")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    args = parser.parse_args()

    # Cells come from their GDS, so the LEF serves only for vias, pins and
    # names. LEF paths are made absolute, since the reader would otherwise
    # count them from the DEF's folder and drop the vias with a warning.
    sources = []
    for path in args.gds:
        source = db.Layout()
        source.read(path)
        sources.append(source)
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.map_file = os.path.abspath(args.layer_map)
    config.macro_resolution_mode = 2
    config.macro_layouts = sources
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    layout = db.Layout()
    layout.read(args.def_file, options)

    # A block's layout brings its own copies of the kit's cells, which the
    # reader renames NAME$1. Each copy that equals its original is replaced
    # by it, children first, so every instance names the kit's cell. Copies
    # that differ stay, such as the memories' own vias of one name.
    merged = 0
    for index in list(layout.each_cell_bottom_up()):
        copy = layout.cell(index)
        base, mark, number = copy.name.rpartition("$")
        original = layout.cell(base) if mark and number.isdigit() else None
        if original is None:
            continue
        if not db.LayoutDiff().compare(copy, original, db.LayoutDiff.Silent):
            continue
        for parent_index in list(copy.each_parent_cell()):
            for instance in list(layout.cell(parent_index).each_inst()):
                if instance.cell_index == copy.cell_index():
                    instance.cell_index = original.cell_index()
        copy.delete()
        merged += 1

    top = layout.top_cells()
    if len(top) != 1:
        sys.exit(f"gds_merge: {len(top)} top cells in {args.def_file}")
    top = top[0]
    empty = sorted({layout.cell(index).name for index in top.each_child_cell()
                    if layout.cell(index).is_empty() or layout.cell(index).is_ghost_cell()})
    if empty:
        sys.exit(f"gds_merge: no layout for {len(empty)} cells, such as {', '.join(empty[:5])}")

    layout.write(args.gds_file)
    print(f"gds_merge: {top.name}, {len(list(top.each_inst()))} instances, "
          f"{len(list(top.called_cells()))} cells ({merged} copies merged), written to {args.gds_file}")


if __name__ == "__main__":
    main()
