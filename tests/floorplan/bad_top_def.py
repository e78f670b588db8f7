#!/usr/bin/env python3
"""Write a copy of the top's placed DEF with one floorplan fault of the strip derivative."""

import argparse
import re

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--fault", required=True, choices=["edge", "mouth"],
                    help="edge: the west column's lower pair moves 3 um east; "
                         "mouth: spare cluster 0 moves 40 um east of the end of the channel between lanes 0 and 1")
parser.add_argument("--sram", default="RM_IHPSG13_1P_512x64_c2_bm_bist", help="line cache SRAM master")
parser.add_argument("--lane-lef", required=True, help="the lane's abstract, for its size")
parser.add_argument("-o", "--out", required=True)
args = parser.parse_args()

text = open(args.def_file).read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
placed = re.compile(r"^(\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) )\( (-?\d+) (-?\d+) \)", re.M)
places = {match.group(2): (match.group(3), int(match.group(4)), int(match.group(5))) for match in placed.finditer(text)}

if args.fault == "edge":
    banks = sorted((y, x, name) for name, (master, x, y) in places.items() if master == args.sram)
    west = min(x for y, x, name in banks)
    lower = [name for y, x, name in banks if x == west][:2]
    moves = {name: (3 * units, 0) for name in lower}
else:
    width, height = (float(value) for value in
                     re.search(r"SIZE ([\d.]+) BY ([\d.]+)", open(args.lane_lef).read()).groups())
    lane0, lane1 = places["u_lane0"], places["u_lane1"]
    end_x = lane0[1] + round(width * units)
    middle_y = (lane0[2] + lane1[2] + round(height * units)) // 2
    cluster = sorted(name for name in places if name.startswith("spare_00_"))
    if not cluster:
        raise SystemExit(f"bad_top_def: no spare cell of cluster 0 in {args.def_file}")
    first = places[cluster[0]]
    dx, dy = end_x + 40 * units - first[1], middle_y - first[2]
    moves = {name: (dx, dy) for name in cluster}


def move(match):
    if match.group(2) not in moves:
        return match.group(0)
    dx, dy = moves[match.group(2)]
    return f"{match.group(1)}( {int(match.group(4)) + dx} {int(match.group(5)) + dy} )"


text, count = placed.subn(move, text)
if not moves:
    raise SystemExit(f"bad_top_def: nothing to move in {args.def_file}")
open(args.out, "w").write(text)
