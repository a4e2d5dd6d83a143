#!/usr/bin/env python3
"""Draws the boxes that scripts/flow_image.tcl wrote as a small PNG for the run records."""

import struct
import sys
import zlib

COLOURS = {
    "die": (255, 255, 255), "core": (236, 236, 236), "tap": (180, 180, 180), "logic": (90, 140, 200),
    "buffer": (240, 170, 40), "flop": (200, 60, 60), "macro": (60, 60, 60), "pin": (0, 160, 0),
}
ORDER = ["die", "core", "tap", "logic", "buffer", "flop", "macro", "pin"]


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: flow_image.py BOXES PNG WIDTH")
    boxes = []
    for line in open(sys.argv[1]):
        kind, *numbers = line.split()
        boxes.append((kind, [float(value) for value in numbers]))
    die = next((box for kind, box in boxes if kind == "die"), None)
    if die is None:
        sys.exit("flow_image.py: no die box")
    width = int(sys.argv[3])
    scale = width / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 1
    pixels = [bytearray(b"\xff" * (3 * width)) for _ in range(height)]

    for kind in ORDER:
        colour = bytes(COLOURS[kind])
        for _, box in (entry for entry in boxes if entry[0] == kind):
            x0 = max(0, int((box[0] - die[0]) * scale))
            x1 = min(width, max(x0 + 1, int((box[2] - die[0]) * scale)))
            y0 = max(0, int((box[1] - die[1]) * scale))
            y1 = min(height, max(y0 + 1, int((box[3] - die[1]) * scale)))
            if kind == "pin":
                x0, x1, y0, y1 = max(0, x0 - 1), min(width, x1 + 1), max(0, y0 - 1), min(height, y1 + 1)
            for y in range(y0, y1):
                row = pixels[height - 1 - y]
                row[3 * x0:3 * x1] = colour * (x1 - x0)

    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(tag, data):
        return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)

    with open(sys.argv[2], "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


if __name__ == "__main__":
    main()
