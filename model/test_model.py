import pytest

import rect_model as model
import scene
from rect_model import Camera


def straight_table(step_gu, samples, first=0, altitude=51200, attitude=(0, 0, 0)):
    return {s: model.pose_words(s, (step_gu * s, 0, altitude), attitude)
            for s in range(first, first + samples)}


def image_of_lines(frame_line, col):
    return (frame_line, col)


# Kernel weights

@pytest.mark.parametrize("fraction, expected", [
    (0, (0, 1024, 0, 0)),
    (1, (-8, 1024, 8, 0)),
    (12, (-63, 944, 158, -15)),
    (16, (-72, 888, 232, -24)),
    (32, (-64, 576, 576, -64)),
    (63, (0, 9, 1023, -8)),
])
def test_weights_by_hand(fraction, expected):
    assert model.weights(fraction) == expected


def test_weights_sum_and_follow_keys():
    for fraction in range(64):
        x = fraction / 64
        keys = (-0.5 * x**3 + x**2 - 0.5 * x,
                1.5 * x**3 - 2.5 * x**2 + 1,
                -1.5 * x**3 + 2 * x**2 + 0.5 * x,
                0.5 * x**3 - 0.5 * x**2)
        weights = model.weights(fraction)
        assert sum(weights) == 1024
        for index, (weight, exact) in enumerate(zip(weights, keys)):
            assert abs(weight - 1024 * exact) <= (1.5 if index == 1 else 0.5)


# Pose interpolation

@pytest.mark.parametrize("first, second, fraction, expected", [
    (100, -100, 1, 99),
    (0, 512, 256, 256),
    (-5, 5, 511, 4),
    (1000, 999, 511, 999),
    (-(1 << 20), (1 << 20) - 1, 511, 1044479),
])
def test_angle_interpolation_rounds_down(first, second, fraction, expected):
    assert model.interpolate_angle(first, second, fraction) == expected


@pytest.mark.parametrize("first, second, fraction, expected", [
    (100, -100, 1, 51000),
    (3, 4, 256, 1792),
    (-7, -2, 511, -1029),
])
def test_position_interpolation_is_exact(first, second, fraction, expected):
    assert model.interpolate_position(first, second, fraction) == expected


def test_pose_words_layout():
    position, attitude = model.pose_words(5, (1, -1, 0), (0, 3, -(1 << 20)))
    assert position == 1 | (0x1FFFFF << 21)
    assert attitude == (3 << 21) | (0x100000 << 42)
    assert model.word_fields(position) == (1, -1, 0)
    assert model.word_fields(attitude) == (0, 3, -(1 << 20))
    with pytest.raises(ValueError):
        model.pose_words(5, (1 << 20, 0, 0), (0, 0, 0))


def test_pixel_at():
    assert model.pixel_at(0, 0) == 0
    assert model.pixel_at(1, 128) == 132
    assert model.pixel_at(100, 300) == 66


# Saturation

@pytest.mark.parametrize("ground_x, expected", [
    (16383, 16383 * 512),
    (16384, (1 << 23) - 1),
    (-16385, -(1 << 23)),
])
def test_along_track_saturates_to_24_bits(ground_x, expected):
    fields = (0, 0, 51200 << 9, 0, 0, 0)
    offset = model.ground_offset(fields, (ground_x, 0, 0))
    assert model.along_track(fields, offset) == expected


def test_saturate_26_bits():
    assert model.saturate(1 << 25, 26) == (1 << 25) - 1
    assert model.saturate(-(1 << 25) - 1, 26) == -(1 << 25)
    assert model.saturate(-(1 << 25), 26) == -(1 << 25)


@pytest.mark.parametrize("row, expected", [
    ([0, 255, 255, 0], 255),
    ([255, 0, 0, 255], 0),
    ([0, 0, 255, 255], 128),
])
def test_kernel_clamps_overshoot(row, expected):
    assert model.kernel(0, 32, [row] * 4) == expected


# Projection and off swath

def project_at_origin(ground):
    fields = (0, 0, 51200 << 9, 0, 0, 0)
    return model.project(fields, model.ground_offset(fields, ground), Camera())


@pytest.mark.parametrize("ground_y, col, off_swath", [
    (0, 65536, False),
    (25575, 131008, False),
    (25576, 131008, True),
    (-25599, 3, False),
    (-25600, 0, False),
    (-25601, 0, True),
    (102400, 131008, True),
    (-102400, 0, True),
])
def test_projection_and_column_clamp(ground_y, col, off_swath):
    assert project_at_origin((0, ground_y, 0)) == (col, off_swath)


@pytest.mark.parametrize("height", [51200, 60000])
def test_point_not_in_front_is_off_swath(height):
    assert project_at_origin((0, 100, height)) == (0, True)


def test_division_toward_zero():
    assert model.divide_toward_zero(-7, 2) == -3
    assert model.divide_toward_zero(7, 2) == 3


# Newton iteration

def test_solve_by_hand():
    table = straight_table(5, 4)
    solution = model.solve_point((7, 0, 0), 0, table, 3, Camera())
    assert solution["lines"] == [0, 700, 716]
    assert solution["t"] == 716
    assert solution["iterations"] == 3
    assert solution["samples"] == [0, 1, 2]
    assert solution["col"] == 65536
    assert not (solution["not_converged"] or solution["off_swath"] or solution["stopped"])


def test_result_word_by_hand():
    word, _ = model.point_result((7, 0, 0), 0, straight_table(5, 4), 3, Camera(), model.pixel_at)
    assert word == 0x000B207B


def test_not_converged_keeps_fifth_line():
    solution = model.solve_point((7, 0, 0), 0, straight_table(10, 4), 3, Camera())
    assert solution["lines"] == [0, 700, 32, 669]
    assert solution["t"] == 62
    assert solution["iterations"] == 4
    assert solution["not_converged"]
    word = model.result_word(solution["t"], 4, 0, not_converged=True)
    assert word == 0x00003300


def test_missing_sample_stops_point():
    table = straight_table(5, 2)
    word, solution = model.point_result((7, 0, 0), 0, table, 1, Camera(), model.pixel_at)
    assert solution["stopped"] and solution["t"] == 700 and solution["iterations"] == 2
    assert word == 0x000A1900


def test_overwritten_sample_stops_point():
    table = straight_table(5, 302)
    solution = model.solve_point((7, 0, 0), 0, table, 300, Camera())
    assert solution["lines"] == [23040, 1240]
    assert solution["stopped"]


def test_iteration_stays_inside_strip():
    camera = Camera(sample0=10)
    table = straight_table(5, 4, first=10)
    solution = model.solve_point((20, 0, 0), camera.first_t, table, 13, camera)
    assert solution["lines"] == [5120] * 4
    assert solution["t"] == 5120 and solution["not_converged"]


# Window

def test_window_clamps_first_line_and_columns():
    pixels = model.window(80 * 64, 0, image_of_lines, 80)
    assert [row[0][0] for row in pixels] == [0, 0, 1, 2]
    assert [pixel[1] for pixel in pixels[0]] == [0, 0, 1, 2]
    pixels = model.window(85 * 64 + 63, 2047 * 64 + 63, image_of_lines, 80)
    assert [row[0][0] for row in pixels] == [4, 5, 6, 7]
    assert [pixel[1] for pixel in pixels[0]] == [2046, 2047, 2047, 2047]


# Lanes and guesses

def test_guess_comes_from_previous_point_of_context():
    table = straight_table(5, 8)
    points = [(7 + index % 3, 0, 0) for index in range(20)]
    results = model.solve_points(points, table, Camera(), model.pixel_at, 7)
    for index, (_, solution) in enumerate(results):
        previous = results[index - 16][1]["t"] if index >= 16 else 0
        assert solution["lines"][0] == previous
    assert model.run_points(points, table, Camera(), model.pixel_at, 7) == \
        [word for word, _ in results]


# Scene

@pytest.mark.parametrize("line", [8.0, 12.5, 18.0])
@pytest.mark.parametrize("col", [40.0, 1024.0, 2000.0])
def test_ground_point_for_is_seen_there(line, col):
    trajectory = scene.smooth_descent()
    ground = scene.ground_point_for(line, col, 30.0, trajectory)
    seen_line, seen_col = scene.seen_at(ground, trajectory, guess=line)
    assert abs(seen_line - line) < 1.0
    assert abs(seen_col - col) < 0.1

    table = trajectory.table(0, 8)
    solution = model.solve_point(ground, int(seen_line * 64) - 40, table, 8, Camera())
    assert abs(solution["t"] / 64 - seen_line) < 0.05
    assert abs(solution["col"] / 64 - seen_col) < 0.1
