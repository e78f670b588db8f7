#!/usr/bin/env python3
"""Unconverged result words of each case, before and after release 1.5's test patch."""

import argparse
import sys
from pathlib import Path

UNCONVERGED = 1 << 9
MISS = 1 << 8
PIXEL = 0xFF


class CaseError(Exception):
    pass


def read_mem(path, optional=False):
    if optional and not path.exists():
        return None
    try:
        lines = path.read_text().split("\n")
    except OSError as error:
        raise CaseError(f"cannot read {path}: {error.strerror}")
    words = []
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("//"):
            continue
        try:
            words.append(int(line, 16))
        except ValueError:
            raise CaseError(f"{path} line {number} is not a hex word: {line.strip()!r}")
    return words


def new_rule(word):
    return (word | MISS) & ~PIXEL if word & UNCONVERGED else word


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", type=Path, required=True, help="release 1.4's tests/cases")
    parser.add_argument("--after", type=Path, required=True, help="the patched copy's tests/cases")
    parser.add_argument("--extra", action="append", default=[], help="a case outside the bench runs")
    parser.add_argument("runs", nargs="+")
    args = parser.parse_args()

    faults = []
    rows = []
    for run in args.runs + args.extra:
        try:
            before = read_mem(args.before / run / "expect.mem")
            after = read_mem(args.after / run / "expect.mem")
            old_alternatives = read_mem(args.before / run / "alt.mem", optional=True)
            new_alternatives = read_mem(args.after / run / "alt.mem", optional=True)
        except CaseError as error:
            print(f"eco unconverged: FAIL, {error}")
            return 1
        if len(before) != len(after):
            faults.append(f"{run}: {len(before)} words before, {len(after)} after")
            continue
        changed = 0
        for index, (old, new) in enumerate(zip(before, after)):
            if new != new_rule(old):
                faults.append(f"{run} point {index}: {old:08x} became {new:08x}, "
                              f"the rule gives {new_rule(old):08x}")
            changed += old != new

        # Other accepted outcomes change by the same rule, where the mask covers the bits
        alternatives = 0
        if (old_alternatives is None) != (new_alternatives is None):
            faults.append(f"{run}: alt.mem is only on one side")
        elif old_alternatives is not None and len(old_alternatives) != len(new_alternatives):
            faults.append(f"{run}: {len(old_alternatives)} alt.mem entries before, "
                          f"{len(new_alternatives)} after")
        elif old_alternatives is not None:
            for index, (old, new) in enumerate(zip(old_alternatives, new_alternatives)):
                for slot in range(2):
                    mask = old >> (64 * slot + 32) & 0xFFFFFFFF
                    value = old >> (64 * slot) & 0xFFFFFFFF
                    new_mask = new >> (64 * slot + 32) & 0xFFFFFFFF
                    new_value = new >> (64 * slot) & 0xFFFFFFFF
                    if new_mask != mask or new_value != new_rule(value) & mask:
                        faults.append(f"{run} alt.mem entry {index}: {value:08x} under {mask:08x} "
                                      f"became {new_value:08x} under {new_mask:08x}")
                    alternatives += new_value != value

        unconverged = (sum(bool(word & UNCONVERGED) for word in before),
                       sum(bool(word & UNCONVERGED) for word in after))
        if unconverged[0] != unconverged[1]:
            faults.append(f"{run}: {unconverged[0]} unconverged words before, {unconverged[1]} after")
        rows.append((run, len(before), *unconverged, changed, alternatives, run in args.runs))

    header = ("run", "points", "unconverged 1.4", "unconverged 1.5", "words changed", "alt.mem changed")
    print("  ".join(f"{name:>15}" for name in header))
    for row in rows:
        print("  ".join(f"{field:>15}" for field in row[:-1]))
    bench = [row for row in rows if row[-1]]
    total = [sum(row[column] for row in bench) for column in range(1, 6)]
    print("  ".join(f"{field:>15}" for field in [f"{len(bench)} bench runs", *total]))

    for fault in faults[:20]:
        print(f"eco unconverged: {fault}")
    if faults:
        print(f"eco unconverged: FAIL, {len(faults)} faults")
        return 1
    print("eco unconverged: pass, every changed word follows the rule and no count moved")
    return 0


if __name__ == "__main__":
    sys.exit(main())
