#!/usr/bin/env python3
"""Tables of clock enable and change activity from the top testbench's logs."""

import argparse
import os
import sys

FIELDS = ("cycles", "enabled", "changes", "unenabled")


def read_log(path):
    groups = {}
    kinds = {}
    for line in open(path):
        words = line.split()
        if words[:2] != ["FIGURE", "enable"] or len(words) < 8:
            continue
        counts = groups.setdefault(words[2], [0] * len(FIELDS))
        for k in range(len(FIELDS)):
            counts[k] += int(words[3 + k])
        kinds[words[2]] = words[7]
    return groups, kinds


def share(part, whole):
    return f"{100.0 * part / whole:6.2f} %" if whole else "     -  "


def print_table(title, groups, kinds):
    print(f"\n{title}")
    print(f"{'group':24} {'kind':8} {'cycles':>9} {'enabled':>18} {'changed':>18} {'changed, not enabled':>20}")
    for name in sorted(groups, key=lambda n: (not n.startswith("lane."), n)):
        cycles, enabled, changes, unenabled = groups[name]
        print(f"{name:24} {kinds[name]:8} {cycles:9d} {enabled:9d} {share(enabled, cycles)} "
              f"{changes:9d} {share(changes, cycles)} {unenabled:20d}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("logs", nargs="+")
    args = parser.parse_args()

    failures = []
    total = {}
    kinds = {}
    names = None
    for path in args.logs:
        run = os.path.splitext(os.path.basename(path))[0]
        groups, run_kinds = read_log(path)
        if not groups:
            failures.append(f"{run}: no enable figures in {path}")
            continue
        if names is None:
            names = set(groups)
        elif set(groups) != names:
            failures.append(f"{run}: groups differ from the first run ({sorted(set(groups) ^ names)})")
        for name, counts in groups.items():
            if counts[0] == 0:
                failures.append(f"{run}: {name} saw no cycle out of reset")
            if run_kinds[name] == "exact" and counts[3]:
                failures.append(f"{run}: {name} changed {counts[3]} times without its enable")
            summed = total.setdefault(name, [0] * len(FIELDS))
            for k in range(len(FIELDS)):
                summed[k] += counts[k]
        kinds.update(run_kinds)
        print_table(f"Run {run} (lanes summed)", groups, run_kinds)

    if total:
        print_table(f"All {len(args.logs)} runs (lanes summed)", total, kinds)
    for failure in failures:
        print(f"clock enables: {failure}")
    if failures:
        return 1
    print(f"clock enables: {len(total)} groups, no exact group changed without its enable")
    return 0


if __name__ == "__main__":
    sys.exit(main())
