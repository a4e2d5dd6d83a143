#!/usr/bin/env python3
import argparse
import sys

LINES = (1, 2, 4)


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


# PICTURES

def quadrants(width, height, cx, cy):
    for q in range(4):
        qx = cx + 64 * (q & 1)
        qy = cy + 64 * (q >> 1)
        if qx < width and qy < height:
            yield q, qx, qy


def ctus(width, height):
    for cy in range(0, height, 128):
        for cx in range(0, width, 128):
            yield cx, cy


def beat_positions(width, height):
    for cx, cy in ctus(width, height):
        for _, qx, qy in quadrants(width, height, cx, cy):
            for y in range(qy, min(qy + 64, height), 4):
                for x in range(qx, min(qx + 64, width), 4):
                    yield x, y


def load_case(folder):
    meta = read_hex(folder + "/meta.hex")
    luma = read_hex(folder + "/luma.hex")
    recon = read_hex(folder + "/recon.hex")
    pictures = []
    luma_at = 0
    recon_at = 0
    for index in range(meta[0]):
        width, height, far, luma_count, recon_count, list_count = meta[1 + 6 * index:7 + 6 * index]
        image = [[0] * width for _ in range(height)]
        for x, y in beat_positions(width, height):
            word = luma[luma_at]
            luma_at += 1
            for r in range(4):
                for c in range(4):
                    image[y + r][x + c] = ((word >> (10 * (4 * r + c))) & 0x3FF) >> 2
        rows = []
        for _ in range((height + 127) // 128):
            row = []
            for _ in range(width // 8):
                word = recon[recon_at]
                recon_at += 1
                row.extend(((word >> (10 * i)) & 0x3FF) >> 2 for i in range(8))
            rows.append(row)
        pictures.append(dict(width=width, height=height, far=far, image=image, recon=rows,
                             list_count=list_count))
    return pictures


# CU ORDER AND FIGURES

def zorder_bottom_up(qx, qy):
    for z32 in range(4):
        for z16 in range(4):
            for z8 in range(4):
                yield (qx + 32 * (z32 & 1) + 16 * (z16 & 1) + 8 * (z8 & 1),
                       qy + 32 * (z32 >> 1) + 16 * (z16 >> 1) + 8 * (z8 >> 1), 8)
            yield qx + 32 * (z32 & 1) + 16 * (z16 & 1), qy + 32 * (z32 >> 1) + 16 * (z16 >> 1), 16
        yield qx + 32 * (z32 & 1), qy + 32 * (z32 >> 1), 32
    yield qx, qy, 64


def morton(ux, uy):
    value = 0
    for bit in range(4):
        value |= ((ux >> bit) & 1) << (2 * bit)
        value |= ((uy >> bit) & 1) << (2 * bit + 1)
    return value


def clip(value, size):
    return max(0, min(value, size))


def figures(pic, cx, cy, x, y, size):
    width, height = pic["width"], pic["height"]
    xc, yc = x - cx, y - cy
    left = x > 0
    above = y > 0
    here = morton(xc // 8, yc // 8)
    if y == 0:
        ar = 0
    elif yc == 0:
        ar = clip(width - x - size, size)
    elif xc + size >= 128 or morton((xc + size) // 8, (yc - size) // 8) > here:
        ar = 0
    else:
        ar = clip(width - x - size, size)
    if x == 0 or yc + size >= 128:
        bl = 0
    elif xc > 0 and morton((xc - size) // 8, (yc + size) // 8) > here:
        bl = 0
    else:
        bl = clip(height - y - size, size)
    return left, above, ar, bl


def cu_sequence(pictures):
    quadrant_index = 0
    for pic_index, pic in enumerate(pictures):
        first = True
        for cx, cy in ctus(pic["width"], pic["height"]):
            ctu_cus = []
            for q, qx, qy in quadrants(pic["width"], pic["height"], cx, cy):
                for x, y, size in zorder_bottom_up(qx, qy):
                    if x + size <= pic["width"] and y + size <= pic["height"]:
                        ctu_cus.append(dict(pic=pic_index, cx=cx, cy=cy, q=q, x=x, y=y, size=size,
                                            bank=quadrant_index % 2, first=first))
                        first = False
                quadrant_index += 1
            ctu_cus[-1]["last"] = True
            yield from ctu_cus


# REFERENCE BLOCKS

def reference_blocks(pic, cu, left, above, ar, bl):
    """Top-sourced blocks holding an available sample: {tag: (samples, mask)}."""
    cx, cy, x0, y0, size = cu["cx"], cu["cy"], cu["x"], cu["y"], cu["size"]
    qbx, qby = 16 * (cu["q"] & 1), 16 * (cu["q"] >> 1)
    corner = left and above
    blocks = {}

    def outside(bc, br):
        return not (qbx <= bc < qbx + 16 and qby <= br < qby + 16)

    def top_available(k):
        if k < 0:
            return corner
        if k < size:
            return above
        return k - size < ar

    def left_available(k):
        if k < 0:
            return corner
        if k < size:
            return left
        return k - size < bl

    def on_lines(dx, dy, corner_block):
        # dx, dy: distances left of x0 and above y0 (negative inside the CU)
        if corner_block:
            return (dy in LINES and dx <= dy) or (dx in LINES and dy <= dx)
        return dy in LINES or dx in LINES

    for side, count in ((0, size // 2 + 1), (1, size // 2)):
        for index in range(count):
            if side == 0:
                bc, br = (x0 - cx) // 4 - 1 + index, (y0 - cy) // 4 - 1
                available = corner if index == 0 else top_available(4 * (index - 1))
            else:
                bc, br = (x0 - cx) // 4 - 1, (y0 - cy) // 4 + index
                available = left_available(4 * index)
            if not outside(bc, br) or not available:
                continue
            bx, by = cx + 4 * bc, cy + 4 * br
            samples = []
            mask = []
            for r in range(4):
                for c in range(4):
                    sx, sy = bx + c, by + r
                    dx, dy = x0 - sx, y0 - sy
                    if br == -1:
                        value = pic["recon"][cy // 128 - 1][sx] if r == 3 and 0 <= sx < pic["width"] else 0
                        check = r < 3
                        if r == 3:
                            check = top_available(sx - x0) and -1 <= sx - x0 <= 2 * size - 1
                    else:
                        inside = 0 <= sx < pic["width"] and 0 <= sy < pic["height"]
                        value = pic["image"][sy][sx] if inside else 0
                        if side == 0 and index == 0:
                            check = on_lines(dx, dy, True) and corner
                        elif side == 0:
                            check = dy in LINES and dx >= -(2 * size - 1) and top_available(-dx)
                        else:
                            check = dx in LINES and left_available(-dy)
                    samples.append(value)
                    mask.append(check)
            blocks[(side << 6) | index] = (samples, mask)
    return blocks


# MPM

def mpm_list(a_mode, b_mode):
    low, high = min(a_mode, b_mode), max(a_mode, b_mode)
    if a_mode == b_mode and a_mode > 1:
        return [a_mode, 2 + (a_mode + 61) % 64, 2 + (a_mode - 1) % 64, 2 + (a_mode + 60) % 64, 2 + a_mode % 64]
    if a_mode > 1 and b_mode > 1:
        if high - low == 1:
            rest = [2 + (low + 61) % 64, 2 + (high - 1) % 64, 2 + (low + 60) % 64]
        elif high - low >= 62:
            rest = [2 + (low - 1) % 64, 2 + (high + 61) % 64, 2 + low % 64]
        elif high - low == 2:
            rest = [2 + (low - 1) % 64, 2 + (low + 61) % 64, 2 + (high - 1) % 64]
        else:
            rest = [2 + (low + 61) % 64, 2 + (low - 1) % 64, 2 + (high + 61) % 64]
        return [a_mode, b_mode] + rest
    if (a_mode > 1) != (b_mode > 1):
        return [high, 2 + (high + 61) % 64, 2 + (high - 1) % 64, 2 + (high + 60) % 64, 2 + high % 64]
    return [1, 50, 18, 46, 54]


# PARTITION MODEL RANKINGS
# These mirror entry_cost and the mode and line formulas of ims_top_part_model.sv.

def entry_cost(n, part, r):
    cost = 100 + (n * 37) % 900 + 6 * r + (n + 3 * part + r) % 4
    if r == 5 and n % 4 == 1:
        cost += 150
    return cost


def merged(n):
    entries = []
    for part in range(4):
        for r in range(6):
            entries.append((entry_cost(n, part, r), 4 * r + part,
                            (n * 13 + part * 29 + r * 7) % 67, (n + part + r) % 3))
    entries.sort()
    return entries[:6]


# EXPECTED STREAM

def expected(pictures):
    mode_map = {}
    for n, cu in enumerate(cu_sequence(pictures)):
        pic = pictures[cu["pic"]]
        cx, cy, x, y, size = cu["cx"], cu["cy"], cu["x"], cu["y"], cu["size"]
        xc, yc = x - cx, y - cy
        left, above, ar, bl = figures(pic, cx, cy, x, y, size)
        far = int(pic["far"] != 0 and yc != 0 and size != 64)
        blocks = reference_blocks(pic, cu, left, above, ar, bl)

        a_mode = 0 if x == 0 else mode_map[(((xc - 1) // 8) % 16, (yc + size - 1) // 8)]
        b_mode = 0 if yc == 0 else mode_map[((xc + size - 1) // 8, (yc - 1) // 8)]
        mpms = mpm_list(a_mode, b_mode)[:4]

        six = merged(n)
        for ux in range(xc // 8, (xc + size) // 8):
            for uy in range(yc // 8, (yc + size) // 8):
                mode_map[(ux, uy)] = six[0][2]
        word = 0
        for r, (cost, _, mode, line) in enumerate(six):
            word |= (mode | (line << 7)) << (9 * r)
            if r > 0:
                word |= min(cost - six[0][0], 127) << (75 + 7 * (r - 1))
        word |= six[0][0] << 54
        word |= (xc // 8) << 110
        word |= (yc // 8) << 114
        word |= {8: 0, 16: 1, 32: 2, 64: 3}[size] << 118
        word |= int(cu["first"]) << 120
        word |= int(cu.get("last", False)) << 121
        descriptor = (xc // 8, yc // 8, {8: 0, 16: 1, 32: 2, 64: 3}[size], cu["bank"], far,
                      int(left), int(above), ar // 8, bl // 8, len(blocks))
        yield dict(cu=cu, descriptor=descriptor, blocks=blocks,
                   mpm=sum(m << (7 * i) for i, m in enumerate(mpms)), word=word)


# COMPARE

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case")
    parser.add_argument("partlog")
    parser.add_argument("listlog")
    args = parser.parse_args()

    pictures = load_case(args.case)
    want = list(expected(pictures))

    descriptors = {}
    words = {}
    mpms = {}
    with open(args.partlog) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "D":
                descriptors[int(fields[1])] = tuple(int(f) for f in fields[2:])
            elif fields[0] == "R":
                words.setdefault(int(fields[1]), []).append((int(fields[2], 16), int(fields[3], 16)))
            elif fields[0] == "M":
                mpms[int(fields[1])] = int(fields[2], 16)
            else:
                raise ValueError("unparsed line in " + args.partlog + ": " + line)
    with open(args.listlog) as handle:
        listed = []
        for line in handle:
            fields = line.split()
            if len(fields) != 2 or fields[0] != "L":
                raise ValueError("unparsed line in " + args.listlog + ": " + line)
            listed.append(int(fields[1], 16))

    failures = []
    passed = 0

    def fail(text):
        if len(failures) < 30:
            print("MISS", text)
        failures.append(text)

    if len(descriptors) != len(want):
        fail(f"{len(descriptors)} descriptors, expected {len(want)}")
    if len(listed) != len(want):
        fail(f"{len(listed)} list words, expected {len(want)}")
    for n, item in enumerate(want):
        cu = item["cu"]
        where = f"CU {n} pic {cu['pic']} ({cu['x']},{cu['y']}) size {cu['size']}"
        # cu_ref_count carries the count modulo 64: a 64x64 CU with 65 words shows 1,
        # which no 64x64 CU can need
        expected_descriptor = item["descriptor"][:-1] + (item["descriptor"][-1] & 63,)
        if item["descriptor"][-1] > 65 or (item["descriptor"][-1] > 63 and cu["size"] != 64):
            fail(f"{where}: {item['descriptor'][-1]} reference words do not fit cu_ref_count")
        got = descriptors.get(n)
        if got != expected_descriptor:
            fail(f"{where}: descriptor {got}, expected {expected_descriptor}")
        else:
            passed += 1
        got_words = words.get(n, [])
        tags = [tag for tag, _ in got_words]
        if sorted(tags) != sorted(item["blocks"].keys()):
            fail(f"{where}: reference tags {sorted(tags)}, expected {sorted(item['blocks'].keys())}")
        else:
            passed += 1
        for tag, data in got_words:
            if tag not in item["blocks"]:
                continue
            samples, mask = item["blocks"][tag]
            bad = [i for i in range(16) if mask[i] and ((data >> (8 * i)) & 0xFF) != samples[i]]
            if bad:
                fail(f"{where}: reference word {tag:02x} differs at samples {bad}: "
                     f"{data:032x}, expected {[hex(s) for s in samples]}")
        if mpms.get(n) != item["mpm"]:
            fail(f"{where}: MPM list {mpms.get(n, 0):07x}, expected {item['mpm']:07x}")
        else:
            passed += 1
        if n < len(listed) and listed[n] != item["word"]:
            fail(f"{where}: list word {listed[n]:032x}, expected {item['word']:032x}")
        elif n < len(listed):
            passed += 1

    print(f"{passed} passed, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
