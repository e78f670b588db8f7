#!/usr/bin/env python3
"""Print the top's share of each lane port budget in a level's sign-off settings, as a Tcl list.

Each element is {mode direction {patterns} share}, in the order of the settings, so a later
element overrides an earlier one for the ports that both match.
"""

import sys
import tomllib


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: lane_shares.py SIGNOFF_CONFIG")
    config = tomllib.load(open(sys.argv[1], "rb"))
    elements = []
    for budget in config.get("timing", {}).get("port", []):
        for mode in budget.get("modes", []):
            for direction in ("input", "output"):
                bounds = budget.get(f"{direction}_pct")
                if bounds is None:
                    continue
                patterns = " ".join(budget["name"])
                elements.append(f"{{{mode} {direction} {{{patterns}}} {bounds[1] / 100.0:g}}}")
    if not elements:
        sys.exit(f"lane_shares: no port budget in {sys.argv[1]}")
    print(" ".join(elements))


if __name__ == "__main__":
    main()
