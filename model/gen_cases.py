#!/usr/bin/env python3
"""Case files for the top-level testbench, computed with the reference model."""

import math
import random
import sys
from dataclasses import dataclass, replace
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import rect_model as model  # noqa: E402
import scene  # noqa: E402

CASES = ROOT / "tests" / "cases"
HEADER = "// model/gen_cases.py generated this file"

NO_RELEASE = 0xFFFFF
FRAME_STEP = 37

# A point stopped at a strip restart has bits 8 and 11 set, pixel 0 and
# bits 15:14 clear; how far its iteration got depends on timing.
STOP_MASK = 0x0000C9FF
STOP_VALUE = 0x00000900
FULL_MASK = 0xFFFFFFFF


@dataclass(frozen=True)
class Ramp:
    """A pose term that changes at a steady rate, for a trajectory's sway or swing."""

    level: float
    slope: float
    middle: float

    def value(self, line):
        return self.level + self.slope * (line - self.middle)

    def rate(self, line):
        return self.slope


def image(frame, seed):
    def pixel(line, col):
        return (model.pixel_at(line, col) + FRAME_STEP * frame + seed) & 255
    return pixel


def miss_word(solution):
    return model.result_word(solution["t"], solution["iterations"], 0, miss=True,
                             not_converged=solution["not_converged"],
                             off_swath=solution["off_swath"])


def ground_at(line, col, trajectory, camera, height=None):
    if height is None:
        x, y, _ = scene.ground_point_for(line, col, 0.0, trajectory, camera)
        height = scene.terrain(x, y)
    return scene.ground_point_for(line, col, height, trajectory, camera)


def pose_entries(table, samples, release=None, swap=False):
    entries = []
    for sample in samples:
        position, attitude = table[sample]
        words = [(0, position), (1, attitude)]
        if swap and sample % 2:
            words.reverse()
        for kind, data in words:
            entries.append(dict(table=kind, index=sample % 256, data=data,
                                release=NO_RELEASE if release is None else release(sample)))
    return entries


class Lanes:
    """Initial guesses of the four lanes' iteration contexts."""

    def __init__(self, camera):
        self.count = 0
        self.guess = {}
        self.first_t = camera.first_t

    def reset(self, camera):
        self.count = 0
        self.restart(camera)

    def restart(self, camera):
        self.guess = {}
        self.first_t = camera.first_t

    def context(self):
        return (self.count % 4, (self.count // 4) % 4)

    def peek_guess(self):
        return self.guess.get(self.context(), self.first_t)

    def solve(self, ground, table, newest, camera, pixel):
        word, solution = model.point_result(ground, self.peek_guess(), table, newest, camera, pixel)
        self.guess[self.context()] = solution["t"]
        self.count += 1
        return word, solution


class Case:
    def __init__(self, name, camera, line_pairs, line_gap, frame_lines, frame_gap=64,
                 enable_wait=16, frames=1, seed=0, trim=0x5A):
        self.name = name
        self.camera = camera
        self.phy = [line_pairs, line_gap, frame_lines, frame_gap, enable_wait, frames, seed, trim]
        self.points = []
        self.poses = []
        self.marks = []

    def add_point(self, ground, word, release=NO_RELEASE, wait=0, alternatives=(), solution=None):
        # A short line leaves the rest of the row as it was, so every
        # neighborhood must lie within the pixels that the PHY sends
        if solution is not None and not solution["stopped"] and not word >> 8 & 1:
            right = min((solution["col"] >> 6) + 2, model.COLUMNS - 1)
            if right >= 2 * self.phy[0]:
                raise AssertionError(f"{self.name} point {len(self.points)}: column {right} "
                                     f"beyond the {2 * self.phy[0]} pixels of a line")
        self.points.append(dict(ground=ground, word=word, release=release, wait=wait,
                                alternatives=list(alternatives)))
        return len(self.points) - 1

    def write(self):
        folder = CASES / self.name
        folder.mkdir(parents=True, exist_ok=True)
        for old in folder.glob("*.mem"):
            old.unlink()
        camera = self.camera
        write_mem(folder / "cfg.mem", 16, [camera.rate, camera.focal, camera.center, camera.sample0])
        write_mem(folder / "phy.mem", 32, self.phy)
        write_mem(folder / "poses.mem", 76,
                  [pose["table"] << 72 | pose["index"] << 64 | pose["data"] for pose in self.poses])
        write_mem(folder / "points.mem", 92,
                  [point["release"] << 72 | encode_ground(point["ground"]) for point in self.points])
        write_mem(folder / "expect.mem", 32, [point["word"] for point in self.points])
        if any(point["alternatives"] for point in self.points):
            entries = []
            for point in self.points:
                value = 0
                for slot, (mask, word) in enumerate(point["alternatives"][:2]):
                    value |= (mask << 32 | (word & mask)) << (64 * slot)
                entries.append(value)
            write_mem(folder / "alt.mem", 128, entries)
        if any(point["wait"] for point in self.points):
            write_mem(folder / "wait.mem", 16, [point["wait"] for point in self.points])
        if any(pose["release"] != NO_RELEASE for pose in self.poses):
            write_mem(folder / "pose_release.mem", 20, [pose["release"] for pose in self.poses])
        if self.marks:
            write_mem(folder / "marks.mem", 32, self.marks)


def encode_ground(ground):
    value = 0
    for index, coordinate in enumerate(ground):
        if not -(1 << 23) <= coordinate < (1 << 23):
            raise ValueError(f"ground coordinate {coordinate} outside 24 signed bits")
        value |= (coordinate & 0xFFFFFF) << (24 * index)
    return value


def write_mem(path, bits, values):
    digits = (bits + 3) // 4
    with open(path, "w") as handle:
        handle.write(HEADER + "\n")
        for value in values:
            if not 0 <= value < (1 << bits):
                raise ValueError(f"{path.name}: {value:#x} does not fit {bits} bits")
            handle.write(f"{value:0{digits}x}\n")


def release_after(solution, first_line, last_index):
    """Offer a point once the last line of its neighborhood is written."""
    row = solution["t"] >> 6
    return min(max(row + 2, first_line), first_line + last_index)


def expect_normal(word, what):
    # A point that did not converge is a miss as well
    if word >> 8 & 1 and not word >> 9 & 1:
        raise AssertionError(f"{what}: expected a pixel, the model gives {word:#010x}")


def seen_row(ground, line, table, newest, camera):
    """Integer line of a point's neighborhood, from a guess at the target line."""
    solution = model.solve_point(ground, int(line * 64), table, newest, camera)
    return solution["t"] >> 6


def grid_points(lines, cols):
    return [(line, col) for line in lines for col in cols]


def solve_targets(case, lanes, targets, trajectory, table, newest, camera, pixel,
                  last_index, release=True, alternatives=None):
    """Add points seen at the target lines and columns, each released by its window."""
    added = []
    for line, col in targets:
        ground = ground_at(line, col, trajectory, camera)
        word, solution = lanes.solve(ground, table, newest, camera, pixel)
        expect_normal(word, f"{case.name} point {len(case.points)}")
        when = release_after(solution, camera.first_line, last_index) if release else NO_RELEASE
        extra = alternatives(word, solution) if alternatives else ()
        added.append(case.add_point(ground, word, when, alternatives=extra, solution=solution))
    return added


# Runs

def workload():
    # The interface's testbench workload: map points seen in lines 8 to 18
    # and columns 864 to 1,184 of a strip, 25 gu apart, on the smooth descent
    camera = model.Camera()
    trajectory = scene.smooth_descent()
    case = Case("workload", camera, line_pairs=1024, line_gap=16, frame_lines=28, seed=0)
    table = trajectory.table(0, 4)
    case.poses = pose_entries(table, range(0, 5))
    pixel = image(0, 0)
    lanes = Lanes(camera)

    grounds = scene.map_patch(trajectory, camera)
    prefill = camera.first_line + 20
    for ground in grounds:
        word, solution = lanes.solve(ground, table, 4, camera, pixel)
        expect_normal(word, "workload")
        if (solution["t"] >> 6) + 2 > prefill:
            raise AssertionError("workload point beyond the prefilled lines")
        case.add_point(ground, word, prefill, solution=solution)
    return case


def rough_workload():
    # The workload's patch, camera and timing on the rough descent
    camera = model.Camera()
    trajectory = scene.rough_descent()
    case = Case("rough_workload", camera, line_pairs=1024, line_gap=16, frame_lines=28, seed=0)
    table = trajectory.table(0, 4)
    case.poses = pose_entries(table, range(0, 5))
    pixel = image(0, 0)
    lanes = Lanes(camera)

    grounds = scene.map_patch(trajectory, camera)
    prefill = camera.first_line + 20
    iterations = 0
    unconverged = 0
    for ground in grounds:
        word, solution = lanes.solve(ground, table, 4, camera, pixel)
        expect_normal(word, "rough workload")
        if (solution["t"] >> 6) + 2 > prefill:
            raise AssertionError("rough workload point beyond the prefilled lines")
        iterations += solution["iterations"]
        unconverged += solution["not_converged"]
        case.add_point(ground, word, prefill, solution=solution)
    print(f"rough workload: {len(grounds)} points, {iterations / len(grounds):.2f} iterations "
          f"on average, {unconverged} not converged")
    return case


def checked_frame(case, lanes, trajectory, camera, table, newest, pixel, lines, columns, last_index):
    """Points whose windows cover the first lines of a frame column by column."""
    targets = grid_points([camera.first_line + line for line in lines], columns)
    solve_targets(case, lanes, targets, trajectory, table, newest, camera, pixel, last_index)


def core_reset():
    programmed = model.Camera(rate=25856, focal=33280, center=15360, sample0=2)
    default = model.Camera()
    case = Case("core_reset", programmed, line_pairs=256, line_gap=8, frame_lines=20,
                frame_gap=40, frames=2, seed=11, trim=0x5A)
    reset_index = 14

    # Frame 0, with a group of points dealt just before the middle of the reset line
    smooth = scene.smooth_descent()
    table = smooth.table(2, 6)
    case.poses = pose_entries(table, range(2, 7))
    pose_split = len(case.poses)
    lanes = Lanes(programmed)
    pixel = image(0, 11)
    first = programmed.first_line
    targets = grid_points([first + 1.3 + 1.7 * k for k in range(6)], [40.5, 200.2, 377.7, 480.1])
    solve_targets(case, lanes, targets, smooth, table, 6, programmed, pixel, 19)
    late = first + reset_index - 1
    wait = case.phy[1] + case.phy[0] // 2 - 24
    for k in range(48):
        ground = ground_at(first + 8.2 + (k % 4) * 0.6, 12.5 + 10.1 * k, smooth, programmed)
        word, solution = lanes.solve(ground, table, 6, programmed, pixel)
        expect_normal(word, "core reset")
        case.add_point(ground, word, late, wait, solution=solution)
    first_after = len(case.points)

    # The point offered during the reset waits for a sample until the next frame
    lanes.reset(default)
    rough = scene.rough_descent()
    ground = ground_at(3.4, 100.0, rough, default)
    word, solution = lanes.solve(ground, {}, -1, default, image(1, 11))
    if not solution["stopped"]:
        raise AssertionError("core reset: the first point after the reset should stop")
    case.add_point(ground, word, NO_RELEASE)

    # Frame 1 at the default camera model, checked through windows that cover it
    lanes.restart(default)
    table = rough.table(0, 4)
    case.poses += pose_entries(table, range(0, 5), swap=True)
    checked_frame(case, lanes, rough, default, table, 4, image(1, 11),
                  [1.45 + 3 * k for k in range(5)], [1.4 + 3.0 * k for k in range(170)], 19)
    case.marks = [first_after, pose_split, reset_index]
    return case


def capture_reset():
    camera = model.Camera(sample0=4)
    case = Case("capture_reset", camera, line_pairs=256, line_gap=8, frame_lines=20,
                frame_gap=30, frames=2, seed=23, trim=0x21)
    reset_index = 12
    first = camera.first_line

    # Frame 0; points in flight at the reset may miss their fetch
    smooth = scene.smooth_descent()
    table = smooth.table(4, 8)
    case.poses = pose_entries(table, range(4, 9))
    pose_split = len(case.poses)
    lanes = Lanes(camera)
    pixel = image(0, 23)

    def fetched_or_missed(word, solution):
        return [(FULL_MASK, miss_word(solution))]

    targets = grid_points([first + 1.2 + 1.5 * k for k in range(6)], [30.3, 250.6, 470.9])
    solve_targets(case, lanes, targets, smooth, table, 8, camera, pixel, 19,
                  alternatives=fetched_or_missed)
    late = first + reset_index - 1
    wait = case.phy[1] + case.phy[0] // 2 - 24
    for k in range(40):
        ground = ground_at(first + 7.3 + (k % 3) * 0.7, 15.5 + 12.2 * k, smooth, camera)
        word, solution = lanes.solve(ground, table, 8, camera, pixel)
        expect_normal(word, "capture reset")
        case.add_point(ground, word, late, wait, fetched_or_missed(word, solution), solution=solution)
    during = len(case.points)

    # Points dealt while the capture is in reset still iterate on the old poses
    targets = grid_points([first + 6.6, first + 8.1], [60.2, 160.7, 300.3, 420.8])
    solve_targets(case, lanes, targets, smooth, table, 8, camera, pixel, 19, release=False,
                  alternatives=fetched_or_missed)
    after = len(case.points)

    # Frame 1 is a new strip with new poses
    lanes.restart(camera)
    rough = scene.rough_descent()
    table = rough.table(4, 8)
    case.poses += pose_entries(table, range(4, 9), swap=True)
    checked_frame(case, lanes, rough, camera, table, 8, image(1, 23),
                  [1.45 + 3 * k for k in range(5)], [1.4 + 3.0 * k for k in range(170)], 19)
    case.marks = [during, after, pose_split, reset_index, 8]
    return case


def ring_reset():
    camera = model.Camera(sample0=1)
    case = Case("ring_reset", camera, line_pairs=128, line_gap=8, frame_lines=24,
                frame_gap=20, frames=2, seed=5, trim=0xC3)
    reset_index = 14
    first = camera.first_line
    smooth = scene.smooth_descent()
    table = smooth.table(1, 5)
    case.poses = pose_entries(table, range(1, 6))
    pose_split = len(case.poses)
    lanes = Lanes(camera)
    pixel = image(0, 5)

    # Frame 0 up to the reset, with points dealt just before the middle of
    # the reset line, then traffic on the lines left in the cache
    targets = grid_points([first + 1.2 + 0.9 * k for k in range(12)], [20.4, 128.8, 235.1])
    solve_targets(case, lanes, targets, smooth, table, 5, camera, pixel, reset_index - 1)
    wait = case.phy[1] + case.phy[0] // 2 - 16
    for k in range(32):
        ground = ground_at(first + 7.4 + (k % 4) * 0.5, 8.5 + 7.6 * k, smooth, camera)
        word, solution = lanes.solve(ground, table, 5, camera, pixel)
        expect_normal(word, "ring reset")
        case.add_point(ground, word, first + reset_index - 1, wait, solution=solution)
    stopped_points = len(case.points)
    targets = grid_points([first + 5.5 + 0.5 * k for k in range(12)], [10.6, 90.1, 170.3, 244.9])
    solve_targets(case, lanes, targets, smooth, table, 5, camera, pixel, reset_index - 1)
    second = len(case.points)

    # Frame 1 after the PHY is enabled again
    lanes.restart(camera)
    rough = scene.rough_descent()
    table = rough.table(1, 5)
    case.poses += pose_entries(table, range(1, 6), swap=True)
    targets = grid_points([first + 1.1 + 1.3 * k for k in range(14)], [6.2, 66.6, 127.5, 188.8, 249.3])
    solve_targets(case, lanes, targets, rough, table, 5, camera, image(1, 5), 23)
    case.marks = [stopped_points, second, pose_split, reset_index, camera.center + 800]
    return case


def camera_model():
    camera = model.Camera(sample0=3)
    moved = replace(camera, center=camera.center - 1600)
    case = Case("camera_model", camera, line_pairs=256, line_gap=8, frame_lines=30, seed=3)
    smooth = scene.smooth_descent()
    table = smooth.table(3, 8)
    case.poses = pose_entries(table, range(3, 9))
    pixel = image(0, 3)
    old_lanes = Lanes(camera)
    new_lanes = Lanes(moved)
    prefill = camera.first_line + 16

    # Both models give the same lines, so either can follow the other
    grounds = scene.map_patch(smooth, camera, first_line=camera.first_line + 4,
                              last_line=camera.first_line + 14, first_col=110,
                              last_col=500, spacing=90)
    for ground in grounds:
        word, solution = old_lanes.solve(ground, table, 8, camera, pixel)
        moved_word, moved_solution = new_lanes.solve(ground, table, 8, moved, pixel)
        expect_normal(word, "camera model")
        expect_normal(moved_word, "camera model, moved")
        if moved_solution["t"] != solution["t"]:
            raise AssertionError("camera model: the principal point changed a line")
        case.add_point(ground, word, prefill, alternatives=[(FULL_MASK, moved_word)], solution=solution)
    case.marks = [len(grounds) // 3, moved.center]
    return case


def pose_table():
    camera = model.Camera(sample0=250)
    case = Case("pose_table", camera, line_pairs=64, line_gap=8, frame_lines=60,
                frame_gap=30, frames=2, seed=13)
    first = camera.first_line

    # Frame 0: 257 samples at once; the last waits until line 2,024 is written
    smooth = scene.smooth_descent()
    table = smooth.table(250, 506)
    case.poses = pose_entries(table, range(250, 507))
    held = len(case.poses) - 2
    lanes = Lanes(camera)
    pixel = image(0, 13)

    targets = grid_points([first + 1.3 + 1.1 * k for k in range(18)], [8.6, 63.3, 118.2])
    for line, col in targets:
        ground = ground_at(line, col, smooth, camera)
        word, solution = lanes.solve(ground, table, 505, camera, pixel)
        expect_normal(word, "pose table")
        release = release_after(solution, first, 59)
        if release > first + 22:
            raise AssertionError("pose table: a point could start after sample 506 is written")
        case.add_point(ground, word, release, solution=solution)
    frame0_points = len(case.points)
    pose_split = len(case.poses)

    # Frame 1: each sample arrives after the points that need it are dealt
    lanes.restart(camera)
    rough = scene.rough_descent()
    table = rough.table(250, 258)
    late = pose_entries(table, range(250, 259), release=lambda s: NO_RELEASE if s < 252 else 8 * s - 5)
    bad = []
    for entry_index, entry in enumerate(late):
        case.poses.append(entry)
        sample = 250 + entry_index // 2
        if entry_index % 2 == 1 and sample in (252, 254):
            wrong = sample % 256 if sample == 252 else (sample + 2) % 256
            bad.append(len(case.poses))
            case.poses.append(dict(table=sample % 2, index=wrong,
                                   data=0x5A5A5A5A5A5A5A5A & ((1 << 63) - 1), release=entry["release"]))
    last_word = {}
    for index in range(pose_split, len(case.poses)):
        if index not in bad:
            entry = case.poses[index]
            sample = 250 + (entry["index"] - 250) % 256
            last_word[sample] = index

    after = []
    pixel = image(1, 13)
    targets = [(first + 0.3 + 8 * (k // 3) + 2.6 * (k % 3), 8.2 + 5.3 * k) for k in range(21)]
    for line, col in targets:
        ground = ground_at(line, col, rough, camera)
        word, solution = lanes.solve(ground, table, 258, camera, pixel)
        expect_normal(word, "pose table, late")
        index = case.add_point(ground, word, release_after(solution, first, 59), solution=solution)
        needed = max(solution["samples"])
        if needed >= 252:
            after += [index, last_word[needed]]
    case.marks = [frame0_points, pose_split, held, 24, 26, len(bad), 506, 258] + after
    return case


def window():
    camera = model.Camera(sample0=6)
    case = Case("window", camera, line_pairs=128, line_gap=8, frame_lines=48, seed=17)
    first = camera.first_line
    smooth = scene.smooth_descent()
    table = smooth.table(6, 11)
    case.poses = pose_entries(table, range(6, 12))
    lanes = Lanes(camera)
    pixel = image(0, 17)
    gap = case.phy[1]
    stop_index = 30

    # (ground, row, release line, wait, kind), in the order they are offered
    plans = []

    def plan(line, col, lead, wait, kind):
        ground = ground_at(line, col, smooth, camera)
        row = seen_row(ground, line, table, 11, camera)
        plans.append((ground, row, row + lead, wait, kind))

    for k in range(6):
        plan(first + 4.4 + 2 * k, 226.3 + 4 * k, 1, 0, "ahead")
    for k in range(4):
        plan(first + 2.5 + k, 100.2 + 30 * k, 17, 0, "behind")
    for k in range(4):
        plan(first + 10.5 + k, 140.3 + 25 * k, 14, gap + 8, "oldest ahead")
        plan(first + 10.5 + k, 3.2 + 3 * k, 14, gap + 4 * 22, "oldest behind")
    plans.sort(key=lambda plan: (plan[2], plan[3]))

    held = []
    for ground, planned_row, release, wait, kind in plans:
        word, solution = lanes.solve(ground, table, 11, camera, pixel)
        row = solution["t"] >> 6
        column = solution["col"] >> 6
        if row != planned_row:
            raise AssertionError(f"window: a {kind} point moved from line {planned_row} to {row}")
        if kind == "ahead":
            last_pixel = 8 * (min(column + 2, 2047) // 8) + 7
            held.append((len(case.points), row + 2 - first, last_pixel // 2))
        elif kind.endswith("behind"):
            word = miss_word(solution)
        case.add_point(ground, word, release, wait, solution=solution)
    stop_first = len(case.points)

    # Offered after line 30: requests held far ahead, and one waiting for sample 12
    for k in range(3):
        ground = ground_at(first + 36.3 + k, 60.5 + 50 * k, smooth, camera)
        word, solution = lanes.solve(ground, table, 11, camera, pixel)
        if solution["stopped"]:
            raise AssertionError("window: a held point waits for a sample instead")
        case.add_point(ground, miss_word(solution), solution=solution)
    ground = ground_at(first + 41.5, 128.0, smooth, camera)
    word, solution = lanes.solve(ground, table, 11, camera, pixel)
    if not solution["stopped"]:
        raise AssertionError("window: the waiting point does not stop")
    case.add_point(ground, word)

    case.marks = [stop_first, stop_index]
    for point, line, pair in held:
        case.marks += [point, line, pair]
    return case


def edges():
    camera = model.Camera(sample0=0)
    case = Case("edges", camera, line_pairs=1024, line_gap=16, frame_lines=8, seed=29)
    smooth = scene.smooth_descent()
    table = smooth.table(0, 2)
    case.poses = pose_entries(table, range(0, 3))
    lanes = Lanes(camera)
    pixel = image(0, 29)

    columns = [-6000.0, -500.0, -3.2, -0.7, 0.0, 0.3, 0.9, 1.6, 2.2, 1024.5,
               2044.6, 2045.5, 2046.3, 2047.0, 2047.7, 2048.6, 2051.0, 2600.0, 8200.0]
    targets = [(line, col, None) for line in (0.1, 0.6, 1.3, 2.8, 4.5) for col in columns]
    targets += [(1.7, 300.0, 60000.0), (3.2, 1800.0, 70000.0), (0.4, 1000.0, 52000.0)]

    # Offered in the order of their last lines, which the lanes then see too
    plans = []
    for line, col, height in targets:
        ground = ground_at(line, col, smooth, camera, height)
        plans.append((min(seen_row(ground, line, table, 2, camera) + 2, 7), ground))
    plans.sort(key=lambda plan: plan[0])
    for _, ground in plans:
        word, solution = lanes.solve(ground, table, 2, camera, pixel)
        case.add_point(ground, word, release_after(solution, 0, 7), solution=solution)
    flags = [point["word"] for point in case.points]
    off = sum(word >> 10 & 1 for word in flags)
    print(f"edges: {len(flags)} points, {off} off the swath")
    return case


def restart():
    camera = model.Camera(rate=12800, sample0=7)
    case = Case("restart", camera, line_pairs=128, line_gap=8, frame_lines=20,
                frame_gap=40, frames=2, seed=31)
    first = camera.first_line
    smooth = scene.smooth_descent()
    table = smooth.table(7, 10)
    case.poses = pose_entries(table, range(7, 11))
    pose_split = len(case.poses)
    lanes = Lanes(camera)
    pixel = image(0, 31)

    targets = grid_points([first + 1.2 + 1.1 * k for k in range(6)], [30.1, 128.4, 226.2])
    solve_targets(case, lanes, targets, smooth, table, 10, camera, pixel, 19)
    burst_first = len(case.points)

    # Dealt between the frames; far guesses make them slow, so the later
    # ones are still iterating when the next frame restarts the strip
    for k in range(24):
        ground = ground_at(first + 14.3 + (k % 5) * 0.9, 20.5 + 9.3 * k, smooth, camera)
        word, solution = lanes.solve(ground, table, 10, camera, pixel)
        expect_normal(word, "restart burst")
        case.add_point(ground, word, alternatives=[(STOP_MASK, STOP_VALUE)], solution=solution)
    burst_end = len(case.points)

    # Frame 1: a new strip, new poses, guesses back at the first line
    lanes.restart(camera)
    rough = scene.rough_descent()
    table = rough.table(7, 10)
    case.poses += pose_entries(table, range(7, 11), swap=True)
    pixel = image(1, 31)
    ground = ground_at(first + 1.3, 128.0, rough, camera)
    word, solution = lanes.solve(ground, table, 10, camera, pixel)
    expect_normal(word, "restart, first point")
    new_point = case.add_point(ground, word, release_after(solution, first, 19), solution=solution)
    needed = max(solution["samples"])
    last_word = pose_split + 2 * (needed - 7) + 1
    targets = grid_points([first + 2.1 + 1.2 * k for k in range(10)], [15.7, 99.9, 180.3, 241.6])
    solve_targets(case, lanes, targets, rough, table, 10, camera, pixel, 19)
    case.marks = [burst_first, burst_end, pose_split, new_point, last_word]
    return case


def reorder():
    camera = model.Camera(rate=19000, sample0=9)
    case = Case("reorder", camera, line_pairs=256, line_gap=8, frame_lines=40, seed=41)
    first = camera.first_line
    smooth = scene.smooth_descent()
    table = smooth.table(9, 15)
    case.poses = pose_entries(table, range(9, 16))
    lanes = Lanes(camera)
    pixel = image(0, 41)
    prefill = first + 16
    chooser = random.Random(41)
    counts = [0] * 5
    for k in range(320):
        line = first + 7 + chooser.random() * 7.5
        col = 4.0 + chooser.random() * 500.0
        ground = ground_at(line, col, smooth, camera)
        word, solution = lanes.solve(ground, table, 15, camera, pixel)
        expect_normal(word, "reorder")
        counts[solution["iterations"]] += 1
        case.add_point(ground, word, prefill, solution=solution)
    print(f"reorder: iterations 1 to 4: {counts[1:]}")
    if counts[4] == 0:
        raise AssertionError("reorder: no point takes four iterations")
    return case


def ring():
    camera = model.Camera(focal=32000, center=15872, sample0=2)
    moved = replace(camera, center=camera.center - 800)
    case = Case("ring", camera, line_pairs=128, line_gap=8, frame_lines=14, seed=7, trim=0x66)
    first = camera.first_line
    smooth = scene.smooth_descent()
    table = smooth.table(2, 4)
    case.poses = pose_entries(table, range(2, 5))
    case.poses.insert(4, dict(table=0, index=3, data=0x0123456789ABCDEF & ((1 << 63) - 1),
                              release=NO_RELEASE))
    lanes = Lanes(camera)
    pixel = image(0, 7)
    targets = grid_points([first + 1.2 + 0.8 * k for k in range(4)], [22.2, 127.7, 231.3])
    solve_targets(case, lanes, targets, smooth, table, 4, camera, pixel, 13)
    before = len(case.points)
    targets = grid_points([first + 4.6 + 0.9 * k for k in range(6)], [12.4, 99.9, 188.1])
    solve_targets(case, lanes, targets, smooth, table, 4, moved, pixel, 13)
    case.marks = [before, moved.center, len(case.poses), 1, first + 13, 4]
    return case


def far_strip():
    # SAMPLE0 = 8190 starts the strip at line 65,520, so its lines cross
    # 65,536 (bit 22 of t) and its pose slots wrap from 255 to 0. Columns stay
    # within about 120 pixels of CENTER, because the yaw rate moves a point
    # along track in proportion to its cross-track distance.
    camera = model.Camera(center=2048, sample0=8190)
    case = Case("far_strip", camera, line_pairs=128, line_gap=8, frame_lines=44, seed=47, trim=0x3C)
    first = camera.first_line
    last_index = case.phy[2] - 1
    middle = first + 20

    # Far from the origin, roll and yaw through zero, pitch large
    descent = scene.Trajectory(
        start=(-200000.0, 300000.0), altitude=48200.0,
        sway=(scene.Wave(20.0, 3000.0, 0.3), scene.Wave(30.0, 2600.0, 1.1), scene.Wave(25.0, 3400.0, 2.0)),
        swing=(Ramp(0.0, -1.5e-3, middle), Ramp(-12e-3, 1.5e-6, middle), Ramp(0.0, 4e-5, middle)))
    last_sample = camera.sample0 + 6
    table = descent.table(camera.sample0, last_sample)
    case.poses = pose_entries(table, range(camera.sample0, last_sample + 1), swap=True)
    lanes = Lanes(camera)
    pixel = image(0, 47)

    def height(x, y):
        return -3000.0 + 150.0 * math.sin(x / 700.0) * math.cos(y / 1900.0)

    rows = []
    unconverged = 0
    for k in range(160):
        line = first + 1.1 + 0.23 * k
        col = 6.3 + (37.7 * k) % 240
        x, y, _ = scene.ground_point_for(line, col, 0.0, descent, camera)
        ground = scene.ground_point_for(line, col, height(x, y), descent, camera)
        word, solution = lanes.solve(ground, table, last_sample, camera, pixel)
        expect_normal(word, f"far strip point {k}")
        rows.append(solution["t"] >> 6)
        unconverged += solution["not_converged"]
        case.add_point(ground, word, release_after(solution, first, last_index), solution=solution)

    # Each context of each lane fetches lines on both sides of 65,536
    for context in range(16):
        seen = rows[context::16]
        if not min(seen) < 1 << 16 <= max(seen):
            raise AssertionError(f"far strip: context {context // 4} of lane {context % 4} "
                                 f"fetches only lines {min(seen)} to {max(seen)}")
    attitudes = [model.word_fields(table[sample][1]) for sample in table]
    for field, name in ((0, "roll"), (2, "yaw")):
        values = [angles[field] for angles in attitudes]
        if not min(values) < 0 < max(values):
            raise AssertionError(f"far strip: {name} keeps one sign")
    if not 0 < unconverged < len(rows):
        raise AssertionError(f"far strip: {unconverged} of {len(rows)} points not converged")
    print(f"far strip: {unconverged} of {len(rows)} points not converged")
    case.marks = [(first + last_index) & 0xFFFF, last_sample & 0xFFFF]
    return case


RUNS = [workload, core_reset, capture_reset, ring_reset, camera_model, pose_table,
        window, edges, restart, reorder, ring, far_strip, rough_workload]


def main():
    names = set(sys.argv[1:])
    for run in RUNS:
        if names and run.__name__ not in names:
            continue
        case = run()
        case.write()
        print(f"{case.name}: {len(case.points)} points, {len(case.poses)} pose words")


if __name__ == "__main__":
    main()
