#!/usr/bin/env python3
"""Prediction and SATD of one (candidate, 4x4 block) pair, written from the
specification's formulas, and the stimulus generator of the ims_lanes
testbench."""

import argparse
import os
import random
import re
import sys

ANGLES = [32, 29, 26, 23, 20, 18, 16, 14, 12, 10, 8, 6, 4, 3, 2, 1, 0,
          -1, -2, -3, -4, -6, -8, -10, -12, -14, -16, -18, -20, -23, -26,
          -29, -32]

FIXED_MODES = [0, 1, 50, 18, 66, 2, 54, 14, 48, 20, 60, 8, 45, 23, 57, 11,
               52, 16, 41, 27, 63, 5, 37, 31]

DISTANCES = [1, 2, 4]
VIEW_LENGTHS = [129, 66, 68]


def pred_angle(mode):
    return ANGLES[mode - 2] if mode <= 34 else ANGLES[66 - mode]


def inv_angle(angle):
    value = 16384 / angle
    magnitude = int(abs(value) + 0.5)
    return magnitude if value > 0 else -magnitude


def smoothed(mode, size, line):
    if line != 0 or mode == 1:
        return False
    if mode == 0:
        return True
    threshold = {8: 14, 16: 2, 32: 0, 64: 0}[size]
    return min(abs(mode - 50), abs(mode - 18)) > threshold


def line_arrays(view, size, line):
    """top[k] and left[k] for k = -d .. 2S-1 from the view, smoothed where
    the rule says so for the caller."""
    d = DISTANCES[line]
    top = {k: view['top'][line][k + d] for k in range(-d, 2 * size)}
    left = {k: view['left'][line][k + d] for k in range(-d, 2 * size)}
    return top, left


def smooth_line(top, left, size, d):
    sequence = [left[k] for k in range(2 * size - 1, -d - 1, -1)]
    sequence += [top[k] for k in range(-d + 1, 2 * size)]
    out = list(sequence)
    for i in range(1, len(sequence) - 1):
        out[i] = (sequence[i - 1] + 2 * sequence[i] + sequence[i + 1] + 2) >> 2
    corner = 2 * size - 1 + d
    new_left = {}
    new_top = {}
    for k in range(-d, 2 * size):
        new_left[k] = out[corner - (k + d)]
        new_top[k] = out[corner + (k + d)]
    return new_top, new_left


def predict(view, size, mode, line, bx, by):
    """Sixteen predicted samples of block (bx, by), indexed [row][column]."""
    d = DISTANCES[line]
    log2s = size.bit_length() - 1
    top, left = line_arrays(view, size, line)
    if smoothed(mode, size, line):
        top, left = smooth_line(top, left, size, d)
    pred = [[0] * 4 for _ in range(4)]
    for r in range(4):
        for c in range(4):
            x = 4 * bx + c
            y = 4 * by + r
            if mode == 0:
                value = ((size - 1 - y) * top[x] + (y + 1) * left[size]
                         + (size - 1 - x) * left[y] + (x + 1) * top[size]
                         + size) >> (log2s + 1)
            elif mode == 1:
                value = view['dc'][line]
            else:
                angle = pred_angle(mode)
                if mode >= 34:
                    main, side, u, v = top, left, x, y
                else:
                    main, side, u, v = left, top, y, x

                def sample(k):
                    if k > 2 * size - 1:
                        k = 2 * size - 1
                    if k < -d:
                        rr = k + d
                        return side[-d + ((rr * inv_angle(angle) + 256) >> 9)]
                    return main[k]

                t = (v + d) * angle
                i = t >> 5
                f = t & 31
                value = ((32 - f) * sample(u + i) + f * sample(u + i + 1)
                         + 16) >> 5
            pred[r][c] = value
    return pred


def block_cost(orig, pred):
    hadamard = [[1, 1, 1, 1], [1, 1, -1, -1], [1, -1, -1, 1], [1, -1, 1, -1]]
    residual = [[orig[r][c] - pred[r][c] for c in range(4)] for r in range(4)]
    rows = [[sum(hadamard[i][k] * residual[k][j] for k in range(4))
             for j in range(4)] for i in range(4)]
    coeff = [[sum(rows[i][k] * hadamard[j][k] for k in range(4))
              for j in range(4)] for i in range(4)]
    return sum(abs(v) for line in coeff for v in line) >> 1


def block_features(size, mode, line, bx, by):
    """Cases of the prediction rules that one block exercises."""
    features = {'size{}'.format(size), 'line{}'.format(line)}
    if mode == 0:
        return features | {'planar'}
    if mode == 1:
        return features | {'dc'}
    d = DISTANCES[line]
    angle = pred_angle(mode)
    features.add('angle{}'.format('+' if angle > 0 else '-' if angle < 0 else '0'))
    if smoothed(mode, size, line):
        features.add('smoothed')
    for r in range(4):
        for c in range(4):
            u, v = (4 * bx + c, 4 * by + r) if mode >= 34 else (4 * by + r, 4 * bx + c)
            i = ((v + d) * angle) >> 5
            for k in (u + i, u + i + 1):
                if k > 2 * size - 1:
                    features.add('clamped')
                if k < -d:
                    features.add('projected' if abs(angle) >= 10 else 'projected_small')
    return features


def line_dc(view, size, line):
    d = DISTANCES[line]
    total = sum(view['top'][line][k + d] + view['left'][line][k + d]
                for k in range(size))
    return (total + size) >> (size.bit_length())


# STIMULUS

def read_lanes(pkg_path):
    with open(pkg_path) as handle:
        text = handle.read()
    found = re.search(r'localparam\s+int\s+LANES\s*=\s*(\d+)\s*;', text)
    if not found:
        sys.exit('LANES not found in ' + pkg_path)
    return int(found.group(1))


def random_view(rng, style):
    view = {'top': [], 'left': [], 'dc': []}
    for length in VIEW_LENGTHS:
        for name in ('top', 'left'):
            if style == 'flat':
                level = rng.randrange(256)
                view[name].append([level] * length)
            elif style == 'ramp':
                start = rng.randrange(256)
                step = rng.choice([-3, -1, 1, 2])
                view[name].append([max(0, min(255, start + step * i))
                                   for i in range(length)])
            else:
                view[name].append([rng.randrange(256) for _ in range(length)])
        # top[-d] and left[-d] are the same corner sample
        view['left'][-1][0] = view['top'][-1][0]
    return view


def candidates(rng, size, lanes):
    slots = lanes // 2
    far = lanes // 8
    fixed = slots - far
    far_lines = size < 64 and rng.random() < 0.8
    picks = []
    used = set()
    base = rng.randrange(4)
    for j in range(fixed):
        if rng.random() < 0.5:
            mode = FIXED_MODES[(4 * j + base) % len(FIXED_MODES)]
        else:
            mode = rng.randrange(67)
        while (mode, 0) in used:
            mode = rng.randrange(67)
        used.add((mode, 0))
        picks.append((mode, 0))
    for j in range(far):
        if far_lines:
            line = rng.choice([1, 2])
            mode = rng.randrange(1, 67)
        else:
            line = 0
            mode = rng.randrange(67)
        while (mode, line) in used or (line != 0 and mode == 0):
            mode = rng.randrange(1, 67)
        used.add((mode, line))
        picks.append((mode, line))
    return picks


def issue_order(rng, size, lanes, picks):
    """List of (slot, bx, by) with candidates finishing in slot order and the
    first candidate finishing at least 24 cycles after the CU's first issue."""
    count = size // 4
    blocks = [(bx, by) for by in range(count) for bx in range(count)]
    slots = len(picks)
    issue_cycles = 16 // lanes
    style = rng.choice(['block', 'candidate', 'fixed_first', 'mixed'])
    orders = {j: rng.sample(blocks, len(blocks)) for j in range(slots)}
    order = []
    if style == 'candidate':
        for j in range(slots):
            order += [(j, bx, by) for bx, by in orders[j]]
    elif style == 'fixed_first':
        far = lanes // 8
        for group in (range(slots - far), range(slots - far, slots)):
            for n in range(len(blocks)):
                order += [(j,) + orders[j][n] for j in group]
    elif style == 'mixed':
        pending = {j: list(orders[j]) for j in range(slots)}
        while any(pending.values()):
            live = [j for j in range(slots) if pending[j]]
            j = rng.choice(live[:3])
            # a later slot never takes the last block of an earlier one
            if len(pending[j]) == 1 and any(pending[k] for k in range(j)):
                j = min(k for k in range(slots) if pending[k])
            order.append((j,) + pending[j].pop(0))
    else:
        for n in range(len(blocks)):
            order += [(j,) + orders[j][n] for j in range(slots)]
    first_last = min(i for i, (j, _, _) in enumerate(order)
                     if all(o[0] != j for o in order[i + 1:]))
    if first_last * issue_cycles < 24:
        order = []
        for n in range(len(blocks)):
            order += [(j,) + orders[j][n] for j in range(slots)]
    return order


def hex_value(value, width):
    return format(value, '0{}x'.format((width + 3) // 4))


def view_word(view, line, name):
    value = 0
    for i, sample in enumerate(view[name][line]):
        value |= sample << (8 * i)
    return value


def exhaustive_plan(lanes):
    """(size, candidates) of CUs that put every mode on every size and line."""
    slots = lanes // 2
    plan = []
    for size in (8, 16, 32, 64):
        for line in ((0,) if size == 64 else (0, 1, 2)):
            modes = list(range(67)) if line == 0 else list(range(1, 67))
            for first in range(0, len(modes), slots):
                group = modes[first:first + slots]
                spare = [mode for mode in modes if mode not in group]
                group += spare[:slots - len(group)]
                plan.append((size, [(mode, line) for mode in group]))
    return plan


def generate(args):
    rng = random.Random(args.seed)
    lanes = args.lanes or read_lanes(args.pkg)
    issue_cycles = 16 // lanes
    os.makedirs(args.out, exist_ok=True)
    stim = []
    views = []
    costs = []
    ranks = []
    listing = []
    coverage = {}
    sizes = [8, 16, 32, 64]
    plan = exhaustive_plan(lanes) if args.exhaustive else [None] * args.cus
    for cu, planned in enumerate(plan):
        if planned:
            size, picks = planned
        else:
            size = rng.choices(sizes, weights=[5, 4, 2, 1])[0]
            if args.max_size:
                size = min(size, args.max_size)
        style = rng.choices(['random', 'flat', 'ramp'], weights=[6, 1, 2])[0]
        if planned:
            style = 'random'
        view = random_view(rng, style)
        view['dc'] = [line_dc(view, size, line) if line == 0 or size < 64
                      else rng.randrange(256) for line in range(3)]
        views.append(view)
        if not planned:
            picks = candidates(rng, size, lanes)
        order = issue_order(rng, size, lanes, picks)
        totals = [0] * len(picks)
        for n, (j, bx, by) in enumerate(order):
            mode, line = picks[j]
            if style == 'flat' or rng.random() < 0.3:
                base = predict(view, size, mode, line, bx, by)
                orig = [[max(0, min(255, base[r][c] + rng.randrange(-6, 7)))
                         for c in range(4)] for r in range(4)]
            else:
                orig = [[rng.randrange(256) for _ in range(4)]
                        for _ in range(4)]
            pred = predict(view, size, mode, line, bx, by)
            cost = block_cost(orig, pred)
            listing.append('{} cu {} slot {} mode {} line {} size {} bx {} by {} '
                           'cost {}'.format(len(costs), cu, j, mode, line, size,
                                            bx, by, cost))
            costs.append(cost)
            totals[j] += cost
            for feature in block_features(size, mode, line, bx, by):
                coverage[feature] = coverage.get(feature, 0) + 1
            first = all(o[0] != j for o in order[:n])
            last = all(o[0] != j for o in order[n + 1:])
            orig_word = 0
            for r in range(4):
                for c in range(4):
                    orig_word |= orig[r][c] << (8 * (4 * r + c))
            stim.append(dict(valid=1, first=int(first), last=int(last),
                             cu_last=int(n == len(order) - 1), slot=j,
                             mode=mode, line=line,
                             size=size.bit_length() - 4, bx=bx, by=by,
                             orig=orig_word, cu=cu))
            for _ in range(issue_cycles - 1):
                stim.append(None)
            if rng.random() < args.gap:
                for _ in range(rng.randrange(1, 4) * issue_cycles):
                    stim.append(None)
        ranked = sorted(range(len(picks)), key=lambda j: (totals[j], j))
        for r in range(6):
            if r < len(ranked):
                j = ranked[r]
                ranks.append((totals[j], picks[j][0], picks[j][1], j))
            else:
                ranks.append(((1 << 21) - 1, 0, 0, 0))
        if rng.random() < args.gap:
            for _ in range(rng.randrange(1, 30)):
                stim.append(None)
    for _ in range(40):
        stim.append(None)

    with open(os.path.join(args.out, 'lanes_stim.hex'), 'w') as handle:
        for entry in stim:
            if entry is None:
                handle.write(hex_value(0, 176) + '\n')
                continue
            word = entry['orig']
            word |= entry['by'] << 128
            word |= entry['bx'] << 132
            word |= entry['size'] << 136
            word |= entry['line'] << 138
            word |= entry['mode'] << 140
            word |= entry['slot'] << 147
            word |= entry['cu_last'] << 150
            word |= entry['last'] << 151
            word |= entry['first'] << 152
            word |= entry['valid'] << 153
            word |= entry['cu'] << 154
            handle.write(hex_value(word, 176) + '\n')
    with open(os.path.join(args.out, 'lanes_view.hex'), 'w') as handle:
        for view in views:
            for line in range(3):
                handle.write(hex_value(view_word(view, line, 'top'), 1032) + '\n')
                handle.write(hex_value(view_word(view, line, 'left'), 1032) + '\n')
            dc = view['dc'][0] | view['dc'][1] << 8 | view['dc'][2] << 16
            handle.write(hex_value(dc, 1032) + '\n')
    with open(os.path.join(args.out, 'lanes_cost.hex'), 'w') as handle:
        for cost in costs:
            handle.write(hex_value(cost, 16) + '\n')
    with open(os.path.join(args.out, 'lanes_rank.hex'), 'w') as handle:
        for cost, mode, line, slot in ranks:
            word = cost | mode << 21 | line << 28 | slot << 30
            handle.write(hex_value(word, 36) + '\n')
    with open(os.path.join(args.out, 'lanes_blocks.txt'), 'w') as handle:
        handle.write('\n'.join(listing) + '\n')
    with open(os.path.join(args.out, 'lanes_meta.hex'), 'w') as handle:
        for value in (len(stim), len(views), len(costs), len(ranks), lanes):
            handle.write(hex_value(value, 32) + '\n')
    print('lanes_model: {} cycles, {} CUs, {} blocks, LANES {}'.format(
        len(stim), len(views), len(costs), lanes))
    print('lanes_model: blocks by case: ' + ', '.join(
        '{} {}'.format(name, coverage[name]) for name in sorted(coverage)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--out', required=True)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--cus', type=int, default=40)
    parser.add_argument('--lanes', type=int, choices=[8, 16])
    parser.add_argument('--pkg', default=os.path.join(
        os.path.dirname(os.path.abspath(__file__)), '..', '..', 'rtl',
        'ims_pkg.sv'))
    parser.add_argument('--gap', type=float, default=0.05)
    parser.add_argument('--max-size', type=int, choices=[8, 16, 32, 64])
    parser.add_argument('--exhaustive', action='store_true',
                        help='every mode on every size, line and block')
    generate(parser.parse_args())


if __name__ == '__main__':
    main()
