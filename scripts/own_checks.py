#!/usr/bin/env python3
"""Run the project's own checks as make targets and hold their results to signoff/pending."""

import argparse
import subprocess
import sys
import time

# Check name, make target
CHECKS = [
    ("lane_floorplan", "rect_lane-check"),
    ("spares_bad_input", "spares-bad-input"),
    ("top_floorplan", "gatun_rect-check"),
    ("top_pdn_bad", "pdn-wide-space-bad-input"),
    ("top_route", "gatun_rect-route-check"),
    ("vdda", "gatun_rect-ir"),
    ("flat_timing", "gatun_rect-flat"),
    ("lane_equivalence", "rect_lane-equiv-final"),
    ("lane_scan", "rect_lane-scan"),
    ("queue_proof", "rect_lane-queue-proof"),
    ("queue_proof_bad", "queue-proof-bad-input"),
    ("reorder_proof", "gatun_rect-reorder-proof"),
    ("reorder_proof_bad", "reorder-proof-bad-input"),
    ("top_scan", "gatun_rect-scan"),
    ("reset_x", "gatun_rect-xcheck"),
    ("fetch_round_trip", "gatun_rect-roundtrip"),
    ("restart_window", "gatun_rect-restart-window"),
    ("fetch_wait", "gatun_rect-fetch-wait"),
    ("fetch_wait_bad", "fetch-wait-bad-input"),
    ("clock_enables", "gatun_rect-clock-enables"),
    ("clock_enables_bad", "clock-enables-bad-input"),
    ("long_pause", "gatun_rect-long-pause"),
    ("random_start", "gatun_rect-random-start"),
    ("random_start_bad", "random-start-bad-input"),
    ("antenna_bad_input", "antenna-bad-input"),
    ("lane_antenna", "rect_lane-antenna"),
    ("top_antenna", "gatun_rect-antenna"),
    ("restart_flag", "gatun_rect-restart-flag"),
    ("restart_flag_bad", "restart-flag-bad-input"),
    ("rough_throughput", "gatun_rect-rough-throughput"),
    ("newton_four", "rect_lane-newton-four"),
    ("newton_four_bad", "newton-four-bad-input"),
]

# The 1,480 um strip: its layout's checks and the checks that read its netlists. The
# function's other checks are those of the 115 MHz build, on the same RTL.
STRIP_CHECKS = [
    ("lane_floorplan", "rect_lane-check"),
    ("spares_bad_input", "spares-bad-input"),
    ("top_floorplan", "gatun_rect-check"),
    ("top_floorplan_bad", "strip-floorplan-bad-input"),
    ("top_route", "gatun_rect-route-check"),
    ("vdda", "gatun_rect-ir"),
    ("flat_timing", "gatun_rect-flat"),
    ("lane_equivalence", "rect_lane-equiv-final"),
    ("lane_scan", "rect_lane-scan"),
    ("top_scan", "gatun_rect-scan"),
    ("reset_x", "gatun_rect-xcheck"),
    ("fetch_round_trip", "gatun_rect-roundtrip"),
    ("antenna_bad_input", "antenna-bad-input"),
    ("lane_antenna", "rect_lane-antenna"),
    ("top_antenna", "gatun_rect-antenna"),
]


def pending_rows(path):
    rows = {}
    for line in open(path):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        key, _, reason = line.partition(" ")
        rows[key] = reason.strip()
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--make", default="make")
    parser.add_argument("--only", help="check names, with commas between them")
    parser.add_argument("--grade", default="115",
                        help="speed grade; the 125 MHz grade's rows are keyed own_125:NAME, the 115 MHz ones own:NAME")
    parser.add_argument("--strip", help="the strip derivative (1480), whose rows are keyed own_s1480:NAME")
    args = parser.parse_args()

    rows = pending_rows(args.pending)
    prefix = "own" if args.grade == "115" else f"own_{args.grade}"
    checks = CHECKS
    if args.strip:
        prefix = f"own_s{args.strip}"
        checks = STRIP_CHECKS
    chosen = [check for check in checks if not args.only or check[0] in args.only.split(",")]
    if args.only and len(chosen) != len(args.only.split(",")):
        sys.exit(f"own_checks: unknown check in {args.only}")

    unlisted = []
    stale = []
    for name, target in chosen:
        start = time.time()
        result = subprocess.run([args.make, target], capture_output=True, text=True)
        seconds = time.time() - start
        key = f"{prefix}:{name}"
        if result.returncode == 0:
            print(f"PASS  {name:15s} make {target}, {seconds:.0f} s")
            if key in rows:
                stale.append(key)
            continue
        tail = [line for line in (result.stdout + result.stderr).splitlines() if line.strip()][-4:]
        state = "OPEN " if key in rows else "FAIL "
        print(f"{state} {name:15s} make {target}, {seconds:.0f} s")
        for line in tail:
            print(f"        {line}")
        if key in rows:
            print(f"        pending: {rows[key]}")
        else:
            unlisted.append(name)

    for key in stale:
        print(f"FAIL  {key} passes but is still listed in {args.pending}")
    if unlisted or stale:
        print(f"OWN CHECKS FAIL: {', '.join(unlisted + stale)}")
        sys.exit(1)
    print("OWN CHECKS PASS" if not any(f"{prefix}:{name}" in rows for name, _ in chosen) else "OWN CHECKS OPEN")


if __name__ == "__main__":
    main()
