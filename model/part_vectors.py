import argparse
import random
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import ims_model as model                                   # noqa: E402
from case_files import read_case                            # noqa: E402

BLOCK = 4
QUADRANT = 64
TAG = 0xA                      # leading digit of every record, so that a short file is caught
MODE_BITS = 7
REF_COUNT_PORT = 127           # largest count that the 7-bit cu_ref_count can carry
NO_SLOT = 0xF                  # expected rank entry without a candidate

# RECORD LAYOUTS
# Fields are whole hex digits, listed from the most significant end.
COUNTS_FIELDS = (("tag", 1), ("lanes", 2), ("quadrants", 6), ("quad_words", 8),
                 ("cus", 8), ("ref_words", 8), ("pictures", 4))
QUAD_FIELDS = (("tag", 1), ("bank", 1), ("word_first", 8), ("word_count", 4),
               ("cu_first", 8), ("cu_count", 4))
WORD_FIELDS = (("tag", 1), ("addr", 2), ("data", 32))
CU_FIELDS = (("tag", 1), ("picture", 1), ("x0", 4), ("y0", 4), ("cu_x", 1), ("cu_y", 1),
             ("size", 1), ("bank", 1), ("far", 1), ("left", 1), ("above", 1), ("ar", 1),
             ("bl", 1), ("ref_count", 2), ("ref_first", 8), ("mpms", 7), ("quadrant", 4))
RANK_FIELDS = (("tag", 1), ("cost", 6), ("mode", 2), ("line", 1), ("slot", 1))


def record(fields, **values):
    text = ""
    for name, digits in fields:
        value = TAG if name == "tag" else values[name]
        if not 0 <= value < 16 ** digits:
            raise ValueError(f"field {name} = {value} does not fit {digits} hex digits")
        text += f"{value:0{digits}x}"
    return text


# BLOCKS

def block_word(samples):
    """128-bit word of a 4x4 block of 8-bit samples, sample (c, r) at bits 8(4r+c)."""
    word = 0
    for r in range(BLOCK):
        for c in range(BLOCK):
            word |= int(samples[r][c]) << (8 * (4 * r + c))
    return word


def quadrant_words(plane, qx, qy):
    """(address, word) of every block of a quadrant inside the picture, in raster order."""
    height, width = plane.shape
    words = []
    for y in range(qy, min(qy + QUADRANT, height), BLOCK):
        for x in range(qx, min(qx + QUADRANT, width), BLOCK):
            address = 16 * ((y - qy) // BLOCK) + (x - qx) // BLOCK
            words.append((address, block_word(plane[y:y + BLOCK, x:x + BLOCK])))
    return words


# REFERENCE WORDS
# Above index a is the block at (x0 - 4 + 4a, y0 - 4), left index l the block at
# (x0 - 4, y0 + 4l). Availability is whole blocks, because the counts are
# multiples of 8.

def reference_blocks(x0, y0, size, figures):
    """(left, index, x, y) of every reference block that holds an available sample."""
    quarter = size // BLOCK
    blocks = []
    for a in range(size // 2 + 1):
        if a == 0:
            available = figures.left and figures.above
        elif a <= quarter:
            available = figures.above
        else:
            available = BLOCK * (a - quarter - 1) < figures.above_right
        if available:
            blocks.append((0, a, x0 - BLOCK + BLOCK * a, y0 - BLOCK))
    for index in range(size // 2):
        if index < quarter:
            available = figures.left
        else:
            available = BLOCK * (index - quarter) < figures.below_left
        if available:
            blocks.append((1, index, x0 - BLOCK, y0 + BLOCK * index))
    return blocks


def reference_words(plane, recon_row, x0, y0, size, figures):
    """(address, word) of the reference words that the top sends for a CU."""
    qx, qy = x0 - x0 % QUADRANT, y0 - y0 % QUADRANT
    cy = y0 - y0 % model.CTU
    words = []
    for left, index, x, y in reference_blocks(x0, y0, size, figures):
        if qx <= x < qx + QUADRANT and qy <= y < qy + QUADRANT:
            continue
        if y == cy - BLOCK:
            # Row above the CTU: the reconstructed line in row 3, rows 0 to 2 zero
            samples = np.zeros((BLOCK, BLOCK), dtype=np.int64)
            samples[3] = recon_row[x:x + BLOCK]
        else:
            samples = plane[y:y + BLOCK, x:x + BLOCK]
        words.append(((left << 6) | index, block_word(samples)))
    return words


# PARTITION RANKING

def partition_slots(candidates, part):
    """(cost, mode, line, j) of every own slot, in local slot order."""
    return [(candidate.cost, candidate.mode, candidate.line, candidate.slot // 4)
            for candidate in candidates if candidate.slot % 4 == part]


def partition_rank(candidates, part):
    """Six best of the partition's own slots 4j + p, by cost and then local slot.
    With 8 lanes a partition has four slots, and the two entries after them are
    marked with slot NO_SLOT and not compared."""
    own = [(candidate.cost, candidate.slot // 4, candidate) for candidate in candidates
           if candidate.slot % 4 == part]
    own.sort(key=lambda entry: (entry[0], entry[1]))
    ranked = [(cost, candidate.mode, candidate.line, j) for cost, j, candidate in own[:model.LISTED]]
    return ranked + [(0, 0, 0, NO_SLOT)] * (model.LISTED - len(ranked))


# VECTORS

def cu_range(text, total):
    if text is None:
        return 0, total
    first, _, count = text.partition(":")
    first = int(first)
    count = int(count) if count else total - first
    if not 0 <= first < total or count < 1 or first + count > total:
        raise ValueError(f"CU range {text} lies outside the case's {total} CUs")
    return first, count


def build(folder, selection=None, lanes=None, order="index", seed=1):
    pictures, _ = read_case(folder)
    lanes = model.read_lanes() if lanes is None else lanes
    results = model.search_detail(pictures, lanes)
    first, count = cu_range(selection, len(results))
    chosen = results[first:first + count]

    planes = [np.asarray(picture.luma, dtype=np.int64) >> 2 for picture in pictures]
    recons = [np.asarray(picture.recon, dtype=np.int64) >> 2 for picture in pictures]

    quads, quad_words, cus, ref_words = [], [], [], []
    expected = [[] for _ in range(4)]
    slots = [[] for _ in range(4)]
    overflow = []
    current = None
    shuffler = random.Random(seed)

    for number, result in enumerate(chosen, first):
        plane = planes[result.picture]
        x0, y0, size = result.x0, result.y0, result.size
        cx, cy = result.ctu
        quadrant = (result.picture, x0 - x0 % QUADRANT, y0 - y0 % QUADRANT)

        # quadrant words, one bank after the other
        if quadrant != current:
            current = quadrant
            words = quadrant_words(plane, quadrant[1], quadrant[2])
            quads.append({"bank": len(quads) % 2, "word_first": len(quad_words),
                          "word_count": len(words), "cu_first": len(cus), "cu_count": 0})
            quad_words.extend(words)
        quads[-1]["cu_count"] += 1

        # descriptor and reference words
        figures = result.figures
        recon_row = recons[result.picture][cy // model.CTU - 1] if cy > 0 else None
        words = reference_words(plane, recon_row, x0, y0, size, figures)
        if order == "reverse":
            words.reverse()
        elif order == "shuffle":
            shuffler.shuffle(words)
        if len(words) > REF_COUNT_PORT:
            overflow.append((number, result, len(words)))
        mpms = 0
        for entry, mode in enumerate(result.mpms[:4]):
            mpms |= mode << (MODE_BITS * entry)
        cus.append({"picture": result.picture, "x0": x0, "y0": y0,
                    "cu_x": (x0 - cx) // model.UNIT, "cu_y": (y0 - cy) // model.UNIT,
                    "size": model.SIZES.index(size), "bank": quads[-1]["bank"],
                    "far": int(result.far), "left": int(figures.left), "above": int(figures.above),
                    "ar": figures.above_right // model.UNIT, "bl": figures.below_left // model.UNIT,
                    "ref_count": len(words), "ref_first": len(ref_words), "mpms": mpms,
                    "quadrant": len(quads) - 1})
        ref_words.extend(words)

        for part in range(4):
            expected[part].extend(partition_rank(result.candidates, part))
            slots[part].extend(partition_slots(result.candidates, part))

    return {"lanes": lanes, "pictures": len(pictures), "first": first, "quads": quads,
            "quad_words": quad_words, "cus": cus, "ref_words": ref_words,
            "expected": expected, "slots": slots, "overflow": overflow}


def write(vectors, out):
    out.mkdir(parents=True, exist_ok=True)

    def lines(name, texts):
        (out / name).write_text("".join(text + "\n" for text in texts))

    lines("counts.hex", [record(COUNTS_FIELDS, lanes=vectors["lanes"],
                                quadrants=len(vectors["quads"]),
                                quad_words=len(vectors["quad_words"]),
                                cus=len(vectors["cus"]),
                                ref_words=len(vectors["ref_words"]),
                                pictures=vectors["pictures"])])
    lines("quads.hex", [record(QUAD_FIELDS, **quad) for quad in vectors["quads"]])
    lines("quad_words.hex", [record(WORD_FIELDS, addr=address, data=data)
                             for address, data in vectors["quad_words"]])
    lines("cus.hex", [record(CU_FIELDS, **cu) for cu in vectors["cus"]])
    lines("ref_words.hex", [record(WORD_FIELDS, addr=address, data=data)
                            for address, data in vectors["ref_words"]])
    for part in range(4):
        for name, entries in ((f"expect_p{part}.hex", vectors["expected"][part]),
                              (f"slots_p{part}.hex", vectors["slots"][part])):
            lines(name, [record(RANK_FIELDS, cost=cost, mode=mode, line=line, slot=slot)
                         for cost, mode, line, slot in entries])


def main():
    parser = argparse.ArgumentParser(
        description="Write the partition stimulus and the expected rank returns of a test case.")
    parser.add_argument("case", nargs="?", default=str(model.REPOSITORY / "tests" / "cases" / "small"),
                        help="case folder (default tests/cases/small)")
    parser.add_argument("--out", required=True, help="folder for the $readmemh files")
    parser.add_argument("--cus", metavar="FIRST[:COUNT]",
                        help="CUs of the case's list order to send (default all)")
    parser.add_argument("--lanes", type=int, choices=(8, 16))
    parser.add_argument("--order", choices=("index", "reverse", "shuffle"), default="index",
                        help="order of each CU's reference words: above then left by index, reversed, or shuffled")
    parser.add_argument("--seed", type=int, default=1, help="seed of the shuffled order")
    arguments = parser.parse_args()

    vectors = build(arguments.case, arguments.cus, arguments.lanes, arguments.order, arguments.seed)
    write(vectors, Path(arguments.out))

    print(f"{arguments.case}: CUs {vectors['first']} to {vectors['first'] + len(vectors['cus']) - 1}, "
          f"{len(vectors['quads'])} quadrants, {len(vectors['quad_words'])} quadrant words, "
          f"{len(vectors['ref_words'])} reference words")
    for number, result, count in vectors["overflow"]:
        print(f"note: CU {number} ({result.x0}, {result.y0}) {result.size}x{result.size} "
              f"needs {count} reference words, more than cu_ref_count's 7 bits carry")


if __name__ == "__main__":
    main()
