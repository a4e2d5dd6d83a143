from pathlib import Path

import numpy as np

from ims_model import CTU, Picture

FILES = ("meta.hex", "luma.hex", "recon.hex", "list.hex")
LUMA_DIGITS = 42
RECON_DIGITS = 20
LIST_DIGITS = 32
META_DIGITS = 8
TUSER_BIT = 161
TLAST_BIT = 160


# BEAT ORDER
# CTUs in raster order, quadrants in Z order, and the 4x4 blocks of a quadrant
# in raster order. Blocks outside the picture are not sent.

def luma_blocks(width, height):
    """(x, y, last of CTU) of every luma beat of a picture, in stream order."""
    blocks = []
    for cy in range(0, height, CTU):
        for cx in range(0, width, CTU):
            ctu_blocks = []
            for qy, qx in ((0, 0), (0, 64), (64, 0), (64, 64)):
                for y in range(cy + qy, min(cy + qy + 64, height), 4):
                    for x in range(cx + qx, min(cx + qx + 64, width), 4):
                        ctu_blocks.append((x, y))
            blocks.extend((x, y, False) for x, y in ctu_blocks[:-1])
            blocks.append((*ctu_blocks[-1], True))
    return blocks


def luma_beats(picture):
    luma = np.asarray(picture.luma, dtype=np.int64)
    beats = []
    for number, (x, y, last) in enumerate(luma_blocks(picture.width, picture.height)):
        word = 0
        block = luma[y:y + 4, x:x + 4]
        for r in range(4):
            for c in range(4):
                word |= int(block[r, c]) << (10 * (4 * r + c))
        word |= int(number == 0) << TUSER_BIT
        word |= int(last) << TLAST_BIT
        beats.append(word)
    return beats


def recon_beats(picture):
    beats = []
    for row in np.asarray(picture.recon, dtype=np.int64):
        for start in range(0, picture.width, 8):
            word = 0
            for i in range(8):
                word |= int(row[start + i]) << (10 * i)
            beats.append(word)
    return beats


# WRITING

def case_texts(pictures, words_per_picture):
    """File name to text of a case folder."""
    meta = [len(pictures)]
    luma, recon, listed = [], [], []
    for picture, words in zip(pictures, words_per_picture, strict=True):
        picture_luma = luma_beats(picture)
        picture_recon = recon_beats(picture)
        meta += [picture.width, picture.height, int(picture.far_lines),
                 len(picture_luma), len(picture_recon), len(words)]
        luma += picture_luma
        recon += picture_recon
        listed += words

    def text(values, digits):
        return "".join(f"{value:0{digits}x}\n" for value in values)

    return {
        "meta.hex": text(meta, META_DIGITS),
        "luma.hex": text(luma, LUMA_DIGITS),
        "recon.hex": text(recon, RECON_DIGITS),
        "list.hex": text(listed, LIST_DIGITS),
    }


# READING

def read_values(path, digits):
    values = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if len(line) != digits or any(ch not in "0123456789abcdefABCDEF" for ch in line):
            raise ValueError(f"{path}:{number}: expected {digits} hex digits, found {line!r}")
        values.append(int(line, 16))
    return values


def read_case(folder):
    """Pictures and expected list words of a case folder."""
    folder = Path(folder)
    meta = read_values(folder / "meta.hex", META_DIGITS)
    luma = read_values(folder / "luma.hex", LUMA_DIGITS)
    recon = read_values(folder / "recon.hex", RECON_DIGITS)
    words = read_values(folder / "list.hex", LIST_DIGITS)

    count = meta[0]
    if len(meta) != 1 + 6 * count:
        raise ValueError(f"{folder}/meta.hex: {len(meta)} lines for {count} pictures")

    pictures = []
    luma_at = recon_at = words_at = 0
    for index in range(count):
        width, height, far, luma_count, recon_count, word_count = meta[1 + 6 * index:7 + 6 * index]
        blocks = luma_blocks(width, height)
        rows = -(-height // CTU)
        if luma_count != len(blocks) or recon_count != rows * width // 8:
            raise ValueError(f"{folder}: beat counts of picture {index} do not match {width}x{height}")

        plane = np.zeros((height, width), dtype=np.int64)
        for (x, y, _), word in zip(blocks, luma[luma_at:luma_at + luma_count], strict=True):
            for r in range(4):
                for c in range(4):
                    plane[y + r, x + c] = (word >> (10 * (4 * r + c))) & 0x3FF
        recon_rows = np.zeros((rows, width), dtype=np.int64)
        for beat, word in enumerate(recon[recon_at:recon_at + recon_count]):
            row, start = divmod(beat * 8, width)
            for i in range(8):
                recon_rows[row, start + i] = (word >> (10 * i)) & 0x3FF

        pictures.append(Picture(plane, recon_rows, bool(far)))
        luma_at += luma_count
        recon_at += recon_count
        words_at += word_count

    if (luma_at, recon_at, words_at) != (len(luma), len(recon), len(words)):
        raise ValueError(f"{folder}: file lengths do not match meta.hex")
    return pictures, words
