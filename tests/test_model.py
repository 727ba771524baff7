import itertools
import math
import subprocess
import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import scenes    # noqa: E402
import sde_model as model    # noqa: E402

LANES = model.default_lanes()
WIDTH_WORDS = 32
WIDTH = 16 * WIDTH_WORDS
TAU = 64


# HELPERS
def shifted_frame(shift, base_words=0, seed=11, height=5):
    texture = scenes.Texture(height, WIDTH, seed)
    left, right = scenes.constant_pair(texture, WIDTH, shift)
    return model.frame_stages(left, right, WIDTH_WORDS, base_words, TAU, LANES)


def interior(array, base_words=0, lane=None):
    """Values of columns that every lane can see and that are clear of the filters' row ends."""
    first = 16 * base_words + 8 * (LANES - 1) + 24 if lane is None else 16 * base_words + 8 * lane + 24
    return np.asarray(array)[:, first:WIDTH - 24]


def lane_median(stages, lane, base_words=0):
    result = stages["lanes"][lane]
    reliable = interior(result["reliable"], base_words, lane)
    return np.median(interior(result["disp"], base_words, lane)[reliable]) / 16


def selection(stages, base_words=0):
    reliable = interior(stages["reliable"], base_words)
    lanes = interior(stages["index"], base_words)[reliable]
    disp = interior(stages["disp"], base_words)[reliable] / 16
    return lanes, disp, reliable.mean()


def single_lane(cl, sl, cr, sr):
    result = model.lane(cl, sl, cl * cl + sl * sl, True, cr, sr, cr * cr + sr * sr, True, True, 0)
    return {name: int(value) for name, value in result.items()}


OCTANTS = list(itertools.product((False, True), (1, -1), (1, -1)))    # swap, sign of Re, sign of Im

# The former 10-bit lookup: midpoint table, no fraction bits, angle in pi/4096.
MIDPOINT_ATAN = np.array([model.round_half_away(math.atan((i + 0.5) / 1024) * 4096 / math.pi) for i in range(1024)])


def midpoint_angle(q, swap, re, im):
    t = MIDPOINT_ATAN[np.asarray(q) >> 6]
    t = np.where(swap, 2048 - t, t)
    t = np.where(np.asarray(re) < 0, 4096 - t, t)
    return np.where(np.asarray(im) < 0, -t, t)


# TABLES
def test_kernels_match_typed_coefficients():
    even = [64, 43, 0, -26, -24, -9, 0, 2, 1]
    odd = [0, -43, -50, -26, 0, 9, 7, 2, 0]
    for i in range(9):
        assert model.CE[8 + i] == even[i] and model.CE[8 - i] == even[i]
        assert model.SO[8 + i] == odd[i] and model.SO[8 - i] == -odd[i]
    assert np.abs(model.CE).sum() * 255 == 69870


def test_reciprocal_table():
    used = model.RECIPROCAL[1:10, 5:10]
    assert np.count_nonzero(model.RECIPROCAL) == 45
    assert used.min() == 809 and used.max() == 13107
    for rows in range(1, 10):
        for columns in range(5, 10):
            assert abs(used[rows - 1, columns - 5] * rows * columns - 65536) <= rows * columns / 2


def test_arctangent_and_magnitude_end_values():
    assert len(model.ATAN) == 1025 and len(model.MAG) == 1025
    assert model.ATAN[0] == 0 and model.ATAN[1024] == 1024
    assert model.MAG[0] == 0 and model.MAG[1024] == 424
    assert set(np.diff(model.ATAN).tolist()) == {0, 1, 2} and set(np.diff(model.MAG).tolist()) == {0, 1}
    assert model.ATAN.max() < 2 ** 11 and model.MAG.max() < 2 ** 9


# DIVIDERS
def test_lane_divider_is_floor_of_quotient():
    rng = np.random.default_rng(1)
    den = rng.integers(1, 130051, 20000)
    num = (rng.random(20000) * den).astype(np.int64)
    num[:50] = den[:50]
    expected = np.minimum((num << 16) // den, 65535)
    assert np.array_equal(model.divide(num, den), expected)
    assert model.divide(0, 1) == 0


def test_confidence_division():
    rng = np.random.default_rng(2)
    total = rng.integers(1, 260101, 20000)
    score = (rng.random(20000) * total).astype(np.int64)
    expected = 255 - np.minimum((score << 8) // total, 255)
    assert np.array_equal(model.confidence(score, total), expected)
    assert model.confidence(100, 100) == 0
    assert model.confidence(0, 100) == 255


# LANE ARITHMETIC
def test_angle_follows_atan2_around_the_circle():
    angle = np.linspace(-math.pi, math.pi, 4001)
    re = np.rint(60000 * np.cos(angle)).astype(np.int64)
    im = np.rint(60000 * np.sin(angle)).astype(np.int64)
    num, den, swap = model.fold(re, im)
    q = model.divide(num, den)
    angle = model.quadrant(model.arctangent(q), swap, re, im)
    exact = np.arctan2(im, re) * 262144 / math.pi
    wrapped = (angle - exact + 262144) % 524288 - 262144
    assert np.abs(wrapped).max() <= 34
    assert angle.min() >= -262144 and angle.max() <= 262144


def test_magnitude_estimates_modulus():
    rng = np.random.default_rng(3)
    re = rng.integers(-130050, 130051, 20000)
    im = rng.integers(-130050, 130051, 20000)
    num, den, swap = model.fold(re, im)
    m = model.magnitude(den, model.divide(num, den), re, im)
    assert np.all(np.abs(m - np.hypot(re, im)) <= 0.002 * np.hypot(re, im) + 1)
    assert model.magnitude(1, 0, 0, 0) == 0


def test_residual_scale_limits():
    assert model.scale(262144, 0) == 64
    assert model.scale(-262144, 0) == -64
    assert model.scale(2047, 0) == 0 and model.scale(2048, 0) == 1
    assert model.scale(-2048, 0) == 0 and model.scale(-2049, 0) == -1
    assert model.scale(0, 8) == 128


def test_angle_is_rounded_once_in_the_scale():
    result = single_lane(255, 0, 41, 1)
    q = result["q"]
    assert (q, q >> 6, q & 63) == (1598, 24, 62)
    assert result["angle"] == 64 * 31 + 62 and result["disp"] == 0

    # exact angle 31.79 units of pi/4096, below the step at 32
    exact = math.atan2(result["im"], result["re"]) * 4096 / math.pi
    assert round(exact, 2) == 31.79 and round(exact / 64) == 0

    # rounding to whole units first reaches 32 and moves the residual to 1
    whole = (result["angle"] + 32) >> 6
    assert whole == 32 and (whole + 32) >> 6 == 1


def test_end_point_tables_carry_no_half_step_bias():
    result = single_lane(255, 0, 49, 11)
    q = result["q"]
    assert (q, q >> 6, q & 63) == (14712, 229, 56)
    assert result["disp"] == 4

    exact = math.atan2(result["im"], result["re"]) * 4096 / math.pi
    assert round(exact, 2) == 287.92 and round(exact / 64) == 4

    # the same interpolation on midpoint samples lands on the far side of the step
    lower, upper = (model.round_half_away(math.atan((i + 0.5) / 1024) * 4096 / math.pi) for i in (229, 230))
    assert (64 * lower + 56 * (upper - lower) + 2048) >> 12 == 5


def test_quotient_end_points():
    # q = 0 on the positive and on the negative real axis
    ahead = single_lane(100, 0, 100, 0)
    behind = single_lane(100, 0, -100, 0)
    assert ahead["q"] == behind["q"] == 0
    assert (ahead["angle"], ahead["disp"]) == (0, 0)
    assert (behind["angle"], behind["disp"]) == (262144, 64)

    # num = den on each diagonal
    diagonals = {(1, 1): (65535, 16), (-1, 1): (196609, 48), (-1, -1): (-196609, -48), (1, -1): (-65535, -16)}
    for (re_sign, im_sign), (angle, residual) in diagonals.items():
        result = single_lane(100, 0, 100 * re_sign, 100 * im_sign)
        q = result["q"]
        assert (q, q >> 6, q & 63) == (65535, 1023, 63)
        assert not result["swap"]
        assert (result["angle"], result["disp"]) == (angle, residual)
        assert result["m"] == 10000 + ((10000 * 27135) >> 16)


def test_every_low_quotient_bit_reaches_a_lane_result():
    q = np.arange(65536)
    for bit in range(6):
        flipped = q ^ (1 << bit)
        disp_moves = 0
        for swap, re, im in OCTANTS:
            disp = model.scale(model.quadrant(model.arctangent(q), swap, re, im), 0)
            disp_flipped = model.scale(model.quadrant(model.arctangent(flipped), swap, re, im), 0)
            disp_moves += np.count_nonzero(disp != disp_flipped)
        assert disp_moves > 0, bit

        # den of 90,000 keeps M below rhoL * rhoR, so the score is not clamped to 0
        score = model.match_score(130050, 130050, model.magnitude(90000, q, 1, 1))
        score_flipped = model.match_score(130050, 130050, model.magnitude(90000, flipped, 1, 1))
        assert score.min() > 0
        assert np.any(score != score_flipped), bit


def test_ten_bit_lookup_moves_results_by_one_step():
    q = np.arange(65536)
    moved = 0
    for swap, re, im in OCTANTS:
        disp = model.scale(model.quadrant(model.arctangent(q), swap, re, im), 0)
        former = (midpoint_angle(q, swap, re, im) + 32) >> 6
        assert np.abs(disp - former).max() <= 1
        moved += np.count_nonzero(disp != former)
    assert moved == 3808    # of 524,288, 0.73%


def test_interpolation_errs_less_than_the_midpoint_lookup():
    angle = np.linspace(-math.pi, math.pi, 400001)
    re = np.rint(60000 * np.cos(angle)).astype(np.int64)
    im = np.rint(60000 * np.sin(angle)).astype(np.int64)
    num, den, swap = model.fold(re, im)
    q = model.divide(num, den)
    exact = np.arctan2(im, re) * 262144 / math.pi

    def error(value):
        return np.abs((value - exact + 262144) % 524288 - 262144)

    interpolated = model.quadrant(model.arctangent(q), swap, re, im)
    former = 64 * midpoint_angle(q, swap, re, im)
    assert 2 * error(interpolated).max() < error(former).max()

    # disparity off the step nearest to the exact angle
    interpolated_error = error(4096 * model.scale(interpolated, 0))
    former_error = error(4096 * ((former + 2048) >> 12))
    assert 2 * np.count_nonzero(interpolated_error > 2048) < np.count_nonzero(former_error > 2048)

    # The interpolation is not closer at every point, because table rounding still leaves a few results
    # one step farther out than the lookup.
    assert np.count_nonzero(interpolated_error > former_error) == 624


def test_ties_keep_the_lower_lane():
    one = {"reliable": np.array([True, True, False]), "score": np.array([5, 5, 1]), "disp": np.array([1, 2, 3]),
           "total": np.array([10, 10, 10])}
    two = {"reliable": np.array([True, True, True]), "score": np.array([5, 4, 1]), "disp": np.array([7, 8, 9]),
           "total": np.array([20, 20, 20])}
    chosen = model.select([one, two])
    assert chosen["index"].tolist() == [0, 1, 1]
    assert chosen["disp"].tolist() == [1, 8, 9]
    assert chosen["total"].tolist() == [10, 20, 20]
    assert chosen["reliable"].all()



def test_phase_shift_does_not_cost_a_correct_lane_the_match():
    # Left response of magnitude 100; the correct lanes see the same magnitude
    # turned by +90 and -90 degrees, a wrong lane an unrelated response of 60.
    # A score built on Re instead of |QL * conj(QR)| picks the wrong lane here.
    cl, sl = np.array([100, 100, 100]), np.array([0, 0, 0])
    cr, sr = np.array([0, 0, 60]), np.array([100, -100, 0])
    rho2l, rho2r = cl * cl + sl * sl, cr * cr + sr * sr
    lanes = [model.lane(cl[k:k + 1], sl[k:k + 1], rho2l[k:k + 1], np.array([True]), cr[k:k + 1], sr[k:k + 1],
                        rho2r[k:k + 1], np.array([True]), np.array([True]), np.array([8 * k]))
             for k in range(3)]
    scores = [int(lane["score"][0]) for lane in lanes]
    assert scores[0] == scores[1] == 0
    assert scores[2] > 0
    re_scores = [int(rho2l[k] + rho2r[k] - 2 * lanes[k]["re"][0]) for k in range(3)]
    assert re_scores[2] < re_scores[0]
    assert model.select(lanes)["index"].tolist() == [0]


# FILTERS
def test_sinusoid_of_wavelength_eight_is_reliable():
    columns = np.arange(WIDTH)
    row = 128 + np.rint(90 * np.cos(2 * math.pi * columns / 8 + 0.3))
    frame = np.tile(row, (6, 1))
    stages = model.filter_eye(frame, TAU)
    inner = np.s_[:, 16:WIDTH - 16]
    assert stages["reliable"][inner].all()

    phase = np.arctan2(stages["s"], stages["c"])[inner]
    step = (np.diff(phase, axis=1) + math.pi) % (2 * math.pi) - math.pi
    assert np.abs(step - math.pi / 4).max() < 0.05


def test_flat_field_is_never_reliable():
    frame = np.full((5, WIDTH), 77)
    words = np.array(model.run_frame(frame, frame, WIDTH_WORDS, 0, 255, LANES))
    assert not np.any(words & model.RESULT_RELIABLE)
    assert not np.any(words & 0x0FFFFFFF)


def test_saturated_filters_stay_within_the_stated_widths():
    columns = np.arange(WIDTH)
    square = np.where((columns // 4) % 2 == 0, 255, 0)
    checker = np.where((columns // 2) % 2 == 0, 255, 0)
    left = np.tile(square, (9, 1))
    right = np.tile(checker, (9, 1))
    stages = model.frame_stages(left, right, WIDTH_WORDS, 0, 255, LANES)
    for eye in (stages["left"], stages["right"]):
        assert np.abs(eye["d"]).max() <= 255
        assert np.abs(eye["ce"]).max() <= 69870 and np.abs(eye["so"]).max() <= 69870
        assert np.abs(eye["c"]).max() <= 255 and np.abs(eye["s"]).max() <= 255
        assert eye["rho2"].max() <= 130050
        assert np.abs(eye["n"]).max() < 2 ** 18
    for result in stages["lanes"]:
        assert np.abs(result["re"]).max() < 2 ** 18 and np.abs(result["im"]).max() < 2 ** 18
        assert np.abs(result["angle"]).max() <= 262144


def test_filter_output_rounding_and_saturation():
    raw = np.array([69870, 65408, 65407, 128, 127, -128, -129, -65409, -69870])
    assert model.gabor_output(raw).tolist() == [255, 255, 255, 1, 0, 0, -1, -255, -255]


# DISPARITY
@pytest.mark.parametrize("base_words", [0, 1])
@pytest.mark.parametrize("residual", [-3, 3, -1.75, 0.25])
def test_known_shift_gives_its_disparity(base_words, residual):
    for lane in range(LANES):
        shift = 16 * base_words + 8 * lane + residual
        stages = shifted_frame(shift, base_words)

        # the lane that covers the shift measures it
        assert abs(lane_median(stages, lane, base_words) - shift) <= 0.125

        # and the selector keeps that lane more often than any other
        lanes, disp, _ = selection(stages, base_words)
        counts = np.bincount(lanes, minlength=LANES)
        assert counts.argmax() == lane, (shift, counts.tolist())
        assert abs(np.median(disp[lanes == lane]) - shift) <= 0.125


@pytest.mark.parametrize("lane", range(LANES))
def test_shift_beyond_half_spacing_aliases(lane):
    shift = 8 * lane + 4.5
    stages = shifted_frame(shift)

    # the lane below wraps by one spacing
    assert abs(lane_median(stages, lane) - (shift - 8)) <= 0.5
    if lane + 1 < LANES:
        assert abs(lane_median(stages, lane + 1) - shift) <= 0.25

        # the lane above, which covers the shift, is kept most often
        lanes, _, _ = selection(stages)
        assert np.bincount(lanes, minlength=LANES).argmax() == lane + 1


def test_identical_eyes_give_zero_disparity_and_full_confidence():
    stages = shifted_frame(0)
    lanes, disp, reliable = selection(stages)
    assert reliable > 0.4
    assert np.mean((lanes == 0) & (disp == 0)) > 0.95
    conf = interior(stages["conf"])[interior(stages["reliable"])]
    assert np.median(conf) >= 250


def test_lane_never_looks_left_of_the_row():
    stages = shifted_frame(8 * (LANES - 1), base_words=1)
    columns = np.arange(WIDTH)[None, :].repeat(stages["index"].shape[0], axis=0)
    offset = 16 + 8 * stages["index"]
    assert np.all(columns[stages["reliable"]] >= offset[stages["reliable"]])
    assert not stages["reliable"][:, :16].any()


# RESULT WORD
def test_result_word_flags():
    texture = scenes.Texture(3, 32, 5)
    left, right = scenes.constant_pair(texture, 32, 2.0)
    words = np.array(model.run_frame(left, right, 2, 0, TAU, LANES), dtype=np.int64)
    assert len(words) == 3 * 32
    sof = (words >> 28) & 1
    eof = (words >> 29) & 1
    eol = (words >> 30) & 1
    assert sof.tolist() == [1] + [0] * 95
    assert eof.tolist() == [0] * 95 + [1]
    assert np.flatnonzero(eol).tolist() == [31, 63, 95]
    assert not np.any(words & (1 << 27))

    reliable = (words >> 31) & 1 == 1
    assert reliable.any() and not reliable.all()
    assert not np.any(words[~reliable] & 0x07FFFFFF)
    fields = [model.decode_result(word) for word in words[reliable]]
    assert all(field["lane"] < LANES for field in fields)
    assert all(-64 <= field["disp"] <= 16 * 8 * (LANES - 1) + 64 for field in fields)


def test_register_clamps():
    texture = scenes.Texture(2, 32, 6)
    left, right = scenes.constant_pair(texture, 32, 1.0)
    assert model.run_frame(left, right, 0, 0, TAU, LANES) == model.run_frame(left, right, 2, 0, TAU, LANES)
    wide = np.zeros((1, 3840), dtype=np.int64)
    assert len(model.run_frame(wide, wide, 255, 0, TAU, LANES)) == 3840
    assert model.clamp_base(15) == 12 and model.clamp_base(13) == 12 and model.clamp_base(5) == 5


# FRAME PROTOCOL
def small_frame(seed, height=3):
    texture = scenes.Texture(height, 32, seed)
    return scenes.constant_pair(texture, 32, 2.0)


def test_stream_discards_until_sof():
    left, right = small_frame(7)
    pixels = [0x1234, model.PIXEL_EOL | 5, model.PIXEL_EOF | model.PIXEL_EOL] + model.frame_pixels(left, right).tolist()
    stream = model.run_stream(pixels, [(2, 0, TAU)], LANES)
    assert stream.error_count("ERR_SOF") == 3 and stream.error_count("ERR_EOL") == 0
    assert stream.results == model.run_frame(left, right, 2, 0, TAU, LANES)
    assert len(stream.frames) == 1 and stream.frames[0].complete


def test_stream_counts_its_own_rows():
    left, right = small_frame(8)
    pixels = model.frame_pixels(left, right)
    pixels[5] |= model.PIXEL_EOL
    pixels[31] &= ~model.PIXEL_EOL
    pixels[40] |= model.PIXEL_EOF
    pixels[50] |= model.PIXEL_SOF
    stream = model.run_stream(pixels, [(2, 0, TAU), (9, 9, 9)], LANES)
    assert [index for index, _ in stream.events] == [5, 31, 40, 50]
    assert stream.error_count("ERR_SOF") == 1
    assert stream.results == model.run_frame(left, right, 2, 0, TAU, LANES)


def test_stream_eof_off_a_row_end_is_ignored():
    first = small_frame(9, height=2)
    second = small_frame(10, height=2)
    pixels = np.concatenate([model.frame_pixels(*first), model.frame_pixels(*second)])
    pixels[63] &= ~model.PIXEL_EOF
    pixels[64] |= model.PIXEL_EOF
    stream = model.run_stream(pixels, [(2, 0, TAU), (2, 0, TAU)], LANES)

    # the second sof lands inside the open frame, which ends at the last row end with eof
    joined = [np.concatenate([first[eye], second[eye]]) for eye in range(2)]
    assert stream.results == model.run_frame(*joined, 2, 0, TAU, LANES)
    assert stream.events == [(64, "ERR_SOF"), (64, "ERR_EOL")]


def test_stream_shadows_registers_per_frame():
    first = small_frame(11)
    texture = scenes.Texture(2, 64, 12)
    second = scenes.constant_pair(texture, 64, 9.0)
    pixels = np.concatenate([model.frame_pixels(*first), model.frame_pixels(*second)])
    stream = model.run_stream(pixels, [(2, 0, 30), (4, 15, 200)], LANES)
    expected = model.run_frame(*first, 2, 0, 30, LANES) + model.run_frame(*second, 4, 12, 200, LANES)
    assert stream.results == expected
    assert [frame.base_words for frame in stream.frames] == [0, 12]


def test_stream_unfinished_frame_gives_only_finished_rows():
    left, right = small_frame(13, height=7)
    pixels = model.frame_pixels(left, right)[:6 * 32 + 5]
    stream = model.run_stream(pixels, [(2, 0, TAU)], LANES)
    assert not stream.frames[0].complete
    assert stream.results == model.run_frame(left, right, 2, 0, TAU, LANES)[:2 * 32]


# LITERAL TRANSCRIPTION
def literal_eye(pixels, tau):
    height, width = len(pixels), len(pixels[0])
    d = [[0] * width for _ in range(height)]
    for y in range(height):
        for x in range(width):
            rows = [r for r in range(y - 4, y + 5) if 0 <= r < height]
            columns = [c for c in range(x - 4, x + 5) if 0 <= c < width]
            total = sum(pixels[r][c] for r in rows for c in columns)
            q = math.floor(65536 / (len(rows) * len(columns)) + 0.5)
            d[y][x] = pixels[y][x] - ((total * q + 32768) >> 16)

    even = dict(zip(range(-8, 9), [1, 2, 0, -9, -24, -26, 0, 43, 64, 43, 0, -26, -24, -9, 0, 2, 1]))
    odd = dict(zip(range(-8, 9), [0, -2, -7, -9, 0, 26, 50, 43, 0, -43, -50, -26, 0, 9, 7, 2, 0]))
    c = [[0] * width for _ in range(height)]
    s = [[0] * width for _ in range(height)]
    for y in range(height):
        for x in range(width):
            taps = [i for i in range(-8, 9) if 0 <= x + i < width]
            c[y][x] = max(-255, min(255, (sum(d[y][x + i] * even[i] for i in taps) + 128) >> 8))
            s[y][x] = max(-255, min(255, (sum(d[y][x + i] * odd[i] for i in taps) + 128) >> 8))

    rho2 = [[0] * width for _ in range(height)]
    reliable = [[False] * width for _ in range(height)]
    for y in range(height):
        def at(values, x):
            return values[y][x] if 0 <= x < width else 0
        for x in range(width):
            rho2[y][x] = c[y][x] ** 2 + s[y][x] ** 2
            n = c[y][x] * (at(s, x + 1) - at(s, x - 1)) - s[y][x] * (at(c, x + 1) - at(c, x - 1))
            e = 256 * n - 362 * rho2[y][x]
            reliable[y][x] = abs(e) * 256 < tau * 362 * rho2[y][x]
    return c, s, rho2, reliable


def literal_divide(num, den, steps):
    remainder, quotient = num, 0
    for _ in range(steps):
        remainder *= 2
        bit = remainder >= den
        remainder -= den if bit else 0
        quotient = 2 * quotient + bit
    return quotient


def literal_frame(left, right, width_words, base_words, tau, lanes):
    width = 16 * min(max(width_words, 2), 240)
    base = 16 * min(base_words, 12)
    cl, sl, rho2l, rell = literal_eye(left, tau)
    cr, sr, rho2r, relr = literal_eye(right, tau)
    words = []
    for y in range(len(left)):
        for x in range(width):
            kept = None
            for lane in range(lanes):
                xr = x - base - 8 * lane
                if xr < 0:
                    continue
                re = cl[y][x] * cr[y][xr] + sl[y][x] * sr[y][xr]
                im = cl[y][x] * sr[y][xr] - sl[y][x] * cr[y][xr]
                swap = abs(im) > abs(re)
                num, den = (abs(re), abs(im)) if swap else (abs(im), abs(re))
                q = literal_divide(num, max(den, 1), 16)
                i, f = q // 64, q % 64
                atan = [math.floor(math.atan(j / 1024) * 4096 / math.pi + 0.5) for j in (i, i + 1)]
                mag = [math.floor(1024 * math.sqrt(1 + (j / 1024) ** 2) + 0.5) - 1024 for j in (i, i + 1)]
                a = 64 * atan[0] + f * (atan[1] - atan[0])
                a = 131072 - a if swap else a
                a = 262144 - a if re < 0 else a
                a = -a if im < 0 else a
                g = 64 * mag[0] + f * (mag[1] - mag[0])
                m = den + ((den * g) >> 16) if den else 0
                total = rho2l[y][x] + rho2r[y][xr]
                score = max(0, total - 2 * m)
                if rell[y][x] and relr[y][xr] and (kept is None or score < kept[1]):
                    kept = (lane, score, 16 * (base + 8 * lane) + ((a + 2048) >> 12), total)

            word = (x == 0 and y == 0) << 28 | (x == width - 1 and y == len(left) - 1) << 29 | (x == width - 1) << 30
            if kept is not None:
                lane, score, disp, total = kept
                conf = 255 - literal_divide(min(score, total), total, 8)
                word |= 1 << 31 | lane << 24 | conf << 16 | disp & 0xFFFF
            words.append(word)
    return words


def test_matches_a_literal_transcription_on_small_frames():
    rng = np.random.default_rng(4)
    for trial in range(9):
        height = int(rng.integers(1, 11))
        width_words = int(rng.choice([0, 2, 3]))
        base_words = int(rng.choice([0, 1, 2, 13]))
        tau = int(rng.choice([0, 20, 64, 255]))
        lanes = int(rng.integers(3, 8))
        width = 16 * max(width_words, 2)
        if trial % 3 == 0:
            left = rng.integers(0, 256, (height, width))
            right = rng.integers(0, 256, (height, width))
        else:
            texture = scenes.Texture(height, width, trial)
            shift = rng.uniform(-4, 16 * min(base_words, 12) + 8 * lanes)
            left, right = scenes.constant_pair(texture, width, shift, contrast=40 * (trial % 3))
        expected = literal_frame(left.tolist(), right.tolist(), width_words, base_words, tau, lanes)
        assert model.run_frame(left, right, width_words, base_words, tau, lanes) == expected, trial


# COMMITTED CASES
def test_committed_cases_match_the_generator():
    generator = Path(__file__).resolve().parent / "cases" / "gen_cases.py"
    run = subprocess.run([sys.executable, str(generator), "--check"], capture_output=True, text=True)
    assert run.returncode == 0, run.stdout + run.stderr
