"""Synthetic descent scenes for the reference model and the testbench."""

import math
from dataclasses import dataclass, field

from rect_model import Camera, pose_words

GU_PER_LINE = 0.64
ALTITUDE = 51200.0
ANGLE_UNIT = 2.0 ** -22


@dataclass(frozen=True)
class Wave:
    amplitude: float
    period: float
    phase: float = 0.0

    def value(self, line):
        return self.amplitude * math.sin(2 * math.pi * line / self.period + self.phase)

    def rate(self, line):
        omega = 2 * math.pi / self.period
        return self.amplitude * omega * math.cos(omega * line + self.phase)


def still():
    return Wave(0.0, 1.0)


@dataclass(frozen=True)
class Trajectory:
    """Camera position in gu and attitude in rad as functions of the strip line."""

    speed: float = GU_PER_LINE
    altitude: float = ALTITUDE
    start: tuple = (0.0, 0.0)
    sway: tuple = field(default_factory=lambda: (still(), still(), still()))
    swing: tuple = field(default_factory=lambda: (still(), still(), still()))

    def position(self, line):
        x = self.start[0] + self.speed * line + self.sway[0].value(line)
        y = self.start[1] + self.sway[1].value(line)
        z = self.altitude + self.sway[2].value(line)
        return (x, y, z)

    def attitude(self, line):
        return tuple(wave.value(line) for wave in self.swing)

    def attitude_rate(self, line):
        return tuple(wave.rate(line) for wave in self.swing)

    def sample_fields(self, sample):
        line = 8 * sample
        position = tuple(round(value) for value in self.position(line))
        attitude = tuple(round(angle / ANGLE_UNIT) for angle in self.attitude(line))
        return position, attitude

    def pose_words(self, sample):
        return pose_words(sample, *self.sample_fields(sample))

    def table(self, first_sample, last_sample):
        return {sample: self.pose_words(sample)
                for sample in range(first_sample, last_sample + 1)}

    def sampled_pose(self, line):
        # Linear between the table's integer samples, as the lane sees them.
        sample = math.floor(line / 8)
        fraction = line / 8 - sample
        first = self.sample_fields(sample)
        second = self.sample_fields(sample + 1)
        position = tuple(a + (b - a) * fraction for a, b in zip(first[0], second[0]))
        attitude = tuple((a + (b - a) * fraction) * ANGLE_UNIT for a, b in zip(first[1], second[1]))
        return position, attitude


def smooth_descent():
    return Trajectory(
        start=(0.0, 40.0),
        sway=(Wave(20.0, 30000.0, 0.3), Wave(30.0, 26000.0, 1.1), Wave(25.0, 34000.0, 2.0)),
        swing=(Wave(3.0e-3, 24000.0, 0.5), Wave(2.5e-3, 20000.0, 0.0),
               Wave(1.5e-3, 30000.0, 0.2)))


def rough_descent():
    return Trajectory(
        start=(0.0, 40.0),
        sway=(Wave(20.0, 30000.0, 0.3), Wave(30.0, 26000.0, 1.1), Wave(25.0, 34000.0, 2.0)),
        swing=(Wave(5.0e-3, 6000.0, 0.5), Wave(4.0e-3, 8000.0, 0.0),
               Wave(3.0e-3, 10000.0, 0.2)))


def terrain(x, y):
    return 160.0 * math.sin(x / 900.0 + 0.4) * math.cos(y / 2300.0) + 0.004 * y


# Camera axes

def axes(roll, pitch, yaw):
    along = (1 - (yaw * yaw + pitch * pitch) / 2, yaw, -pitch)
    cross = (pitch * roll - yaw, 1 - (yaw * yaw + roll * roll) / 2, roll)
    boresight = (pitch + yaw * roll, yaw * pitch - roll, 1 - (pitch * pitch + roll * roll) / 2)
    return along, cross, boresight


def dot(first, second):
    return sum(a * b for a, b in zip(first, second))


def difference(first, second):
    return tuple(a - b for a, b in zip(first, second))


def ground_point_for(line, col, height, trajectory, camera=Camera()):
    """Integer ground point at ``height`` seen at about ``line`` and ``col`` (pixels)."""
    position, attitude = trajectory.sampled_pose(line)
    along, cross, boresight = axes(*attitude)
    slope = (col - camera.center / 16) / (camera.focal / 16)
    sideways = tuple(c + slope * b for c, b in zip(cross, boresight))

    # Solve along . d = 0 and sideways . d = 0 with d_z fixed.
    dz = height - position[2]
    a1, b1, c1 = along
    a2, b2, c2 = sideways
    determinant = a1 * b2 - a2 * b1
    dx = (-c1 * b2 + c2 * b1) * dz / determinant
    dy = (-a1 * c2 + a2 * c1) * dz / determinant
    return tuple(int(round(p + d)) for p, d in zip(position, (dx, dy, dz)))


def seen_at(ground, trajectory, camera=Camera(), guess=0.0):
    """Float line and column (pixels) at which the camera sees ``ground``."""
    def distance(line):
        position, attitude = trajectory.sampled_pose(line)
        along, _, _ = axes(*attitude)
        return dot(along, difference(ground, position))

    line = guess
    for _ in range(30):
        error = distance(line)
        slope = (distance(line + 0.25) - distance(line - 0.25)) / 0.5
        step = -error / slope
        line += step
        if abs(step) < 1e-6:
            break
    position, attitude = trajectory.sampled_pose(line)
    _, cross, boresight = axes(*attitude)
    offset = difference(ground, position)
    col = camera.center / 16 + camera.focal / 16 * dot(cross, offset) / -dot(boresight, offset)
    return line, col


# Testbench workload

def map_patch(trajectory, camera=Camera(), first_line=8, last_line=18,
              first_col=864, last_col=1184, spacing=25, height=terrain):
    """Map grid points seen between two lines and two columns, in map order.

    Rows run across track at every whole gu of X, and points within a row
    are ``spacing`` gu apart in Y.
    """
    corners = [ground_point_for(line, col, level, trajectory, camera)
               for line in (first_line, last_line) for col in (first_col, last_col)
               for level in (-400.0, 400.0)]
    x_low = min(c[0] for c in corners) - 4
    x_high = max(c[0] for c in corners) + 4
    y_low = min(c[1] for c in corners) - spacing
    y_high = max(c[1] for c in corners) + spacing
    guess = (first_line + last_line) / 2

    points = []
    for x in range(x_low, x_high + 1):
        for y in range(y_low - y_low % spacing, y_high + 1, spacing):
            ground = (x, y, int(round(height(x, y))))
            line, col = seen_at(ground, trajectory, camera, guess)
            if first_line <= line <= last_line and first_col <= col <= last_col:
                points.append(ground)
    return points
