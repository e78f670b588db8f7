#!/usr/bin/env python3
"""Antenna check of a GDS with the kit's antenna deck made stricter, and the count of its faults.

The kit's deck counts a protection diode on a net wherever the diode joins it, even when only a
higher metal joins them, and so passes nets whose lower metal charges a gate before the diode is
connected. This script writes a copy of the deck under the build folder in which a diode earns no
credit: every cumulative ratio is held to the limit without a diode, unless the diode lies on the
same layer's piece of net. The sign-off command does not run this check. A missing report, an
unread one or any fault fails; each edit of the deck must apply exactly once.
"""

import argparse
import os
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

# (text in the kit's deck, its replacement): no diode bonus, and the diode counted only where it is
# part of the same layer's net piece.
EDITS = [
    ("area(d) > 0.16 ? 1 : 0", "0"),
    ("{ var =>", '{ "d" => diode, var =>'),
    ("\"put('#{ratio_name}', area(#{var}) / area)\"", "\"put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)\""),
]


def stop(message):
    """A check that can't run fails, with code 2, apart from a run that finds faults (code 1)."""
    print(f"antenna_strict: {message}", file=sys.stderr)
    sys.exit(2)


def write_deck(kit_deck, path):
    text = open(kit_deck).read()
    for old, new in EDITS:
        count = text.count(old)
        if count != 1:
            stop(f"'{old}' is in {kit_deck} {count} times, not once")
        text = text.replace(old, new)
    lines = []
    found = 0
    for line in text.splitlines():
        if line.strip().startswith("script_dir = "):
            line = f"  script_dir = '{os.path.dirname(os.path.abspath(kit_deck))}'"
            found += 1
        lines.append(line)
    if found != 1:
        stop(f"no single script_dir line in {kit_deck}")
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


def count_faults(report):
    """Faults in a KLayout report database by category; an unreadable file stops the check."""
    if not os.path.exists(report):
        stop(f"no report {report}")
    try:
        root = ElementTree.parse(report).getroot()
    except ElementTree.ParseError as error:
        stop(f"{report} can't be read: {error}")
    if root.tag != "report-database" or root.find("items") is None:
        stop(f"{report} has no items section")
    return Counter(item.findtext("category", "?").strip("'") for item in root.find("items"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True, help="top cell")
    parser.add_argument("--kit-deck", help="the kit's antenna deck",
                        default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                             "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc"))
    parser.add_argument("--out", required=True, help="folder for the deck, the log and the report")
    parser.add_argument("--report-only", action="store_true", help="count the faults of an existing report")
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    deck = os.path.join(arguments.out, "antenna_strict.drc")
    report = os.path.abspath(os.path.join(arguments.out, "antenna.lyrdb"))
    log = os.path.join(arguments.out, "antenna.log")
    if not arguments.report_only:
        write_deck(arguments.kit_deck, deck)
        if os.path.exists(report):
            os.remove(report)
        start = time.time()
        with open(log, "w") as file:
            result = subprocess.run(["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(arguments.gds)}",
                                     "-rd", f"topcell={arguments.top}", "-rd", f"report={report}"],
                                    stdout=file, stderr=subprocess.STDOUT)
        if result.returncode:
            stop(f"the deck stopped with code {result.returncode}; see {log}")
        print(f"antenna_strict: {arguments.gds} checked in {time.time() - start:.0f} s")
    faults = count_faults(report)
    total = sum(faults.values())
    if total:
        print(f"FAIL antenna: {total} faults in {report}: "
              + ", ".join(f"{name} {count}" for name, count in faults.most_common(8)))
        return 1
    print(f"PASS antenna: no faults with the stricter deck in {report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
