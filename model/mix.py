#!/usr/bin/env python3
"""Iteration mix of the Newton engine on the testbench workload."""

import argparse
import sys
from collections import Counter

import rect_model
import scene

PRODUCTS_PER_ITERATION = 12
PRODUCTS_PER_POINT = 11
CYCLES_PER_POINT = 20
LINES_PER_SECOND = 10000


def study(name, trajectory, camera, first_line, last_line):
    points = scene.map_patch(trajectory, camera, first_line, last_line)
    table = trajectory.table(0, 255)
    results = rect_model.solve_points(points, table, camera, rect_model.pixel_at, newest=255)
    fields = [rect_model.decode_result(word) for word, _ in results]
    iterations = [field["iterations"] for field in fields]
    counts = Counter(iterations)
    not_converged = sum(field["not_converged"] for field in fields)
    off_swath = sum(field["off_swath"] for field in fields)
    warm = iterations[16:]

    middle = (first_line + last_line) / 2
    rates = trajectory.attitude_rate(middle)
    lines = []
    lines.append(f"{name}: {len(points)} points seen in lines {first_line} to {last_line}")
    lines.append("  attitude rate at line {:.0f} (roll, pitch, yaw): {}".format(
        middle, ", ".join(f"{rate * LINES_PER_SECOND * 1e3:.1f}" for rate in rates) + " mrad/s"))
    lines.append("  iterations  points  share")
    for count in range(1, rect_model.ITERATION_LIMIT + 1):
        lines.append(f"  {count:10d}  {counts[count]:6d}  {counts[count] / len(points):5.1%}")
    lines.append(f"  not converged {not_converged}, off swath {off_swath}")

    mean = sum(iterations) / len(iterations)
    warm_mean = sum(warm) / len(warm)
    products = PRODUCTS_PER_ITERATION * mean + PRODUCTS_PER_POINT
    lines.append(f"  mean iterations {mean:.3f} (without the first 16 points {warm_mean:.3f})")
    lines.append(f"  products per point {PRODUCTS_PER_ITERATION} x {mean:.3f} + "
                 f"{PRODUCTS_PER_POINT} = {products:.1f}")
    for multipliers in (3, 4):
        budget = multipliers * CYCLES_PER_POINT
        verdict = "fits" if products <= budget else "exceeds"
        lines.append(f"  NEWTON_MULTS = {multipliers}: {budget} products in "
                     f"{CYCLES_PER_POINT} cycles, {verdict} ({products / budget:.0%})")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--first-line", type=int, default=8)
    parser.add_argument("--last-line", type=int, default=18)
    parser.add_argument("--output", help="also write the report to this file")
    arguments = parser.parse_args()

    camera = rect_model.Camera()
    report = []
    for name, trajectory in (("smooth descent", scene.smooth_descent()),
                             ("rough descent", scene.rough_descent())):
        report += study(name, trajectory, camera, arguments.first_line, arguments.last_line)
        report.append("")

    text = "\n".join(report)
    sys.stdout.write(text)
    if arguments.output:
        with open(arguments.output, "w") as handle:
            handle.write(text)


if __name__ == "__main__":
    main()
