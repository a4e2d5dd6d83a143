import argparse
import re
import sys
from dataclasses import dataclass
from fractions import Fraction
from functools import lru_cache
from pathlib import Path

import numpy as np

REPOSITORY = Path(__file__).resolve().parent.parent
PACKAGE = REPOSITORY / "rtl" / "ims_pkg.sv"

CTU = 128
UNIT = 8
SIZES = (8, 16, 32, 64)
DISTANCES = (1, 2, 4)          # line index 0, 1, 2
PLANAR = 0
DC = 1
MID_SAMPLE = 128
DIFF_LIMIT = 127
LISTED = 6

# SLOT TABLES
FIXED_MODES = (0, 1, 50, 18, 66, 2, 54, 14,
               48, 20, 60, 8, 45, 23, 57, 11,
               52, 16, 41, 27, 63, 5, 37, 31)
SPARE_MODES = (34, 42, 26, 58, 10, 46, 22, 62)

# VVC intraPredAngle, indexed by the distance of a mode from 18 or 50
ANGLE_STEPS = (0, 1, 2, 3, 4, 6, 8, 10, 12, 14, 16, 18, 20, 23, 26, 29, 32)

# Smoothing threshold on min(|m - 50|, |m - 18|)
SMOOTHING_THRESHOLD = {8: 14, 16: 2, 32: 0, 64: 0}


def read_lanes(path=PACKAGE):
    text = Path(path).read_text()
    found = re.findall(r"localparam\s+int\s+LANES\s*=\s*(\d+)\s*;", text)
    if len(found) != 1:
        raise ValueError(f"{path}: expected one 'localparam int LANES = N;', found {len(found)}")
    lanes = int(found[0])
    if lanes not in (8, 16):
        raise ValueError(f"{path}: LANES = {lanes}, the model supports 16 and 8")
    return lanes


def pred_angle(mode):
    if mode <= 18:
        return ANGLE_STEPS[18 - mode]
    if mode <= 34:
        return -ANGLE_STEPS[mode - 18]
    if mode <= 50:
        return -ANGLE_STEPS[50 - mode]
    return ANGLE_STEPS[mode - 50]


def inverse_angle(angle):
    exact = Fraction(16384, angle)
    magnitude = int(abs(exact) + Fraction(1, 2))
    return magnitude if exact > 0 else -magnitude


# PICTURES

@dataclass
class Picture:
    luma: np.ndarray           # (height, width), 10-bit samples
    recon: np.ndarray          # (CTU rows, width), 10-bit bottom line of each CTU row
    far_lines: bool = True

    @property
    def width(self):
        return self.luma.shape[1]

    @property
    def height(self):
        return self.luma.shape[0]


def check_picture(picture):
    width, height = picture.width, picture.height
    if width % 8 or height % 8 or not 8 <= width <= 4096 or not 8 <= height <= 65528:
        raise ValueError(f"picture size {width}x{height} is outside the specified range")
    rows = -(-height // CTU)
    if picture.recon.shape != (rows, width):
        raise ValueError(f"recon rows have shape {picture.recon.shape}, expected {(rows, width)}")


# CU ORDER

def _bottom_up(x, y, size):
    if size > UNIT:
        half = size // 2
        for dy, dx in ((0, 0), (0, half), (half, 0), (half, half)):
            yield from _bottom_up(x + dx, y + dy, half)
    yield (x, y, size)


def ctu_order():
    order = []
    for qy, qx in ((0, 0), (0, 64), (64, 0), (64, 64)):
        order.extend(_bottom_up(qx, qy, 64))
    return order


CTU_ORDER = ctu_order()


def ctu_cus(cx, cy, width, height):
    return [(cx + x, cy + y, size) for x, y, size in CTU_ORDER
            if cx + x + size <= width and cy + y + size <= height]


# AVAILABILITY

@dataclass(frozen=True)
class Availability:
    left: bool                 # left_avail
    above: bool                # above_avail
    above_right: int           # ar_count
    below_left: int            # bl_count


def z_index(x, y):
    column, row = (x % CTU) // UNIT, (y % CTU) // UNIT
    index = 0
    for bit in range(4):
        index |= ((column >> bit) & 1) << (2 * bit)
        index |= ((row >> bit) & 1) << (2 * bit + 1)
    return index


def availability(x0, y0, size, width, height):
    cx, cy = x0 - x0 % CTU, y0 - y0 % CTU
    here = z_index(x0, y0)

    if y0 == 0:
        above_right = 0
    elif y0 == cy:
        above_right = min(max(width - x0 - size, 0), size)
    elif x0 + size >= cx + CTU or z_index(x0 + size, y0 - size) > here:
        above_right = 0
    else:
        above_right = min(max(width - x0 - size, 0), size)

    if x0 == 0 or y0 + size >= cy + CTU:
        below_left = 0
    elif x0 - size >= cx and z_index(x0 - size, y0 + size) > here:
        below_left = 0
    else:
        below_left = min(max(height - y0 - size, 0), size)

    return Availability(x0 > 0, y0 > 0, above_right, below_left)


# REFERENCE LINES
# A line is held as one sequence from left[2S-1] through the corner to
# top[2S-1], the order that substitution and smoothing walk.

def left_position(size, distance, k):
    return 2 * size - 1 - k


def top_position(size, distance, k):
    return 2 * size - 1 + 2 * distance + k


@dataclass
class Line:
    size: int
    distance: int
    samples: np.ndarray

    def left(self, k):
        return self.samples[left_position(self.size, self.distance, k)]

    def top(self, k):
        return self.samples[top_position(self.size, self.distance, k)]


def line_length(size, distance):
    return 4 * size + 2 * distance - 1


@lru_cache(maxsize=None)
def line_offsets(size, distance):
    k_left = np.arange(2 * size - 1, -distance - 1, -1)
    k_top = np.arange(-distance + 1, 2 * size)
    dx = np.concatenate([np.full(k_left.size, -distance), k_top])
    dy = np.concatenate([k_left, np.full(k_top.size, -distance)])
    return dx, dy


def line_availability(size, distance, figures):
    k_left = np.arange(2 * size - 1, -distance - 1, -1)
    k_top = np.arange(-distance + 1, 2 * size)
    corner = figures.left and figures.above

    left = np.where(k_left >= size, (k_left - size) < figures.below_left,
                    np.where(k_left >= 0, figures.left, corner))
    top = np.where(k_top >= size, (k_top - size) < figures.above_right,
                   np.where(k_top >= 0, figures.above, corner))
    return np.concatenate([left, top]).astype(bool)


def substitute(samples, available):
    samples = np.asarray(samples, dtype=np.int64)
    available = np.asarray(available, dtype=bool)
    if not available.any():
        return np.full(samples.size, MID_SAMPLE, dtype=np.int64)

    # Each position takes the latest available one at or before it, and the
    # positions ahead of the first available one take that one.
    source = np.where(available, np.arange(samples.size), -1)
    source = np.maximum.accumulate(source)
    source[source < 0] = np.argmax(available)
    return samples[source]


def smooth(samples):
    smoothed = samples.copy()
    smoothed[1:-1] = (samples[:-2] + 2 * samples[1:-1] + samples[2:] + 2) >> 2
    return smoothed


def smoothing_applies(mode, size):
    if mode == PLANAR:
        return True
    if mode == DC:
        return False
    return min(abs(mode - 50), abs(mode - 18)) > SMOOTHING_THRESHOLD[size]


class SampleSource:
    """8-bit samples seen by the CUs of one CTU: original samples, and the
    returned reconstructed line on the row above the CTU."""

    def __init__(self, plane, row_above, cy):
        self.plane = plane
        self.row_above = row_above
        self.cy = cy

    def read(self, xs, ys, mask):
        height, width = self.plane.shape
        xs = np.where(mask, xs, 0)
        ys = np.where(mask, ys, 0)
        if (xs < 0).any() or (xs >= width).any() or (ys < 0).any() or (ys >= height).any():
            raise ValueError("an available reference sample lies outside the picture")
        values = self.plane[ys, xs]
        if self.row_above is not None:
            values = np.where(ys == self.cy - 1, self.row_above[xs], values)
        return np.where(mask, values, 0)


def reference_line(source, x0, y0, size, distance, figures):
    dx, dy = line_offsets(size, distance)
    available = line_availability(size, distance, figures)
    raw = source.read(x0 + dx, y0 + dy, available)
    return Line(size, distance, substitute(raw, available))


# PREDICTION
# Predictions are (S, S) arrays indexed [y, x].

def predict_planar(line):
    size = line.size
    shift = size.bit_length()
    k = np.arange(size)
    x = k[None, :]
    y = k[:, None]
    top = line.top(k)[None, :]
    left = line.left(k)[:, None]
    return ((size - 1 - y) * top + (y + 1) * line.left(size)
            + (size - 1 - x) * left + (x + 1) * line.top(size) + size) >> shift


def dc_value(line):
    k = np.arange(line.size)
    total = int(line.top(k).sum() + line.left(k).sum())
    return (total + line.size) >> line.size.bit_length()


def predict_dc(line):
    return np.full((line.size, line.size), dc_value(line), dtype=np.int64)


def main_positions(k, size, distance, angle, vertical):
    """Sequence positions of main array entries M[k], with the index clamp
    above 2S-1 and the projection of the side array below -d."""
    main_position = top_position if vertical else left_position
    side_position = left_position if vertical else top_position

    k = np.minimum(k, 2 * size - 1)
    positions = main_position(size, distance, k)
    below = k < -distance
    if below.any():
        r = k + distance
        projected = -distance + ((r * inverse_angle(angle) + 256) >> 9)
        if (projected[below] < -distance).any() or (projected[below] > 2 * size - 1).any():
            raise ValueError("projected side index outside -d .. 2S-1")
        positions = np.where(below, side_position(size, distance, projected), positions)
    return positions


@lru_cache(maxsize=None)
def angular_taps(mode, size, distance):
    angle = pred_angle(mode)
    vertical = mode >= 34
    rows, columns = np.mgrid[0:size, 0:size]
    along, across = (columns, rows) if vertical else (rows, columns)

    t = (across + distance) * angle
    i = t >> 5
    f = t & 31
    first = main_positions(along + i, size, distance, angle, vertical)
    second = main_positions(along + i + 1, size, distance, angle, vertical)
    return first, second, f


def predict_angular(line, mode):
    first, second, f = angular_taps(mode, line.size, line.distance)
    samples = line.samples
    return ((32 - f) * samples[first] + f * samples[second] + 16) >> 5


# COST

HADAMARD = np.array([[1, 1, 1, 1],
                     [1, -1, 1, -1],
                     [1, 1, -1, -1],
                     [1, -1, -1, 1]], dtype=np.int64)


def block_costs(residual):
    """4x4 Hadamard SATD of every block of (..., S, S) residuals, as (..., S/4, S/4)."""
    residual = np.asarray(residual, dtype=np.int64)
    *lead, height, width = residual.shape
    blocks = residual.reshape(*lead, height // 4, 4, width // 4, 4)
    blocks = np.moveaxis(blocks, -3, -2)
    coefficients = HADAMARD @ blocks @ HADAMARD.T
    return np.abs(coefficients).sum(axis=(-2, -1)) >> 1


def satd(original, predictions):
    residual = np.asarray(original, dtype=np.int64) - np.asarray(predictions, dtype=np.int64)
    return block_costs(residual).sum(axis=(-2, -1))


# CANDIDATE SLOTS

def slot_table(lanes, far, mpms):
    """(mode, line index) of every global slot of a CU."""
    slots = 2 * lanes
    far_slots = slots // 4
    far_mpms = far_slots // 2
    table = [(FIXED_MODES[slot], 0) for slot in range(slots - far_slots)]
    for k in range(far_slots):
        if far:
            table.append((mpms[k % far_mpms], 1 if k < far_mpms else 2))
        else:
            table.append((SPARE_MODES[k], 0))
    return table


# MPM DERIVATION

def unit_of(x, y):
    return (y % CTU) // UNIT, (x % CTU) // UNIT


def neighbour_modes(mode_map, x0, y0, size):
    cy = y0 - y0 % CTU
    left = PLANAR if x0 == 0 else int(mode_map[unit_of(x0 - 1, y0 + size - 1)])
    above = PLANAR if y0 - 1 < cy else int(mode_map[unit_of(x0 + size - 1, y0 - 1)])
    return left, above


def derive_mpms(left, above):
    """The five non-planar MPMs of VVC for neighbour modes A (left) and B (above)."""
    a, b = min(left, above), max(left, above)
    if left == above and left > DC:
        return [left, 2 + (left + 61) % 64, 2 + (left - 1) % 64,
                2 + (left + 60) % 64, 2 + left % 64]
    if left != above and a > DC:
        if b - a == 1:
            rest = [2 + (a + 61) % 64, 2 + (b - 1) % 64, 2 + (a + 60) % 64]
        elif b - a >= 62:
            rest = [2 + (a - 1) % 64, 2 + (b + 61) % 64, 2 + a % 64]
        elif b - a == 2:
            rest = [2 + (a - 1) % 64, 2 + (a + 61) % 64, 2 + (b - 1) % 64]
        else:
            rest = [2 + (a + 61) % 64, 2 + (a - 1) % 64, 2 + (b + 61) % 64]
        return [left, above] + rest
    if b > DC:
        return [b, 2 + (b + 61) % 64, 2 + (b - 1) % 64, 2 + (b + 60) % 64, 2 + b % 64]
    return [DC, 50, 18, 46, 54]


# RANKING AND THE CU LIST

@dataclass(frozen=True)
class Candidate:
    slot: int
    mode: int
    line: int
    cost: int


def rank(candidates):
    return sorted(candidates, key=lambda candidate: (candidate.cost, candidate.slot))[:LISTED]


def pack_word(ranked, x0, y0, size, first, last):
    word = 0
    for r, candidate in enumerate(ranked):
        word |= candidate.mode << (9 * r)
        word |= candidate.line << (9 * r + 7)
    best = ranked[0].cost
    word |= best << 54
    for r in range(1, LISTED):
        word |= min(ranked[r].cost - best, DIFF_LIMIT) << (75 + 7 * (r - 1))
    word |= ((x0 % CTU) // UNIT) << 110
    word |= ((y0 % CTU) // UNIT) << 114
    word |= SIZES.index(size) << 118
    word |= int(first) << 120
    word |= int(last) << 121
    return word


def unpack_word(word):
    return {
        "modes": [(word >> (9 * r)) & 0x7F for r in range(LISTED)],
        "lines": [(word >> (9 * r + 7)) & 0x3 for r in range(LISTED)],
        "cost": (word >> 54) & 0x1FFFFF,
        "diffs": [(word >> (75 + 7 * (r - 1))) & 0x7F for r in range(1, LISTED)],
        "x": ((word >> 110) & 0xF) * UNIT,
        "y": ((word >> 114) & 0xF) * UNIT,
        "size": SIZES[(word >> 118) & 0x3],
        "first": (word >> 120) & 1,
        "last": (word >> 121) & 1,
        "zero": word >> 122,
    }


# SEARCH

@dataclass
class CuResult:
    picture: int
    ctu: tuple                 # (cx, cy) in samples
    x0: int
    y0: int
    size: int
    figures: Availability
    far: bool
    neighbours: tuple          # (A, B)
    mpms: list
    candidates: list           # every slot, in slot order
    ranked: list
    word: int


def predict(mode, line_index, lines, smoothed):
    if mode == PLANAR:
        return predict_planar(smoothed)
    if mode == DC:
        return predict_dc(lines[line_index])
    if line_index == 0 and smoothing_applies(mode, lines[0].size):
        return predict_angular(smoothed, mode)
    return predict_angular(lines[line_index], mode)


def evaluate_cu(source, original, x0, y0, size, figures, far, mpms, lanes):
    distances = DISTANCES if far else DISTANCES[:1]
    lines = [reference_line(source, x0, y0, size, d, figures) for d in distances]
    smoothed = Line(size, 1, smooth(lines[0].samples))

    table = slot_table(lanes, far, mpms)
    predictions = np.stack([predict(mode, line, lines, smoothed) for mode, line in table])
    costs = satd(original, predictions)
    return [Candidate(slot, mode, line, int(cost))
            for slot, ((mode, line), cost) in enumerate(zip(table, costs))]


def search_detail(pictures, lanes=None):
    """Every listed CU of the pictures in list order, with its candidates and costs."""
    lanes = read_lanes() if lanes is None else lanes
    mode_map = np.full((CTU // UNIT, CTU // UNIT), PLANAR, dtype=np.int64)
    results = []

    for index, picture in enumerate(pictures):
        check_picture(picture)
        width, height = picture.width, picture.height
        plane = np.asarray(picture.luma, dtype=np.int64) >> 2
        recon = np.asarray(picture.recon, dtype=np.int64) >> 2
        first = True

        for cy in range(0, height, CTU):
            row_above = recon[cy // CTU - 1] if cy > 0 else None
            source = SampleSource(plane, row_above, cy)
            for cx in range(0, width, CTU):
                cus = ctu_cus(cx, cy, width, height)
                for number, (x0, y0, size) in enumerate(cus):
                    figures = availability(x0, y0, size, width, height)
                    far = picture.far_lines and y0 != cy and size != 64
                    neighbours = neighbour_modes(mode_map, x0, y0, size)
                    mpms = derive_mpms(*neighbours)
                    original = plane[y0:y0 + size, x0:x0 + size]

                    candidates = evaluate_cu(source, original, x0, y0, size, figures, far, mpms, lanes)
                    ranked = rank(candidates)
                    last = number == len(cus) - 1
                    word = pack_word(ranked, x0, y0, size, first, last)

                    y_unit, x_unit = unit_of(x0, y0)
                    mode_map[y_unit:y_unit + size // UNIT, x_unit:x_unit + size // UNIT] = ranked[0].mode
                    results.append(CuResult(index, (cx, cy), x0, y0, size, figures, far,
                                            neighbours, mpms, candidates, ranked, word))
                    first = False
    return results


def search(pictures, lanes=None):
    """CU list words of the pictures, in list order."""
    return [result.word for result in search_detail(pictures, lanes)]


# DEBUG REPORT

def describe(result):
    figures = result.figures
    lines = [
        f"picture {result.picture} CTU ({result.ctu[0]}, {result.ctu[1]}) "
        f"CU ({result.x0}, {result.y0}) size {result.size} word {result.word:032x}",
        f"  left_avail {int(figures.left)} above_avail {int(figures.above)} "
        f"ar_count {figures.above_right} bl_count {figures.below_left} far {int(result.far)}",
        f"  A {result.neighbours[0]} B {result.neighbours[1]} MPMs {result.mpms}",
        "  slot mode line cost",
    ]
    for candidate in result.candidates:
        lines.append(f"  {candidate.slot:4d} {candidate.mode:4d} {candidate.line:4d} {candidate.cost:7d}")
    ranked = ", ".join(f"{c.mode}/{c.line}/{c.cost}" for c in result.ranked)
    lines.append(f"  ranked (mode/line/cost): {ranked}")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Print the candidates and costs of listed CUs of a test case.")
    parser.add_argument("case", help="test case folder (tests/cases/<case>)")
    parser.add_argument("word", type=int, help="index of the first list word to describe")
    parser.add_argument("count", type=int, nargs="?", default=1)
    parser.add_argument("--lanes", type=int, choices=(8, 16))
    arguments = parser.parse_args()

    sys.path.insert(0, str(Path(__file__).resolve().parent))
    from case_files import read_case

    pictures, expected = read_case(arguments.case)
    results = search_detail(pictures, arguments.lanes)
    for result in results[arguments.word:arguments.word + arguments.count]:
        print(describe(result))
    if [result.word for result in results] != expected:
        print("note: the model's words differ from the case's list.hex")


if __name__ == "__main__":
    main()
