#!/usr/bin/env python3
"""Stream a routed DEF to GDS, with the kit's layouts of its cells and macros."""

import argparse
import os
import re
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
    # The reader takes relative LEF paths from the DEF's folder, and stands in a
    # dummy for a macro that it can't find, so every path goes in whole and
    # must exist.
    for path in args.lef:
        if not os.path.isfile(path):
            sys.exit(f"merge_gds: no LEF {path}")
    config.lef_files = [os.path.abspath(path) for path in args.lef]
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
    # Every placed cell lies inside the die: a macro turned about a wrong size
    # lands outside it. The kit's SRAM layouts reach 0.225 um past their
    # abstracts, so a micron is allowed.
    text = open(args.def_file).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(value) / units for value in
           re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups()]
    outer = db.DBox(die[0] - 1.0, die[1] - 1.0, die[2] + 1.0, die[3] + 1.0)
    outside = [layout.cell(inst.cell_index).name for inst in top.each_inst()
               if not inst.dbbox().empty() and not inst.dbbox().inside(outer)]
    if outside:
        sys.exit(f"merge_gds: {len(outside)} cells lie outside the die, such as {' '.join(sorted(set(outside))[:5])}")
    # No dates in the file, so that the same DEF gives the same GDS.
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(args.output, save)
    print(f"merge_gds: {args.output}, {instances} instances of {len(masters)} cells, "
          f"{box.width() * layout.dbu:.2f} x {box.height() * layout.dbu:.2f} um")


if __name__ == "__main__":
    main()
