#!/usr/bin/env python3
import argparse
import os
import re
import sys
import tempfile

import klayout.db as kdb

# The DEF's 1 nm unit is an exact multiple of the kit's 0.25 nm grid, and regions are placement
# constraints with no mask layer, so these two warnings are expected.
EXPECTED_WARNINGS = ("DEF UNITS does not match reader DBU", "No mapping for purpose 'REGION'")


def runtime_technology(template, lefs, path):
    # The kit's .lyt names its LEFs relative to the DEF's folder, and a DEF read from anywhere else
    # loses its vias with only a warning. The copy under the build folder names them absolutely.
    technology = kdb.Technology()
    technology.load(template)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(lef) for lef in lefs]
    config.produce_regions = False
    config.produce_placement_blockages = False
    technology.load_layout_options = options
    technology.save(path)
    loaded = kdb.Technology()
    loaded.load(path)
    return loaded


def read(layout, path, options=None):
    # klayout reports a via or macro that it cannot resolve on standard output and carries on,
    # so its output is caught here and every warning is returned.
    sys.stdout.flush()
    with tempfile.TemporaryFile(mode="w+") as capture:
        saved = os.dup(1)
        os.dup2(capture.fileno(), 1)
        try:
            if options is None:
                layout.read(path)
            else:
                layout.read(path, options)
        finally:
            os.dup2(saved, 1)
            os.close(saved)
        capture.seek(0)
        lines = capture.read().splitlines()
    for line in lines:
        print(line)
    return [line for line in lines
            if line.startswith("Warning") and not any(text in line for text in EXPECTED_WARNINGS)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lyt", required=True, help="the kit's technology file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
    parser.add_argument("--black-box", default="", help="masters with no layout, as a regular expression")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # klayout skips a LEF that it cannot open without a word
    missing = [path for path in [args.def_file] + args.lef + args.gds if not os.path.isfile(path)]
    if missing:
        sys.exit(f"ERROR: missing {' '.join(missing)}")

    technology = runtime_technology(args.lyt, args.lef, os.path.splitext(args.out)[0] + ".lyt")
    layout = kdb.Layout()
    errors = read(layout, args.def_file, technology.load_layout_options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"ERROR: no cell {args.top} in {args.def_file}")

    # every layer of the DEF and LEFs must be in the kit's map
    # klayout streams a layer missing from the map onto another layer's number without a warning.
    options = technology.load_layout_options
    layer_map = options.lefdef_config.layer_map
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for name in info.name.split(";"):
            if not layer_map.is_mapped(kdb.LayerInfo(name)):
                errors.append(f"layer {name} is not in the layer map, streamed as {info.layer}/{info.datatype}")

    # cell abstracts from the LEFs give way to the layouts
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for gds in args.gds:
        print(f"reading {gds}")
        errors += read(layout, gds)

    # top cell and what it places, nothing else
    result = kdb.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(top)
    black_box = re.compile(args.black_box) if args.black_box else None
    for cell in result.each_cell():
        if cell.is_empty():
            if black_box and black_box.fullmatch(cell.name):
                print(f"black box {cell.name}")
            else:
                errors.append(f"cell {cell.name} has no layout")
        elif cell.name != args.top and cell.parent_cells() == 0:
            errors.append(f"cell {cell.name} is placed nowhere")
    for error in errors:
        print(f"ERROR: {error}")
    if errors:
        sys.exit(1)
    result.write(args.out)
    print(f"wrote {args.out}, {os.path.getsize(args.out) / 1e6:.1f} MB, {result.cells()} cells")


if __name__ == "__main__":
    main()
