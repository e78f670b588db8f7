#!/usr/bin/env python3
"""Port traces of release 1.4 and of release 1.5's RTL, compared cycle by cycle."""

import argparse
import re
import sys
from collections import defaultdict

# Lowest bit of the result word in the trace words of tb/port_trace_monitor.sv:
# pix_data in the top's, res_data in each lane's. The valid bit sits just above it.
RESULT_LOW = {"top": 22, "lane": 6}
HEX = "0123456789abcdef"
TRACE_LINE = re.compile(r"^TRACE (\S+) (\d+) ([0-9a-fA-FxXzZ]+)$")


def read_trace(path):
    streams = defaultdict(dict)
    with open(path) as handle:
        for line in handle:
            match = TRACE_LINE.match(line.strip())
            if match:
                name, cycle, value = match.groups()
                value = value.lower()
                streams[name][int(cycle)] = "".join(
                    format(int(digit, 16), "04b") if digit in HEX else digit * 4 for digit in value)
    return streams


def kind(name):
    return "top" if name == "top" else "lane"


def result_slice(name, bits):
    low = RESULT_LOW[kind(name)]
    return slice(len(bits) - low - 32, len(bits) - low)


def new_rule(word):
    """Bits 31 to 0 as text; a known word with bit 9 set gets bit 8 set and bits 7 to 0 clear."""
    if re.search(r"[xz]", word) or word[-10] != "1":
        return word
    return word[:-9] + "1" + "0" * 8


def hex_of(bits):
    return "".join(HEX[int(bits[k:k + 4], 2)] if re.fullmatch(r"[01]{4}", bits[k:k + 4]) else "x"
                   for k in range(0, len(bits), 4))


def compare(base, eco, limit):
    faults = []
    differing = 0
    masked = {"top": 0, "lane": 0}
    if sorted(base) != sorted(eco):
        return [f"traced ports differ: {sorted(base)} against {sorted(eco)}"], 1, masked
    for name in sorted(base):
        base_value = eco_value = None
        presented = None
        for cycle in sorted(set(base[name]) | set(eco[name])):
            base_value = base[name].get(cycle, base_value)
            eco_value = eco[name].get(cycle, eco_value)
            if base_value is None or eco_value is None or len(base_value) != len(eco_value):
                faults.append(f"{name} cycle {cycle}: the traces do not line up")
                differing += 1
                break
            field = result_slice(name, base_value)
            word = base_value[field]
            expected = base_value[:field.start] + new_rule(word) + base_value[field.stop:]

            # Words presented with valid high that the rule changes
            valid = base_value[field.start - 1] == "1"
            if valid and word != presented and new_rule(word) != word:
                masked[kind(name)] += 1
            presented = word if valid else None

            if eco_value == expected:
                continue
            differing += 1
            if len(faults) >= limit:
                continue
            eco_word = eco_value[field]
            outside = (eco_value[:field.start] != base_value[:field.start]
                       or eco_value[field.stop:] != base_value[field.stop:])
            if outside:
                why = "a port other than the result word differs"
            elif new_rule(word) != word:
                why = f"bit 9 is set, so the rule gives {hex_of(new_rule(word))}"
            else:
                why = "bit 9 is clear, so the word must stay as it was"
            faults.append(f"{name} cycle {cycle}: result word {hex_of(word)} with release 1.4, "
                          f"{hex_of(eco_word)} patched; {why}")
    return faults, differing, masked


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--limit", type=int, default=8, help="differences to print")
    parser.add_argument("base", help="log of release 1.4's RTL")
    parser.add_argument("eco", help="log of the patched RTL")
    args = parser.parse_args()

    try:
        base = read_trace(args.base)
        eco = read_trace(args.eco)
    except OSError as error:
        print(f"eco port trace: {args.run} FAIL, cannot read {error.filename}: {error.strerror}")
        return 1
    changes = sum(len(events) for events in base.values())
    eco_changes = sum(len(events) for events in eco.values())
    if not changes or not eco_changes:
        print(f"eco port trace: {args.run} FAIL, a log holds no trace")
        return 1
    faults, differing, masked = compare(base, eco, args.limit)
    figures = (f"{changes} port changes with release 1.4, {eco_changes} patched; words masked: "
               f"{masked['top']} on pix_data, {masked['lane']} on the lanes' res_data")
    if faults:
        print(f"eco port trace: {args.run} differs in {differing} cycles, {figures}")
        for fault in faults:
            print(f"  {fault}")
        return 1
    print(f"eco port trace: {args.run} equal, {figures}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
