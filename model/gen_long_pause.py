#!/usr/bin/env python3
"""Case files for the long pause bench, computed with the reference model."""

import gen_cases as cases
import rect_model as model
import scene

cases.HEADER = "// model/gen_long_pause.py generated this file"

# Each pose sample is offered once the camera has written the line two
# samples before its own, twice the lead that the interface asks for.
POSE_LEAD = 16
LINE_BEFORE = 999.0
LINE_AFTER = 3089.0
LAST_SAMPLE = 400
SEED = 53


def long_pause():
    camera = model.Camera(sample0=124)
    trajectory = scene.smooth_descent()
    first = camera.first_line
    pixel = cases.image(0, SEED)
    lanes = cases.Lanes(camera)

    # Before the pause, two points in every context of every lane around
    # line 1,000. N stays below 255 there, so the raise never acts.
    table = trajectory.table(camera.sample0, LAST_SAMPLE)
    before = []
    for k in range(32):
        line = LINE_BEFORE + 0.21 * k + 0.7 * (k % 3)
        col = 120.5 + (397.3 * k) % 1800
        ground = cases.ground_at(line, col, trajectory, camera)
        word, solution = lanes.solve(ground, table, 254, camera, pixel)
        cases.expect_normal(word, f"long pause point {k}")
        before.append((ground, word, solution))
    pre_rows = [solution["t"] >> 6 for _, _, solution in before]

    # After it, three points in every context, all offered once the last
    # line that any of them reads is written, with the pose stream stopped
    # at sample P, so that every lane raises from the same N.
    targets = [(LINE_AFTER + 0.06 * k + 0.5 * (k % 4), 80.3 + (211.7 * k) % 1880) for k in range(48)]
    grounds = [cases.ground_at(line, col, trajectory, camera) for line, col in targets]
    rows = [cases.seen_row(ground, line, table, LAST_SAMPLE - 1, camera) for ground, (line, _) in zip(grounds, targets)]
    release = max(rows) + 2
    newest = (release + POSE_LEAD) // 8
    floor = 512 * (newest - 255)

    after = []
    for k, ground in enumerate(grounds):
        guess = lanes.peek_guess()
        word, solution = lanes.solve(ground, table, newest, camera, pixel)
        cases.expect_normal(word, f"long pause point {32 + k}")
        if max(solution["samples"]) > newest:
            raise AssertionError(f"long pause point {32 + k} reads beyond sample {newest}")
        if k < 16 and not guess >> 9 < newest - 255:
            raise AssertionError(f"long pause point {32 + k}: the guess at line {guess >> 6} is not overwritten")
        if k >= 16 and guess < floor:
            raise AssertionError(f"long pause point {32 + k}: the raise acts again")
        after.append((ground, word, solution))
    post_rows = [solution["t"] >> 6 for _, _, solution in after]
    if min(post_rows) - 1 <= release - 15 or max(post_rows) + 2 > release:
        raise AssertionError(f"long pause: rows {min(post_rows)} to {max(post_rows)} against line {release}")
    if min(post_rows) - max(pre_rows) <= 2048:
        raise AssertionError("long pause: the pause is not longer than 2,048 lines")

    # The frame runs on for eight lines, so that no request is held at its end
    case = cases.Case("long_pause", camera, line_pairs=1024, line_gap=16, frame_lines=release - first + 9,
                      seed=SEED, trim=0x4B)
    for ground, word, solution in before:
        case.add_point(ground, word, cases.release_after(solution, first, release - first), solution=solution)
    for ground, word, solution in after:
        case.add_point(ground, word, release, solution=solution)
    case.poses = cases.pose_entries(table, range(camera.sample0, newest + 1),
                                    release=lambda sample: 8 * sample - POSE_LEAD)

    # Marks: points before the pause, N after it, the last line read before it
    case.marks = [len(before), newest, max(pre_rows)]
    unconverged = sum(solution["not_converged"] for _, _, solution in after[:16])
    print(f"long pause: lines {min(pre_rows)} to {max(pre_rows)}, then {min(post_rows)} to {max(post_rows)} "
          f"at sample {newest}; guesses raised to line {floor >> 6}, {unconverged} of 16 not converged")
    return case


def main():
    case = long_pause()
    case.write()
    print(f"{case.name}: {len(case.points)} points, {len(case.poses)} pose words")


if __name__ == "__main__":
    main()
