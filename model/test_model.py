import sys
import tempfile
import traceback
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import ims_model as model                                   # noqa: E402
from case_files import case_texts, read_case                # noqa: E402
from ims_model import Availability, Candidate, Line         # noqa: E402

TESTS = []


def test(function):
    TESTS.append(function)
    return function


# HELPERS

def make_line(size, distance, top, left, corner):
    samples = ([left(k) for k in range(2 * size - 1, -distance, -1)] + [corner]
               + [top(k) for k in range(-distance + 1, 2 * size)])
    return Line(size, distance, np.array(samples, dtype=np.int64))


def sample(x, y):
    return (7 * x + 3 * y) % 251


def test_plane(width=64, height=64):
    ys, xs = np.mgrid[0:height, 0:width]
    return sample(xs, ys).astype(np.int64)


def line_of(figures, size=8, distance=1, x0=16, y0=16):
    source = model.SampleSource(test_plane(), None, 0)
    return model.reference_line(source, x0, y0, size, distance, figures)


def flat_picture(width, height, value, far=True):
    rows = -(-height // 128)
    return model.Picture(np.full((height, width), value), np.full((rows, width), value), far)


# PACKAGE

@test
def lanes_are_read_from_the_package():
    with tempfile.TemporaryDirectory() as folder:
        path = Path(folder) / "pkg.sv"
        path.write_text("package p;\n  localparam int LANES = 8;   // lanes\nendpackage\n")
        assert model.read_lanes(path) == 8
        path.write_text("localparam int LANES = 16;\n")
        assert model.read_lanes(path) == 16
        for text in ("localparam int LANES = 12;\n", "localparam int SLOTS = 32;\n"):
            path.write_text(text)
            try:
                model.read_lanes(path)
            except ValueError:
                continue
            raise AssertionError(f"accepted {text!r}")
    assert model.read_lanes() in (8, 16)


@test
def tables_agree_with_the_package():
    import re
    text = model.PACKAGE.read_text()
    fixed = dict(re.findall(r"(\d+): fixed_mode = 7'd(\d+);", text))
    spare = dict(re.findall(r"(\d+): spare_mode = 7'd(\d+);", text))
    assert [int(fixed[str(s)]) for s in range(24)] == list(model.FIXED_MODES)
    assert [int(spare[str(k)]) for k in range(8)] == list(model.SPARE_MODES)
    checked = 0
    for modes, sign, value in re.findall(r"((?:7'd\d+,? ?)+): pred_angle = (-?)7'sd(\d+);", text):
        for mode in re.findall(r"7'd(\d+)", modes):
            assert model.pred_angle(int(mode)) == int(sign + value), mode
            checked += 1
    assert checked == 63                               # 18 and 50 take the default


@test
def angles_and_inverse_angles_follow_vvc():
    expected = {2: 32, 8: 16, 14: 4, 18: 0, 20: -2, 27: -14, 31: -23, 34: -32,
                37: -23, 45: -6, 50: 0, 57: 10, 60: 16, 63: 23, 66: 32}
    for mode, angle in expected.items():
        assert model.pred_angle(mode) == angle, mode
    inverse = {-1: -16384, -2: -8192, -3: -5461, -4: -4096, -6: -2731, -8: -2048,
               -10: -1638, -12: -1365, -14: -1170, -16: -1024, -18: -910, -20: -819,
               -23: -712, -26: -630, -29: -565, -32: -512}
    for angle, value in inverse.items():
        assert model.inverse_angle(angle) == value, angle


# CU ORDER

@test
def ctu_order_is_bottom_up_z_order():
    order = model.CTU_ORDER
    assert len(order) == 340
    assert order[:5] == [(0, 0, 8), (8, 0, 8), (0, 8, 8), (8, 8, 8), (0, 0, 16)]
    assert order[20] == (0, 0, 32)
    assert order[84] == (0, 0, 64)
    assert order[85] == (64, 0, 8)
    assert order[169] == (64, 0, 64)
    assert order[254] == (0, 64, 64)
    assert order[339] == (64, 64, 64)


# AVAILABILITY FIGURES

@test
def figures_at_the_picture_corner_and_z_order():
    W = H = 256
    assert model.availability(0, 0, 8, W, H) == Availability(False, False, 0, 0)
    # below-left unit (0, 1) comes after unit (1, 0)
    assert model.availability(8, 0, 8, W, H) == Availability(True, False, 0, 0)
    # above-right unit (1, 0) comes before unit (0, 1)
    assert model.availability(0, 8, 8, W, H) == Availability(False, True, 8, 0)
    # unit (2, 0) and unit (0, 2) both come after unit (1, 1)
    assert model.availability(8, 8, 8, W, H) == Availability(True, True, 0, 0)
    # unit (2, 1) above-right of unit (1, 2) comes before it, unit (0, 3) below-left after
    assert model.availability(8, 16, 8, W, H) == Availability(True, True, 8, 0)
    # 16x16 at (16, 16): above-right (32, 0) is later, below-left (0, 32) is later
    assert model.availability(16, 16, 16, W, H) == Availability(True, True, 0, 0)
    # 16x16 at (16, 0) of the picture's top row
    assert model.availability(16, 0, 16, W, H) == Availability(True, False, 0, 0)
    # 16x16 at (0, 16): above-right (16, 0) is earlier
    assert model.availability(0, 16, 16, W, H) == Availability(False, True, 16, 0)
    # 8x8 at (24, 8): below-left (16, 16) is the later 16x16 area
    assert model.availability(24, 8, 8, W, H) == Availability(True, True, 0, 0)
    # 8x8 at (8, 24): below-left unit (0, 4) is later, above-right (16, 16) is later
    assert model.availability(8, 24, 8, W, H) == Availability(True, True, 0, 0)
    # 8x8 at (16, 8): below-left unit (1, 2) is later, above-right unit (3, 0) is earlier
    assert model.availability(16, 8, 8, W, H) == Availability(True, True, 8, 0)
    # 8x8 at (32, 8): below-left unit (3, 2) and above-right unit (5, 0) are both earlier
    assert model.availability(32, 8, 8, W, H) == Availability(True, True, 8, 8)


@test
def figures_at_quadrant_and_ctu_edges():
    W = H = 256
    # 16x16 at (48, 16): above-right lies in quadrant 1, later
    assert model.availability(48, 16, 16, W, H).above_right == 0
    # 64x64 quadrant 2: above-right is quadrant 1, earlier
    assert model.availability(0, 64, 64, W, H) == Availability(False, True, 64, 0)
    # 64x64 quadrant 1: below-left is quadrant 2, later
    assert model.availability(64, 0, 64, W, H) == Availability(True, False, 0, 0)
    # 64x64 quadrant 3 of CTU (0, 0): above-right in the next CTU, below-left in the next CTU row
    assert model.availability(64, 64, 64, W, H) == Availability(True, True, 0, 0)
    # 32x32 at (96, 32): above-right in the next CTU
    assert model.availability(96, 32, 32, W, H).above_right == 0
    # CTU (1, 1) top row: above-right from the row above, below-left from the left CTU
    assert model.availability(128, 128, 16, W, H) == Availability(True, True, 16, 16)
    # top row, right column of a CTU: the row above reaches into the next CTU
    assert model.availability(112, 128, 16, W, H).above_right == 16
    # below-left reaching the next CTU row
    assert model.availability(128, 96, 32, W, H).below_left == 0
    # left CTU below-left inside the CTU row
    assert model.availability(128, 64, 32, W, H).below_left == 32


@test
def figures_clip_at_the_picture_edges():
    # W - x0 - S on the CTU's top row
    assert model.availability(112, 128, 16, 128, 256).above_right == 0
    assert model.availability(112, 128, 16, 136, 256).above_right == 8
    # below the top row, an earlier area that is partly outside
    assert model.availability(0, 64, 64, 104, 256).above_right == 40
    assert model.availability(16, 8, 8, 24, 64).above_right == 0
    # H - y0 - S from the left CTU
    assert model.availability(128, 64, 32, 256, 120).below_left == 24
    assert model.availability(128, 64, 32, 256, 96).below_left == 0
    # below-left earlier in Z order but below the picture
    assert model.availability(32, 8, 8, 64, 16).below_left == 0
    assert model.availability(32, 8, 8, 64, 24).below_left == 8
    # above_avail and left_avail on the picture's first row and column
    assert model.availability(0, 128, 8, 256, 256) == Availability(False, True, 8, 0)
    assert model.availability(128, 0, 8, 256, 256) == Availability(True, False, 0, 8)


def sample_available(x, y, x0, y0, width, height):
    cx, cy = x0 - x0 % 128, y0 - y0 % 128
    if not (0 <= x < width and 0 <= y < height):
        return False
    if y == cy - 1:
        return True
    if x < cx and cy <= y < cy + 128:
        return True
    if cx <= x < cx + 128 and cy <= y < cy + 128:
        return model.z_index(x, y) < model.z_index(x0, y0)
    return False


@test
def figures_match_the_sample_rule():
    checked = 0
    for width, height in ((200, 136), (136, 64), (320, 136), (8, 8), (384, 56), (256, 256)):
        for cy in range(0, height, 128):
            for cx in range(0, width, 128):
                for x0, y0, size in model.ctu_cus(cx, cy, width, height):
                    figures = model.availability(x0, y0, size, width, height)
                    distances = (1,) if y0 == cy or size == 64 else (1, 2, 4)
                    for d in distances:
                        mask = model.line_availability(size, d, figures)
                        for k in range(-d, 2 * size):
                            top = model.top_position(size, d, k)
                            left = model.left_position(size, d, k)
                            assert mask[top] == sample_available(x0 + k, y0 - d, x0, y0, width, height), \
                                (width, height, x0, y0, size, d, "top", k)
                            assert mask[left] == sample_available(x0 - d, y0 + k, x0, y0, width, height), \
                                (width, height, x0, y0, size, d, "left", k)
                            checked += 2
    assert checked > 100000


# SUBSTITUTION

@test
def line_sequence_order():
    line = make_line(8, 2, lambda k: 1000 + k, lambda k: 2000 + k, 7)
    assert line.samples[0] == 2015 and line.samples[-1] == 1015
    assert line.samples.size == 4 * 8 + 2 * 2 - 1
    assert line.left(-2) == 7 and line.top(-2) == 7
    assert line.left(-1) == 1999 and line.top(-1) == 999


@test
def substitution_nothing_available():
    line = line_of(Availability(False, False, 0, 0))
    assert (line.samples == 128).all()


@test
def substitution_everything_available():
    line = line_of(Availability(True, True, 8, 8))
    for k in range(-1, 16):
        assert line.top(k) == sample(16 + k, 15)
        assert line.left(k) == sample(15, 16 + k)


@test
def substitution_left_only():
    line = line_of(Availability(True, False, 0, 0))
    for k in range(0, 8):
        assert line.left(k) == sample(15, 16 + k)
    for k in range(8, 16):
        assert line.left(k) == sample(15, 23)          # before the first available, left[7]
    assert line.left(-1) == sample(15, 16)             # corner takes left[0]
    for k in range(0, 16):
        assert line.top(k) == sample(15, 16)


@test
def substitution_left_with_below_left():
    line = line_of(Availability(True, False, 0, 8))
    for k in range(0, 16):
        assert line.left(k) == sample(15, 16 + k)
    for k in range(-1, 16):
        assert line.top(k) == sample(15, 16)


@test
def substitution_above_only():
    line = line_of(Availability(False, True, 8, 0))
    for k in range(0, 16):
        assert line.top(k) == sample(16 + k, 15)
    for k in range(-1, 16):
        assert line.left(k) == sample(16, 15)          # everything before top[0] takes it


@test
def substitution_above_without_above_right():
    line = line_of(Availability(False, True, 0, 0))
    for k in range(0, 8):
        assert line.top(k) == sample(16 + k, 15)
    for k in range(8, 16):
        assert line.top(k) == sample(23, 15)           # takes top[7]
    for k in range(-1, 16):
        assert line.left(k) == sample(16, 15)


@test
def substitution_partial_counts():
    line = line_of(Availability(True, True, 8, 8), size=16, x0=16, y0=16)
    for k in range(-1, 24):
        assert line.top(k) == sample(16 + k, 15)
        assert line.left(k) == sample(15, 16 + k)
    for k in range(24, 32):
        assert line.top(k) == sample(16 + 23, 15)
        assert line.left(k) == sample(15, 16 + 23)


@test
def substitution_far_line_corner():
    both = line_of(Availability(True, True, 8, 8), distance=2)
    assert both.left(-2) == sample(14, 14)
    assert both.left(-1) == sample(14, 15)
    assert both.top(-1) == sample(15, 14)
    left_only = line_of(Availability(True, False, 0, 0), distance=2)
    for value in (left_only.left(-1), left_only.left(-2), left_only.top(-1), left_only.top(5)):
        assert value == sample(14, 16)                 # left[0] of line 2
    above_only = line_of(Availability(False, True, 0, 0), distance=4)
    for value in (above_only.left(-3), above_only.left(-4), above_only.top(-3), above_only.left(9)):
        assert value == sample(16, 12)                 # top[0] of line 4


@test
def substitution_single_run_in_the_middle():
    samples = np.array([9, 9, 5, 6, 9, 7, 9, 9])
    available = np.array([0, 0, 1, 1, 0, 1, 0, 0], dtype=bool)
    assert list(model.substitute(samples, available)) == [5, 5, 5, 6, 6, 7, 7, 7]


# SMOOTHING

@test
def smoothing_filter():
    assert list(model.smooth(np.array([0, 4, 8, 0, 100]))) == [0, 4, 5, 27, 100]
    assert list(model.smooth(np.array([0, 0, 2, 0, 0]))) == [0, 1, 1, 1, 0]
    line = make_line(8, 1, lambda k: 40, lambda k: 0, 80)
    smoothed = model.smooth(line.samples)
    assert smoothed[0] == 0 and smoothed[-1] == 40
    assert smoothed[model.left_position(8, 1, -1)] == (0 + 160 + 40 + 2) >> 2
    assert smoothed[model.top_position(8, 1, 0)] == (80 + 80 + 40 + 2) >> 2


@test
def smoothing_rule_per_size():
    for size in (8, 16, 32, 64):
        assert model.smoothing_applies(0, size)
        assert not model.smoothing_applies(1, size)
        assert not model.smoothing_applies(18, size)
        assert not model.smoothing_applies(50, size)
    assert [m for m in range(2, 67) if model.smoothing_applies(m, 8)] == [2, 3, 33, 34, 35, 65, 66]
    assert model.smoothing_applies(14, 16) and model.smoothing_applies(15, 16)
    assert not model.smoothing_applies(16, 16) and not model.smoothing_applies(52, 16)
    assert model.smoothing_applies(54, 16) and not model.smoothing_applies(48, 16)
    assert model.smoothing_applies(17, 32) and model.smoothing_applies(51, 64)


@test
def smoothing_is_chosen_per_candidate():
    raw = make_line(8, 1, lambda k: 100, lambda k: 100, 100)
    smoothed = make_line(8, 1, lambda k: 200, lambda k: 200, 200)
    far = make_line(8, 2, lambda k: 50, lambda k: 50, 50)
    lines = [raw, far]
    cases = [((0, 0), 200), ((1, 0), 100), ((66, 0), 200), ((34, 0), 200), ((5, 0), 100),
             ((50, 0), 100), ((66, 1), 50), ((1, 1), 50)]
    for (mode, line), value in cases:
        assert (model.predict(mode, line, lines, smoothed) == value).all(), (mode, line)


# PREDICTION

@test
def planar():
    line = make_line(8, 1, lambda k: 100 if k < 8 else (200 if k == 8 else 7),
                     lambda k: 50 if k < 8 else (0 if k == 8 else 7), 7)
    pred = model.predict_planar(line)
    assert pred[0, 0] == 78
    assert pred[7, 7] == 100
    assert pred[5, 3] == 75
    assert pred[0, 7] == 144
    assert pred[7, 0] == 34


@test
def dc_per_line():
    assert model.dc_value(make_line(8, 2, lambda k: 10 + k if k < 8 else 255,
                                    lambda k: 20 if k < 8 else 255, 255)) == 17
    assert model.dc_value(make_line(8, 4, lambda k: 40, lambda k: 41, 0)) == 41
    assert model.dc_value(make_line(8, 1, lambda k: 0, lambda k: 255, 0)) == 128
    assert model.dc_value(make_line(16, 1, lambda k: 3 if k < 16 else 0,
                                    lambda k: 4 if k < 16 else 0, 0)) == (48 + 64 + 16) >> 5


@test
def far_line_dc_uses_its_own_line():
    plane = np.zeros((64, 64), dtype=np.int64)
    x0 = y0 = 16
    plane[y0 - 1, x0:x0 + 8] = 10
    plane[y0 - 2, x0:x0 + 8] = 20
    plane[y0 - 4, x0:x0 + 8] = 40
    plane[y0:y0 + 8, x0 - 1] = 50
    plane[y0:y0 + 8, x0 - 2] = 60
    plane[y0:y0 + 8, x0 - 4] = 80
    plane[y0:y0 + 8, x0:x0 + 8] = 30
    source = model.SampleSource(plane, None, 0)
    figures = Availability(True, True, 8, 8)
    candidates = model.evaluate_cu(source, plane[y0:y0 + 8, x0:x0 + 8], x0, y0, 8, figures,
                                   True, [1, 50, 18, 46, 54], 16)
    by_slot = {c.slot: c for c in candidates}
    # DC means 30, 40 and 60, residuals 0, -10 and -30 over four blocks
    assert (by_slot[1].mode, by_slot[1].line, by_slot[1].cost) == (1, 0, 0)
    assert (by_slot[24].mode, by_slot[24].line, by_slot[24].cost) == (1, 1, 320)
    assert (by_slot[28].mode, by_slot[28].line, by_slot[28].cost) == (1, 2, 960)


@test
def angular_positive_vertical():
    ramp = make_line(8, 1, lambda k: 4 * k + 20, lambda k: 0, 16)
    pred = model.predict_angular(ramp, 60)
    assert list(pred[0]) == [4 * x + 22 for x in range(8)]
    assert list(pred[1]) == [4 * x + 24 for x in range(8)]
    assert list(pred[2]) == [4 * x + 26 for x in range(8)]

    steps = make_line(8, 1, lambda k: 32 * k if k >= 0 else 0, lambda k: 0, 0)
    pred = model.predict_angular(steps, 57)
    assert (pred[0, 0], pred[2, 0], pred[3, 0]) == (10, 30, 40)

    diagonal = make_line(8, 1, lambda k: 100 + k, lambda k: 0, 99)
    pred = model.predict_angular(diagonal, 66)
    for y in range(8):
        for x in range(8):
            assert pred[y, x] == 101 + x + y


@test
def angular_index_clamp():
    line = make_line(8, 4, lambda k: 100 + k, lambda k: 0, 96)
    pred = model.predict_angular(line, 66)
    assert pred[0, 0] == 104
    assert pred[7, 3] == 114
    assert pred[7, 5] == 115
    assert pred[7, 7] == 115


@test
def angular_pure_directions():
    line = make_line(8, 1, lambda k: 100 + k, lambda k: 50 + k, 0)
    assert (model.predict_angular(line, 50) == 100 + np.arange(8)[None, :]).all()
    assert (model.predict_angular(line, 18) == 50 + np.arange(8)[:, None]).all()


@test
def angular_positive_horizontal():
    line = make_line(8, 1, lambda k: 0, lambda k: 200 - k, 0)
    pred = model.predict_angular(line, 2)
    assert pred[3, 2] == 194
    assert pred[7, 7] == 185


@test
def angular_negative_with_projection():
    line = make_line(8, 1, lambda k: 100 + k, lambda k: 50 + k, 99)
    pred = model.predict_angular(line, 34)
    assert pred[1, 3] == 101
    assert pred[2, 2] == 99
    assert pred[3, 0] == 52
    assert pred[7, 1] == 55

    far = make_line(8, 4, lambda k: 100 + k, lambda k: 50 + k, 96)
    pred = model.predict_angular(far, 34)
    assert pred[3, 0] == 49                            # left[-1] through the projection
    assert pred[0, 0] == 96                            # M[-4] is the corner
    assert pred[0, 1] == 97                            # top[-3]


@test
def angular_negative_fractional():
    values = {5: 60, 6: 100}
    vertical = make_line(8, 1, lambda k: 64 if k == 7 else 0, lambda k: values.get(k, 0), 0)
    pred = model.predict_angular(vertical, 37)
    assert pred[7, 0] == 90
    assert pred[0, 7] == 18
    horizontal = make_line(8, 1, lambda k: values.get(k, 0), lambda k: 0, 0)
    assert model.predict_angular(horizontal, 31)[0, 7] == 90


@test
def projected_index_stays_on_the_line():
    for mode in range(19, 50):
        angle = model.pred_angle(mode)
        inverse = model.inverse_angle(angle)
        for size in model.SIZES:
            for d in model.DISTANCES:
                for across in range(size):
                    t = (across + d) * angle
                    for along in range(size):
                        for k in (along + (t >> 5), along + (t >> 5) + 1):
                            if k < -d:
                                projected = -d + (((k + d) * inverse + 256) >> 9)
                                assert -d <= projected <= 2 * size - 1, (mode, size, d, k)
                model.angular_taps(mode, size, d)


# COST

@test
def hadamard_block_costs():
    zero = np.zeros((4, 4), dtype=np.int64)
    assert model.satd(zero, zero) == 0
    assert model.satd(np.full((4, 4), 5), zero) == 40
    impulse = zero.copy()
    impulse[2, 1] = 3
    assert model.satd(impulse, zero) == 24
    assert model.satd(np.full((4, 4), 255), zero) == 2040
    assert model.satd(zero, np.full((4, 4), 255)) == 2040


@test
def hadamard_maximum():
    signs = np.array([[1, 1, 1, 1], [1, -1, 1, -1], [1, 1, -1, -1], [1, -1, -1, 1]])
    original = np.where(signs > 0, 255, 0)
    prediction = np.where(signs > 0, 0, 255)
    assert model.satd(original, prediction) == 8160
    tiled_original = np.tile(original, (16, 16))
    tiled_prediction = np.tile(prediction, (16, 16))
    assert model.satd(tiled_original, tiled_prediction) == 2088960
    assert 2088960 < 1 << 21

    rng = np.random.RandomState(5)
    residual = rng.randint(-255, 256, (200, 4, 4))
    coefficients = signs @ residual @ signs.T
    assert (np.abs(coefficients).sum(axis=(1, 2)) % 2 == 0).all()
    assert (model.block_costs(residual)[:, 0, 0] <= 8160).all()


@test
def cu_cost_sums_its_blocks():
    residual = np.zeros((8, 8), dtype=np.int64)
    residual[0:4, 0:4] = 1
    residual[0:4, 4:8] = 2
    residual[4:8, 0:4] = -3
    residual[4:8, 4:8] = 4
    assert model.satd(residual, np.zeros((8, 8))) == 8 + 16 + 24 + 32


# CANDIDATE SLOTS

@test
def slot_tables():
    mpms = [7, 8, 9, 10, 11]
    table = model.slot_table(16, True, mpms)
    assert len(table) == 32
    assert table[:6] == [(0, 0), (1, 0), (50, 0), (18, 0), (66, 0), (2, 0)]
    assert table[23] == (31, 0)
    assert table[24:] == [(7, 1), (8, 1), (9, 1), (10, 1), (7, 2), (8, 2), (9, 2), (10, 2)]
    assert model.slot_table(16, False, mpms)[24:] == [(m, 0) for m in (34, 42, 26, 58, 10, 46, 22, 62)]

    table = model.slot_table(8, True, mpms)
    assert len(table) == 16
    assert table[11] == (8, 0)
    assert table[12:] == [(7, 1), (8, 1), (7, 2), (8, 2)]
    assert model.slot_table(8, False, mpms)[12:] == [(34, 0), (42, 0), (26, 0), (58, 0)]

    for lanes in (8, 16):
        for far in (False, True):
            table = model.slot_table(lanes, far, model.derive_mpms(0, 0))
            assert len(set(table)) == len(table)


# MPM DERIVATION

@test
def mpm_equal_angular():
    assert model.derive_mpms(50, 50) == [50, 49, 51, 48, 52]
    assert model.derive_mpms(2, 2) == [2, 65, 3, 64, 4]
    assert model.derive_mpms(66, 66) == [66, 65, 3, 64, 4]


@test
def mpm_two_angular():
    assert model.derive_mpms(18, 19) == [18, 19, 17, 20, 16]
    assert model.derive_mpms(19, 18) == [19, 18, 17, 20, 16]
    assert model.derive_mpms(2, 66) == [2, 66, 3, 65, 4]
    assert model.derive_mpms(66, 4) == [66, 4, 5, 65, 6]
    assert model.derive_mpms(50, 48) == [50, 48, 49, 47, 51]
    assert model.derive_mpms(10, 40) == [10, 40, 9, 11, 39]
    assert model.derive_mpms(40, 10) == [40, 10, 9, 11, 39]


@test
def mpm_one_angular():
    assert model.derive_mpms(0, 34) == [34, 33, 35, 32, 36]
    assert model.derive_mpms(34, 1) == [34, 33, 35, 32, 36]
    assert model.derive_mpms(1, 2) == [2, 65, 3, 64, 4]


@test
def mpm_no_angular():
    for left, above in ((0, 0), (0, 1), (1, 0), (1, 1)):
        assert model.derive_mpms(left, above) == [1, 50, 18, 46, 54]
    table = model.slot_table(16, True, model.derive_mpms(0, 0))
    assert table[24:] == [(1, 1), (50, 1), (18, 1), (46, 1), (1, 2), (50, 2), (18, 2), (46, 2)]
    assert model.slot_table(8, True, model.derive_mpms(0, 0))[12:] == [(1, 1), (50, 1), (1, 2), (50, 2)]


@test
def mpm_neighbour_positions():
    mode_map = np.arange(256).reshape(16, 16) % 67
    assert model.neighbour_modes(mode_map, 136, 16, 8) == (mode_map[2, 0], mode_map[1, 1])
    assert model.neighbour_modes(mode_map, 128, 0, 16) == (mode_map[1, 15], 0)
    assert model.neighbour_modes(mode_map, 0, 136, 8) == (0, mode_map[0, 0])
    assert model.neighbour_modes(mode_map, 0, 128, 8) == (0, 0)
    assert model.neighbour_modes(mode_map, 64, 64, 64) == (mode_map[15, 7], mode_map[7, 15])


@test
def mode_map_holds_the_latest_ranked_cu():
    rng = np.random.RandomState(11)
    picture = model.Picture(rng.randint(0, 1024, (128, 256)), rng.randint(0, 1024, (1, 256)))
    results = model.search_detail([picture], 16)
    by_cu = {(r.x0, r.y0, r.size): r for r in results}
    best = {key: r.ranked[0].mode for key, r in by_cu.items()}
    # left of CTU 1 is column 127, last covered by CTU 0's quadrant 1 64x64 CU
    assert by_cu[(128, 0, 8)].neighbours == (best[(64, 0, 64)], 0)
    # (8, 8): left unit (0, 1) and above unit (1, 0) from the 8x8 CUs before it
    assert by_cu[(8, 8, 8)].neighbours == (best[(0, 8, 8)], best[(8, 0, 8)])
    # (16, 16) 8x8: left and above units were last covered by 16x16 CUs
    assert by_cu[(16, 16, 8)].neighbours == (best[(0, 16, 16)], best[(16, 0, 16)])
    # (0, 64) 64x64: above unit (7, 7) last covered by quadrant 0's 64x64 CU
    assert by_cu[(0, 64, 64)].neighbours == (0, best[(0, 0, 64)])
    for r in results:
        assert r.mpms == model.derive_mpms(*r.neighbours)


# RANKING AND THE CU LIST

@test
def ranking_ties_go_by_slot():
    costs = [9, 5, 5, 7, 5, 3, 9, 9, 7, 5]
    candidates = [Candidate(slot, 2 + slot, 0, cost) for slot, cost in enumerate(costs)]
    ranked = model.rank(list(reversed(candidates)))
    assert [c.slot for c in ranked] == [5, 1, 2, 4, 9, 3]
    equal = [Candidate(slot, 2 + slot, 0, 100) for slot in range(32)]
    assert [c.slot for c in model.rank(equal[::-1])] == [0, 1, 2, 3, 4, 5]


@test
def list_word_layout():
    ranked = [Candidate(2, 50, 0, 1000), Candidate(3, 18, 0, 1000), Candidate(24, 1, 1, 1001),
              Candidate(28, 66, 2, 1127), Candidate(5, 2, 0, 1128), Candidate(30, 34, 0, 5000)]
    word = model.pack_word(ranked, 152, 168, 16, False, True)
    expected = (50 | 18 << 9 | (1 | 1 << 7) << 18 | (66 | 2 << 7) << 27 | 2 << 36 | 34 << 45
                | 1000 << 54 | 0 << 75 | 1 << 82 | 127 << 89 | 127 << 96 | 127 << 103
                | 3 << 110 | 5 << 114 | 1 << 118 | 0 << 120 | 1 << 121)
    assert word == expected
    assert word == 0x0254FFFFFE040000FA04402A12042432
    fields = model.unpack_word(word)
    assert fields["diffs"] == [0, 1, 127, 127, 127]
    assert (fields["x"], fields["y"], fields["size"], fields["zero"]) == (24, 40, 16, 0)

    top = [Candidate(0, 0, 0, 2088960)] + [Candidate(s, s, 0, 2088960) for s in range(1, 6)]
    word = model.pack_word(top, 64, 64, 64, True, False)
    assert (word >> 54) & 0x1FFFFF == 2088960
    assert (word >> 118) & 3 == 3 and (word >> 120) & 3 == 1 and word >> 122 == 0


# WHOLE PICTURES

@test
def constant_picture_without_references():
    words = model.search([flat_picture(8, 8, 400)], 16)
    # all references 128, residual -28: 224 a block, every slot ties
    expected = (0 | 1 << 9 | 50 << 18 | 18 << 27 | 66 << 36 | 2 << 45 | 896 << 54
                | 1 << 120 | 1 << 121)
    assert words == [expected]


@test
def second_picture_gets_the_first_flag():
    words = model.search([flat_picture(8, 8, 400), flat_picture(16, 8, 512)], 16)
    assert len(words) == 3
    assert [(w >> 120) & 1 for w in words] == [1, 1, 0]
    assert [(w >> 121) & 1 for w in words] == [1, 0, 1]
    assert (words[2] >> 54) & 0x1FFFFF == 0


@test
def cus_outside_the_picture_are_skipped():
    results = model.search_detail([flat_picture(200, 136, 300), flat_picture(136, 64, 300, False),
                                   flat_picture(8, 8, 300)], 16)
    counts = [sum(r.picture == p for r in results) for p in range(3)]
    assert counts == [551, 178, 1]
    for r in results:
        width, height = ((200, 136), (136, 64), (8, 8))[r.picture]
        assert r.x0 + r.size <= width and r.y0 + r.size <= height
    last = [(r.picture, r.x0, r.y0, r.size) for r in results if (r.word >> 121) & 1]
    assert last == [(0, 64, 64, 64), (0, 192, 120, 8), (0, 120, 128, 8), (0, 192, 128, 8),
                    (1, 64, 0, 64), (1, 128, 56, 8), (2, 0, 0, 8)]
    ctu_1 = [r for r in results if r.picture == 0 and r.ctu == (128, 0)]
    assert len(ctu_1) == 186
    assert (ctu_1[0].x0, ctu_1[0].y0, ctu_1[0].size) == (128, 0, 8)


@test
def far_lines_only_below_the_ctu_top_row():
    results = model.search_detail([flat_picture(136, 136, 300), flat_picture(64, 64, 300, False)], 16)
    for r in results:
        expected = r.picture == 0 and r.y0 % 128 != 0 and r.size != 64
        assert r.far == expected, (r.picture, r.x0, r.y0, r.size)
        lines = {c.line for c in r.candidates[24:]}
        assert lines == ({1, 2} if expected else {0})


@test
def top_row_reads_the_returned_row():
    luma = np.zeros((136, 8), dtype=np.int64)
    luma[128:136] = 800
    recon = np.array([[0] * 8, [0] * 8])
    returned = recon.copy()
    returned[0] = 803
    # the returned row gives 200 everywhere, the original row 127 would give 0
    for rows, cost in ((returned, 0), (recon, 6400)):
        results = model.search_detail([model.Picture(luma, rows, True)], 16)
        cu = [r for r in results if (r.x0, r.y0) == (0, 128)][0]
        assert cu.figures == Availability(False, True, 0, 0)
        assert cu.ranked[0].cost == cost


@test
def pictures_do_not_depend_on_earlier_ones():
    # every map read hits a unit that the same picture has written
    rng = np.random.RandomState(4)
    first = model.Picture(rng.randint(0, 1024, (136, 264)), rng.randint(0, 1024, (2, 264)))
    second = model.Picture(rng.randint(0, 1024, (200, 144)), rng.randint(0, 1024, (2, 144)))
    alone = model.search([second], 16)
    after = model.search([first, second], 16)
    assert after[-len(alone):] == alone


@test
def list_words_are_consistent():
    rng = np.random.RandomState(3)
    picture = model.Picture(rng.randint(0, 1024, (136, 136)), rng.randint(0, 1024, (2, 136)))
    for lanes in (8, 16):
        for r in model.search_detail([picture], lanes):
            assert len(r.candidates) == 2 * lanes
            fields = model.unpack_word(r.word)
            assert fields["zero"] == 0
            assert fields["modes"] == [c.mode for c in r.ranked]
            assert fields["lines"] == [c.line for c in r.ranked]
            costs = sorted(c.cost for c in r.candidates)[:6]
            assert fields["cost"] == costs[0]
            assert fields["diffs"] == [min(c - costs[0], 127) for c in costs[1:]]


# CASE FILES

@test
def case_files_round_trip():
    rng = np.random.RandomState(8)
    pictures = [model.Picture(rng.randint(0, 1024, (136, 200)), rng.randint(0, 1024, (2, 200)), True),
                model.Picture(rng.randint(0, 1024, (64, 136)), rng.randint(0, 1024, (1, 136)), False)]
    words = [[1, 2 << 120], [3]]
    texts = case_texts(pictures, words)
    meta = [int(v, 16) for v in texts["meta.hex"].split()]
    assert meta == [2, 200, 136, 1, 1700, 50, 2, 136, 64, 0, 544, 17, 1]
    luma = [int(v, 16) for v in texts["luma.hex"].split()]
    assert [i for i, v in enumerate(luma) if v >> 161 & 1] == [0, 1700]
    assert sum(v >> 160 & 1 for v in luma) == 4 + 2
    first = luma[0]
    assert first & 0x3FF == pictures[0].luma[0, 0]
    assert first >> 10 * 7 & 0x3FF == pictures[0].luma[1, 3]
    assert luma[16] & 0x3FF == pictures[0].luma[4, 0]
    assert len(texts["luma.hex"].splitlines()[0]) == 42
    recon = [int(v, 16) for v in texts["recon.hex"].split()]
    assert recon[26] >> 30 & 0x3FF == pictures[0].recon[1, 8 + 3]
    with tempfile.TemporaryDirectory() as folder:
        for name, text in texts.items():
            (Path(folder) / name).write_text(text)
        read_pictures, read_words = read_case(folder)
    assert read_words == [1, 2 << 120, 3]
    for written, read in zip(pictures, read_pictures):
        assert (written.luma == read.luma).all() and (written.recon == read.recon).all()
        assert written.far_lines == read.far_lines


def main():
    passed = failed = 0
    for function in TESTS:
        try:
            function()
        except Exception:
            failed += 1
            print(f"FAIL {function.__name__}")
            traceback.print_exc()
        else:
            passed += 1
            print(f"pass {function.__name__}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
