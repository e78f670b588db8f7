#!/usr/bin/env python3
"""Stream a routed DEF to GDS, with the kit's layouts of its cells and macros."""

import argparse
import sys

import klayout.db as db


def read_cells(paths):
    layouts = []
    for path in paths:
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    return layouts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--top", required=True, help="name of the design's top cell")
    parser.add_argument("--map", required=True, help="the kit's layer map for LEF and DEF")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", action="append", required=True, help="GDS of the cells and macros")
    parser.add_argument("--black-box", action="append", default=[], help="a macro that has no layout, repeated")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    # Every cell of the DEF is taken from the kit's GDS, never drawn from its LEF
    # abstract. The map puts wires on datatype 0, pins on 2 and their labels on 25.
    cells = read_cells(args.gds)
    config = db.LEFDEFReaderConfiguration()
    config.map_file = args.map
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    config.macro_layouts = cells
    config.dbu = 0.001
    options = db.LoadLayoutOptions()
    options.lefdef_config = config

    layout = db.Layout()
    layout.dbu = 0.001
    layout.read(args.def_file, options)

    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge_gds: the DEF has no design {args.top}")
    masters = {layout.cell(inst.cell_index) for inst in top.each_inst()}
    missing = sorted(cell.name for cell in masters if cell.is_empty() and cell.name not in args.black_box)
    if missing:
        sys.exit(f"merge_gds: no layout for {len(missing)} cells, such as {' '.join(missing[:5])}")
    extra = [cell for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]
    for cell in extra:
        cell.prune_cell()

    instances = sum(1 for _ in top.each_inst())
    box = top.bbox()
    # No dates in the file, so that the same DEF gives the same GDS.
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(args.output, save)
    print(f"merge_gds: {args.output}, {instances} instances of {len(masters)} cells, "
          f"{box.width() * layout.dbu:.2f} x {box.height() * layout.dbu:.2f} um")


if __name__ == "__main__":
    main()
