#!/usr/bin/env python3
"""Gather the hand-off files into one folder, with the lane's port budgets and a manifest."""

import argparse
import csv
import hashlib
import json
import shutil
import subprocess
import sys
import tomllib
from pathlib import Path


def git(*words):
    result = subprocess.run(["git", *words], capture_output=True, text=True)
    if result.returncode:
        sys.exit(f"handoff: git {' '.join(words)} failed: {result.stderr.strip()}")
    return result.stdout.strip()


def periods(limits):
    """Clock period of each mode, from the level's limits."""
    found = {}
    for clock in limits.get("timing", {}).get("clock", []):
        for mode in clock.get("modes", []):
            found.setdefault(mode, clock["period_ns"])
    return found


def write_budgets(config_path, path):
    """One row per group of lane ports and mode, with each side's share of the period.

    A later row takes its ports out of the earlier ones, in that direction, as the lane's
    constraints set them. A direction that a row leaves to the earlier ones stays empty.
    """
    config = tomllib.loads(config_path.read_text())
    limits = tomllib.loads(Path(config["include"]).read_text())
    period = periods(limits)
    # A speed grade runs clk faster than the limits' longest period.
    if "design" in config:
        for clock in json.loads(Path(config["design"]).read_text())["clocks"]:
            if clock["port"] == "clk":
                period["func"] = clock["period_ns"]
    rows = []
    for budget in config.get("timing", {}).get("port", []):
        if "input_pct" not in budget and "output_pct" not in budget:
            continue
        for mode in budget.get("modes", []):
            if mode not in period:
                sys.exit(f"handoff: no clock period for mode {mode} in {config['include']}")
            top_in = budget.get("input_pct", [None, None])[1]
            top_out = budget.get("output_pct", [None, None])[1]
            rows.append({
                "ports": " ".join(budget["name"]),
                "mode": mode,
                "period_ns": period[mode],
                "input_top_pct": "" if top_in is None else top_in,
                "input_lane_pct": "" if top_in is None else 100.0 - top_in,
                "output_lane_pct": "" if top_out is None else 100.0 - top_out,
                "output_top_pct": "" if top_out is None else top_out,
                "input_top_ns": "" if top_in is None else round(period[mode] * top_in / 100.0, 4),
                "output_lane_ns": "" if top_out is None else round(period[mode] * (100.0 - top_out) / 100.0, 4),
            })
    if not rows:
        sys.exit(f"handoff: no port budget in {config_path}")
    with open(path, "w", newline="") as out:
        writer = csv.DictWriter(out, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--budgets", type=Path, required=True, help="the lane's sign-off settings")
    parser.add_argument("--budgets-to", default="rect_lane/rect_lane_budgets.csv")
    parser.add_argument("--file", nargs=3, action="append", default=[], metavar=("DEST", "SOURCE", "STAGE"))
    arguments = parser.parse_args()

    missing = [source for _, source, _ in arguments.file if not Path(source).is_file()]
    if missing:
        sys.exit(f"handoff: missing {', '.join(missing)}")

    if arguments.out.exists():
        shutil.rmtree(arguments.out)
    entries = []
    for dest, source, stage in arguments.file:
        target = arguments.out / dest
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source, target)
        entries.append((dest, stage, source))

    budgets = arguments.out / arguments.budgets_to
    budgets.parent.mkdir(parents=True, exist_ok=True)
    write_budgets(arguments.budgets, budgets)
    entries.append((arguments.budgets_to, "budgets", str(arguments.budgets)))

    # Manifest
    commit = git("rev-parse", "HEAD")
    changed = git("status", "--porcelain", "--untracked-files=no")
    lines = [f"commit {commit}" + (" with uncommitted changes" if changed else "")]
    for dest, stage, source in entries:
        lines.append(f"{sha256(arguments.out / dest)}  {dest}  {stage}  {source}")
    (arguments.out / "MANIFEST").write_text("\n".join(lines) + "\n")
    print(f"handoff: {len(entries)} files in {arguments.out}, commit {commit[:7]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
