"""Reference model of the Gatun-RECT lane arithmetic, bit for bit."""

import operator
from dataclasses import dataclass

COLUMNS = 2048
LAST_COLUMN = (COLUMNS - 1) * 64
UNITY = 1 << 22
FIELD_BITS = 21
T_LIMIT = (1 << 26) - 1
STEP_SHIFT = 17
ITERATION_LIMIT = 4


@dataclass(frozen=True)
class Camera:
    rate: int = 25600
    focal: int = 32768
    center: int = 16384
    sample0: int = 0

    @property
    def first_line(self):
        return 8 * self.sample0

    @property
    def first_t(self):
        return 512 * self.sample0


class WidthError(ArithmeticError):
    pass


def fit(value, bits):
    if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
        raise WidthError(f"{value} does not fit {bits} signed bits")
    return value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def clamp(value, low, high):
    return max(low, min(high, value))


def dot(first, second):
    return sum(a * b for a, b in zip(first, second))


# Pose table words

def pose_words(sample, pos_xyz, att_rpy):
    words = []
    for table, fields in (("position", pos_xyz), ("attitude", att_rpy)):
        word = 0
        for index, value in enumerate(fields):
            value = operator.index(value)
            if not -(1 << (FIELD_BITS - 1)) <= value < (1 << (FIELD_BITS - 1)):
                raise ValueError(f"sample {sample}: {table} field {index} is {value}, "
                                 f"outside {FIELD_BITS} signed bits")
            word |= (value & ((1 << FIELD_BITS) - 1)) << (FIELD_BITS * index)
        words.append(word)
    return tuple(words)


def word_fields(word):
    fields = []
    for index in range(3):
        value = (word >> (FIELD_BITS * index)) & ((1 << FIELD_BITS) - 1)
        fields.append(value - (1 << FIELD_BITS) if value >> (FIELD_BITS - 1) else value)
    return tuple(fields)


# Camera image seen by the testbench

def pixel_at(frame_line, col):
    return (col + 3 * frame_line + ((col * frame_line) >> 7)) & 255


# Pose interpolation

def interpolate_angle(first, second, fraction):
    difference = fit(second - first, 22)
    product = fit(difference * fraction, 31)
    return fit(first + (product >> 9), 21)


def interpolate_position(first, second, fraction):
    difference = fit(second - first, 22)
    product = fit(difference * fraction, 31)
    return fit((first << 9) + product, 30)


def pose_at(table, sample, fraction):
    position0, attitude0 = table[sample]
    position1, attitude1 = table[sample + 1]
    position = [interpolate_position(a, b, fraction)
                for a, b in zip(word_fields(position0), word_fields(position1))]
    attitude = [interpolate_angle(a, b, fraction)
                for a, b in zip(word_fields(attitude0), word_fields(attitude1))]
    return tuple(position + attitude)


# Geometry

def ground_offset(fields, ground):
    return tuple(fit((fit(operator.index(g), 24) << 9) - p, 34)
                 for g, p in zip(ground, fields[:3]))


def along_track(fields, offset):
    pitch, yaw = fields[4], fields[5]
    pp = (yaw * yaw) >> 22
    tt = (pitch * pitch) >> 22
    axis = (UNITY - ((pp + tt) >> 1), yaw, -pitch)
    return saturate(dot(axis, offset) >> 22, 24)


def divide_toward_zero(dividend, divisor):
    quotient = abs(dividend) // divisor
    return -quotient if dividend < 0 else quotient


def project(fields, offset, camera):
    roll, pitch, yaw = fields[3:]
    pp = (yaw * yaw) >> 22
    tt = (pitch * pitch) >> 22
    rr = (roll * roll) >> 22
    pr = (pitch * roll) >> 22
    yr = (yaw * roll) >> 22
    yp = (yaw * pitch) >> 22
    cross = (pr - yaw, UNITY - ((pp + rr) >> 1), roll)
    boresight = (pitch + yr, yp - roll, UNITY - ((tt + rr) >> 1))
    num = saturate(dot(cross, offset) >> 31, 26)
    den = saturate((-dot(boresight, offset)) >> 31, 26)

    if den <= 0:
        return 0, True
    product = fit(num * camera.focal * 4, 44)
    quotient = divide_toward_zero(product, den)
    if abs(quotient) >= 1 << 18:
        return (0 if product < 0 else LAST_COLUMN), True
    col = camera.center * 4 + quotient
    if col < 0:
        return 0, True
    if col > LAST_COLUMN:
        return LAST_COLUMN, True
    return col, False


# Newton iteration

def solve_point(ground_xyz, guess_t, table, newest, camera):
    """Line and column of one point; ``samples`` lists every sample read.

    A sample beyond ``newest`` is taken as never arriving, so the point
    ends as it would at a camera stop while waiting (stopped). A slot
    older than ``newest - 255`` counts as overwritten.
    """
    line = max(guess_t, 512 * (newest - 255))
    lines = []
    samples = []
    result = dict(t=line, col=None, iterations=0, not_converged=False,
                  off_swath=False, stopped=False, lines=lines, samples=samples)

    for iteration in range(1, ITERATION_LIMIT + 1):
        sample = line >> 9
        fraction = line & 511
        lines.append(line)
        result.update(t=line, iterations=iteration)
        if sample < newest - 255 or sample + 1 > newest:
            result["stopped"] = True
            return result

        samples.extend(s for s in (sample, sample + 1) if s not in samples)
        fields = pose_at(table, sample, fraction)
        offset = ground_offset(fields, ground_xyz)
        step = along_track(fields, offset) * camera.rate
        if -(1 << STEP_SHIFT) < step < (1 << STEP_SHIFT):
            break
        line = clamp(line + (step >> STEP_SHIFT), camera.first_t, T_LIMIT)
    else:
        result.update(t=line, not_converged=True)

    result["col"], result["off_swath"] = project(fields, offset, camera)
    return result


# Kernel

def weights(fraction):
    f = fraction
    full = (-f**3 + 128 * f**2 - 4096 * f,
            3 * f**3 - 320 * f**2 + 524288,
            -3 * f**3 + 256 * f**2 + 4096 * f,
            f**3 - 64 * f**2)
    w0, w2, w3 = ((full[k] + 256) >> 9 for k in (0, 2, 3))
    w1 = 1024 - w0 - w2 - w3
    return tuple(fit(w, 12) for w in (w0, w1, w2, w3))


def window(t, col, image_fn, first_line):
    """4 x 4 neighborhood; ``image_fn`` takes a line counted from ``first_line``."""
    row = t >> 6
    column = col >> 6
    pixels = []
    for r in range(4):
        line = max(row - 1 + r, first_line)
        pixels.append([image_fn(line - first_line, clamp(column - 1 + c, 0, COLUMNS - 1))
                       for c in range(4)])
    return pixels


def kernel(t, col, window):
    across = weights(col & 63)
    down = weights(t & 63)
    rows = [fit(dot(pixels, across), 20) for pixels in window]
    total = fit(dot(rows, down), 33)
    return clamp((total + (1 << 19)) >> 20, 0, 255)


# Result word

def result_word(t, iterations, pixel=0, miss=False, not_converged=False,
                off_swath=False, stopped=False):
    miss = miss or stopped or not_converged
    if not 1 <= iterations <= ITERATION_LIMIT or not 0 <= pixel <= 255:
        raise ValueError(f"iteration count {iterations} or pixel {pixel}")
    word = 0 if miss else pixel
    word |= miss << 8 | not_converged << 9 | off_swath << 10 | stopped << 11
    word |= (iterations - 1) << 12
    word |= ((t >> 6) & 0xFFFF) << 16
    return word


def decode_result(word):
    return dict(pixel=word & 255, miss=bool(word >> 8 & 1),
                not_converged=bool(word >> 9 & 1), off_swath=bool(word >> 10 & 1),
                stopped=bool(word >> 11 & 1), iterations=(word >> 12 & 3) + 1,
                line=word >> 16)


def point_result(ground_xyz, guess_t, table, newest, camera, image_fn):
    solution = solve_point(ground_xyz, guess_t, table, newest, camera)
    pixel = 0
    if not solution["stopped"]:
        neighborhood = window(solution["t"], solution["col"], image_fn, camera.first_line)
        pixel = kernel(solution["t"], solution["col"], neighborhood)
    word = result_word(solution["t"], solution["iterations"], pixel,
                       not_converged=solution["not_converged"],
                       off_swath=solution["off_swath"], stopped=solution["stopped"])
    return word, solution


# Lanes and contexts

def solve_points(points, table, camera, image_fn, newest):
    results = []
    for index, ground in enumerate(points):
        # Point j is lane j mod 4 and context (j div 4) mod 4, so the previous
        # point of its context is j - 16.
        guess = results[index - 16][1]["t"] if index >= 16 else camera.first_t
        results.append(point_result(ground, guess, table, newest, camera, image_fn))
    return results


def run_points(points, table, camera, image_fn, newest):
    return [word for word, _ in solve_points(points, table, camera, image_fn, newest)]
