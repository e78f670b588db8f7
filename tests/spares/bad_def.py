#!/usr/bin/env python3
"""Write a copy of a placed DEF with one fault in its spare cells."""

import argparse
import re

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--fault", required=True, choices=["moved", "open"],
                    help="moved: cluster 0 goes 1 mm east; open: spare_00_nand2/A leaves its tie net")
parser.add_argument("-o", "--out", required=True)
args = parser.parse_args()

text = open(args.def_file).read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
if args.fault == "moved":
    def move(match):
        return f"{match.group(1)}( {int(match.group(2)) + 1000 * units} {match.group(3)} )"
    text, count = re.subn(r"(- spare_00_\w+ \S+ \+ PLACED )\( (-?\d+) (-?\d+) \)", move, text)
else:
    text, count = re.subn(r" \( spare_00_nand2 A \)", "", text)
if not count:
    raise SystemExit(f"bad_def: no spare cell of cluster 0 in {args.def_file}")
open(args.out, "w").write(text)
