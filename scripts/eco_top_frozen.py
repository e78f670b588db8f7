#!/usr/bin/env python3
"""The top of an ECO made in the lane alone: its DEF equals the start DEF byte for
byte, its GDS equals the start GDS in every cell outside the lane, and the lane in
it equals the new lane GDS."""

import argparse
import filecmp
import sys

import klayout.db as db


def read(path):
    layout = db.Layout()
    layout.read(path)
    return layout


def without_lane(layout, lane):
    """A copy whose lane cell is empty: its shapes and instances removed."""
    copy = db.Layout()
    copy.assign(layout)
    cell = copy.cell(lane)
    if cell is None:
        sys.exit(f"eco top frozen: no cell {lane}")
    cell.clear()
    return copy


def differences(first, second, top):
    diff = db.LayoutDiff()
    lines = []
    diff.on_cell_in_a_only = lambda cell: lines.append(f"cell {cell.name} only in the first")
    diff.on_cell_in_b_only = lambda cell: lines.append(f"cell {cell.name} only in the second")
    diff.on_begin_cell = lambda a, b: lines.append(f"in cell {(a or b).name}:")
    diff.on_polygon_in_a_only = lambda polygon, prop: lines.append(f"  polygon {polygon} only in the first")
    diff.on_polygon_in_b_only = lambda polygon, prop: lines.append(f"  polygon {polygon} only in the second")
    diff.on_box_in_a_only = lambda box, prop: lines.append(f"  box {box} only in the first")
    diff.on_box_in_b_only = lambda box, prop: lines.append(f"  box {box} only in the second")
    diff.on_path_in_a_only = lambda path, prop: lines.append(f"  path {path} only in the first")
    diff.on_path_in_b_only = lambda path, prop: lines.append(f"  path {path} only in the second")
    diff.on_text_in_a_only = lambda text, prop: lines.append(f"  text {text} only in the first")
    diff.on_text_in_b_only = lambda text, prop: lines.append(f"  text {text} only in the second")
    diff.on_instance_in_a_only = lambda inst, prop: lines.append(f"  instance {inst} only in the first")
    diff.on_instance_in_b_only = lambda inst, prop: lines.append(f"  instance {inst} only in the second")
    diff.on_layer_in_a_only = lambda info: lines.append(f"layer {info} only in the first")
    diff.on_layer_in_b_only = lambda info: lines.append(f"layer {info} only in the second")
    equal = diff.compare(first.cell(top), second.cell(top), db.LayoutDiff.Verbose)
    return equal, [line for index, line in enumerate(lines)
                   if not (line.startswith("in cell") and (index + 1 == len(lines) or lines[index + 1].startswith("in cell")))]


def same_geometry(first, second, name):
    """The cell's shapes on every layer, through its whole hierarchy, compared by XOR;
    subcell names may differ, since the merge renames the lane's SRAM cells."""
    lines = []
    store = db.DeepShapeStore()
    layers = {(info.layer, info.datatype) for layout in (first, second) for info in layout.layer_infos()}
    for layer, datatype in sorted(layers):
        regions = []
        for layout in (first, second):
            index = layout.find_layer(layer, datatype)
            cell = layout.cell(name)
            if cell is None:
                sys.exit(f"eco top frozen: no cell {name}")
            regions.append(db.Region() if index is None else db.Region(cell.begin_shapes_rec(index), store))
        xor = regions[0] ^ regions[1]
        if not xor.is_empty():
            lines.append(f"layer {layer}/{datatype}: {xor.count()} shapes differ, such as {xor.bbox()}")
    return not lines, lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start-def", required=True)
    parser.add_argument("--def", dest="final_def", required=True)
    parser.add_argument("--start-gds", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lane-gds", required=True)
    parser.add_argument("--top", default="gatun_rect")
    parser.add_argument("--lane", default="rect_lane")
    args = parser.parse_args()

    failed = False
    if filecmp.cmp(args.start_def, args.final_def, shallow=False):
        print(f"eco top frozen: {args.final_def} equals {args.start_def} byte for byte")
    else:
        print(f"eco top frozen: {args.final_def} differs from {args.start_def}")
        failed = True

    start, final, lane = read(args.start_gds), read(args.gds), read(args.lane_gds)
    equal, lines = differences(without_lane(start, args.lane), without_lane(final, args.lane), args.top)
    if equal:
        print(f"eco top frozen: {args.gds} equals {args.start_gds} outside the lane cell")
    else:
        print(f"eco top frozen: {args.gds} differs from {args.start_gds} outside the lane:")
        print("\n".join(lines[:20]))
        failed = True

    equal, lines = same_geometry(final, lane, args.lane)
    if equal:
        print(f"eco top frozen: the lane in {args.gds} equals {args.lane_gds}")
    else:
        print(f"eco top frozen: the lane in {args.gds} differs from {args.lane_gds}:")
        print("\n".join(lines[:20]))
        failed = True

    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
